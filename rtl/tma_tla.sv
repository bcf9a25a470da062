module tma_tla (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_enable,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        row_valid,
  output logic        row_ready,
  input  logic [2:0]  row_ctx,
  input  logic [3:0]  row_index,
  input  logic        row_store,
  input  logic [47:0] row_va,
  input  logic [6:0]  row_bytes,
  input  logic        row_last,

  output logic        xl_valid,
  input  logic        xl_ready,
  output logic [2:0]  xl_ctx,
  output logic [3:0]  xl_index,
  output logic        xl_store,
  output logic [47:0] xl_va,
  output logic [6:0]  xl_bytes,
  output logic        xl_last,
  output logic        xl_split,
  output logic [45:0] xl_line0,
  output logic [45:0] xl_line1,
  output logic        xl_fault,
  output logic        xl_fault_piece,
  output logic [1:0]  xl_fault_cause,

  input  logic [15:0] asid,
  input  logic        invalidate,
  input  logic        kill,
  output logic        busy,

  output logic        ptw_req_valid,
  input  logic        ptw_req_ready,
  output logic [35:0] ptw_req_vpn,
  output logic [15:0] ptw_req_asid,
  output logic        ptw_req_store,
  input  logic        ptw_rsp_valid,
  input  logic [39:0] ptw_rsp_ppn,
  input  logic [3:0]  ptw_rsp_perm,
  input  logic        ptw_rsp_fault
);

  localparam logic [2:0] LOOKUP = 3'd0;
  localparam logic [2:0] DONE   = 3'd1;
  localparam logic [2:0] NEED   = 3'd2;
  localparam logic [2:0] WAIT   = 3'd3;
  localparam logic [2:0] FAULT  = 3'd4;

  localparam logic [1:0] CAUSE_WALK  = 2'd1;
  localparam logic [1:0] CAUSE_READ  = 2'd2;
  localparam logic [1:0] CAUSE_WRITE = 2'd3;

  // lookahead queue
  logic [7:0]  entry_valid;
  logic [7:0][2:0]  entry_ctx;
  logic [7:0][3:0]  entry_index;
  logic [7:0]       entry_store;
  logic [7:0][47:0] entry_va;
  logic [7:0][6:0]  entry_bytes;
  logic [7:0]       entry_last;
  logic [7:0]       entry_split;
  logic [7:0]       entry_cross;
  logic [2:0]  piece_state [8][2];
  logic [7:0][1:0][39:0] piece_ppn;
  logic [1:0]  piece_cause [8][2];
  logic        piece_replace [8][2];
  logic [1:0]  piece_replace_way [8][2];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  count;

  // tlb state
  logic [3:0]  tlb_valid [2][32];
  logic [1:0]  tlb_next_way [2][32];

  // macro inputs
  logic [4:0]  bank_address [2];
  logic [3:0]  macro_enable [2];
  logic [3:0]  macro_write [2];
  logic [45:0] tag_write_data;
  logic [45:0] entry_write_data;
  logic [45:0] tag_read [2][4];
  logic [45:0] entry_read [2][4];

  // input stage
  logic        input_valid;
  logic [2:0]  input_entry;
  logic [35:0] input_vpn;
  logic        input_cross;
  logic        input_store;

  // lookup stage
  logic        lookup_valid;
  logic [2:0]  lookup_entry;
  logic [35:0] lookup_vpn;
  logic        lookup_cross;
  logic        lookup_store;
  logic [45:0] lookup_tag [2];
  logic [3:0]  lookup_tlb_valid [2];

  // walk
  logic        pick_valid;
  logic        pick_piece;
  logic [35:0] pick_vpn;
  logic        pick_store;
  logic        pick_replace;
  logic [1:0]  pick_replace_way;
  logic        walk_pending;
  logic [35:0] walk_vpn_before;
  logic [1:0]  walk_way;
  logic        walk_replace;
  logic        response_valid;
  logic        answer_delay;
  logic [39:0] response_ppn;
  logic [3:0]  response_perm;
  logic        response_fault;
  logic        response_clk;

  logic        accept;
  logic        enter;
  logic        pop;
  logic        head_ready;
  logic        refill_start;
  logic        answer_live;
  logic        walk_bank;
  logic [4:0]  walk_set;

  // handshakes
  assign refill_start = response_valid & ~response_fault;
  assign row_ready = ~rst & ~count[3] & ~refill_start;
  assign accept = row_valid & row_ready;
  assign enter = accept & ~kill;
  assign pop = head_ready & (~xl_valid | xl_ready);
  assign answer_live = response_valid | answer_delay;
  assign walk_bank = ptw_req_vpn[0];
  assign walk_set = ptw_req_vpn[5:1];

  // row split and bank sets
  logic [6:0]  row_end;
  logic        row_split;
  logic        row_cross;
  logic [35:0] row_vpn;
  logic [4:0]  row_bank_address [2];
  logic        row_bank_read [2];

  assign row_vpn = row_va[47:12];
  assign row_end = {1'b0, row_va[5:0]} + row_bytes;
  assign row_split = row_end > 7'd64;
  assign row_cross = row_split & (row_va[11:6] == 6'h3f);
  assign row_bank_address[0] = row_vpn[5:1] + {4'd0, row_vpn[0]};
  assign row_bank_address[1] = row_vpn[5:1];
  assign row_bank_read[0] = ~row_vpn[0] | row_cross;
  assign row_bank_read[1] = row_vpn[0] | row_cross;

  // macro control
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 2; b++) begin
        macro_enable[b] <= '0;
        macro_write[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int w = 0; w < 4; w++) begin
          macro_enable[b][w] <= (enter & row_bank_read[b]) | (refill_start & (walk_bank == b[0]) & (walk_way == w[1:0]));
          macro_write[b][w] <= refill_start & (walk_bank == b[0]) & (walk_way == w[1:0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (refill_start) begin
        bank_address[b] <= walk_set;
      end else if (accept) begin
        bank_address[b] <= row_bank_address[b];
      end
    end
    if (refill_start) begin
      tag_write_data <= {ptw_req_vpn[35:6], ptw_req_asid};
      entry_write_data <= {response_ppn, response_perm, ptw_req_store, 1'b0};
    end
  end

  // tag and entry macros
  tma_sram_1p32x46 u_tag_b0_w0 (
    .clk        (clk),
    .enable     (macro_enable[0][0]),
    .write      (macro_write[0][0]),
    .address    (bank_address[0]),
    .write_data (tag_write_data),
    .read_data  (tag_read[0][0])
  );

  tma_sram_1p32x46 u_tag_b0_w1 (
    .clk        (clk),
    .enable     (macro_enable[0][1]),
    .write      (macro_write[0][1]),
    .address    (bank_address[0]),
    .write_data (tag_write_data),
    .read_data  (tag_read[0][1])
  );

  tma_sram_1p32x46 u_tag_b0_w2 (
    .clk        (clk),
    .enable     (macro_enable[0][2]),
    .write      (macro_write[0][2]),
    .address    (bank_address[0]),
    .write_data (tag_write_data),
    .read_data  (tag_read[0][2])
  );

  tma_sram_1p32x46 u_tag_b0_w3 (
    .clk        (clk),
    .enable     (macro_enable[0][3]),
    .write      (macro_write[0][3]),
    .address    (bank_address[0]),
    .write_data (tag_write_data),
    .read_data  (tag_read[0][3])
  );

  tma_sram_1p32x46 u_tag_b1_w0 (
    .clk        (clk),
    .enable     (macro_enable[1][0]),
    .write      (macro_write[1][0]),
    .address    (bank_address[1]),
    .write_data (tag_write_data),
    .read_data  (tag_read[1][0])
  );

  tma_sram_1p32x46 u_tag_b1_w1 (
    .clk        (clk),
    .enable     (macro_enable[1][1]),
    .write      (macro_write[1][1]),
    .address    (bank_address[1]),
    .write_data (tag_write_data),
    .read_data  (tag_read[1][1])
  );

  tma_sram_1p32x46 u_tag_b1_w2 (
    .clk        (clk),
    .enable     (macro_enable[1][2]),
    .write      (macro_write[1][2]),
    .address    (bank_address[1]),
    .write_data (tag_write_data),
    .read_data  (tag_read[1][2])
  );

  tma_sram_1p32x46 u_tag_b1_w3 (
    .clk        (clk),
    .enable     (macro_enable[1][3]),
    .write      (macro_write[1][3]),
    .address    (bank_address[1]),
    .write_data (tag_write_data),
    .read_data  (tag_read[1][3])
  );

  tma_sram_1p32x46 u_entry_b0_w0 (
    .clk        (clk),
    .enable     (macro_enable[0][0]),
    .write      (macro_write[0][0]),
    .address    (bank_address[0]),
    .write_data (entry_write_data),
    .read_data  (entry_read[0][0])
  );

  tma_sram_1p32x46 u_entry_b0_w1 (
    .clk        (clk),
    .enable     (macro_enable[0][1]),
    .write      (macro_write[0][1]),
    .address    (bank_address[0]),
    .write_data (entry_write_data),
    .read_data  (entry_read[0][1])
  );

  tma_sram_1p32x46 u_entry_b0_w2 (
    .clk        (clk),
    .enable     (macro_enable[0][2]),
    .write      (macro_write[0][2]),
    .address    (bank_address[0]),
    .write_data (entry_write_data),
    .read_data  (entry_read[0][2])
  );

  tma_sram_1p32x46 u_entry_b0_w3 (
    .clk        (clk),
    .enable     (macro_enable[0][3]),
    .write      (macro_write[0][3]),
    .address    (bank_address[0]),
    .write_data (entry_write_data),
    .read_data  (entry_read[0][3])
  );

  tma_sram_1p32x46 u_entry_b1_w0 (
    .clk        (clk),
    .enable     (macro_enable[1][0]),
    .write      (macro_write[1][0]),
    .address    (bank_address[1]),
    .write_data (entry_write_data),
    .read_data  (entry_read[1][0])
  );

  tma_sram_1p32x46 u_entry_b1_w1 (
    .clk        (clk),
    .enable     (macro_enable[1][1]),
    .write      (macro_write[1][1]),
    .address    (bank_address[1]),
    .write_data (entry_write_data),
    .read_data  (entry_read[1][1])
  );

  tma_sram_1p32x46 u_entry_b1_w2 (
    .clk        (clk),
    .enable     (macro_enable[1][2]),
    .write      (macro_write[1][2]),
    .address    (bank_address[1]),
    .write_data (entry_write_data),
    .read_data  (entry_read[1][2])
  );

  tma_sram_1p32x46 u_entry_b1_w3 (
    .clk        (clk),
    .enable     (macro_enable[1][3]),
    .write      (macro_write[1][3]),
    .address    (bank_address[1]),
    .write_data (entry_write_data),
    .read_data  (entry_read[1][3])
  );

  // input stage
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= enter;
    end
    input_entry <= tail;
    input_vpn <= row_vpn;
    input_cross <= row_cross;
    input_store <= row_store;
  end

  // expected tags by bank
  logic [29:0] input_tag_next;
  logic [45:0] input_tag [2];

  assign input_tag_next = input_vpn[35:6] + {29'd0, input_vpn[5:0] == 6'h3f};
  assign input_tag[0] = input_vpn[0] ? {input_tag_next, asid} : {input_vpn[35:6], asid};
  assign input_tag[1] = {input_vpn[35:6], asid};

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= input_valid & ~kill;
    end
    lookup_entry <= input_entry;
    lookup_vpn <= input_vpn;
    lookup_cross <= input_cross;
    lookup_store <= input_store;
    for (int b = 0; b < 2; b++) begin
      lookup_tag[b] <= input_tag[b];
      lookup_tlb_valid[b] <= tlb_valid[b][bank_address[b]];
    end
  end

  // way compare and piece select
  logic [3:0]  way_hit [2];
  logic        bank_hit [2];
  // attribute bits are stored but not checked
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] bank_entry [2];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  bank_way [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_entry[b] = '0;
      bank_way[b] = '0;
      for (int w = 0; w < 4; w++) begin
        way_hit[b][w] = lookup_tlb_valid[b][w] & (tag_read[b][w] == lookup_tag[b]);
        bank_entry[b] = bank_entry[b] | ({46{way_hit[b][w]}} & entry_read[b][w]);
        bank_way[b] = bank_way[b] | ({2{way_hit[b][w]}} & w[1:0]);
      end
      bank_hit[b] = |way_hit[b];
    end
  end

  // walk answer matching
  logic        lookup_match [2];
  logic        answer_compatible;
  logic        answer_allowed_load;
  logic        answer_allowed_store;

  assign lookup_match[0] = lookup_vpn == ptw_req_vpn;
  assign lookup_match[1] = lookup_vpn == walk_vpn_before;
  assign answer_allowed_load = ~response_fault & response_perm[0];
  assign answer_allowed_store = ~response_fault & response_perm[1];
  assign answer_compatible = ptw_req_store | ~lookup_store;

  // refill in the cycle of the lookup or the one before, which its read did not see
  logic        refill_unseen;
  logic        lookup_set_match [2];
  logic [3:0]  lookup_way_taken [2];

  assign refill_unseen = answer_live & ~response_fault;
  assign lookup_set_match[0] = lookup_vpn[5:0] == ptw_req_vpn[5:0];
  assign lookup_set_match[1] = lookup_vpn[5:0] == walk_vpn_before[5:0];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int w = 0; w < 4; w++) begin
        lookup_way_taken[p][w] = refill_unseen & lookup_set_match[p] & (walk_way == w[1:0]);
      end
    end
  end

  logic [2:0]  lookup_state [2];
  logic [39:0] lookup_ppn [2];
  logic [1:0]  lookup_cause [2];
  logic        lookup_replace [2];
  logic [1:0]  lookup_replace_way [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic        bank;
      logic        hit;
      logic [39:0] page;
      logic        read_ok;
      logic        write_ok;
      logic        store_walked;
      logic        usable;
      logic        allowed;
      logic        take_answer;
      logic        answer_allowed;
      logic        hit_taken;
      bank = lookup_vpn[0] ^ p[0];
      hit = bank_hit[bank];
      page = bank_entry[bank][45:6];
      write_ok = bank_entry[bank][3];
      read_ok = bank_entry[bank][2];
      store_walked = bank_entry[bank][1];
      usable = hit & (~lookup_store | store_walked);
      allowed = lookup_store ? write_ok : read_ok;
      take_answer = answer_live & lookup_match[p] & answer_compatible;
      hit_taken = |(way_hit[bank] & lookup_way_taken[p]);
      answer_allowed = lookup_store ? answer_allowed_store : answer_allowed_load;
      if (usable) begin
        lookup_state[p] = allowed ? DONE : FAULT;
        lookup_ppn[p] = page;
      end else if (take_answer) begin
        lookup_state[p] = answer_allowed ? DONE : FAULT;
        lookup_ppn[p] = response_ppn;
      end else begin
        lookup_state[p] = NEED;
        lookup_ppn[p] = response_ppn;
      end
      if (~usable & take_answer & response_fault) begin
        lookup_cause[p] = CAUSE_WALK;
      end else if (lookup_store) begin
        lookup_cause[p] = CAUSE_WRITE;
      end else begin
        lookup_cause[p] = CAUSE_READ;
      end
      if (answer_live & lookup_match[p] & ~answer_compatible & ~response_fault) begin
        lookup_replace[p] = 1'b1;
        lookup_replace_way[p] = walk_way;
      end else begin
        lookup_replace[p] = hit & lookup_store & ~store_walked & ~hit_taken;
        lookup_replace_way[p] = bank_way[bank];
      end
    end
  end

  // queue pointers
  always_ff @(posedge clk) begin
    if (rst | kill) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      entry_valid <= '0;
    end else begin
      if (enter) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      count <= count + {3'd0, enter} - {3'd0, pop};
      for (int i = 0; i < 8; i++) begin
        if (enter & (tail == i[2:0])) begin
          entry_valid[i] <= 1'b1;
        end else if (pop & (head == i[2:0])) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // queue row fields
  logic [7:0] entry_accept;
  logic [7:0] entry_lookup;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic entry_clk;

    assign entry_accept[i] = accept & (tail == 3'(i));
    assign entry_lookup[i] = lookup_valid & (lookup_entry == 3'(i));

    tma_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_accept[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_ctx[i] <= row_ctx;
      entry_index[i] <= row_index;
      entry_store[i] <= row_store;
      entry_va[i] <= row_va;
      entry_bytes[i] <= row_bytes;
      entry_last[i] <= row_last;
      entry_split[i] <= row_split;
      entry_cross[i] <= row_cross;
    end
  end

  // piece states
  logic [7:0] match_vpn;
  logic [7:0] match_before;
  logic [1:0] piece_way_taken [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      match_vpn[i] = entry_va[i][47:12] == ptw_req_vpn;
      match_before[i] = entry_va[i][47:12] == walk_vpn_before;
      piece_way_taken[i][0] = (entry_va[i][17:12] == ptw_req_vpn[5:0]) & (piece_replace_way[i][0] == walk_way);
      piece_way_taken[i][1] = (entry_va[i][17:12] == walk_vpn_before[5:0]) & (piece_replace_way[i][1] == walk_way);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      for (int p = 0; p < 2; p++) begin
        logic same_page;
        logic compatible;
        logic waiting;
        same_page = (p == 0) ? match_vpn[i] : match_before[i];
        compatible = ptw_req_store | ~entry_store[i];
        waiting = (piece_state[i][p] == NEED) | (piece_state[i][p] == WAIT);
        if (accept & (tail == i[2:0])) begin
          piece_state[i][p] <= ((p == 0) | row_cross) ? LOOKUP : DONE;
          piece_replace[i][p] <= 1'b0;
        end else if (lookup_valid & (lookup_entry == i[2:0])) begin
          if ((p == 0) | lookup_cross) begin
            piece_state[i][p] <= lookup_state[p];
            piece_cause[i][p] <= lookup_cause[p];
            piece_replace[i][p] <= lookup_replace[p];
            piece_replace_way[i][p] <= lookup_replace_way[p];
          end
        end else if (waiting & same_page & answer_live) begin
          if (compatible) begin
            if (response_fault) begin
              piece_state[i][p] <= FAULT;
              piece_cause[i][p] <= CAUSE_WALK;
            end else if (entry_store[i] ? response_perm[1] : response_perm[0]) begin
              piece_state[i][p] <= DONE;
            end else begin
              piece_state[i][p] <= FAULT;
              piece_cause[i][p] <= entry_store[i] ? CAUSE_WRITE : CAUSE_READ;
            end
          end else if (~response_fault) begin
            piece_replace[i][p] <= 1'b1;
            piece_replace_way[i][p] <= walk_way;
          end
        end else if ((piece_state[i][p] == NEED) & same_page & compatible & walk_pending) begin
          piece_state[i][p] <= WAIT;
        end else if (refill_start & piece_way_taken[i][p]) begin
          // another page now holds the recorded way, so the store refills by round robin
          piece_replace[i][p] <= 1'b0;
        end
      end
    end
  end

  // piece ppn, from the lookup or from a walk answer that the piece takes
  logic [1:0] piece_answer [8];
  logic [1:0] piece_ppn_write [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int p = 0; p < 2; p++) begin
        piece_answer[i][p] = ((piece_state[i][p] == NEED) | (piece_state[i][p] == WAIT)) & ((p == 0) ? match_vpn[i] : match_before[i]) & answer_live & (ptw_req_store | ~entry_store[i]);
        piece_ppn_write[i][p] = ~entry_accept[i] & (entry_lookup[i] ? ((p == 0) | lookup_cross) : piece_answer[i][p]);
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_piece
    for (genvar p = 0; p < 2; p++) begin : g_ppn
      logic ppn_clk;

      tma_clock_gate u_ppn_gate (
        .clk         (clk),
        .enable      (piece_ppn_write[i][p]),
        .test_enable (test_enable),
        .gated_clk   (ppn_clk)
      );

      always_ff @(posedge ppn_clk) begin
        piece_ppn[i][p] <= entry_lookup[i] ? lookup_ppn[p] : response_ppn;
      end
    end
  end

  // oldest piece needing a walk
  logic [7:0] entry_need;
  logic [7:0] entry_fault;
  logic [7:0] entry_behind;
  logic [7:0] behind_next;
  logic [7:0] entry_complete;
  logic       fault_before;
  logic       fault_sent;
  logic       need_found;
  logic [2:0] need_entry;
  logic       need_piece;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry_need[i] = entry_valid[i] & ~entry_behind[i] & ((piece_state[i][0] == NEED) | (piece_state[i][1] == NEED));
      entry_fault[i] = entry_valid[i] & ((piece_state[i][0] == FAULT) | (piece_state[i][1] == FAULT));
      entry_complete[i] = ((piece_state[i][0] == DONE) | (piece_state[i][0] == FAULT)) & ((piece_state[i][1] == DONE) | (piece_state[i][1] == FAULT));
    end
    need_found = 1'b0;
    need_entry = head;
    for (int k = 0; k < 8; k++) begin
      logic [2:0] candidate;
      candidate = head + k[2:0];
      if (~need_found & entry_need[candidate]) begin
        need_found = 1'b1;
        need_entry = candidate;
      end
    end
    need_piece = piece_state[need_entry][0] != NEED;
  end

  // rows behind a faulted row
  always_comb begin
    behind_next = '0;
    fault_before = 1'b0;
    for (int k = 0; k < 8; k++) begin
      logic [2:0] candidate;
      candidate = head + k[2:0];
      behind_next[candidate] = fault_before;
      fault_before = fault_before | entry_fault[candidate];
    end
  end

  // no row behind a faulted row starts a walk, because the kill of that row empties the queue.
  // the mask is a cycle late: a row behind a lookup fault is looked up after it, and a walk
  // answer holds the pick for two cycles.
  always_ff @(posedge clk) begin
    if (rst | kill) begin
      entry_behind <= '0;
      fault_sent <= 1'b0;
    end else begin
      entry_behind <= behind_next;
      if (pop & entry_fault[head]) begin
        fault_sent <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | kill) begin
      pick_valid <= 1'b0;
    end else if (pick_valid) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= need_found & ~walk_pending & ~answer_live & ~fault_sent;
    end
    pick_piece <= need_piece;
    pick_vpn <= entry_va[need_entry][47:12];
    pick_store <= entry_store[need_entry];
    pick_replace <= piece_replace[need_entry][need_piece];
    pick_replace_way <= piece_replace_way[need_entry][need_piece];
  end

  // walk request
  logic [35:0] pick_walk_vpn;
  logic        request_start;
  logic        request_clk;

  assign pick_walk_vpn = pick_vpn + {35'd0, pick_piece};
  assign request_start = pick_valid & ~kill;

  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      ptw_req_valid <= 1'b0;
    end else if (request_start) begin
      ptw_req_valid <= 1'b1;
    end else if (ptw_req_ready) begin
      ptw_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_pending <= 1'b0;
    end else if (request_start) begin
      walk_pending <= 1'b1;
    end else if (response_valid) begin
      walk_pending <= 1'b0;
    end
  end

  tma_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_start),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    ptw_req_vpn <= pick_walk_vpn;
    ptw_req_asid <= asid;
    ptw_req_store <= pick_store;
    walk_vpn_before <= pick_piece ? pick_vpn : pick_vpn - 36'd1;
    walk_replace <= pick_replace;
    walk_way <= pick_replace ? pick_replace_way : tlb_next_way[pick_walk_vpn[0]][pick_walk_vpn[5:1]];
  end

  // walk response
  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
      answer_delay <= 1'b0;
    end else begin
      response_valid <= ptw_rsp_valid & walk_pending;
      answer_delay <= response_valid;
    end
  end

  tma_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (ptw_rsp_valid),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_ppn <= ptw_rsp_ppn;
    response_perm <= ptw_rsp_perm;
    response_fault <= ptw_rsp_fault;
  end

  // valid bits and replacement
  always_ff @(posedge clk) begin
    if (rst | invalidate) begin
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < 32; s++) begin
          tlb_valid[b][s] <= '0;
        end
      end
    end else if (refill_start) begin
      tlb_valid[walk_bank][walk_set][walk_way] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < 32; s++) begin
          tlb_next_way[b][s] <= '0;
        end
      end
    end else if (refill_start & ~walk_replace) begin
      tlb_next_way[walk_bank][walk_set] <= walk_way + 2'd1;
    end
  end

  // head row into the output register
  logic [2:0] head_state [2];
  logic       head_fault [2];

  assign head_state[0] = piece_state[head][0];
  assign head_state[1] = piece_state[head][1];
  assign head_fault[0] = head_state[0] == FAULT;
  assign head_fault[1] = head_state[1] == FAULT;
  assign head_ready = entry_valid[head] & entry_complete[head];

  always_ff @(posedge clk) begin
    if (rst | kill) begin
      xl_valid <= 1'b0;
    end else if (pop) begin
      xl_valid <= 1'b1;
    end else if (xl_ready) begin
      xl_valid <= 1'b0;
    end
  end

  logic output_clk;

  tma_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    xl_ctx <= entry_ctx[head];
    xl_index <= entry_index[head];
    xl_store <= entry_store[head];
    xl_va <= entry_va[head];
    xl_bytes <= entry_bytes[head];
    xl_last <= entry_last[head];
    xl_split <= entry_split[head];
    xl_line0 <= {piece_ppn[head][0], entry_va[head][11:6]};
    xl_line1 <= {entry_cross[head] ? piece_ppn[head][1] : piece_ppn[head][0], entry_va[head][11:6] + 6'd1};
    xl_fault <= head_fault[0] | head_fault[1];
    xl_fault_piece <= ~head_fault[0];
    xl_fault_cause <= head_fault[0] ? piece_cause[head][0] : piece_cause[head][1];
  end

  assign busy = |(entry_valid & ~entry_complete) | pick_valid | walk_pending | answer_live;

endmodule
