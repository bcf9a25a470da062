module slots_environment (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         credit_pulse,
  input  logic         al_valid,
  input  logic [2:0]   al_ctx,
  input  logic [3:0]   al_index,
  input  logic         al_store,
  input  logic [2:0]   al_treg,
  input  logic [5:0]   al_offset,
  input  logic [6:0]   al_bytes,
  input  logic         al_split,
  input  logic [45:0]  al_line0,
  input  logic [45:0]  al_line1,
  input  logic [511:0] al_data,
  input  logic [63:0]  al_mask0,
  input  logic [63:0]  al_mask1,
  input  logic         l1_rsp_valid,
  input  logic [5:0]   l1_rsp_slot,
  input  logic [511:0] l1_rsp_data,
  input  logic         row_room,
  input  logic [5:0]   landing0_entry,
  input  logic [5:0]   landing1_entry,
  input  logic         release0_valid,
  input  logic [5:0]   release0_entry,
  input  logic         release1_valid,
  input  logic [5:0]   release1_entry
);

  logic        l1_req_valid;
  logic        l1_req_store;
  logic [5:0]  l1_req_slot;
  logic [63:0] load_outstanding;
  logic        first_cycle = 1'b1;
  logic        environment_ok;
  logic [7:0]  collision;
  logic        no_collision;
  logic [5:0]  free_slot [64];
  logic [5:0]  queued_slot [64];
  logic [63:0] free_held;
  logic [63:0] queue_held;
  logic [9:0]  slot_free;
  logic [9:0]  slot_queued;
  logic [9:0]  slot_line_unique;
  logic [63:0] free_ok;
  logic [63:0] queue_ok;
  logic [3:0]  invalid_count;
  logic        first_slot_queued;
  logic        second_slot_queued;
  logic        request_slot_queued;
  logic        load_in_request;
  logic        load_in_second;
  logic        free_list_ok;
  logic        issue_queue_ok;
  logic        issue_stages_ok;
  logic        loads_ok;
  logic        youngest_ok;
  logic        staging_write_ok;
  logic        checking;

  tma_slots u_slots (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .test_enable       (1'b0),
    .credit_pulse      (credit_pulse),
    .al_valid          (al_valid),
    .al_ready          (),
    .al_ctx            (al_ctx),
    .al_index          (al_index),
    .al_store          (al_store),
    .al_treg           (al_treg),
    .al_offset         (al_offset),
    .al_bytes          (al_bytes),
    .al_split          (al_split),
    .al_line0          (al_line0),
    .al_line1          (al_line1),
    .al_data           (al_data),
    .al_mask0          (al_mask0),
    .al_mask1          (al_mask1),
    .l1_req_valid      (l1_req_valid),
    .l1_req_store      (l1_req_store),
    .l1_req_addr       (),
    .l1_req_mask       (),
    .l1_req_data       (),
    .l1_req_slot       (l1_req_slot),
    .l1_rsp_valid      (l1_rsp_valid),
    .l1_rsp_slot       (l1_rsp_slot),
    .l1_rsp_data       (l1_rsp_data),
    .store_done_valid  (),
    .store_done_ctx    (),
    .store_done_index  (),
    .line_issued       (),
    .piece_valid       (),
    .piece_first       (),
    .piece_last        (),
    .piece_ctx         (),
    .piece_index       (),
    .piece_treg        (),
    .piece_offset      (),
    .piece_bytes       (),
    .piece_split       (),
    .piece_slot        (),
    .piece_merge       (),
    .piece_arrived     (),
    .response_valid    (),
    .response_slot     (),
    .merge_write_valid (),
    .merge_write_entry (),
    .merge_write_data  (),
    .row_room          (row_room),
    .landing0_entry    (landing0_entry),
    .landing1_entry    (landing1_entry),
    .release0_valid    (release0_valid),
    .release0_entry    (release0_entry),
    .release1_valid    (release1_valid),
    .release1_entry    (release1_entry)
  );

  // load requests waiting for their response
  always_ff @(posedge clk) begin
    if (rst) begin
      load_outstanding <= '0;
    end else begin
      if (l1_rsp_valid) begin
        load_outstanding[l1_rsp_slot] <= 1'b0;
      end
      if (l1_req_valid && !l1_req_store) begin
        load_outstanding[l1_req_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // the run starts in reset, and the cache answers only a load that waits for its line
  assign environment_ok = (!first_cycle || rst) && (!l1_rsp_valid || load_outstanding[l1_rsp_slot]);

  // same entry read and written at one macro
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign collision[lane] = u_slots.u_store_buffer.g_lane[lane].u_sram.read_enable
                             && u_slots.u_store_buffer.g_lane[lane].u_sram.write_enable
                             && u_slots.u_store_buffer.g_lane[lane].u_sram.read_address
                                == u_slots.u_store_buffer.g_lane[lane].u_sram.write_address;
  end

  assign checking = !first_cycle;
  assign no_collision = !checking || collision == 8'd0;

  // invariants that help the proof

  // live windows of the free list and the issue queue
  for (genvar index = 0; index < 64; index++) begin : g_window
    assign free_slot[index] = u_slots.free_list[6'(u_slots.free_read + 6'(index))];
    assign queued_slot[index] = u_slots.issue_list[6'(u_slots.issue_read + 6'(index))];
    assign free_held[index] = 7'(index) < u_slots.free_count;
    assign queue_held[index] = 7'(index) < u_slots.issue_count;
  end

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      free_ok[index] = !free_held[index]
                       || (free_slot[index] < 6'd10 && !u_slots.slot_valid[free_slot[index]]);
      queue_ok[index] = !queue_held[index]
                        || (queued_slot[index] < 6'd10
                            && u_slots.slot_valid[queued_slot[index]]
                            && !u_slots.slot_closed[queued_slot[index]]
                            && !load_outstanding[queued_slot[index]]
                            && !(u_slots.response_valid_q && u_slots.response_slot_q == queued_slot[index]));
      for (int other = 0; other < index; other++) begin
        if (queue_held[index] && queued_slot[index] == queued_slot[other]) begin
          queue_ok[index] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    invalid_count = 4'd0;
    for (int slot = 0; slot < 10; slot++) begin
      slot_free[slot] = 1'b0;
      slot_queued[slot] = 1'b0;
      for (int index = 0; index < 64; index++) begin
        if (free_held[index] && free_slot[index] == 6'(slot)) begin
          slot_free[slot] = 1'b1;
        end
        if (queue_held[index] && queued_slot[index] == 6'(slot)) begin
          slot_queued[slot] = 1'b1;
        end
      end
      invalid_count = invalid_count + 4'(!u_slots.slot_valid[slot]);
      slot_line_unique[slot] = 1'b1;
      for (int other = 0; other < 10; other++) begin
        if (other != slot && u_slots.slot_valid[slot] && u_slots.slot_valid[other]
            && u_slots.slot_youngest[slot] && u_slots.slot_youngest[other]
            && u_slots.slot_line[slot] == u_slots.slot_line[other]) begin
          slot_line_unique[slot] = 1'b0;
        end
      end
    end
  end

  assign first_slot_queued = u_slots.first_slot < 6'd10 && slot_queued[u_slots.first_slot];
  assign second_slot_queued = u_slots.second_slot < 6'd10 && slot_queued[u_slots.second_slot];
  assign request_slot_queued = l1_req_slot < 6'd10 && slot_queued[l1_req_slot];
  assign load_in_second = u_slots.second_valid && !u_slots.second_store;
  assign load_in_request = l1_req_valid && !l1_req_store;

  assign free_list_ok = &free_ok && u_slots.free_count == 7'(invalid_count)
                        && u_slots.free_write == 6'(u_slots.free_read + 6'(u_slots.free_count))
                        && (!u_slots.allocate || u_slots.free_count != 7'd0 || u_slots.response_valid_q)
                        && (&(slot_free | u_slots.slot_valid));

  assign issue_queue_ok = &queue_ok && u_slots.issue_count <= 7'd10
                          && u_slots.issue_write == 6'(u_slots.issue_read + 6'(u_slots.issue_count))
                          && (u_slots.issue_count == 7'd0 || u_slots.issue_head == queued_slot[0])
                          && u_slots.issue_head_select == 10'(1 << u_slots.issue_head);

  assign issue_stages_ok = (!u_slots.first_valid
                            || (u_slots.first_slot < 6'd10 && u_slots.slot_valid[u_slots.first_slot]
                                && u_slots.first_store == u_slots.slot_store[u_slots.first_slot]
                                && u_slots.slot_closed[u_slots.first_slot] && !first_slot_queued
                                && !load_outstanding[u_slots.first_slot]
                                && !(u_slots.response_valid_q && u_slots.response_slot_q == u_slots.first_slot)))
                           && (!u_slots.store_sent
                               || (u_slots.sent_slot < 6'd10 && u_slots.slot_valid[u_slots.sent_slot]
                                   && u_slots.slot_store[u_slots.sent_slot]
                                   && u_slots.slot_closed[u_slots.sent_slot] && !slot_queued[u_slots.sent_slot]
                                   && !u_slots.first_valid))
                           && (!load_in_second
                               || (u_slots.second_slot < 6'd10 && u_slots.slot_valid[u_slots.second_slot]
                                   && !u_slots.slot_store[u_slots.second_slot]
                                   && u_slots.slot_closed[u_slots.second_slot] && !second_slot_queued
                                   && !load_outstanding[u_slots.second_slot]
                                   && !(u_slots.response_valid_q && u_slots.response_slot_q == u_slots.second_slot)
                                   && !(u_slots.first_valid && u_slots.first_slot == u_slots.second_slot)))
                           && (!load_in_request
                               || (l1_req_slot < 6'd10 && u_slots.slot_valid[l1_req_slot]
                                   && !u_slots.slot_store[l1_req_slot] && !request_slot_queued
                                   && !load_outstanding[l1_req_slot]
                                   && !(u_slots.response_valid_q && u_slots.response_slot_q == l1_req_slot)
                                   && !(u_slots.first_valid && u_slots.first_slot == l1_req_slot)
                                   && !(load_in_second && u_slots.second_slot == l1_req_slot)));

  always_comb begin
    loads_ok = !u_slots.response_valid_q
               || (u_slots.response_slot_q < 6'd10 && u_slots.slot_valid[u_slots.response_slot_q]
                   && !u_slots.slot_store[u_slots.response_slot_q]);
    for (int slot = 0; slot < 64; slot++) begin
      if (load_outstanding[slot]
          && !(slot < 10 && u_slots.slot_valid[slot] && !u_slots.slot_store[slot]
               && !(u_slots.response_valid_q && u_slots.response_slot_q == 6'(slot)))) begin
        loads_ok = 1'b0;
      end
    end
  end

  assign youngest_ok = &slot_line_unique;

  assign staging_write_ok = !u_slots.staging_write_valid
                            || (u_slots.staging_write_entry < 6'd10
                                && u_slots.slot_valid[u_slots.staging_write_entry]
                                && u_slots.slot_store[u_slots.staging_write_entry]
                                && !u_slots.slot_closed[u_slots.staging_write_entry]);

endmodule
