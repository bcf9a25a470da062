module tma_slots #(
  parameter int SLOTS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         test_enable,
  input  logic         credit_pulse,
  input  logic         al_valid,
  output logic         al_ready,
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
  output logic         l1_req_valid,
  output logic         l1_req_store,
  output logic [45:0]  l1_req_addr,
  output logic [63:0]  l1_req_mask,
  output logic [511:0] l1_req_data,
  output logic [5:0]   l1_req_slot,
  input  logic         l1_rsp_valid,
  input  logic [5:0]   l1_rsp_slot,
  input  logic [511:0] l1_rsp_data,
  output logic         store_done_valid,
  output logic [2:0]   store_done_ctx,
  output logic [3:0]   store_done_index,
  output logic         line_issued,
  output logic         piece_valid,
  output logic         piece_first,
  output logic         piece_last,
  output logic [2:0]   piece_ctx,
  output logic [3:0]   piece_index,
  output logic [2:0]   piece_treg,
  output logic [5:0]   piece_offset,
  output logic [6:0]   piece_bytes,
  output logic         piece_split,
  output logic [5:0]   piece_slot,
  output logic [5:0]   piece_merge,
  output logic         piece_arrived,
  output logic         response_valid,
  output logic [5:0]   response_slot,
  output logic         merge_write_valid,
  output logic [5:0]   merge_write_entry,
  output logic [511:0] merge_write_data,
  input  logic         row_room,
  input  logic [5:0]   landing0_entry,
  input  logic [5:0]   landing1_entry,
  input  logic         release0_valid,
  input  logic [5:0]   release0_entry,
  input  logic         release1_valid,
  input  logic [5:0]   release1_entry
);

  localparam int ENTRIES = SLOTS + 2;
  localparam int DONE_DEPTH = 16;

  logic               response_valid_q;
  logic [5:0]         response_slot_q;
  logic [511:0]       response_data_q;
  logic [5:0]         response_merge;
  logic               merge_write_enable;
  logic               merge_write_clk;

  logic               stage_valid;
  logic               stage_second;
  logic               stage_store;
  logic               stage_split;
  logic [2:0]         stage_ctx;
  logic [3:0]         stage_index;
  logic [2:0]         stage_treg;
  logic [5:0]         stage_offset;
  logic [6:0]         stage_bytes;
  logic [45:0]        stage_line1;
  logic [63:0]        stage_mask1;
  logic [63:0]        compare_mask;
  logic [45:0]        compare_line;
  logic [511:0]       stage_data;
  logic               stage_enable;
  logic               stage_clk;
  logic               take;

  logic [ENTRIES-1:0] slot_valid;
  logic [ENTRIES-1:0] slot_store;
  logic [ENTRIES-1:0] slot_youngest;
  logic [ENTRIES-1:0] slot_closed;
  logic [45:0]        slot_line [ENTRIES];
  logic [63:0]        slot_mask [ENTRIES];
  logic [5:0]         slot_merge [ENTRIES];
  logic [6:0]         slot_sequence [ENTRIES];

  logic [ENTRIES-1:0] line_match;
  logic [ENTRIES-1:0] target;
  logic [ENTRIES-1:0] pick_select;
  logic [ENTRIES-1:0] response_select;
  logic [ENTRIES-1:0] new_select;
  logic               joining;
  logic               join_arrived;
  logic [5:0]         join_slot;
  logic [5:0]         join_merge;
  logic [6:0]         join_sequence;
  logic               slot_open;
  logic               enough;
  logic               go;
  logic               allocate;
  logic               last_piece;
  logic               issue_idle;
  logic               fast;
  logic               store_sent;
  logic [5:0]         sent_slot;
  logic [5:0]         new_slot;
  logic               bypass;

  logic [5:0]         free_list [64];
  logic [5:0]         free_read;
  logic [5:0]         free_write;
  logic [6:0]         free_count;
  logic               free_push_response;
  logic               free_push_store;
  logic [5:0]         freed_store_slot;
  logic               free_pop;

  logic [5:0]         merge_list [64];
  logic [5:0]         merge_read;
  logic [5:0]         merge_write;
  logic [6:0]         merge_count;
  logic [6:0]         merge_references [64];
  logic [6:0]         merge_references_next [64];
  logic [63:0]        merge_single;
  logic               release0_last;
  logic               release1_last;
  logic               merge_return0;
  logic               merge_return1;
  logic               merge_open;
  logic               merge_bypass;
  logic [5:0]         new_merge;
  logic               merge_push0;
  logic               merge_push1;
  logic               merge_pop;

  logic [5:0]         issue_list [64];
  logic [5:0]         issue_read;
  logic [5:0]         issue_write;
  logic [6:0]         issue_count;
  logic [5:0]         issue_head;
  logic [ENTRIES-1:0] issue_head_select;
  logic [5:0]         issue_next_read;
  logic [6:0]         issue_left;
  logic               issue_push;
  logic               pick;
  logic [6:0]         credits;
  logic [6:0]         allocation_sequence;
  logic [6:0]         issued_total;

  logic               first_valid;
  logic [5:0]         first_slot;
  logic               first_store;
  logic               second_valid;
  logic               second_store;
  logic [5:0]         second_slot;
  logic [45:0]        second_line;
  logic [63:0]        second_mask;
  logic               second_enable;
  logic               second_clk;
  logic [511:0]       staging_data;
  logic               request_load;
  logic               request_enable;
  logic               request_clk;

  logic               staging_write_valid;
  logic [5:0]         staging_write_entry;
  logic [63:0]        staging_write_mask;
  logic [511:0]       staging_write_data;
  logic               staging_write_enable;
  logic               staging_write_clk;

  logic               piece_store;
  logic               piece_second;
  logic [6:0]         piece_sequence;
  logic [6:0]         held_sequence;
  logic [6:0]         row_sequence;
  logic               piece_older;
  logic [2:0]         done_ctx [DONE_DEPTH];
  logic [3:0]         done_index [DONE_DEPTH];
  logic [6:0]         done_sequence [DONE_DEPTH];
  logic [3:0]         done_read;
  logic [3:0]         done_write;
  logic [4:0]         done_count;
  logic               done_push;
  logic               done_pop;
  logic [6:0]         done_gap;

  // response register
  always_ff @(posedge clk) begin
    response_valid_q <= l1_rsp_valid & !rst;
    response_slot_q <= l1_rsp_slot;
    response_data_q <= l1_rsp_data;
  end

  assign response_valid = response_valid_q;
  assign response_slot = response_slot_q;
  assign response_merge = slot_merge[response_slot_q];

  // merge buffer write register
  assign merge_write_enable = response_valid_q | rst;

  tma_clock_gate u_merge_write_gate (
    .clk         (clk),
    .enable      (merge_write_enable),
    .test_enable (test_enable),
    .gated_clk   (merge_write_clk)
  );

  always_ff @(posedge merge_write_clk) begin
    merge_write_entry <= response_merge;
    merge_write_data <= response_data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_write_valid <= 1'b0;
    end else begin
      merge_write_valid <= response_valid_q;
    end
  end

  // allocation stage
  // each piece checks its own slot and merge entry, so piece 1 of a split row may wait a cycle;
  // it waits only on older slots and entries, which all free without it
  assign bypass = response_valid_q;
  assign slot_open = free_count != 7'd0 || bypass;
  assign enough = slot_open && (stage_store ? (stage_second || done_count <= 5'(DONE_DEPTH - 2))
                                            : (merge_open && (stage_second || row_room)));
  assign go = stage_valid && enough;
  assign last_piece = stage_second || !stage_split;
  assign al_ready = !rst && (!stage_valid || (go && last_piece));
  assign take = al_valid && al_ready;
  assign stage_enable = take | rst;

  tma_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_store <= al_store;
    stage_split <= al_split;
    stage_ctx <= al_ctx;
    stage_index <= al_index;
    stage_treg <= al_treg;
    stage_offset <= al_offset;
    stage_bytes <= al_bytes;
    stage_line1 <= al_line1;
    stage_mask1 <= al_mask1;
    stage_data <= al_data;
  end

  // compare input, fanned out to every slot
  always_ff @(posedge clk) begin
    if (take) begin
      compare_line <= al_line0;
      compare_mask <= al_mask0;
    end else if (go && !last_piece) begin
      compare_line <= stage_line1;
      compare_mask <= stage_mask1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_second <= 1'b0;
    end else if (take) begin
      stage_valid <= 1'b1;
      stage_second <= 1'b0;
    end else if (go && last_piece) begin
      stage_valid <= 1'b0;
      stage_second <= 1'b0;
    end else if (go) begin
      stage_second <= 1'b1;
    end
  end

  // line compare against every slot
  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      line_match[slot] = slot_valid[slot] && slot_line[slot] == compare_line;
      pick_select[slot] = pick && issue_head_select[slot];
      response_select[slot] = response_valid_q && response_slot_q == 6'(slot);
      target[slot] = line_match[slot] && slot_youngest[slot] && slot_store[slot] == stage_store
                     && !(stage_store && (slot_closed[slot] || pick_select[slot]));
    end
  end

  always_comb begin
    join_slot = 6'd0;
    join_merge = 6'd0;
    join_sequence = 7'd0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      join_slot = join_slot | ({6{target[slot]}} & 6'(slot));
      join_merge = join_merge | ({6{target[slot]}} & slot_merge[slot]);
      join_sequence = join_sequence | ({7{target[slot]}} & slot_sequence[slot]);
    end
  end

  assign joining = |target;
  assign join_arrived = |(target & response_select);
  assign allocate = go && !joining;
  assign new_slot = free_count != 7'd0 ? free_list[free_read] : response_slot_q;
  assign free_pop = allocate && free_count != 7'd0;

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      new_select[slot] = allocate && new_slot == 6'(slot);
    end
  end

  // slot table
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_slot
    logic line_enable;
    logic line_clk;
    logic mask_enable;
    logic mask_clk;

    assign line_enable = new_select[slot] | rst;
    assign mask_enable = new_select[slot] | (go & stage_store & target[slot]) | rst;

    tma_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (line_enable),
      .test_enable (test_enable),
      .gated_clk   (line_clk)
    );

    tma_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (mask_enable),
      .test_enable (test_enable),
      .gated_clk   (mask_clk)
    );

    logic [45:0] line;
    logic [63:0] mask;
    logic [5:0]  merge;
    logic [6:0]  order;

    always_ff @(posedge line_clk) begin
      line <= compare_line;
      merge <= new_merge;
      order <= allocation_sequence;
    end

    always_ff @(posedge mask_clk) begin
      mask <= new_select[slot] ? compare_mask : (mask | compare_mask);
    end

    assign slot_line[slot] = line;
    assign slot_mask[slot] = mask;
    assign slot_merge[slot] = merge;
    assign slot_sequence[slot] = order;

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[slot] <= 1'b0;
        slot_store[slot] <= 1'b0;
        slot_youngest[slot] <= 1'b0;
        slot_closed[slot] <= 1'b0;
      end else if (new_select[slot]) begin
        slot_valid[slot] <= 1'b1;
        slot_store[slot] <= stage_store;
        slot_youngest[slot] <= 1'b1;
        slot_closed[slot] <= stage_store && issue_idle;
      end else begin
        if (response_select[slot] || (free_push_store && freed_store_slot == 6'(slot))) begin
          slot_valid[slot] <= 1'b0;
        end
        if (allocate && line_match[slot]) begin
          slot_youngest[slot] <= 1'b0;
        end
        if (pick_select[slot]) begin
          slot_closed[slot] <= 1'b1;
        end
      end
    end
  end

  // free slots, two pushes a cycle
  assign free_push_response = response_valid_q && !(allocate && free_count == 7'd0);
  assign free_push_store = (first_valid && first_store) || store_sent;
  assign freed_store_slot = store_sent ? sent_slot : first_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < 64; entry++) begin
        free_list[entry] <= 6'(entry);
      end
      free_read <= 6'd0;
      free_write <= 6'(ENTRIES);
      free_count <= 7'(ENTRIES);
    end else begin
      if (free_push_response) begin
        free_list[free_write] <= response_slot_q;
      end
      if (free_push_store) begin
        free_list[free_write + 6'(free_push_response)] <= freed_store_slot;
      end
      free_write <= free_write + 6'(free_push_response) + 6'(free_push_store);
      free_read <= free_read + 6'(free_pop);
      free_count <= free_count + 7'(free_push_response) + 7'(free_push_store) - 7'(free_pop);
    end
  end

  // merge entries, freed when the last piece on them drains
  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      merge_references_next[entry] = merge_references[entry]
                                     + 7'(piece_valid && piece_merge == 6'(entry))
                                     - 7'(release0_valid && release0_entry == 6'(entry))
                                     - 7'(release1_valid && release1_entry == 6'(entry));
      merge_single[entry] = merge_references_next[entry] == 7'd1;
    end
  end

  // the references of a landing row's entries are looked up as it lands, so that its release
  // comes with registered flags and can go straight to the allocation stage, as a response's slot does
  always_ff @(posedge clk) begin
    release0_last <= merge_single[landing0_entry];
    release1_last <= merge_single[landing1_entry];
  end

  assign merge_return0 = release0_valid && release0_last;
  assign merge_return1 = release1_valid && release1_last;
  assign merge_open = merge_count != 7'd0 || merge_return0 || merge_return1;
  assign new_merge = merge_count != 7'd0 ? merge_list[merge_read] : (merge_return0 ? release0_entry : release1_entry);
  assign merge_bypass = allocate && !stage_store && merge_count == 7'd0;
  assign merge_pop = allocate && !stage_store && merge_count != 7'd0;
  assign merge_push0 = merge_return0 && !merge_bypass;
  assign merge_push1 = merge_return1 && !(merge_bypass && !merge_return0);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < 64; entry++) begin
        merge_list[entry] <= 6'(entry);
        merge_references[entry] <= 7'd0;
      end
      merge_read <= 6'd0;
      merge_write <= 6'd0;
      merge_count <= 7'd64;
    end else begin
      if (merge_push0) begin
        merge_list[merge_write] <= release0_entry;
      end
      if (merge_push1) begin
        merge_list[merge_write + 6'(merge_push0)] <= release1_entry;
      end
      merge_write <= merge_write + 6'(merge_push0) + 6'(merge_push1);
      merge_read <= merge_read + 6'(merge_pop);
      merge_count <= merge_count + 7'(merge_push0) + 7'(merge_push1) - 7'(merge_pop);
      merge_references <= merge_references_next;
    end
  end

  // piece record for the drain and store completion
  always_ff @(posedge clk) begin
    if (rst) begin
      piece_valid <= 1'b0;
      piece_store <= 1'b0;
    end else begin
      piece_valid <= go && !stage_store;
      piece_store <= go && stage_store;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      piece_first <= !stage_second;
      piece_second <= stage_second;
      piece_last <= last_piece;
      piece_ctx <= stage_ctx;
      piece_index <= stage_index;
      piece_treg <= stage_treg;
      piece_offset <= stage_offset;
      piece_bytes <= stage_bytes;
      piece_split <= stage_split;
      piece_slot <= joining ? join_slot : new_slot;
      piece_merge <= joining ? join_merge : new_merge;
      piece_arrived <= join_arrived;
      piece_sequence <= joining ? join_sequence : allocation_sequence;
    end
  end

  // staging buffer write, a cycle after the piece is placed
  assign staging_write_enable = (go & stage_store) | rst;

  tma_clock_gate u_staging_write_gate (
    .clk         (clk),
    .enable      (staging_write_enable),
    .test_enable (test_enable),
    .gated_clk   (staging_write_clk)
  );

  always_ff @(posedge staging_write_clk) begin
    staging_write_entry <= joining ? join_slot : new_slot;
    staging_write_mask <= compare_mask;
    staging_write_data <= stage_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staging_write_valid <= 1'b0;
    end else begin
      staging_write_valid <= go && stage_store && !fast;
    end
  end

  tma_store_buffer u_store_buffer (
    .clk             (clk),
    .write_enable    (staging_write_valid),
    .write_entry     (staging_write_entry),
    .write_data      (staging_write_data),
    .write_byte_mask (staging_write_mask),
    .read_enable     (first_valid && first_store),
    .read_entry      (first_slot),
    .read_data       (staging_data)
  );

  // issue queue in allocation order
  // a new slot goes straight to the request register when nothing older waits to issue; a store
  // sent that way takes its data and mask from the allocation stage and is closed to joins at once
  assign issue_idle = issue_count == 7'd0 && !first_valid && !second_valid && credits != 7'd0;
  assign fast = allocate && issue_idle;
  assign issue_push = allocate && !fast;
  assign pick = issue_count != 7'd0 && credits != 7'd0;

  always_ff @(posedge clk) begin
    if (issue_push) begin
      issue_list[issue_write] <= new_slot;
    end
  end

  // head of the queue kept in a register, so that the pick meets the line compare early
  assign issue_next_read = issue_read + 6'(pick);
  assign issue_left = issue_count - 7'(pick);

  always_ff @(posedge clk) begin
    if (issue_left == 7'd0) begin
      issue_head <= new_slot;
    end else begin
      issue_head <= issue_list[issue_next_read];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (issue_left == 7'd0) begin
        issue_head_select[slot] <= new_slot == 6'(slot);
      end else begin
        issue_head_select[slot] <= issue_list[issue_next_read] == 6'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_read <= 6'd0;
      issue_write <= 6'd0;
      issue_count <= 7'd0;
      credits <= 7'd0;
      allocation_sequence <= 7'd0;
    end else begin
      issue_write <= issue_write + 6'(issue_push);
      issue_read <= issue_read + 6'(pick);
      issue_count <= issue_count + 7'(issue_push) - 7'(pick);
      credits <= credits + 7'(credit_pulse) - 7'(pick || fast);
      allocation_sequence <= allocation_sequence + 7'(allocate);
    end
  end

  // issue stages: pick, staging read, request register
  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= pick;
      second_valid <= first_valid;
    end
  end

  // the head slot's kind is taken with it, so that the store free and the staging read start
  // from registers; a picked slot is queued and live, so its kind cannot change under it
  always_ff @(posedge clk) begin
    first_slot <= issue_head;
    first_store <= slot_store[issue_head];
  end

  // a store sent from the allocation stage frees its slot in the next cycle, in which the staging
  // read stage is empty, so the two store frees never meet
  always_ff @(posedge clk) begin
    if (rst) begin
      store_sent <= 1'b0;
    end else begin
      store_sent <= fast && stage_store;
    end
  end

  always_ff @(posedge clk) begin
    sent_slot <= new_slot;
  end

  assign second_enable = first_valid | rst;

  tma_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_store <= first_store;
    second_slot <= first_slot;
    second_line <= slot_line[first_slot];
    second_mask <= first_store ? slot_mask[first_slot] : {64{1'b1}};
  end

  // request register
  assign request_load = second_valid || fast;
  assign request_enable = second_valid | (stage_valid & issue_idle) | rst;

  tma_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (second_valid) begin
      l1_req_data <= second_store ? staging_data : 512'd0;
      l1_req_mask <= second_mask;
    end else begin
      l1_req_data <= stage_store ? stage_data : 512'd0;
      l1_req_mask <= stage_store ? compare_mask : {64{1'b1}};
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      l1_req_store <= second_valid ? second_store : stage_store;
      l1_req_addr <= second_valid ? second_line : compare_line;
      l1_req_slot <= second_valid ? second_slot : new_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      l1_req_valid <= 1'b0;
    end else begin
      l1_req_valid <= request_load;
    end
  end

  assign line_issued = l1_req_valid;

  // store rows finish once the request holding their last piece has left
  assign piece_older = (piece_sequence - held_sequence) >= 7'd64;
  assign row_sequence = (piece_second && piece_older) ? held_sequence : piece_sequence;
  assign done_push = piece_store && piece_last;
  assign done_gap = issued_total - done_sequence[done_read];
  assign done_pop = done_count != 5'd0 && done_gap != 7'd0 && done_gap <= 7'd64;

  always_ff @(posedge clk) begin
    if (piece_store && piece_first) begin
      held_sequence <= piece_sequence;
    end
  end

  always_ff @(posedge clk) begin
    if (done_push) begin
      done_ctx[done_write] <= piece_ctx;
      done_index[done_write] <= piece_index;
      done_sequence[done_write] <= row_sequence;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_read <= 4'd0;
      done_write <= 4'd0;
      done_count <= 5'd0;
      issued_total <= 7'd0;
      store_done_valid <= 1'b0;
    end else begin
      done_write <= done_write + 4'(done_push);
      done_read <= done_read + 4'(done_pop);
      done_count <= done_count + 5'(done_push) - 5'(done_pop);
      issued_total <= issued_total + 7'(l1_req_valid);
      store_done_valid <= done_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (done_pop) begin
      store_done_ctx <= done_ctx[done_read];
      store_done_index <= done_index[done_read];
    end
  end

  // ordering rules
  no_store_join_after_pick: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    go && joining && stage_store |-> !(|(target & (slot_closed | pick_select))));

  no_double_allocation: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    allocate |-> !slot_valid[new_slot] || (response_valid_q && new_slot == response_slot_q));

  one_join_target: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(target));

  credits_never_negative: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (pick || fast) |-> credits != 7'd0);

  credits_never_wrap: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    credit_pulse |-> credits != 7'd127);

  resources_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    allocate |-> (free_count != 7'd0 || bypass) && (stage_store || merge_open));

  release0_flag_exact: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    release0_valid |-> release0_last == (merge_references[release0_entry] == 7'd1
                                         && !(piece_valid && piece_merge == release0_entry)));

  release1_flag_exact: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    release1_valid |-> release1_last == (merge_references[release1_entry] == 7'd1
                                         && !(piece_valid && piece_merge == release1_entry)));

  response_to_live_load: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    response_valid_q |-> slot_valid[response_slot_q] && !slot_store[response_slot_q]);

endmodule
