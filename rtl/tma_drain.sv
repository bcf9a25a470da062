module tma_drain (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         test_enable,
  input  logic         piece_valid,
  input  logic         piece_first,
  input  logic         piece_last,
  input  logic [2:0]   piece_ctx,
  input  logic [3:0]   piece_index,
  input  logic [2:0]   piece_treg,
  input  logic [5:0]   piece_offset,
  input  logic [6:0]   piece_bytes,
  input  logic         piece_split,
  input  logic [5:0]   piece_slot,
  input  logic [5:0]   piece_merge,
  input  logic         piece_arrived,
  input  logic         response_valid,
  input  logic [5:0]   response_slot,
  input  logic         merge_write_valid,
  input  logic [5:0]   merge_write_entry,
  input  logic [511:0] merge_write_data,
  output logic         row_room,
  output logic [5:0]   landing0_entry,
  output logic [5:0]   landing1_entry,
  output logic         release0_valid,
  output logic [5:0]   release0_entry,
  output logic         release1_valid,
  output logic [5:0]   release1_entry,
  input  logic [127:0] load_write_ok,
  output logic         load_done_valid,
  output logic [2:0]   load_done_ctx,
  output logic [3:0]   load_done_index,
  output logic         trf_wr_valid,
  input  logic         trf_wr_ready,
  output logic [2:0]   trf_wr_treg,
  output logic [3:0]   trf_wr_row,
  output logic [511:0] trf_wr_data
);

  logic [63:0]  row_valid;
  logic [63:0]  row_split;
  logic [63:0]  row_known;
  logic [63:0]  row_arrived0;
  logic [63:0]  row_arrived1;
  logic [63:0]  row_complete;
  logic [63:0]  row_launched;
  logic [63:0]  row_blocked;
  logic [63:0]  row_candidate;
  logic [63:0]  row_fresh;
  logic [63:0]  row_fresh_second;
  logic [2:0]   row_ctx [64];
  logic [3:0]   row_index [64];
  logic [5:0]   row_offset [64];
  logic [2:0]   context_treg [8];
  logic [6:0]   context_bytes [8];
  logic [5:0]   row_slot0 [64];
  logic [5:0]   row_slot1 [64];
  logic [5:0]   row_merge0 [64];
  logic [5:0]   row_merge1 [64];

  logic [6:0]   head;
  logic [6:0]   head_next;
  logic         head_advance;
  logic [6:0]   tail;
  logic [6:0]   tail_next;
  logic         tail_advance;
  logic [6:0]   rows_held;
  logic         head_leaving;
  logic         room_if_advance;
  logic         room_if_stay;
  logic [63:0]  older;
  logic [5:0]   open_row;
  logic         piece_hit;
  logic [63:0]  create;
  logic [63:0]  extend;
  logic [63:0]  hit0;
  logic [63:0]  hit1;
  logic [63:0]  arrived0_next;
  logic [63:0]  arrived1_next;
  logic [63:0]  known_next;
  logic [63:0]  valid_next;
  logic [63:0]  complete_next;
  logic [63:0]  launch_fail;
  logic [63:0]  launched_next;
  logic [63:0]  blocked_next;

  logic [63:0]  candidate_older;
  logic         any_older;
  logic [63:0]  first_older;
  logic [63:0]  first_any;
  logic [63:0]  chosen;
  logic         any_candidate;
  logic         direct;
  logic         direct_pick;
  logic [5:0]   open_merge0;
  logic [5:0]   open_slot0;
  logic         open_arrived0;
  logic [5:0]   read_choice [64];
  logic [5:0]   read_older;
  logic [5:0]   read_any;
  logic         pick;
  logic [5:0]   pick_entry;
  logic [5:0]   pick_row;
  logic         pick_split;
  logic         pick_fresh;
  logic         pick_fresh_second;
  logic [5:0]   pick_merge1;
  logic [2:0]   pick_ctx;
  logic [3:0]   pick_index;
  logic [5:0]   pick_offset;
  logic         read_enable;
  logic [5:0]   read_entry;
  logic [511:0] read_data;

  logic         first_valid;
  logic         first_two_reads;
  logic [5:0]   first_row;
  logic [5:0]   first_merge1;
  logic [2:0]   first_ctx;
  logic [3:0]   first_index;
  logic [5:0]   first_offset;
  logic         second_read;
  logic         second_valid;
  (* keep *) logic line0_fresh;
  (* keep *) logic line1_fresh;
  (* dont_touch *) logic [7:0] line0_bypass;
  (* dont_touch *) logic [7:0] line1_bypass;
  logic [511:0] bypass_data;
  logic         bypass_enable;
  logic         bypass_clk;

  logic         launch_valid;
  logic         launch_ok;
  logic         launch;
  logic [511:0] line0;
  logic [511:0] line1;
  logic [127:0] write_ok_q;
  logic         write_ok_changed;

  logic         align_valid;
  logic [511:0] align_data;
  logic [2:0]   align_treg;
  logic [3:0]   align_row;
  logic [5:0]   stage1_row;
  logic [5:0]   stage2_row;
  logic [5:0]   stage2_merge0;
  logic [5:0]   stage2_merge1;
  logic         land;
  logic         bounce;
  logic         accept;
  logic         hold;
  logic [511:0] output_data_n;
  logic [2:0]   output_treg_n;
  logic [3:0]   output_row_n;
  (* dont_touch *) logic output_valid;
  logic [2:0]   output_ctx;
  logic [3:0]   output_index;
  (* dont_touch *) logic done_valid;
  logic [5:0]   done_row;

  // arrival snoop
  assign piece_hit = response_valid && piece_slot == response_slot;

  always_comb begin
    for (int row = 0; row < 64; row++) begin
      row_complete[row] = row_valid[row] && row_arrived0[row] && (!row_split[row] || row_arrived1[row]) && row_known[row];
      row_blocked[row] = row_complete[row] && !row_candidate[row] && !row_launched[row];
      create[row] = piece_valid && piece_first && tail[5:0] == 6'(row);
      extend[row] = piece_valid && !piece_first && open_row == 6'(row);
      hit0[row] = response_valid && row_valid[row] && !row_arrived0[row] && row_slot0[row] == response_slot;
      hit1[row] = response_valid && row_valid[row] && row_split[row] && row_known[row] && !row_arrived1[row] && row_slot1[row] == response_slot;
      arrived0_next[row] = create[row] ? (piece_arrived || piece_hit) : (row_arrived0[row] || hit0[row]);
      arrived1_next[row] = create[row] ? 1'b0 : (extend[row] ? (piece_arrived || piece_hit) : (row_arrived1[row] || hit1[row]));
      known_next[row] = create[row] ? piece_last : (extend[row] || row_known[row]);
      valid_next[row] = create[row] || (row_valid[row] && !(done_valid && done_row == 6'(row)));
      complete_next[row] = valid_next[row] && arrived0_next[row] && (arrived1_next[row] || (create[row] ? !piece_split : !row_split[row])) && known_next[row];
      launch_fail[row] = launch_valid && !launch_ok && first_row == 6'(row);
      launched_next[row] = (pick && chosen[row]) || (direct_pick && (create[row] || extend[row]))
                           || (!create[row] && row_launched[row] && !launch_fail[row] && !(bounce && stage2_row == 6'(row)));
      blocked_next[row] = !create[row] && (launch_fail[row] || (row_blocked[row] && !write_ok_changed));
    end
  end

  // row table
  for (genvar row = 0; row < 64; row++) begin : g_row
    logic fields_enable;
    logic fields_clk;
    logic second_enable;
    logic second_clk;

    assign fields_enable = create[row] | rst;
    assign second_enable = extend[row] | rst;

    tma_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (fields_enable),
      .test_enable (test_enable),
      .gated_clk   (fields_clk)
    );

    tma_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_enable),
      .test_enable (test_enable),
      .gated_clk   (second_clk)
    );

    logic [2:0] ctx;
    logic [3:0] index;
    logic [5:0] offset;
    logic       split;
    logic [5:0] slot0;
    logic [5:0] merge0;
    logic [5:0] slot1;
    logic [5:0] merge1;

    always_ff @(posedge fields_clk) begin
      ctx <= piece_ctx;
      index <= piece_index;
      offset <= piece_offset;
      split <= piece_split;
      slot0 <= piece_slot;
      merge0 <= piece_merge;
    end

    always_ff @(posedge second_clk) begin
      slot1 <= piece_slot;
      merge1 <= piece_merge;
    end

    assign row_ctx[row] = ctx;
    assign row_index[row] = index;
    assign row_offset[row] = offset;
    assign row_split[row] = split;
    assign row_slot0[row] = slot0;
    assign row_merge0[row] = merge0;
    assign row_slot1[row] = slot1;
    assign row_merge1[row] = merge1;

    always_ff @(posedge clk) begin
      if (rst) begin
        row_valid[row] <= 1'b0;
        row_known[row] <= 1'b0;
        row_arrived0[row] <= 1'b0;
        row_arrived1[row] <= 1'b0;
        row_launched[row] <= 1'b0;
        row_candidate[row] <= 1'b0;
        row_fresh[row] <= 1'b0;
        row_fresh_second[row] <= 1'b0;
      end else begin
        row_valid[row] <= valid_next[row];
        row_known[row] <= known_next[row];
        row_arrived0[row] <= arrived0_next[row];
        row_arrived1[row] <= arrived1_next[row];
        row_launched[row] <= launched_next[row];
        row_candidate[row] <= complete_next[row] && !launched_next[row] && !blocked_next[row];
        row_fresh[row] <= complete_next[row] && !row_complete[row] && (hit0[row] || hit1[row] || ((create[row] || extend[row]) && piece_hit));
        row_fresh_second[row] <= hit1[row] || (extend[row] && piece_hit);
      end
    end
  end

  // head and tail
  // the head passes a row in the cycle its release is registered, a cycle before the row reads
  // invalid, so that a full table takes a new row a cycle sooner
  assign head_leaving = done_valid && done_row == head[5:0];
  assign head_advance = head != tail && (!row_valid[head[5:0]] || head_leaving);
  assign tail_advance = piece_valid && piece_first;
  assign head_next = head + 7'(head_advance);
  assign tail_next = tail + 7'(tail_advance);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 7'd0;
      tail <= 7'd0;
    end else begin
      head <= head_next;
      tail <= tail_next;
    end
  end

  // room for a row at the tail while another may be in flight
  assign rows_held = tail - head;
  assign room_if_advance = tail_advance ? rows_held <= 7'd62 : rows_held <= 7'd63;
  assign room_if_stay = tail_advance ? rows_held <= 7'd61 : rows_held <= 7'd62;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_room <= 1'b0;
    end else begin
      row_room <= head_advance ? room_if_advance : room_if_stay;
    end
  end

  always_ff @(posedge clk) begin
    if (piece_valid && piece_first) begin
      open_row <= tail[5:0];
      open_slot0 <= piece_slot;
      open_merge0 <= piece_merge;
    end
  end

  // piece 0 of the open row has its line
  always_ff @(posedge clk) begin
    if (rst) begin
      open_arrived0 <= 1'b0;
    end else if (piece_valid && piece_first) begin
      open_arrived0 <= piece_arrived || piece_hit;
    end else if (response_valid && response_slot == open_slot0) begin
      open_arrived0 <= 1'b1;
    end
  end

  // register and row length are fixed for a command, and a context is not reused before its rows are written
  always_ff @(posedge clk) begin
    if (piece_valid && piece_first) begin
      context_treg[piece_ctx] <= piece_treg;
      context_bytes[piece_ctx] <= piece_bytes;
    end
  end

  // rows from the head up, decoded a cycle early
  always_ff @(posedge clk) begin
    if (rst) begin
      older <= {64{1'b1}};
    end else begin
      for (int row = 0; row < 64; row++) begin
        older[row] <= 6'(row) >= head_next[5:0];
      end
    end
  end

  // oldest complete row first
  assign candidate_older = row_candidate & older;
  assign any_older = |candidate_older;
  assign first_older = candidate_older & (~candidate_older + 64'd1);
  assign first_any = row_candidate & (~row_candidate + 64'd1);
  assign chosen = any_older ? first_older : first_any;
  assign any_candidate = |row_candidate;

  // a piece that joined its slot in the response cycle is recorded a cycle after the response snoop,
  // so a row that it completes is picked from the piece register, with its line on the bypass
  assign direct = piece_valid && piece_arrived && piece_last && (piece_first ? !piece_split : open_arrived0);
  assign pick = (any_candidate || direct) && !second_read && !hold;
  assign direct_pick = pick && !any_candidate;

  // merge entry to read, selected one-hot from both halves
  always_comb begin
    for (int row = 0; row < 64; row++) begin
      read_choice[row] = (row_fresh[row] && !row_fresh_second[row]) ? row_merge1[row] : row_merge0[row];
    end
  end

  always_comb begin
    read_older = 6'd0;
    read_any = 6'd0;
    for (int row = 0; row < 64; row++) begin
      read_older = read_older | ({6{first_older[row]}} & read_choice[row]);
      read_any = read_any | ({6{first_any[row]}} & read_choice[row]);
    end
  end

  assign pick_entry = !any_candidate ? open_merge0 : any_older ? read_older : read_any;

  always_comb begin
    pick_row = 6'd0;
    pick_split = 1'b0;
    pick_fresh = 1'b0;
    pick_fresh_second = 1'b0;
    pick_merge1 = 6'd0;
    pick_ctx = 3'd0;
    pick_index = 4'd0;
    pick_offset = 6'd0;
    for (int row = 0; row < 64; row++) begin
      pick_row = pick_row | ({6{chosen[row]}} & 6'(row));
      pick_split = pick_split | (chosen[row] & row_split[row]);
      pick_fresh = pick_fresh | (chosen[row] & row_fresh[row]);
      pick_fresh_second = pick_fresh_second | (chosen[row] & row_fresh_second[row]);
      pick_merge1 = pick_merge1 | ({6{chosen[row]}} & row_merge1[row]);
      pick_ctx = pick_ctx | ({3{chosen[row]}} & row_ctx[row]);
      pick_index = pick_index | ({4{chosen[row]}} & row_index[row]);
      pick_offset = pick_offset | ({6{chosen[row]}} & row_offset[row]);
    end
    if (!any_candidate) begin
      pick_row = piece_first ? tail[5:0] : open_row;
      pick_split = !piece_first;
      pick_fresh = 1'b1;
      pick_fresh_second = !piece_first;
      pick_merge1 = piece_merge;
      pick_ctx = piece_ctx;
      pick_index = piece_index;
      pick_offset = piece_offset;
    end
  end

  // merge buffer reads: the other piece of a fresh row, else piece 0 then piece 1
  assign second_read = first_valid && first_two_reads;
  assign read_enable = pick || second_read;
  assign read_entry = second_read ? first_merge1 : pick_entry;

  tma_merge_buffer u_merge_buffer (
    .clk          (clk),
    .write_enable (merge_write_valid),
    .write_entry  (merge_write_entry),
    .write_data   (merge_write_data),
    .read_enable  (read_enable),
    .read_entry   (read_entry),
    .read_data    (read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= pick;
      second_valid <= second_read;
    end
  end

  // a row keeps these fields through its second read, because no pick is made then
  always_ff @(posedge clk) begin
    if (pick) begin
      first_two_reads <= pick_split && !pick_fresh;
      first_row <= pick_row;
      first_merge1 <= pick_merge1;
      first_ctx <= pick_ctx;
      first_index <= pick_index;
      first_offset <= pick_offset;
    end
  end

  // line sources for the aligner, one copy for each 64-bit lane
  assign line0_fresh = pick_fresh && !pick_fresh_second;
  assign line1_fresh = pick_fresh_second;

  always_ff @(posedge clk) begin
    if (second_read) begin
      line0_bypass <= 8'hff;
      line1_bypass <= 8'h00;
    end else if (pick) begin
      line0_bypass <= {8{line0_fresh}};
      line1_bypass <= {8{line1_fresh}};
    end
  end

  // line held for the aligner: the response of a fresh row, or piece 0 of a two-read row
  assign bypass_enable = merge_write_valid | second_read | rst;

  tma_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (bypass_enable),
    .test_enable (test_enable),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= second_read ? read_data : merge_write_data;
  end

  // launch into the aligner
  assign launch_valid = (first_valid && !first_two_reads) || second_valid;
  assign launch_ok = load_write_ok[{first_ctx, first_index}];
  assign launch = launch_valid && launch_ok;

  for (genvar lane = 0; lane < 8; lane++) begin : g_line
    assign line0[64*lane +: 64] = line0_bypass[lane] ? bypass_data[64*lane +: 64] : read_data[64*lane +: 64];
    assign line1[64*lane +: 64] = line1_bypass[lane] ? bypass_data[64*lane +: 64] : read_data[64*lane +: 64];
  end

  always_ff @(posedge clk) begin
    write_ok_q <= load_write_ok;
  end

  assign write_ok_changed = write_ok_q != load_write_ok;

  tma_load_align u_load_align (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (launch),
    .line0       (line0),
    .line1       (line1),
    .offset      (first_offset),
    .bytes       (context_bytes[first_ctx]),
    .in_treg     (context_treg[first_ctx]),
    .in_row      (first_index),
    .out_valid   (align_valid),
    .out_data    (align_data),
    .out_treg    (align_treg),
    .out_row     (align_row)
  );

  // the merge entries of the row in the last aligner stage are read a stage early, so that the
  // slots can look up their references in the cycle the row lands
  always_ff @(posedge clk) begin
    stage1_row <= first_row;
    stage2_row <= stage1_row;
    stage2_merge0 <= row_merge0[stage1_row];
    stage2_merge1 <= row_merge1[stage1_row];
  end

  assign landing0_entry = stage2_merge0;
  assign landing1_entry = stage2_merge1;

  // output register; a result that finds it full goes back to the table
  assign accept = output_valid && trf_wr_ready;
  assign land = align_valid && (!output_valid || trf_wr_ready);
  assign bounce = align_valid && !land;

  // port flip-flops drive only their ports and take no clock gate, to keep the whole output budget;
  // they hold the complement, because the kit's flip-flops invert and would need an inverter after them
  always_ff @(posedge clk) begin
    if (land) begin
      output_data_n <= ~align_data;
      output_treg_n <= ~align_treg;
      output_row_n <= ~align_row;
      output_ctx <= row_ctx[stage2_row];
      output_index <= row_index[stage2_row];
    end
  end

  assign trf_wr_data = ~output_data_n;
  assign trf_wr_treg = ~output_treg_n;
  assign trf_wr_row = ~output_row_n;

  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      trf_wr_valid <= 1'b0;
      output_valid <= 1'b0;
      hold <= 1'b0;
    end else begin
      trf_wr_valid <= land || (output_valid && !trf_wr_ready);
      output_valid <= land || (output_valid && !trf_wr_ready);
      hold <= output_valid && !trf_wr_ready;
    end
  end

  // release at the output register
  // a row that lands in the output register never goes back to the table, so its table row and
  // merge entries are released then, and its finish event waits for the write to be accepted
  always_ff @(posedge clk) begin
    if (rst) begin
      load_done_valid <= 1'b0;
      done_valid <= 1'b0;
      release0_valid <= 1'b0;
      release1_valid <= 1'b0;
    end else begin
      load_done_valid <= accept;
      done_valid <= land;
      release0_valid <= land;
      release1_valid <= land && row_split[stage2_row];
    end
  end

  always_ff @(posedge clk) begin
    if (land) begin
      done_row <= stage2_row;
      release0_entry <= stage2_merge0;
      release1_entry <= stage2_merge1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      load_done_ctx <= output_ctx;
      load_done_index <= output_index;
    end
  end

  // ordering rules
  one_row_written_per_entry: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    piece_valid && piece_first |-> !row_valid[tail[5:0]]);

  pieces_in_order: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    piece_valid && !piece_first |-> row_valid[open_row] && row_split[open_row] && !row_known[open_row]);

  launched_rows_complete: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    launch |-> row_complete[first_row]);

  table_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (tail - head) <= 7'd64);

endmodule
