module tma_cmd (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         test_enable,
  input  logic [7:0]   slot_count,

  input  logic         dsp_valid,
  output logic         dsp_ready,
  input  logic [1:0]   dsp_op,
  input  logic [47:0]  dsp_base,
  input  logic [47:0]  dsp_stride,
  input  logic [4:0]   dsp_rows,
  input  logic [6:0]   dsp_bytes,
  input  logic [2:0]   dsp_treg,
  input  logic [3:0]   dsp_start,

  output logic         cpl_valid,
  output logic [1:0]   cpl_status,
  output logic [1:0]   cpl_cause,
  output logic [3:0]   cpl_row,
  output logic [47:0]  cpl_addr,
  output logic [15:0]  cpl_mask,
  output logic [47:0]  cpl_data,

  output logic         pkt_valid,
  input  logic         pkt_ready,
  output logic [2:0]   pkt_ctx,
  output logic [1:0]   pkt_op,
  output logic [47:0]  pkt_base,
  output logic [47:0]  pkt_stride,
  output logic [4:0]   pkt_rows,
  output logic [6:0]   pkt_bytes,
  output logic [3:0]   pkt_start,
  output logic [7:0]   context_stale,
  output logic [2:0]   oldest_ctx,

  input  logic         skip_valid,
  input  logic [2:0]   skip_ctx,
  input  logic         config_valid,
  input  logic [2:0]   config_ctx,
  input  logic         config_write,
  input  logic [11:0]  config_address,
  input  logic [15:0]  config_data,

  output logic [15:0]  asid,
  output logic         tlb_invalidate,
  input  logic         flush,
  input  logic         tla_busy,

  input  logic         kill,
  input  logic         record_valid,
  input  logic [2:0]   record_ctx,
  input  logic [3:0]   record_row,
  input  logic [47:0]  record_addr,
  input  logic [1:0]   record_cause,
  output logic         record_done,

  input  logic         load_done_valid,
  input  logic [2:0]   load_done_ctx,
  input  logic [3:0]   load_done_index,
  input  logic         store_done_valid,
  input  logic [2:0]   store_done_ctx,
  input  logic [3:0]   store_done_index,
  input  logic         line_issued,

  input  logic [2:0]   read_check_ctx,
  input  logic [3:0]   read_check_row,
  output logic         store_read_ok,
  output logic [2:0]   read_check_treg,
  output logic [127:0] load_write_ok
);

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_READ = 2'd3;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_FAULT = 2'd1;
  localparam logic [1:0] STATUS_FLUSHED = 2'd2;

  // dispatch input registers
  logic        in_valid;
  logic        in_stale;
  logic [1:0]  in_op;
  logic [47:0] in_base;
  logic [47:0] in_stride;
  logic [4:0]  in_rows;
  logic [6:0]  in_bytes;
  logic [2:0]  in_treg;
  logic [3:0]  in_start;
  logic        accept;

  assign accept = dsp_valid && dsp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_op <= dsp_op;
    in_base <= dsp_base;
    in_stride <= dsp_stride;
    in_rows <= dsp_rows;
    in_bytes <= dsp_bytes;
    in_treg <= dsp_treg;
    in_start <= dsp_start;
  end

  // context state
  logic [7:0]  busy;
  logic [7:0]  taken;
  logic [7:0]  flushed;
  logic [7:0]  configured;
  logic [7:0]  stale;
  logic [7:0]  complete;
  logic [7:0]  older [8];
  logic [7:0][1:0]  ctx_op;
  logic [7:0][47:0] ctx_base;
  logic [7:0][47:0] ctx_stride;
  logic [7:0][4:0]  ctx_rows;
  logic [7:0][6:0]  ctx_bytes;
  logic [7:0][2:0]  ctx_treg;
  logic [7:0][3:0]  ctx_start;
  logic [7:0][15:0] expected;
  logic [15:0] finished [8];

  logic [2:0]  alloc_ptr;
  logic [2:0]  head_ptr;
  logic [2:0]  gen_ptr;
  logic [3:0]  occupied;

  logic        release_now;
  logic [7:0]  release_vec;
  logic        fault_release;
  logic [7:0]  alloc_vec;
  logic [15:0] in_expected;
  logic [15:0] fault_rows;

  // in-order completion
  assign release_now = complete[head_ptr];
  assign fault_release = release_now && record_valid && record_ctx == head_ptr && !flushed[head_ptr];
  assign record_done = fault_release;

  always_comb begin
    release_vec = '0;
    release_vec[head_ptr] = release_now;
    alloc_vec = '0;
    alloc_vec[alloc_ptr] = in_valid;
  end

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      in_expected[r] = !in_op[1] && (5'(r) >= {1'b0, in_start}) && (5'(r) < in_rows);
      fault_rows[r] = 4'(r) < record_row;
    end
  end

  // dispatch ready
  logic ready_if_accept;
  logic ready_if_idle;

  assign ready_if_idle = occupied != 4'd8 || release_now;
  assign ready_if_accept = occupied < 4'd7 || (occupied == 4'd7 && release_now);

  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      dsp_ready <= 1'b0;
    end else if (accept) begin
      dsp_ready <= ready_if_accept;
    end else begin
      dsp_ready <= ready_if_idle;
    end
  end

  // The count is formed for both values of accept, which then only selects: dsp_valid reaches a
  // multiplexer here and no adder, whose arcs from one output to another the timing views of the
  // block cannot carry.
  logic [3:0] occupied_if_accept;
  logic [3:0] occupied_if_idle;

  assign occupied_if_accept = occupied + {3'b0, !release_now};
  assign occupied_if_idle = occupied - {3'b0, release_now};

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
    end else begin
      occupied <= accept ? occupied_if_accept : occupied_if_idle;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= '0;
      head_ptr <= '0;
      gen_ptr <= '0;
    end else begin
      if (in_valid) begin
        alloc_ptr <= alloc_ptr + 3'd1;
      end
      if (release_now) begin
        head_ptr <= head_ptr + 3'd1;
      end
      if (pkt_valid && pkt_ready) begin
        gen_ptr <= gen_ptr + 3'd1;
      end
    end
  end

  // packet to the row generator
  assign pkt_valid = busy[gen_ptr] && !taken[gen_ptr];
  assign pkt_ctx = gen_ptr;
  assign pkt_op = ctx_op[gen_ptr];
  assign pkt_base = ctx_base[gen_ptr];
  assign pkt_stride = ctx_stride[gen_ptr];
  assign pkt_rows = ctx_rows[gen_ptr];
  assign pkt_bytes = ctx_bytes[gen_ptr];
  assign pkt_start = ctx_start[gen_ptr];
  assign context_stale = stale;
  assign oldest_ctx = head_ptr;

  // finish events
  logic       load_event;
  logic [2:0] load_event_ctx;
  logic [3:0] load_event_index;
  logic       store_event;
  logic [2:0] store_event_ctx;
  logic [3:0] store_event_index;
  logic       line_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_event <= 1'b0;
      store_event <= 1'b0;
      line_event <= 1'b0;
    end else begin
      load_event <= load_done_valid;
      store_event <= store_done_valid;
      line_event <= line_issued;
    end
  end

  always_ff @(posedge clk) begin
    load_event_ctx <= load_done_ctx;
    load_event_index <= load_done_index;
    store_event_ctx <= store_done_ctx;
    store_event_index <= store_done_index;
  end

  // context flags
  // a kill drops every row of the packets already taken behind the faulting one, so they complete as flushed,
  // empty commands included
  logic [7:0] is_access;
  logic [7:0] all_finished;
  logic [7:0] faulted;
  logic [7:0] fault_finished;
  logic [7:0] kill_flush;
  logic [7:0] complete_next;
  logic [7:0] skip_vec;
  logic [7:0] config_vec;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      is_access[c] = !ctx_op[c][1];
      all_finished[c] = finished[c] == expected[c];
      faulted[c] = record_valid && record_ctx == 3'(c);
      fault_finished[c] = finished[c] == (expected[c] & fault_rows);
      kill_flush[c] = kill && busy[c] && taken[c] && older[c][record_ctx];
      skip_vec[c] = skip_valid && skip_ctx == 3'(c);
      config_vec[c] = config_valid && config_ctx == 3'(c);
      complete_next[c] = busy[c] && !release_vec[c] && (flushed[c] || configured[c] || (is_access[c] && taken[c] && !faulted[c] && all_finished[c]) || (faulted[c] && fault_finished[c] && !tla_busy));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      taken <= '0;
      flushed <= '0;
      configured <= '0;
      stale <= '0;
      complete <= '0;
      for (int c = 0; c < 8; c++) begin
        older[c] <= '0;
        finished[c] <= '0;
      end
    end else begin
      complete <= complete_next;
      for (int c = 0; c < 8; c++) begin
        older[c] <= older[c] & ~release_vec;
        if (fault_release) begin
          stale[c] <= 1'b1;
        end
        if (release_vec[c]) begin
          busy[c] <= 1'b0;
        end
        if (pkt_valid && pkt_ready && gen_ptr == 3'(c)) begin
          taken[c] <= 1'b1;
        end
        if (skip_vec[c] || kill_flush[c]) begin
          flushed[c] <= 1'b1;
        end
        if (config_vec[c]) begin
          configured[c] <= 1'b1;
        end
        if (load_event && load_event_ctx == 3'(c)) begin
          finished[c][load_event_index] <= 1'b1;
        end
        if (store_event && store_event_ctx == 3'(c)) begin
          finished[c][store_event_index] <= 1'b1;
        end
        if (alloc_vec[c]) begin
          busy[c] <= 1'b1;
          taken[c] <= 1'b0;
          flushed[c] <= 1'b0;
          configured[c] <= 1'b0;
          stale[c] <= in_stale || fault_release;
          older[c] <= busy & ~release_vec;
          finished[c] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_stale <= 1'b0;
    end else begin
      in_stale <= fault_release;
    end
  end

  // context fields
  logic [47:0] config_read_data;

  for (genvar c = 0; c < 8; c++) begin : g_context
    logic fields_clk;
    logic stride_write;
    logic stride_clk;

    assign stride_write = alloc_vec[c] || (config_vec[c] && !config_write);

    tma_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (alloc_vec[c]),
      .test_enable (test_enable),
      .gated_clk   (fields_clk)
    );

    tma_clock_gate u_stride_gate (
      .clk         (clk),
      .enable      (stride_write),
      .test_enable (test_enable),
      .gated_clk   (stride_clk)
    );

    always_ff @(posedge fields_clk) begin
      ctx_op[c] <= in_op;
      ctx_base[c] <= in_base;
      ctx_rows[c] <= in_rows;
      ctx_bytes[c] <= in_bytes;
      ctx_treg[c] <= in_treg;
      ctx_start[c] <= in_start;
      expected[c] <= in_expected;
    end

    always_ff @(posedge stride_clk) begin
      ctx_stride[c] <= alloc_vec[c] ? in_stride : config_read_data;
    end
  end

  // configuration registers
  logic [47:0] lines;
  logic [23:0] lines_low;
  logic [23:0] lines_high;
  logic        lines_low_full;

  assign lines = {lines_high, lines_low};

  always_comb begin
    case (config_address)
      12'h000: config_read_data = {32'h0, asid};
      12'h018: config_read_data = {32'h0, slot_count, 8'h01};
      12'h020: config_read_data = lines;
      default: config_read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      asid <= '0;
      tlb_invalidate <= 1'b0;
    end else begin
      tlb_invalidate <= config_valid && config_write && config_address == 12'h008;
      if (config_valid && config_write && config_address == 12'h000) begin
        asid <= config_data;
      end
    end
  end

  // lines counter in two halves
  // the carry into the upper half is decided a cycle early, so both halves change at the same edge
  // and a read never sees a half-carried count
  always_ff @(posedge clk) begin
    if (rst) begin
      lines_low <= '0;
      lines_high <= '0;
      lines_low_full <= 1'b0;
    end else if (line_event) begin
      lines_low <= lines_low + 24'd1;
      lines_low_full <= lines_low == 24'hff_fffe;
      if (lines_low_full) begin
        lines_high <= lines_high + 24'd1;
      end
    end
  end

  // completion port
  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= release_now;
    end
  end

  always_ff @(posedge clk) begin
    if (flushed[head_ptr]) begin
      cpl_status <= STATUS_FLUSHED;
      cpl_mask <= '0;
    end else if (faulted[head_ptr]) begin
      cpl_status <= STATUS_FAULT;
      cpl_mask <= finished[head_ptr];
    end else begin
      cpl_status <= STATUS_DONE;
      cpl_mask <= is_access[head_ptr] ? finished[head_ptr] : 16'h0;
    end
    if (fault_release) begin
      cpl_cause <= record_cause;
      cpl_row <= record_row;
      cpl_addr <= record_addr;
    end else begin
      cpl_cause <= '0;
      cpl_row <= '0;
      cpl_addr <= '0;
    end
    if (ctx_op[head_ptr] == OP_READ && !flushed[head_ptr]) begin
      cpl_data <= ctx_stride[head_ptr];
    end else begin
      cpl_data <= '0;
    end
  end

  // tile register scoreboard
  logic [15:0] pending [8];
  logic [15:0] blocked [8];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      pending[c] = (busy[c] && ctx_op[c] == OP_LOAD) ? expected[c] & ~finished[c] : 16'h0;
    end
  end

  logic [15:0] blocked_next [8];

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      blocked_next[q] = '0;
      for (int c = 0; c < 8; c++) begin
        if (older[q][c] && ctx_treg[c] == ctx_treg[q]) begin
          blocked_next[q] = blocked_next[q] | pending[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    blocked <= blocked_next;
  end

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      load_write_ok[q*16 +: 16] = ~blocked[q];
    end
  end

  assign store_read_ok = !blocked[read_check_ctx][read_check_row];
  assign read_check_treg = ctx_treg[read_check_ctx];

  // checks
  a_ready_low_in_reset : assert property (@(posedge clk) (rst || rst_early) |=> !dsp_ready);
  a_allocate_free : assert property (@(posedge clk) disable iff (rst !== 1'b0) in_valid |-> !busy[alloc_ptr]);
  a_complete_in_order : assert property (@(posedge clk) disable iff (rst !== 1'b0) (complete & ~busy) == 8'h0);
  a_release_counted : assert property (@(posedge clk) disable iff (rst !== 1'b0) release_now |-> occupied != 4'd0);
  a_context_count : assert property (@(posedge clk) disable iff (rst !== 1'b0) occupied <= 4'd8);
  a_flush_read_zero : assert property (@(posedge clk) disable iff (rst !== 1'b0) config_valid && !config_write && config_address == 12'h010 |-> !flush);
  a_lines_carry : assert property (@(posedge clk) disable iff (rst !== 1'b0) lines_low_full == (lines_low == 24'hff_ffff));

endmodule
