`timescale 1ns/1ps

module tma_tb;
  import tma_tb_pkg::*;

  typedef struct packed {
    int seq;
    logic [1:0] op;
    logic [1:0] status;
    logic [1:0] cause;
    logic [3:0] row;
    logic [47:0] addr;
    logic [15:0] mask;
    logic [47:0] data;
    logic [1:0] kind;
    logic [47:0] lines_low;
    int unsigned accept_edge;
  } expected_t;

  typedef struct packed {
    logic [1:0] status;
    logic [1:0] cause;
    logic [3:0] row;
    logic [47:0] addr;
    logic [15:0] mask;
    logic [47:0] data;
  } observed_t;

  typedef struct packed {
    int seq;
    logic [511:0] data;
    logic [45:0] line0;
    logic [45:0] line1;
    logic check_latency;
  } write_t;

  localparam logic [1:0] KIND_EXACT = 2'd0;
  localparam logic [1:0] KIND_ID = 2'd1;
  localparam logic [1:0] KIND_LINES = 2'd2;

  // run options
  string test_name;
  string then_name;
  int seed_value;
  logic [63:0] seed;
  real period_ns;
  int unsigned cycle_limit;

  logic clk;
  logic rst_n;

  // ports of the engine
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic dsp_valid;
  logic dsp_ready;
  logic [1:0] dsp_op;
  logic [47:0] dsp_base;
  logic [47:0] dsp_stride;
  logic [4:0] dsp_rows;
  logic [6:0] dsp_bytes;
  logic [2:0] dsp_treg;
  logic [3:0] dsp_start;
  logic cpl_valid;
  logic [1:0] cpl_status;
  logic [1:0] cpl_cause;
  logic [3:0] cpl_row;
  logic [47:0] cpl_addr;
  logic [15:0] cpl_mask;
  logic [47:0] cpl_data;
  logic ptw_req_valid;
  logic ptw_req_ready;
  logic [35:0] ptw_req_vpn;
  logic [15:0] ptw_req_asid;
  logic ptw_req_store;
  logic ptw_rsp_valid;
  logic [39:0] ptw_rsp_ppn;
  logic [3:0] ptw_rsp_perm;
  logic ptw_rsp_fault;
  logic l1_req_valid;
  logic l1_req_store;
  logic [45:0] l1_req_addr;
  logic [63:0] l1_req_mask;
  logic [511:0] l1_req_data;
  logic [5:0] l1_req_slot;
  logic l1_req_credit;
  logic l1_rsp_valid;
  logic [5:0] l1_rsp_slot;
  logic [511:0] l1_rsp_data;
  logic trf_wr_valid;
  logic trf_wr_ready;
  logic [2:0] trf_wr_treg;
  logic [3:0] trf_wr_row;
  logic [511:0] trf_wr_data;
  logic trf_rd_valid;
  logic trf_rd_ready;
  logic [2:0] trf_rd_treg;
  logic [3:0] trf_rd_row;
  logic [511:0] trf_rd_data;

  // knobs of the bench models
  int l1_round_trip = 8;
  int l1_jitter = 0;
  int l1_depth = 64;
  int l1_gap = 0;
  int l1_store_delay = 4;
  logic l1_hold = 1'b0;
  logic [39:0] l1_slow_ppn = '1;
  int l1_slow_extra = 0;
  logic [45:0] l1_slow_lines [0:1] = '{default: '1};
  int l1_slow_line_extra = 0;
  int walk_latency = 4;
  int walk_jitter = 0;
  int walk_ready = 100;
  logic [35:0] walk_slow_vpn = '1;
  int walk_slow_latency = 0;
  int trf_write_ready = 100;
  int trf_read_ready = 100;
  logic credit_force = 1'b0;
  logic l1_credit;
  int slots = 0;
  int entries = 0;

  assign scan_en = 1'b0;
  assign scan_in = '0;
  assign l1_req_credit = l1_credit | credit_force;

  tma dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dsp_valid(dsp_valid),
    .dsp_ready(dsp_ready),
    .dsp_op(dsp_op),
    .dsp_base(dsp_base),
    .dsp_stride(dsp_stride),
    .dsp_rows(dsp_rows),
    .dsp_bytes(dsp_bytes),
    .dsp_treg(dsp_treg),
    .dsp_start(dsp_start),
    .cpl_valid(cpl_valid),
    .cpl_status(cpl_status),
    .cpl_cause(cpl_cause),
    .cpl_row(cpl_row),
    .cpl_addr(cpl_addr),
    .cpl_mask(cpl_mask),
    .cpl_data(cpl_data),
    .ptw_req_valid(ptw_req_valid),
    .ptw_req_ready(ptw_req_ready),
    .ptw_req_vpn(ptw_req_vpn),
    .ptw_req_asid(ptw_req_asid),
    .ptw_req_store(ptw_req_store),
    .ptw_rsp_valid(ptw_rsp_valid),
    .ptw_rsp_ppn(ptw_rsp_ppn),
    .ptw_rsp_perm(ptw_rsp_perm),
    .ptw_rsp_fault(ptw_rsp_fault),
    .l1_req_valid(l1_req_valid),
    .l1_req_store(l1_req_store),
    .l1_req_addr(l1_req_addr),
    .l1_req_mask(l1_req_mask),
    .l1_req_data(l1_req_data),
    .l1_req_slot(l1_req_slot),
    .l1_req_credit(l1_req_credit),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_slot(l1_rsp_slot),
    .l1_rsp_data(l1_rsp_data),
    .trf_wr_valid(trf_wr_valid),
    .trf_wr_ready(trf_wr_ready),
    .trf_wr_treg(trf_wr_treg),
    .trf_wr_row(trf_wr_row),
    .trf_wr_data(trf_wr_data),
    .trf_rd_valid(trf_rd_valid),
    .trf_rd_ready(trf_rd_ready),
    .trf_rd_treg(trf_rd_treg),
    .trf_rd_row(trf_rd_row),
    .trf_rd_data(trf_rd_data)
  );

  tma_tb_l1 u_l1 (
    .clk(clk),
    .rst_n(rst_n),
    .seed(seed),
    .round_trip(l1_round_trip),
    .jitter(l1_jitter),
    .depth(l1_depth),
    .gap_percent(l1_gap),
    .store_delay(l1_store_delay),
    .hold_credits(l1_hold),
    .slow_ppn(l1_slow_ppn),
    .slow_extra(l1_slow_extra),
    .slow_lines(l1_slow_lines),
    .slow_line_extra(l1_slow_line_extra),
    .entries(entries),
    .l1_req_valid(l1_req_valid),
    .l1_req_store(l1_req_store),
    .l1_req_addr(l1_req_addr),
    .l1_req_mask(l1_req_mask),
    .l1_req_data(l1_req_data),
    .l1_req_slot(l1_req_slot),
    .credit_line(l1_req_credit),
    .credit(l1_credit),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_slot(l1_rsp_slot),
    .l1_rsp_data(l1_rsp_data)
  );

  tma_tb_walker u_walker (
    .clk(clk),
    .rst_n(rst_n),
    .seed(seed),
    .latency(walk_latency),
    .jitter(walk_jitter),
    .ready_percent(walk_ready),
    .slow_vpn(walk_slow_vpn),
    .slow_latency(walk_slow_latency),
    .ptw_req_valid(ptw_req_valid),
    .ptw_req_ready(ptw_req_ready),
    .ptw_req_vpn(ptw_req_vpn),
    .ptw_req_asid(ptw_req_asid),
    .ptw_req_store(ptw_req_store),
    .ptw_rsp_valid(ptw_rsp_valid),
    .ptw_rsp_ppn(ptw_rsp_ppn),
    .ptw_rsp_perm(ptw_rsp_perm),
    .ptw_rsp_fault(ptw_rsp_fault)
  );

  tma_tb_trf u_trf (
    .clk(clk),
    .rst_n(rst_n),
    .seed(seed),
    .write_percent(trf_write_ready),
    .read_percent(trf_read_ready),
    .trf_wr_valid(trf_wr_valid),
    .trf_wr_ready(trf_wr_ready),
    .trf_wr_treg(trf_wr_treg),
    .trf_wr_row(trf_wr_row),
    .trf_wr_data(trf_wr_data),
    .trf_rd_valid(trf_rd_valid),
    .trf_rd_ready(trf_rd_ready),
    .trf_rd_treg(trf_rd_treg),
    .trf_rd_row(trf_rd_row),
    .trf_rd_data(trf_rd_data)
  );

  // clock
  initial begin
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // bench random source
  longint unsigned draws = 0;

  function automatic logic [63:0] random_value();
    draws++;
    return mix64(seed ^ 64'h5443_4200_0000_0000 ^ 64'(draws));
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return int'(random_value() % 64'(limit));
  endfunction

  // reference state, advanced in dispatch order
  logic [511:0] model_memory [logic [45:0]];
  logic [511:0] model_tile [0:7][0:15];
  logic [15:0] model_asid;
  logic model_flush;
  int model_fault_seq;
  logic model_fault_reported;
  int next_seq;
  expected_t expected [$];
  write_t expected_writes [0:127][$];
  int writes_left [int];
  observed_t observed [$];

  // run statistics
  int unsigned accepted_count = 0;
  int unsigned completed_count = 0;
  int unsigned last_completion_edge = 0;
  int unsigned line_count = 0;
  int unsigned lines_total = 0;
  logic [45:0] slot_line [0:63];
  int unsigned response_edge [logic [45:0]];
  int unsigned drain_latency_max = 0;
  int unsigned drain_latency_rows = 0;
  int unsigned tile_writes = 0;
  string latency_label = "";
  logic measuring = 1'b0;
  int unsigned request_edges [$];
  logic capturing = 1'b0;
  logic [45:0] request_lines [$];

  // reset tracking
  logic started = 1'b0;
  logic in_reset = 1'b1;
  int unsigned reset_low_edge = 0;
  int unsigned reset_high_edge = 0;
  logic check_first_accept = 1'b0;
  int unsigned first_accept_edge = 0;
  int unsigned reset_count = 0;

  // handshake events for the reset run
  int unsigned event_edge [0:7];
  localparam int EVENT_DISPATCH = 0;
  localparam int EVENT_COMPLETION = 1;
  localparam int EVENT_WALK_REQUEST = 2;
  localparam int EVENT_WALK_RESPONSE = 3;
  localparam int EVENT_L1_REQUEST = 4;
  localparam int EVENT_L1_RESPONSE = 5;
  localparam int EVENT_TRF_WRITE = 6;
  localparam int EVENT_TRF_READ = 7;

  // dispatch driver
  packet_t send_queue [$];
  packet_t current;
  logic driving = 1'b0;
  int gap_count = 0;

  function automatic packet_t random_fields();
    packet_t p;
    logic [63:0] noise;
    noise = random_value();
    p.op = noise[1:0];
    p.rows = noise[6:2];
    p.bytes = noise[13:7];
    p.treg = noise[16:14];
    p.start = noise[20:17];
    p.base = 48'(random_value());
    p.stride = 48'(random_value());
    p.wait_idle = 1'b0;
    p.check_latency = 1'b0;
    p.gap = '0;
    return p;
  endfunction

  function automatic int outstanding();
    return expected.size();
  endfunction

  function automatic logic [511:0] model_line(logic [45:0] line);
    if (model_memory.exists(line))
      return model_memory[line];
    return memory_line(line);
  endfunction

  function automatic logic [7:0] model_read_byte(logic [51:0] address);
    logic [511:0] line_data;
    line_data = model_line(address[51:6]);
    return line_data[8*address[5:0] +: 8];
  endfunction

  function automatic void model_write_byte(logic [51:0] address, logic [7:0] value);
    logic [511:0] line_data;
    line_data = model_line(address[51:6]);
    line_data[8*address[5:0] +: 8] = value;
    model_memory[address[51:6]] = line_data;
  endfunction

  function automatic logic [1:0] piece_cause(page_entry_t entry, logic store);
    if (entry.fault)
      return CAUSE_WALK;
    if (store && !entry.perm[1])
      return CAUSE_WRITE;
    if (!store && !entry.perm[0])
      return CAUSE_READ;
    return CAUSE_NONE;
  endfunction

  // one load or store command against the reference state
  function automatic expected_t model_rows(packet_t p, expected_t x);
    logic store;
    logic [47:0] va;
    logic [47:0] va1;
    logic [6:0] first;
    logic [6:0] count0;
    logic split;
    page_entry_t entry0;
    page_entry_t entry1;
    logic [1:0] cause0;
    logic [1:0] cause1;
    logic [51:0] pa0;
    logic [51:0] pa1;
    logic [511:0] data;
    write_t w;

    store = (p.op == OP_STORE);
    for (int r = int'(p.start); r < int'(p.rows); r++) begin
      va = p.base + 48'(r) * p.stride;
      first = 7'd64 - 7'(va[5:0]);
      split = p.bytes > first;
      count0 = split ? first : p.bytes;
      va1 = {va[47:6] + 42'd1, 6'd0};
      entry0 = page_lookup(model_asid, va[47:12]);
      cause0 = piece_cause(entry0, store);
      cause1 = CAUSE_NONE;
      if (split) begin
        entry1 = page_lookup(model_asid, va1[47:12]);
        cause1 = piece_cause(entry1, store);
      end else begin
        entry1 = entry0;
      end
      if (cause0 != CAUSE_NONE || cause1 != CAUSE_NONE) begin
        x.status = STATUS_FAULT;
        x.row = 4'(r);
        x.addr = (cause0 != CAUSE_NONE) ? va : va1;
        x.cause = (cause0 != CAUSE_NONE) ? cause0 : cause1;
        model_flush = 1'b1;
        model_fault_seq = x.seq;
        model_fault_reported = 1'b0;
        return x;
      end
      pa0 = {entry0.ppn, va[11:0]};
      pa1 = {entry1.ppn, va1[11:0]};
      if (store) begin
        for (int i = 0; i < int'(p.bytes); i++)
          model_write_byte(i < int'(count0) ? pa0 + 52'(i) : pa1 + 52'(i - int'(count0)),
                           model_tile[p.treg][r][8*i +: 8]);
      end else begin
        data = '0;
        for (int i = 0; i < int'(p.bytes); i++)
          data[8*i +: 8] = model_read_byte(i < int'(count0) ? pa0 + 52'(i) : pa1 + 52'(i - int'(count0)));
        model_tile[p.treg][r] = data;
        w.seq = x.seq;
        w.data = data;
        w.line0 = pa0[51:6];
        w.line1 = split ? pa1[51:6] : pa0[51:6];
        w.check_latency = p.check_latency;
        expected_writes[{p.treg, 4'(r)}].push_back(w);
        writes_left[x.seq] = (writes_left.exists(x.seq) ? writes_left[x.seq] : 0) + 1;
      end
      x.mask[r] = 1'b1;
    end
    return x;
  endfunction

  function automatic void model_accept(packet_t p, int unsigned edge_index);
    expected_t x;
    logic [11:0] register;

    x = '0;
    x.seq = next_seq;
    next_seq++;
    x.op = p.op;
    x.status = STATUS_DONE;
    x.kind = KIND_EXACT;
    x.accept_edge = edge_index;
    register = p.base[11:0];

    if (model_flush) begin
      // a fault-clear sent after the fault completion clears the flush
      if (p.op == OP_WRITE && register == REG_FAULT_CLEAR && model_fault_reported) begin
        model_flush = 1'b0;
      end else begin
        x.status = STATUS_FLUSHED;
      end
    end else begin
      case (p.op)
        OP_LOAD, OP_STORE: x = model_rows(p, x);
        OP_WRITE: begin
          if (register == REG_ASID)
            model_asid = p.stride[15:0];
        end
        default: begin
          case (register)
            REG_ASID: x.data = {32'd0, model_asid};
            REG_ID: x.kind = KIND_ID;
            REG_LINES: begin
              x.kind = KIND_LINES;
              x.lines_low = 48'(line_count);
              // nothing in flight, so the count is exact
              if (expected.size() == 0) begin
                x.kind = KIND_EXACT;
                x.data = 48'(line_count);
              end
            end
            default: x.data = '0;
          endcase
        end
      endcase
    end
    expected.push_back(x);
  endfunction

  function automatic void model_resync();
    model_memory = l1_memory;
    for (int t = 0; t < tile_registers; t++)
      for (int r = 0; r < tile_rows; r++)
        model_tile[t][r] = tile_file[t][r];
    model_asid = '0;
    model_flush = 1'b0;
    model_fault_reported = 1'b1;
    model_fault_seq = -1;
    expected.delete();
    for (int i = 0; i < tile_registers * tile_rows; i++)
      expected_writes[i].delete();
    writes_left.delete();
    line_count = 0;
  endfunction

  function automatic string describe(logic [1:0] status, logic [1:0] cause, logic [3:0] row,
                                     logic [47:0] addr, logic [15:0] mask, logic [47:0] data);
    return $sformatf("status %0d cause %0d row %0d addr %h mask %h data %h", status, cause, row, addr, mask, data);
  endfunction

  function automatic void check_completion(int unsigned edge_index);
    expected_t x;
    observed_t o;
    logic good;
    logic [47:0] high;

    o.status = cpl_status;
    o.cause = cpl_cause;
    o.row = cpl_row;
    o.addr = cpl_addr;
    o.mask = cpl_mask;
    o.data = cpl_data;
    observed.push_back(o);
    completed_count++;
    last_completion_edge = edge_index;
    if (expected.size() == 0) begin
      report_error($sformatf("completion with nothing outstanding: %s",
                             describe(cpl_status, cpl_cause, cpl_row, cpl_addr, cpl_mask, cpl_data)));
      return;
    end
    x = expected.pop_front();
    if (x.seq == model_fault_seq)
      model_fault_reported = 1'b1;
    if (writes_left.exists(x.seq) && writes_left[x.seq] != 0)
      report_error($sformatf("packet %0d completed with %0d rows not yet written to the tile register file",
                             x.seq, writes_left[x.seq]));
    good = (cpl_status === x.status) && (cpl_cause === x.cause) && (cpl_row === x.row) &&
           (cpl_addr === x.addr) && (cpl_mask === x.mask);
    case (x.kind)
      KIND_EXACT: good = good && (cpl_data === x.data);
      KIND_ID: begin
        good = good && (cpl_data[7:0] === 8'h01) && (cpl_data[47:16] === '0) &&
               (cpl_data[15:8] >= 8) && (cpl_data[15:8] <= 56);
        if (good && slots != 0 && cpl_data[15:8] != 8'(slots))
          good = 1'b0;
        if (good)
          slots = int'(cpl_data[15:8]);
      end
      KIND_LINES: begin
        high = 48'(line_count) + 48'd2;
        good = good && (cpl_data + 48'd2 >= x.lines_low) && (cpl_data <= high);
      end
      default: good = 1'b0;
    endcase
    if (!good)
      report_error($sformatf("packet %0d (op %0d) completion: got %s, expected %s", x.seq, x.op,
                             describe(cpl_status, cpl_cause, cpl_row, cpl_addr, cpl_mask, cpl_data),
                             describe(x.status, x.cause, x.row, x.addr, x.mask, x.data)));
  endfunction

  function automatic void check_tile_write(int unsigned edge_index);
    write_t w;
    int unsigned last;
    int unsigned latency;
    logic [6:0] index;

    index = {trf_wr_treg, trf_wr_row};
    if (expected_writes[index].size() == 0) begin
      report_error($sformatf("unexpected tile register write to register %0d row %0d", trf_wr_treg, trf_wr_row));
      return;
    end
    w = expected_writes[index].pop_front();
    tile_writes++;
    if (writes_left.exists(w.seq))
      writes_left[w.seq]--;
    if (trf_wr_data !== w.data)
      report_error($sformatf("packet %0d tile register %0d row %0d data:\n  got      %h\n  expected %h",
                             w.seq, trf_wr_treg, trf_wr_row, trf_wr_data, w.data));
    if (w.check_latency) begin
      last = 0;
      if (response_edge.exists(w.line0))
        last = response_edge[w.line0];
      if (response_edge.exists(w.line1) && response_edge[w.line1] > last)
        last = response_edge[w.line1];
      latency = edge_index - last;
      drain_latency_rows++;
      if (latency > drain_latency_max)
        drain_latency_max = latency;
      if (last == 0 || latency > 6)
        report_error($sformatf("register %0d row %0d written %0d cycles after its last line response%s",
                               trf_wr_treg, trf_wr_row, latency, latency_label == "" ? "" : {", ", latency_label}));
    end
  endfunction

  // main monitor and dispatch driver
  initial begin
    rst_n = 1'b0;
    dsp_valid = 1'b0;
    dsp_op = '0;
    dsp_base = '0;
    dsp_stride = '0;
    dsp_rows = '0;
    dsp_bytes = '0;
    dsp_treg = '0;
    dsp_start = '0;
    for (int i = 0; i < 8; i++)
      event_edge[i] = 0;
  end

  always @(posedge clk) begin
    int unsigned edge_index;
    logic window;
    packet_t next;

    edge_index = now;

    // reset edges
    if (rst_n !== 1'b1) begin
      if (!in_reset)
        reset_low_edge = edge_index;
      in_reset = 1'b1;
    end else if (in_reset) begin
      in_reset = 1'b0;
      reset_high_edge = edge_index;
      reset_count++;
      started = 1'b1;
      model_resync();
    end
    window = (edge_index >= reset_low_edge + 2) && (in_reset || edge_index <= reset_high_edge + 2);

    if (started && !window) begin
      // completions
      if (cpl_valid === 1'b1) begin
        event_edge[EVENT_COMPLETION] = edge_index;
        check_completion(edge_index);
      end

      // tile register file
      if (trf_wr_valid === 1'b1 && trf_wr_ready === 1'b1) begin
        event_edge[EVENT_TRF_WRITE] = edge_index;
        check_tile_write(edge_index);
      end
      if (trf_rd_valid === 1'b1 && trf_rd_ready === 1'b1)
        event_edge[EVENT_TRF_READ] = edge_index;

      // walker
      if (ptw_req_valid === 1'b1 && ptw_req_ready === 1'b1)
        event_edge[EVENT_WALK_REQUEST] = edge_index;
      if (ptw_rsp_valid === 1'b1)
        event_edge[EVENT_WALK_RESPONSE] = edge_index;

      // cache port
      if (l1_req_valid === 1'b1) begin
        event_edge[EVENT_L1_REQUEST] = edge_index;
        line_count++;
        lines_total++;
        if (measuring)
          request_edges.push_back(edge_index);
        if (capturing)
          request_lines.push_back(l1_req_addr);
        if (l1_req_store !== 1'b1)
          slot_line[l1_req_slot] = l1_req_addr;
      end
      if (l1_rsp_valid === 1'b1) begin
        event_edge[EVENT_L1_RESPONSE] = edge_index;
        response_edge[slot_line[l1_rsp_slot]] = edge_index;
      end

      // control outputs are known once reset has acted
      if ($isunknown({dsp_ready, cpl_valid, ptw_req_valid, l1_req_valid, trf_wr_valid, trf_rd_valid}))
        report_error("a valid or ready output is unknown");
      if (cpl_valid === 1'b1 && $isunknown({cpl_status, cpl_cause, cpl_row, cpl_addr, cpl_mask, cpl_data}))
        report_error("completion fields are unknown");
      if (l1_req_valid === 1'b1 && $isunknown({l1_req_store, l1_req_addr, l1_req_slot}))
        report_error("cache request fields are unknown");
      if (ptw_req_valid === 1'b1 && $isunknown({ptw_req_vpn, ptw_req_asid, ptw_req_store}))
        report_error("walk request fields are unknown");
      if (trf_wr_valid === 1'b1 && $isunknown({trf_wr_treg, trf_wr_row}))
        report_error("tile register write fields are unknown");
      if (trf_rd_valid === 1'b1 && $isunknown({trf_rd_treg, trf_rd_row}))
        report_error("tile register read fields are unknown");
    end

    // ready and valid outputs stay low through reset
    if (window && (dsp_ready !== 1'b0 || cpl_valid !== 1'b0 || ptw_req_valid !== 1'b0 || l1_req_valid !== 1'b0 ||
                   trf_wr_valid !== 1'b0 || trf_rd_valid !== 1'b0))
      report_error($sformatf("output high in reset (%0d cycles after rst_n fell): ready %b cpl %b ptw %b l1 %b wr %b rd %b",
                             edge_index - reset_low_edge, dsp_ready, cpl_valid, ptw_req_valid, l1_req_valid,
                             trf_wr_valid, trf_rd_valid));

    // first transfer after reset
    if (check_first_accept && started && !in_reset && edge_index == reset_high_edge + 3 && driving) begin
      if (dsp_ready !== 1'b1)
        report_error("dispatch not accepted in the first cycle after reset");
      else
        first_accept_edge = edge_index;
    end

    // dispatch handshake
    if (driving && dsp_valid === 1'b1 && dsp_ready === 1'b1) begin
      // a transfer taken as reset begins is lost with the engine
      if (!window && !in_reset) begin
        event_edge[EVENT_DISPATCH] = edge_index;
        accepted_count++;
        model_accept(current, edge_index);
      end
      driving = 1'b0;
      gap_count = 0;
    end
    if (!driving && send_queue.size() > 0) begin
      if (gap_count < int'(send_queue[0].gap)) begin
        gap_count++;
      end else if (!send_queue[0].wait_idle || (outstanding() == 0 && !in_reset)) begin
        current = send_queue.pop_front();
        driving = 1'b1;
      end
    end
    if (driving) begin
      dsp_valid <= 1'b1;
      dsp_op <= current.op;
      dsp_base <= current.base;
      dsp_stride <= current.stride;
      dsp_rows <= current.rows;
      dsp_bytes <= current.bytes;
      dsp_treg <= current.treg;
      dsp_start <= current.start;
    end else begin
      next = random_fields();
      dsp_valid <= 1'b0;
      dsp_op <= next.op;
      dsp_base <= next.base;
      dsp_stride <= next.stride;
      dsp_rows <= next.rows;
      dsp_bytes <= next.bytes;
      dsp_treg <= next.treg;
      dsp_start <= next.start;
    end

    // watchdog
    if (edge_index > cycle_limit) begin
      report_error($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
    if (started && outstanding() > 0 && edge_index > last_completion_edge + 20000 &&
        edge_index > reset_high_edge + 20000) begin
      report_error($sformatf("watchdog: no completion for 20000 cycles with %0d packets outstanding", outstanding()));
      $display("BENCH FAIL");
      $finish;
    end

    now <= now + 1;
  end

  // packets
  function automatic packet_t tile_packet(logic [1:0] op, logic [47:0] base, logic [47:0] stride, int rows,
                                          int bytes, int treg, int start = 0);
    packet_t p;
    p = '0;
    p.op = op;
    p.base = base;
    p.stride = stride;
    p.rows = 5'(rows);
    p.bytes = 7'(bytes);
    p.treg = 3'(treg);
    p.start = 4'(start);
    return p;
  endfunction

  function automatic packet_t load_packet(logic [47:0] base, logic [47:0] stride, int rows, int bytes,
                                          int treg, int start = 0);
    return tile_packet(OP_LOAD, base, stride, rows, bytes, treg, start);
  endfunction

  function automatic packet_t store_packet(logic [47:0] base, logic [47:0] stride, int rows, int bytes,
                                           int treg, int start = 0);
    return tile_packet(OP_STORE, base, stride, rows, bytes, treg, start);
  endfunction

  // fields that configuration ignores carry a pattern
  function automatic packet_t config_packet(logic [1:0] op, logic [11:0] register, logic [47:0] data);
    packet_t p;
    logic [63:0] noise;
    noise = mix64({4'(op), register, data});
    p = '0;
    p.op = op;
    p.base = {noise[63:28], register};
    p.stride = data;
    p.rows = 5'(1 + noise[3:0]);
    p.bytes = 7'(1 + noise[9:4]);
    p.treg = noise[12:10];
    p.start = noise[16:13];
    return p;
  endfunction

  function automatic packet_t write_packet(logic [11:0] register, logic [47:0] data);
    return config_packet(OP_WRITE, register, data);
  endfunction

  function automatic packet_t read_packet(logic [11:0] register);
    return config_packet(OP_READ, register, 48'h5A5A_0000_0000 | 48'(register));
  endfunction

  task automatic send(packet_t p);
    send_queue.push_back(p);
  endtask

  task automatic send_idle(packet_t p);
    p.wait_idle = 1'b1;
    send_queue.push_back(p);
  endtask

  // wait until the packet just queued has been accepted
  task automatic send_accepted(packet_t p);
    int unsigned target;
    target = accepted_count + 1 + send_queue.size() + (driving ? 1 : 0);
    send_queue.push_back(p);
    while (accepted_count < target && !in_reset)
      @(posedge clk);
  endtask

  task automatic wait_idle(int unsigned limit = 30000);
    int unsigned start;
    start = now;
    while (send_queue.size() > 0 || driving || outstanding() > 0 || in_reset) begin
      @(posedge clk);
      if (now > start + limit) begin
        report_error($sformatf("not idle after %0d cycles (%0d queued, %0d outstanding)", limit,
                               send_queue.size(), outstanding()));
        return;
      end
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // reset and credits change at the falling edge, away from every sampling edge
  task automatic reset_engine(int cycles = 8);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  // comparisons of whole state
  task automatic check_memory(string label);
    int mismatches;
    mismatches = 0;
    foreach (l1_memory[line])
      if (l1_memory[line] !== model_line(line)) begin
        mismatches++;
        if (mismatches <= 3)
          report_error($sformatf("%s: memory line %h\n  got      %h\n  expected %h", label, line,
                                 l1_memory[line], model_line(line)));
      end
    foreach (model_memory[line])
      if (!l1_memory.exists(line) && model_memory[line] !== memory_line(line)) begin
        mismatches++;
        if (mismatches <= 3)
          report_error($sformatf("%s: memory line %h never written by the engine", label, line));
      end
  endtask

  task automatic check_tiles(string label);
    for (int t = 0; t < tile_registers; t++)
      for (int r = 0; r < tile_rows; r++)
        if (tile_file[t][r] !== model_tile[t][r])
          report_error($sformatf("%s: tile register %0d row %0d differs from the reference", label, t, r));
    for (int i = 0; i < tile_registers * tile_rows; i++)
      if (expected_writes[i].size() != 0)
        report_error($sformatf("%s: %0d writes to register %0d row %0d never arrived", label,
                               expected_writes[i].size(), i / 16, i % 16));
  endtask

  // whole-state checks run in one place, between cycles of the bench
  logic check_request = 1'b0;
  string check_label;

  always @(posedge clk)
    if (check_request) begin
      check_memory(check_label);
      check_tiles(check_label);
      check_request = 1'b0;
    end

  task automatic check_all(string label);
    wait_idle();
    check_label = label;
    check_request = 1'b1;
    while (check_request)
      @(posedge clk);
  endtask

  task automatic expect_walks(logic [15:0] asid, logic [35:0] vpn, int loads, int stores, string label);
    if (walks_of(asid, vpn, 1'b0) != loads || walks_of(asid, vpn, 1'b1) != stores)
      report_error($sformatf("%s: page %h asid %0d walked %0d times for loads and %0d for stores, expected %0d and %0d",
                             label, vpn, asid, walks_of(asid, vpn, 1'b0), walks_of(asid, vpn, 1'b1), loads, stores));
  endtask

  task automatic read_identification();
    send_idle(read_packet(REG_ID));
    wait_idle();
    entries = slots + 2;
  endtask

  function automatic logic [47:0] page_base(logic [35:0] vpn);
    return {vpn, 12'd0};
  endfunction

  // throughput
  function automatic int expected_rate(int round_trip);
    if (round_trip <= slots)
      return 1000;
    return int'(real'(slots + 2) * 1000.0 / real'(round_trip + 2));
  endfunction

  // lines per 1000 cycles between the first and last 64 requests of 48 back-to-back tiles
  task automatic measure_rate(int round_trip, output int rate, output int unsigned first_edge,
                              output int unsigned last_edge);
    logic [47:0] region;
    int tiles;
    int first;
    int last;

    l1_round_trip = round_trip;
    l1_jitter = 0;
    walk_latency = 4;
    region = 48'h0000_0010_0000;
    tiles = 48;
    rate = 0;
    first_edge = 0;
    last_edge = 0;

    // translations first, so the window holds no walk
    for (int p = 0; p < tiles / 4; p++)
      send(load_packet(region + 48'(p * 4096) + 48'hFC0, 0, 1, 8, 0));
    wait_idle();

    request_edges.delete();
    measuring = 1'b1;
    for (int i = 0; i < tiles; i++)
      send(load_packet(region + 48'(i * 1024), 64, 16, 64, i % 8));
    wait_idle();
    measuring = 1'b0;

    if (request_edges.size() < tiles * 16) begin
      report_error($sformatf("only %0d lines of %0d reached the cache", request_edges.size(), tiles * 16));
      return;
    end
    first = 64;
    last = request_edges.size() - 65;
    first_edge = request_edges[first];
    last_edge = request_edges[last];
    rate = int'((real'(last - first) * 1000.0) / real'(last_edge - first_edge));
  endtask

  // one line a cycle at a round trip of exactly SLOTS
  task automatic run_workload();
    int rate;
    int unsigned first_edge;
    int unsigned last_edge;

    measure_rate(slots, rate, first_edge, last_edge);
    $display("FIGURE lines_per_kcycle %0d", rate);
    $display("FIGURE steady_start_ns %0d", int'(real'(first_edge) * period_ns));
    $display("FIGURE steady_end_ns %0d", int'(real'(last_edge) * period_ns));
    $display("workload: round trip %0d, %0d lines per 1000 cycles", slots, rate);
    if (rate < 990)
      report_error($sformatf("%0d lines per 1000 cycles at a round trip of %0d, below 990", rate, slots));
  endtask

  // the fall beyond SLOTS, one cycle over and eight over
  task automatic run_slow_l1();
    int rate;
    int target;
    int unsigned first_edge;
    int unsigned last_edge;
    int trips [2];

    trips = '{slots + 1, slots + 8};
    for (int i = 0; i < 2; i++) begin
      measure_rate(trips[i], rate, first_edge, last_edge);
      target = expected_rate(trips[i]);
      if (i == 0)
        $display("FIGURE slow_l1_by_one_lines_per_kcycle %0d", rate);
      else
        $display("FIGURE slow_l1_lines_per_kcycle %0d", rate);
      $display("slow_l1: round trip %0d, %0d lines per 1000 cycles, expected %0d", trips[i], rate, target);
      if (real'(rate) < real'(target) * 0.98 || real'(rate) > real'(target) * 1.02)
        report_error($sformatf("%0d lines per 1000 cycles at a round trip of %0d, expected %0d within 2%%",
                               rate, trips[i], target));
    end
  endtask

  // rows at every offset, split at lines and pages
  task automatic run_split();
    int unsigned lines_before;
    logic [47:0] region;
    logic [47:0] base;
    packet_t p;
    int bytes;
    int index;

    l1_round_trip = 12;
    l1_jitter = 0;
    walk_latency = 3;

    // loads with the drain bound checked on every row
    region = 48'h0000_0200_0000;
    for (int offset = 0; offset < 64; offset++)
      for (int variant = 0; variant < 2; variant++) begin
        index = offset * 2 + variant;
        bytes = (variant == 0) ? 64 : 1 + (offset * 29 + 7) % 64;
        p = load_packet(region + 48'(index * 1024 + offset), 192, 4, bytes, index % 8);
        p.check_latency = 1'b1;
        send(p);
      end
    wait_idle();

    // stores of the same shapes, then read back
    region = 48'h0000_0220_0000;
    for (int offset = 0; offset < 64; offset++)
      for (int variant = 0; variant < 2; variant++) begin
        index = offset * 2 + variant;
        bytes = (variant == 0) ? 64 : 1 + (offset * 13 + 5) % 64;
        send(store_packet(region + 48'(index * 1024 + offset), 192, 4, bytes, (index + 3) % 8));
      end
    for (int offset = 0; offset < 64; offset += 3)
      send(load_packet(region + 48'(offset * 2048), 64, 16, 64, offset % 8));
    check_all("split stores");

    // rows that cross a page, with the next page mapped far away
    region = 48'h0000_0240_0000;
    for (int offset = 0; offset < 64; offset++) begin
      base = region + 48'(offset * 16384 + 4096 - 64 + offset);
      for (int r = 0; r < 2; r++)
        map_page(0, 36'(base[47:12] + 36'(r * 2 + 1)), 40'hA_B000 + 40'(offset * 4 + r), 4'b0011);
      bytes = (offset % 2 == 0) ? 64 : 65 - offset + offset % 3;
      if (bytes > 64)
        bytes = 64;
      p = load_packet(base, 8192, 2, bytes, offset % 8);
      p.check_latency = 1'b1;
      send(p);
      send(store_packet(base + 48'h100_0000, 8192, 2, 64 - offset % 7, (offset + 5) % 8));
    end
    wait_idle();
    for (int offset = 0; offset < 64; offset += 5)
      send(load_packet(region + 48'h100_0000 + 48'(offset * 16384 + 4096 - 64), 8192, 2, 64, offset % 8));
    check_all("page crossings");

    // the merge buffer holds 64 lines, so with tile register writes held off the cache still
    // gets 64 load lines of split rows before the engine stops
    region = 48'h0000_0260_0000;
    for (int t = 0; t < 3; t++)
      send(load_packet(region + 48'(t * 4096), 4096, 1, 8, 0));
    wait_idle();
    trf_write_ready = 0;
    lines_before = lines_total;
    for (int t = 0; t < 3; t++)
      send(load_packet(region + 48'(t * 4096 + 32), 128, 16, 64, t + 1));
    wait_cycles(400);
    if (lines_total - lines_before < 64)
      report_error($sformatf("%0d load lines sent while tile register writes were held off, the merge buffer holds 64",
                             lines_total - lines_before));
    trf_write_ready = 100;
    check_all("merge buffer full");
    $display("FIGURE drain_latency_max %0d", drain_latency_max);
    $display("split: drain bound checked on %0d rows", drain_latency_rows);
  endtask

  // strides that put several pieces on one line
  task automatic run_coalesce();
    logic [47:0] region;
    logic [47:0] base;
    int op;

    l1_round_trip = 20;
    l1_jitter = 8;
    region = 48'h0000_0300_0000;

    // loads at strides 0, 16 and 32
    send(load_packet(region, 0, 16, 64, 0));
    send(load_packet(region + 5, 0, 16, 64, 1));
    send(load_packet(region + 48'h100, 16, 16, 16, 2));
    send(load_packet(region + 48'h200, 32, 16, 32, 3));
    send(load_packet(region + 48'h300 + 8, 16, 16, 24, 4));
    send(load_packet(region + 48'h3F0, 16, 16, 32, 5));
    check_all("coalesced loads");

    // stores at strides 0, 16 and 32, rows in program order
    send(store_packet(region + 48'h1000, 0, 16, 64, 5));
    send(store_packet(region + 48'h1100 + 3, 0, 16, 40, 6));
    send(store_packet(region + 48'h1200, 16, 16, 16, 7));
    send(store_packet(region + 48'h1300, 32, 16, 32, 0));
    send(store_packet(region + 48'h1400 + 4, 16, 16, 20, 1));
    send(store_packet(region + 48'h1500 + 60, 32, 16, 40, 2));
    send(load_packet(region + 48'h1000, 64, 16, 64, 3));
    send(load_packet(region + 48'h1400, 64, 8, 64, 4));
    check_all("coalesced stores");

    // loads and stores to one line in sequence
    for (int i = 0; i < 48; i++) begin
      base = region + 48'h2000 + 48'(random_below(2) * 64 + random_below(64));
      op = random_below(2);
      send(tile_packet(op ? OP_STORE : OP_LOAD, base, 48'(random_below(3) * 16), 1 + random_below(4),
                       1 + random_below(64), random_below(8)));
    end
    check_all("one line in sequence");

    // stride-0 loads at every round trip, so a join meets a response
    for (int trip = 2; trip <= 24; trip++) begin
      l1_round_trip = trip;
      l1_jitter = 0;
      for (int j = 0; j < 3; j++)
        send(load_packet(region + 48'h3000 + 48'((trip % 4) * 64), 0, 16, 64, j));
      send(store_packet(region + 48'h3000 + 48'((trip % 4) * 64) + 48'(trip), 0, 4, 16, 4));
      send(load_packet(region + 48'h3000 + 48'((trip % 4) * 64), 0, 16, 64, 5));
      wait_idle();
    end
    check_all("joins at the response");

    // a split row whose pieces join two slots in the cycles their responses arrive, while the
    // rows that own those slots still wait for other lines, so it is the oldest complete row;
    // the first owner crosses from a slow page, and rows ahead move the split row through the drain
    base = region + 48'h6000;
    send(load_packet(base, 4096, 2, 8, 0));
    wait_idle();
    l1_slow_ppn = default_ppn(0, base[47:12]);
    l1_slow_extra = 30;
    for (int trip = 1; trip <= 4; trip++) begin
      l1_round_trip = trip;
      l1_jitter = 0;
      for (int group = 0; group < 64; group++) begin
        send(load_packet(region + 48'h4000 + 48'(group * 64), 64, 2, 8, 1));
        send(load_packet(base + 48'h1000 - 48'd32, 0, 1, 64, 2));
        send(load_packet(base + 48'h1000 + 48'd96, 0, 1, 64, 3));
        send(load_packet(base + 48'h1000 + 48'(1 + group % 63), 0, 1, 64, 4));
        wait_idle();
      end
    end
    l1_slow_ppn = '1;
    l1_slow_extra = 0;
    check_all("split rows joining at the response");
    run_stale_slot();
  endtask

  // a split row joins two slots in their response cycles, and the next response is on the slot
  // number that piece 1 of the last row in its drain table entry used. Freed slots are handed out
  // again in response order, so with one round trip for all lines the allocation ENTRIES later
  // gets the same number. A trial of 65 rows moves the entry on by one, and the round trip is
  // swept because the gap between the last two packets is not fixed.
  task automatic run_stale_slot();
    logic [35:0] vpn;
    logic [47:0] line_base;
    int split_rows;
    int unsplit_rows;
    int count;
    int page;

    vpn = 36'h3020;
    l1_jitter = 0;
    split_rows = (entries - 63 % entries) % entries;
    unsplit_rows = 60 - split_rows;
    for (int v = 0; v < 12; v++)
      send(load_packet(page_base(vpn + 36'(v)), 0, 1, 8, 0));
    wait_idle();

    for (int trip = 2; trip <= 5; trip++) begin
      l1_round_trip = trip;
      for (int trial = 0; trial < 64; trial++) begin
        // the row that leaves its piece 1 slot in the table entry, then 60 rows
        send(load_packet(page_base(vpn + 36'd1) + 48'd32, 0, 1, 64, 5));
        page = 2;
        for (int done = 0; done < unsplit_rows; done += count) begin
          count = (unsplit_rows - done < 16) ? unsplit_rows - done : 16;
          send(load_packet(page_base(vpn + 36'(page)), 64, count, 64, page % 5));
          page++;
        end
        for (int done = 0; done < split_rows; done += count) begin
          count = (split_rows - done < 16) ? split_rows - done : 16;
          send(load_packet(page_base(vpn + 36'(page)) + 48'd32, 128, count, 64, page % 5));
          page++;
        end
        wait_idle();

        // lines 60 and 61 alone, then 62 and 63, and the split row over 60 and 61
        line_base = page_base(vpn) + 48'(60 * 64);
        send(load_packet(line_base, 80, 3, 40, 6));
        send(load_packet(line_base + 48'd48, 0, 1, 40, 7));
        wait_idle();
      end
    end
    check_all("split row behind a stale slot number");
  endtask

  task automatic clear_fault(string label);
    wait_idle();
    if (!model_flush)
      report_error($sformatf("%s: the reference expected no fault", label));
    send_idle(write_packet(REG_FAULT_CLEAR, 0));
    wait_idle();
  endtask

  // precise faults and the sticky flush
  task automatic run_faults();
    logic [47:0] region;
    logic [35:0] vpn;
    packet_t p;

    walk_latency = 5;
    l1_round_trip = 16;
    l1_jitter = 6;

    // a fault with earlier rows in flight
    unmap_page(0, 36'h400A);
    send(load_packet(page_base(36'h4000), 4096, 16, 64, 1));
    send(store_packet(page_base(36'h4020), 64, 4, 64, 2));
    send(load_packet(page_base(36'h4021), 64, 4, 64, 3));
    send(write_packet(REG_FAULT_CLEAR, 0));
    wait_idle();
    send(load_packet(page_base(36'h4022), 64, 4, 64, 3));
    send(read_packet(REG_FAULT_CLEAR));
    wait_idle();
    send_idle(write_packet(REG_FAULT_CLEAR, 0));
    send(read_packet(REG_FAULT_CLEAR));
    wait_idle();

    // restart from the faulting row
    restore_page(0, 36'h400A);
    send(load_packet(page_base(36'h4000), 4096, 16, 64, 1, 10));
    wait_idle();

    // store without write permission
    set_perm(0, 36'h4015, 4'b0001);
    send(store_packet(page_base(36'h4010), 4096, 8, 64, 2));
    clear_fault("store permission");
    restore_page(0, 36'h4015);
    send_idle(write_packet(REG_INVALIDATE, 0));
    send(store_packet(page_base(36'h4010), 4096, 8, 64, 2, 5));
    check_all("store restart");

    // row 3 misses, row 4 hits, row 5 faults on a hit, row 3's walk answers good
    for (int v = 0; v < 3; v++)
      send(load_packet(page_base(36'h4030 + 36'(v)), 0, 1, 8, 0));
    send(load_packet(page_base(36'h4034), 0, 1, 8, 0));
    set_perm(0, 36'h4035, 4'b0010);
    send(store_packet(page_base(36'h4035), 0, 1, 8, 0));
    wait_idle();
    walk_slow_vpn = 36'h4033;
    walk_slow_latency = 80;
    send(load_packet(page_base(36'h4030), 4096, 8, 64, 3));
    clear_fault("row 5 after a good walk of row 3");

    // the same with row 3's walk answering a fault
    for (int v = 0; v < 3; v++)
      send(load_packet(page_base(36'h4040 + 36'(v)), 0, 1, 8, 0));
    send(load_packet(page_base(36'h4044), 0, 1, 8, 0));
    set_perm(0, 36'h4045, 4'b0010);
    send(store_packet(page_base(36'h4045), 0, 1, 8, 0));
    wait_idle();
    unmap_page(0, 36'h4043);
    walk_slow_vpn = 36'h4043;
    send(load_packet(page_base(36'h4040), 4096, 8, 64, 3));
    clear_fault("row 3 walk fault");
    restore_page(0, 36'h4043);

    // a store held valid across the fault completion
    for (int v = 0; v < 8; v++)
      send(load_packet(page_base(36'h4050 + 36'(v)), 0, 1, 8, 0));
    wait_idle();
    walk_slow_vpn = 36'h4060;
    walk_slow_latency = 100;
    unmap_page(0, 36'h4061);
    send(load_packet(page_base(36'h4060), 4096, 2, 64, 4));
    for (int i = 0; i < 7; i++)
      send(load_packet(page_base(36'h4050 + 36'(i)), 64, 4, 64, 5));
    send(store_packet(page_base(36'h4057) + 48'h800, 64, 4, 64, 6));
    wait_idle();
    send(load_packet(page_base(36'h4052), 64, 2, 64, 7));
    send(read_packet(REG_FAULT_CLEAR));
    send(write_packet(REG_ASID, 48'h7));
    send(read_packet(REG_ASID));
    clear_fault("held store");
    send(read_packet(REG_FAULT_CLEAR));
    send(read_packet(REG_ASID));
    send(store_packet(page_base(36'h4057) + 48'h800, 64, 4, 64, 6));
    check_all("held store");

    // piece 1 of a page-crossing row faults
    region = page_base(36'h4070) + 48'd4096 - 48'd32;
    unmap_page(0, 36'h4075);
    send(load_packet(region, 8192, 4, 64, 1));
    clear_fault("piece 1 walk fault");
    restore_page(0, 36'h4075);
    send(load_packet(region, 8192, 4, 64, 1, 2));
    wait_idle();

    region = page_base(36'h4080) + 48'd4096 - 48'd16;
    set_perm(0, 36'h4083, 4'b0001);
    send(store_packet(region, 8192, 4, 64, 2));
    clear_fault("piece 1 write permission");

    region = page_base(36'h4090) + 48'd4096 - 48'd16;
    unmap_page(0, 36'h4090);
    unmap_page(0, 36'h4091);
    send(load_packet(region, 8192, 2, 32, 3));
    clear_fault("both pieces fault");

    region = page_base(36'h40A0) + 48'd4096 - 48'd16;
    set_perm(0, 36'h40A0, 4'b0010);
    unmap_page(0, 36'h40A1);
    send(load_packet(region, 8192, 2, 32, 3));
    clear_fault("piece 0 wins");

    // a younger command faults in lookahead while an older one walks
    set_perm(0, 36'h40B0, 4'b0010);
    send(store_packet(page_base(36'h40B0), 0, 1, 8, 0));
    wait_idle();
    walk_slow_vpn = 36'h40C0;
    walk_slow_latency = 80;
    send(load_packet(page_base(36'h40C0), 64, 4, 64, 6));
    send(load_packet(page_base(36'h40B0), 64, 2, 64, 7));
    clear_fault("younger fault after an older walk");

    walk_slow_vpn = 36'h40D0;
    unmap_page(0, 36'h40D0);
    send(load_packet(page_base(36'h40D0), 64, 4, 64, 6));
    send(load_packet(page_base(36'h40B0), 64, 2, 64, 7));
    clear_fault("older walk fault, younger flushed");

    // a fault-clear sent before the fault completes is stale
    unmap_page(0, 36'h40E0);
    walk_slow_vpn = 36'h40E0;
    walk_slow_latency = 40;
    send(load_packet(page_base(36'h40E0), 64, 4, 64, 0));
    send(write_packet(REG_FAULT_CLEAR, 0));
    send(load_packet(page_base(36'h4050), 64, 4, 64, 1));
    wait_idle();
    send(store_packet(page_base(36'h4051), 64, 4, 64, 1));
    clear_fault("stale fault-clear");
    send(load_packet(page_base(36'h4050), 64, 4, 64, 1));
    check_all("faults");
    walk_slow_vpn = '1;

    // a walk that denies the read answers while an older faulting row waits in the lookahead
    // behind a store row held at the tile register read port; the kill of each fault empties the
    // lookahead, and the rows ahead of the store move both rows through every position
    unmap_page(0, 36'h40F0);
    send(load_packet(page_base(36'h40F0), 64, 1, 64, 0));
    clear_fault("lookahead start");
    for (int piece = 0; piece < 2; piece++)
      for (int behind = 0; behind < 10; behind++) begin
        vpn = 36'h4100 + 36'((piece * 10 + behind) * 4);
        unmap_page(0, vpn + 36'(piece));
        set_perm(0, vpn + 36'(2 + piece), 4'b0010);
        trf_read_ready = 0;
        for (int i = 0; i < (10 - behind) % 8; i++)
          send(load_packet(page_base(36'h4050) + 48'(i * 64), 0, 1, 64, 1));
        send(store_packet(page_base(36'h4057) + 48'h800, 0, 1, 64, 2));
        for (int i = 0; i < behind; i++)
          send(load_packet(page_base(36'h4051) + 48'(i * 64), 0, 1, 64, 3));
        send(load_packet(page_base(vpn) + (piece == 0 ? 48'h100 : 48'hFE0), 64, 1, 64, 4));
        send(load_packet(page_base(36'h4052), 64, 5, 64, 5));
        send(load_packet(page_base(vpn + 36'd2) + (piece == 0 ? 48'h100 : 48'hFE0), 64, 1, 64, 6));
        wait_cycles(150);
        trf_read_ready = 100;
        clear_fault($sformatf("walk fault behind a held store, piece %0d, %0d rows behind", piece, behind));
      end
    check_all("walk faults behind a held store");
  endtask
  // translation: walk counts, store walks, barriers, capacity
  task automatic run_tlb();
    int walks_before;
    int unsigned mark;
    logic [35:0] vpn;

    walk_latency = 6;
    l1_round_trip = 12;

    // one walk per missing page
    for (int v = 0; v < 4; v++)
      send(load_packet(page_base(36'h5000 + 36'(v)) + 48'h40, 0, 1, 16, 0));
    wait_idle();
    for (int v = 0; v < 4; v++)
      expect_walks(0, 36'h5000 + 36'(v), 1, 0, "single misses");

    // many rows in one missing page walk it once
    send(load_packet(page_base(36'h5010), 256, 16, 64, 1));
    wait_idle();
    expect_walks(0, 36'h5010, 1, 0, "16 rows in one page");
    walk_slow_vpn = 36'h5011;
    walk_slow_latency = 40;
    send(load_packet(page_base(36'h5011), 512, 8, 64, 2));
    wait_idle();
    expect_walks(0, 36'h5011, 1, 0, "8 rows behind a slow walk");
    send(store_packet(page_base(36'h5012), 512, 8, 64, 3));
    wait_idle();
    expect_walks(0, 36'h5012, 0, 1, "8 store rows in one page");

    // a store to a page walked for a load walks again
    send(load_packet(page_base(36'h5020), 0, 1, 64, 0));
    wait_idle();
    send(store_packet(page_base(36'h5020) + 48'h80, 0, 1, 64, 1));
    wait_idle();
    expect_walks(0, 36'h5020, 1, 1, "store after a load walk");
    send(load_packet(page_base(36'h5020) + 48'h100, 0, 1, 64, 2));
    send(store_packet(page_base(36'h5020) + 48'h140, 0, 1, 64, 3));
    wait_idle();
    expect_walks(0, 36'h5020, 1, 1, "after the store walk");

    walk_slow_vpn = 36'h5021;
    walk_slow_latency = 30;
    send(load_packet(page_base(36'h5021), 64, 4, 64, 4));
    send(store_packet(page_base(36'h5021) + 48'h400, 64, 4, 64, 5));
    wait_idle();
    expect_walks(0, 36'h5021, 1, 1, "store behind a load walk of its page");
    send(store_packet(page_base(36'h5021) + 48'h800, 64, 2, 64, 6));
    wait_idle();
    expect_walks(0, 36'h5021, 1, 1, "store after both walks");

    send(store_packet(page_base(36'h5022), 64, 2, 64, 6));
    wait_idle();
    send(load_packet(page_base(36'h5022), 64, 2, 64, 7));
    wait_idle();
    expect_walks(0, 36'h5022, 0, 1, "load after a store walk");

    set_perm(0, 36'h5023, 4'b0001);
    send(load_packet(page_base(36'h5023), 64, 2, 64, 0));
    wait_idle();
    send(store_packet(page_base(36'h5023), 64, 2, 64, 1));
    clear_fault("store to a read-only page");
    expect_walks(0, 36'h5023, 1, 1, "read-only page");

    // the page moves between the load walk and the store walk; the store's refill replaces the
    // load's entry, so the load after it finds the new page alone and no mixture of the two
    send(load_packet(page_base(36'h5024), 64, 2, 64, 0));
    wait_idle();
    map_page(0, 36'h5024, 40'h0_00A4_0000, 4'b0011);
    send(store_packet(page_base(36'h5024) + 48'h80, 64, 2, 64, 1));
    wait_idle();
    send(load_packet(page_base(36'h5024) + 48'h80, 64, 2, 64, 2));
    send(load_packet(page_base(36'h5024) + 48'h40, 64, 1, 64, 3));
    wait_idle();
    expect_walks(0, 36'h5024, 1, 1, "page moved between the load and store walks");
    restore_page(0, 36'h5024);

    // the same with the store looked up while the load's walk is out, so that the answer marks
    // the waiting store piece for replacement; piece 1 is tested on a store that crosses into
    // the walked page from one already walked for a store, and nine rows a trial move the store
    // through every entry of the lookahead queue
    for (int trial = 0; trial < 8; trial++)
      send(store_packet(page_base(36'h5080 + 36'(trial * 2)) + 48'h100, 0, 1, 8, 0));
    send(load_packet(page_base(36'h5060), 64, 6, 8, 4));
    wait_idle();
    walk_slow_latency = 60;
    for (int piece = 0; piece < 2; piece++)
      for (int trial = 0; trial < 8; trial++) begin
        vpn = (piece == 0) ? 36'h5070 + 36'(trial) : 36'h5081 + 36'(trial * 2);
        walk_slow_vpn = vpn;
        send(load_packet(page_base(36'h5060), 64, 6, 8, 4));
        mark = now;
        send(load_packet(page_base(vpn), 0, 1, 64, 5));
        while (event_edge[EVENT_WALK_REQUEST] <= mark && now < mark + 2000)
          @(posedge clk);
        if (event_edge[EVENT_WALK_REQUEST] <= mark)
          report_error($sformatf("no walk of page %h", vpn));
        @(posedge clk);
        map_page(0, vpn, 40'h0_00A4_0000 + 40'(piece * 8 + trial), 4'b0011);
        send(store_packet(page_base(vpn) + ((piece == 0) ? 48'h40 : -48'd32), 0, 1, 64, 6));
        wait_idle();
        send(load_packet(page_base(vpn), 64, 1, 64, 7));
        wait_idle();
        expect_walks(0, vpn, 1, 1, $sformatf("store piece %0d behind a load walk of a moved page, trial %0d",
                                             piece, trial));
        restore_page(0, vpn);
      end
    walk_slow_vpn = '1;
    send_idle(write_packet(REG_INVALIDATE, 0));

    // the invalidation is a barrier to a stalled load
    for (int v = 0; v < 4; v++)
      send(load_packet(page_base(36'h5030 + 36'(v)) + 48'hFC0, 0, 1, 8, 0));
    wait_idle();
    l1_round_trip = 400;
    for (int i = 0; i < 4; i++)
      send(load_packet(page_base(36'h5030 + 36'(i)), 64, 16, 64, i));
    send_accepted(write_packet(REG_INVALIDATE, 0));
    unmap_page(0, 36'h5031);
    send(store_packet(page_base(36'h5031) + 48'h400, 64, 2, 64, 5));
    wait_idle(4000);
    l1_round_trip = 12;
    expect_walks(0, 36'h5030, 1, 0, "stalled load");
    expect_walks(0, 36'h5031, 1, 1, "store after the invalidation");
    clear_fault("store after the invalidation");
    restore_page(0, 36'h5031);
    send(load_packet(page_base(36'h5030), 64, 1, 64, 0));
    wait_idle();
    expect_walks(0, 36'h5030, 2, 0, "load after the invalidation");

    // entries are tagged with the address space
    send(load_packet(page_base(36'h5040), 64, 2, 64, 1));
    send(write_packet(REG_ASID, 48'h5));
    send(load_packet(page_base(36'h5040), 64, 2, 64, 2));
    send(write_packet(REG_ASID, 48'h0));
    send(load_packet(page_base(36'h5040), 64, 2, 64, 3));
    send(write_packet(REG_ASID, 48'h5));
    send(load_packet(page_base(36'h5040), 64, 2, 64, 4));
    send(write_packet(REG_ASID, 48'h0));
    wait_idle();
    expect_walks(0, 36'h5040, 1, 0, "address space 0");
    expect_walks(5, 36'h5040, 1, 0, "address space 5");

    // 256 entries, four to a set
    send(write_packet(REG_INVALIDATE, 0));
    for (int i = 0; i < 16; i++)
      send(load_packet(page_base(36'h6000 + 36'(i * 16)), 4096, 16, 8, i % 8));
    wait_idle();
    walks_before = total_walks;
    for (int i = 0; i < 16; i++)
      send(load_packet(page_base(36'h6000 + 36'(i * 16)) + 48'h40, 4096, 16, 8, i % 8));
    wait_idle();
    if (total_walks != walks_before)
      report_error($sformatf("256 pages four to a set: %0d walks on the second pass", total_walks - walks_before));
    send(load_packet(page_base(36'h6100), 0, 1, 8, 0));
    wait_idle();
    walks_before = total_walks;
    for (int i = 0; i < 5; i++)
      send_idle(load_packet(page_base(36'h6000 + 36'(i * 64)), 0, 1, 8, 0));
    wait_idle();
    if (total_walks == walks_before)
      report_error("five pages in one set: no walk on the second pass");
    walk_slow_vpn = '1;
    check_all("tlb");
  endtask

  // tile register order between commands
  task automatic run_scoreboard();
    logic [35:0] slow_page;

    l1_round_trip = 10;
    walk_latency = 4;
    slow_page = 36'h7000;
    l1_slow_ppn = default_ppn(0, slow_page);
    l1_slow_extra = 150;
    for (int v = 0; v < 8; v++)
      send(load_packet(page_base(36'h7010 + 36'(v)) + 48'hFC0, 0, 1, 8, 0));
    wait_idle();

    // load then store of one register
    send(load_packet(page_base(slow_page), 64, 16, 64, 2));
    send(store_packet(page_base(36'h7010), 64, 16, 64, 2));
    check_all("load then store");

    // two loads of one register, the older slow
    send(load_packet(page_base(slow_page) + 48'h400, 64, 16, 64, 4));
    send(load_packet(page_base(36'h7011), 64, 16, 64, 4, 4));
    send(store_packet(page_base(36'h7012), 64, 16, 64, 4));
    check_all("two loads, older slow in the cache");

    walk_slow_vpn = 36'h7020;
    walk_slow_latency = 80;
    send(load_packet(page_base(36'h7020), 64, 16, 48, 5));
    send(load_packet(page_base(36'h7013), 64, 16, 64, 5));
    send(store_packet(page_base(36'h7014), 64, 16, 64, 5));
    check_all("two loads, older slow in its walk");

    // a store translates while an older load of its rows waits for a walk
    walk_slow_vpn = 36'h7021;
    send(load_packet(page_base(36'h7021), 64, 16, 64, 6));
    send(store_packet(page_base(36'h7015), 64, 16, 64, 6));
    check_all("store behind a walking load");
    walk_slow_vpn = 36'h7022;
    send(load_packet(page_base(36'h7022), 64, 16, 64, 7, 8));
    send(store_packet(page_base(36'h7016), 64, 16, 64, 7));
    check_all("store behind a walking load from row 8");
    walk_slow_vpn = '1;

    // a store from every later context than a slow load of its register; nine packets a round
    // move the load to the next context
    l1_slow_extra = 40;
    for (int round = 0; round < 8; round++)
      for (int distance = 0; distance < 7; distance++) begin
        send(load_packet(page_base(slow_page) + 48'((round * 7 + distance) * 64), 64, 2, 64, distance));
        for (int i = 0; i < distance; i++)
          send(read_packet(REG_ASID));
        send(store_packet(page_base(36'h7017) + 48'((round * 7 + distance) * 128), 64, 2, 64, distance));
        for (int i = distance; i < 7; i++)
          send(read_packet(REG_ID));
      end
    check_all("store at every context distance");
    l1_slow_extra = 150;

    // mixed loads and stores on few registers
    l1_jitter = 30;
    for (int i = 0; i < 60; i++)
      send(tile_packet(random_below(2) ? OP_STORE : OP_LOAD,
                       page_base(36'h7010 + 36'(random_below(4))) + 48'(random_below(64) * 64 + random_below(64)),
                       48'(64 + random_below(3) * 64), 1 + random_below(16), 1 + random_below(64),
                       random_below(2) + 6, random_below(4) == 0 ? random_below(8) : 0));
    check_all("mixed registers");
    l1_slow_extra = 0;
  endtask

  // configuration registers
  task automatic run_config();
    logic [11:0] unknown [0:7];
    int walks_before;

    unknown = '{12'h004, 12'h00C, 12'h028, 12'h030, 12'h100, 12'h800, 12'hFF8, 12'hFFF};

    // reset values
    send(read_packet(REG_ASID));
    send(read_packet(REG_INVALIDATE));
    send(read_packet(REG_FAULT_CLEAR));
    send(read_packet(REG_ID));
    send(read_packet(REG_LINES));
    wait_idle();

    // read and write
    send(write_packet(REG_ASID, 48'hABCD_0000_1234));
    send(read_packet(REG_ASID));
    send(write_packet(REG_ID, 48'hFFFF_FFFF_FFFF));
    send(read_packet(REG_ID));
    send(write_packet(REG_LINES, 48'h1234_5678));
    send(read_packet(REG_LINES));
    send(write_packet(REG_INVALIDATE, 48'h1));
    send(read_packet(REG_INVALIDATE));
    send(write_packet(REG_FAULT_CLEAR, 48'h1));
    send(read_packet(REG_FAULT_CLEAR));
    for (int i = 0; i < 8; i++) begin
      send(write_packet(unknown[i], 48'hFFFF_FFFF_FFFF));
      send(read_packet(unknown[i]));
      send(read_packet(REG_ASID));
    end
    send(write_packet(REG_ASID, 48'h0));
    send(read_packet(REG_ASID));
    wait_idle();

    // the lines counter counts every request
    send(load_packet(page_base(36'hA000), 64, 16, 64, 0));
    send(read_packet(REG_LINES));
    wait_idle();
    send(read_packet(REG_LINES));
    send(store_packet(page_base(36'hA001), 64, 16, 64, 0));
    wait_idle();
    send(read_packet(REG_LINES));
    wait_idle();

    // configuration packets are barriers in dispatch order
    send(load_packet(page_base(36'hA010), 64, 4, 64, 1));
    send(write_packet(REG_ASID, 48'h1));
    send(load_packet(page_base(36'hA010), 64, 4, 64, 2));
    send(read_packet(REG_ASID));
    send(store_packet(page_base(36'hA011), 64, 4, 64, 2));
    send(write_packet(REG_ASID, 48'h0));
    send(load_packet(page_base(36'hA011), 64, 4, 64, 3));
    send(load_packet(page_base(36'hA010), 64, 4, 64, 4));
    wait_idle();
    expect_walks(1, 36'hA010, 1, 0, "address space barrier");

    send(load_packet(page_base(36'hA020), 64, 4, 64, 1));
    send(write_packet(REG_INVALIDATE, 0));
    send(load_packet(page_base(36'hA020), 64, 4, 64, 2));
    send(write_packet(REG_INVALIDATE, 0));
    send(store_packet(page_base(36'hA020), 64, 4, 64, 2));
    send(read_packet(REG_LINES));
    wait_idle();
    expect_walks(0, 36'hA020, 2, 1, "invalidation barrier");

    // the fault-clear register during a flush
    unmap_page(0, 36'hA030);
    send(load_packet(page_base(36'hA030), 64, 4, 64, 1));
    wait_idle();
    send(read_packet(REG_FAULT_CLEAR));
    send(read_packet(REG_ID));
    send(write_packet(REG_INVALIDATE, 0));
    clear_fault("configuration");
    send(read_packet(REG_FAULT_CLEAR));
    send(read_packet(REG_ID));
    restore_page(0, 36'hA030);
    send(load_packet(page_base(36'hA030), 64, 4, 64, 1));
    check_all("config");
  endtask
  // random traffic
  function automatic packet_t random_packet(int fault_percent);
    packet_t p;
    logic [35:0] vpn;
    logic [47:0] base;
    logic [47:0] stride;
    int rows;
    int bytes;
    int choice;
    logic [11:0] register;

    choice = random_below(100);
    if (choice < 12) begin
      case (random_below(9))
        0: p = write_packet(REG_ASID, {random_value()} & 48'hFFFF_0000_0000 | 48'(random_below(2)));
        1: p = write_packet(REG_INVALIDATE, random_value());
        2: p = write_packet(REG_FAULT_CLEAR, random_value());
        3: p = read_packet(REG_ASID);
        4: p = read_packet(REG_ID);
        5: p = read_packet(REG_LINES);
        6: p = read_packet(REG_FAULT_CLEAR);
        7: begin
          register = 12'(random_value());
          if (register == REG_ASID || register == REG_INVALIDATE || register == REG_FAULT_CLEAR)
            register = 12'h040;
          p = write_packet(register, random_value());
        end
        default: p = read_packet(12'(12'h028 + 12'(random_below(8)) * 12'h8));
      endcase
    end else begin
      vpn = 36'h9000 + 36'((random_below(100) < fault_percent) ? 8 + random_below(4) : random_below(8));
      case (random_below(4))
        0: base = page_base(vpn) + 48'(random_below(4096));
        1: base = page_base(vpn) + 48'(4096 - 64 + random_below(64));
        2: base = page_base(vpn) + 48'(random_below(64) * 64);
        default: base = page_base(vpn) + 48'(random_below(64));
      endcase
      if (random_below(50) == 0)
        base = 48'hFFFF_FFFF_FF00 + 48'(random_below(256));
      case (random_below(10))
        0: stride = 0;
        1: stride = 16;
        2: stride = 32;
        3: stride = 64;
        4: stride = 96;
        5: stride = 128;
        6: stride = 4096;
        7: stride = 48'hFFFF_FFFF_FFC0;
        8: stride = 48'(random_below(300));
        default: stride = 48'(4096 + random_below(64));
      endcase
      rows = 1 + random_below(16);
      case (random_below(4))
        0: bytes = 64;
        1: bytes = 16;
        2: bytes = 32;
        default: bytes = 1 + random_below(64);
      endcase
      p = tile_packet(random_below(100) < 55 ? OP_LOAD : OP_STORE, base, stride, rows, bytes, random_below(8),
                      random_below(8) == 0 ? random_below(16) : 0);
    end
    p.gap = (random_below(4) == 0) ? 8'(random_below(6)) : 8'd0;
    return p;
  endfunction

  task automatic random_setup();
    for (int asid = 0; asid < 2; asid++) begin
      unmap_page(16'(asid), 36'h9008);
      set_perm(16'(asid), 36'h9009, 4'b0001);
      set_perm(16'(asid), 36'h900A, 4'b0010);
      set_perm(16'(asid), 36'h900B, 4'b0000);
    end
  endtask

  task automatic random_traffic(int count, int fault_percent);
    for (int i = 0; i < count; i++) begin
      send_accepted(random_packet(fault_percent));
      if (model_flush && random_below(3) == 0) begin
        for (int j = random_below(4); j > 0; j--)
          send_accepted(random_packet(fault_percent));
        wait_idle();
        send_accepted(write_packet(REG_FAULT_CLEAR, random_value()));
      end
    end
  endtask

  task automatic run_random(bit harsh);
    random_setup();
    if (harsh) begin
      trf_write_ready = 40;
      trf_read_ready = 40;
      walk_ready = 40;
      walk_latency = 2;
      walk_jitter = 30;
      l1_gap = 50;
      l1_round_trip = slots + 20;
      l1_jitter = 30;
      l1_depth = 16;
    end else begin
      trf_write_ready = 80;
      trf_read_ready = 80;
      walk_ready = 80;
      walk_latency = 3;
      walk_jitter = 12;
      l1_gap = 10;
      l1_round_trip = 6;
      l1_jitter = 40;
      l1_store_delay = 12;
    end
    reset_engine(8);
    random_traffic(harsh ? 250 : 400, 8);
    check_all("random");
  endtask

  // resets
  task automatic reset_with_credits(int during, int after);
    @(negedge clk);
    rst_n = 1'b0;
    credit_force = (during > 0);
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    credit_force = (after > 0);
    repeat (after) @(posedge clk);
    @(negedge clk);
    credit_force = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  task automatic pulse_credits(int count);
    @(negedge clk);
    credit_force = 1'b1;
    repeat (count) @(posedge clk);
    @(negedge clk);
    credit_force = 1'b0;
  endtask

  function automatic logic [45:0] line_of(logic [47:0] va);
    return {page_lookup(model_asid, va[47:12]).ppn, va[11:6]};
  endfunction

  task automatic run_reset();
    logic [47:0] base;
    int unsigned mark;
    int kinds;
    int unsigned lines_before;

    random_setup();
    l1_round_trip = 30;
    l1_jitter = 10;
    walk_latency = 4;
    check_first_accept = 1'b1;

    // reset clears the registers, the counter and the flush
    send(write_packet(REG_ASID, 48'h3));
    send(load_packet(page_base(36'h8800), 64, 16, 64, 0));
    unmap_page(0, 36'h8801);
    send(write_packet(REG_ASID, 48'h0));
    send(load_packet(page_base(36'h8801), 64, 4, 64, 0));
    wait_idle();
    send(write_packet(REG_ASID, 48'h3));
    send(load_packet(page_base(36'h8802), 64, 4, 64, 0));
    wait_idle();
    reset_engine(8);
    send(read_packet(REG_ASID));
    send(read_packet(REG_LINES));
    send(read_packet(REG_FAULT_CLEAR));
    send(load_packet(page_base(36'h8802), 64, 4, 64, 1));
    check_all("after a reset");

    // reset in mid-traffic with dispatch held valid
    for (int i = 0; i < 6; i++) begin
      fork
        random_traffic(24, 6);
      join_none
      wait_cycles(20 + random_below(200));
      reset_engine(8);
      disable fork;
      send_queue.delete();
      wait_idle();
      send(load_packet(page_base(36'h8810 + 36'(i)), 64, 8, 64, i % 8));
      send(store_packet(page_base(36'h8820 + 36'(i)), 64, 8, 64, i % 8));
      check_all("mid-traffic reset");
    end

    // reset in each cycle of each handshake
    for (int kind = 0; kind < 8; kind++)
      for (int offset = 0; offset < 3; offset++) begin
        mark = now;
        for (int j = 0; j < 3; j++) begin
          send(load_packet(page_base(36'h8900 + 36'(kind * 16 + offset * 4 + j)), 64, 4, 64, j));
          send(store_packet(page_base(36'h8980 + 36'(kind * 16 + offset * 4 + j)), 64, 2, 64, j));
        end
        while (event_edge[kind] <= mark && now < mark + 2000)
          @(posedge clk);
        if (event_edge[kind] <= mark)
          report_error($sformatf("handshake %0d never happened", kind));
        repeat (offset) @(posedge clk);
        send(load_packet(page_base(36'h8A00), 64, 2, 64, 7));
        reset_engine(8);
        send_queue.delete();
        wait_idle();
        send(load_packet(page_base(36'h8A01), 64, 4, 64, 3));
        send(store_packet(page_base(36'h8A02), 64, 4, 64, 3));
        check_all("reset in a handshake");
      end

    // credits sent in the first cycles after reset count
    check_first_accept = 1'b0;
    l1_depth = 0;
    l1_hold = 1'b1;
    reset_with_credits(0, 4);
    lines_before = lines_total;
    send(load_packet(page_base(36'h8B00), 64, 4, 64, 0));
    mark = now;
    while (lines_total < lines_before + 4 && now < mark + 300)
      @(posedge clk);
    if (lines_total < lines_before + 4)
      report_error($sformatf("four credits sent as reset ended gave %0d requests", lines_total - lines_before));
    l1_hold = 1'b0;
    check_all("credits after reset");

    // credits sent during reset are lost
    reset_with_credits(1, 0);
    lines_before = lines_total;
    send(load_packet(page_base(36'h8B01), 64, 2, 64, 0));
    wait_cycles(100);
    if (lines_total != lines_before)
      report_error("a request was sent on credits given during reset");
    @(negedge clk);
    credit_force = 1'b1;
    wait_cycles(8);
    @(negedge clk);
    credit_force = 1'b0;
    check_all("credits during reset");

    // protocol traces that start with no credit, then get one credit a cycle; each follows a
    // reset with no buffer depth, and the first credit comes later each time
    l1_hold = 1'b1;
    l1_round_trip = 6;
    l1_jitter = 0;
    for (int delay = 0; delay < 20; delay++) begin
      // a load slot queued with no credit, another line behind it
      reset_engine(8);
      base = page_base(36'h8C00 + 36'(delay)) + 48'h200;
      request_lines.delete();
      capturing = 1'b1;
      send(store_packet(base, 0, 1, 16, 1));
      send_accepted(load_packet(base, 32, 3, 32, 2));
      wait_cycles(delay);
      pulse_credits(8);
      wait_idle();
      capturing = 1'b0;
      if (request_lines.size() != 3 || request_lines[0] !== line_of(base) || request_lines[1] !== line_of(base) ||
          request_lines[2] !== line_of(base + 48'd64))
        report_error($sformatf("fast path with the first credit %0d cycles late: %0d requests, lines %p",
                               delay, request_lines.size(), request_lines));
      check_all("fast path without credit");

      // ENTRIES - 1 slots taken with no credit, then a split row
      reset_engine(8);
      base = page_base(36'h8C40 + 36'(delay)) + 48'h400;
      send(load_packet(base, 64, entries - 1, 64, 3));
      send_accepted(store_packet(base + 48'((entries - 2) * 64 + 32), 0, 1, 64, 4));
      send(load_packet(base + 48'((entries - 2) * 64), 64, 2, 64, 5));
      wait_cycles(delay);
      pulse_credits(entries + 4);
      check_all("split row behind taken slots");

      // store rows joining around the pick of their slot
      reset_engine(8);
      base = page_base(36'h8C80 + 36'(delay)) + 48'h600;
      send(store_packet(base, 32, 8, 32, 6));
      send_accepted(store_packet(base + 48'h100, 0, 4, 32, 7));
      wait_cycles(delay);
      pulse_credits(24);
      send(load_packet(base, 64, 5, 64, 0));
      check_all("store joins at the pick");
    end
    l1_hold = 1'b0;

    // full depth again
    l1_depth = 64;
    reset_engine(8);
    reset_engine(20);
    send(load_packet(page_base(36'h8B02), 64, 16, 64, 0));
    check_all("long reset");
  endtask

  // a tile on one missing page walks it once, whether the walk answers good, without the
  // permission or with a walk fault
  task automatic run_walk_faults();
    int latencies [6];
    string kinds [3];
    logic [35:0] vpn;
    logic store;
    int loads;
    int stores;
    int tiles;
    int failed;
    string command;
    string label;

    latencies = '{1, 2, 4, 8, 16, 30};
    kinds = '{"walk fault", "permission fault", "good walk"};
    walk_jitter = 0;
    walk_ready = 100;
    l1_round_trip = 8;
    l1_jitter = 0;
    vpn = 36'hC000;
    tiles = 0;
    failed = 0;

    for (int i = 0; i < 6; i++)
      for (int kind = 0; kind < 3; kind++)
        for (int op = 0; op < 2; op++)
          for (int rows = 8; rows <= 16; rows++) begin
            store = (op == 1);
            command = store ? "store" : "load";
            walk_latency = latencies[i];
            label = $sformatf("%s of %0d rows, %s at walk latency %0d", command, rows, kinds[kind], latencies[i]);
            if (kind == 0)
              unmap_page(0, vpn);
            else if (kind == 1)
              set_perm(0, vpn, store ? 4'b0001 : 4'b0010);
            send(tile_packet(store ? OP_STORE : OP_LOAD, page_base(vpn), 64, rows, 64, rows % 8));
            if (kind == 2)
              wait_idle();
            else
              clear_fault(label);

            loads = walks_of(0, vpn, 1'b0);
            stores = walks_of(0, vpn, 1'b1);
            tiles++;
            if (loads != (store ? 0 : 1) || stores != (store ? 1 : 0)) begin
              failed++;
              $display("walk_faults: %s: %0d load walks and %0d store walks", label, loads, stores);
            end
            restore_page(0, vpn);
            vpn++;
          end
    $display("walk_faults: %0d of %0d tiles made other than one walk", failed, tiles);
    if (failed != 0)
      report_error($sformatf("%0d of %0d tiles on one missing page made other than one walk", failed, tiles));
    check_all("walk faults");
  endtask

  // X and then a store to A, both on a full set whose pointer is at A's way: X's refill takes A's
  // way and A's store refill takes B's, so X, A, C and D all stay in the TLB
  task automatic run_replacement();
    logic [35:0] page [5];
    int order [4];
    packet_t first;
    packet_t second;
    int trials;
    int failed;
    int walks_before;
    int walked [5];
    string command;
    string label;

    l1_round_trip = 8;
    l1_jitter = 0;
    walk_jitter = 0;
    walk_ready = 100;
    order = '{4, 0, 2, 3};
    trials = 0;
    failed = 0;

    for (int latency = 1; latency <= 6; latency++)
      for (int load_first = 0; load_first < 2; load_first++)
        for (int gap = 0; gap < 12; gap++) begin
          // A, B, C, D and X share VPN[5:0], so they fall in one set of one bank
          for (int k = 0; k < 5; k++)
            page[k] = 36'h1_0000 + 36'(trials * 320 + k * 64 + trials % 64);
          command = load_first ? "load" : "store";
          label = $sformatf("%s of X, then a store to A %0d cycles later, walk latency %0d", command, gap + 1, latency);
          walk_latency = latency;
          reset_engine(8);

          // load walks fill ways in the order A, B, C, D
          for (int k = 0; k < 4; k++) begin
            send(load_packet(page_base(page[k]), 0, 1, 8, 0));
            wait_idle();
          end

          first = tile_packet(load_first ? OP_LOAD : OP_STORE, page_base(page[4]) + 48'h40, 0, 1, 8, 1);
          second = store_packet(page_base(page[0]) + 48'h80, 0, 1, 8, 2);
          second.gap = 8'(gap);
          send(first);
          send(second);
          wait_idle();
          expect_walks(0, page[4], load_first ? 1 : 0, load_first ? 0 : 1, label);
          expect_walks(0, page[0], 1, 1, label);

          walks_before = total_walks;
          for (int k = 0; k < 5; k++)
            walked[k] = walks_of(0, page[k], 1'b0);
          foreach (order[i]) begin
            send(load_packet(page_base(page[order[i]]) + 48'hC0, 0, 1, 8, 3));
            wait_idle();
          end
          trials++;
          if (total_walks != walks_before) begin
            failed++;
            $display("replacement: %s: loads of X, A, C and D walked X %0d, A %0d, C %0d and D %0d times", label,
                     walks_of(0, page[4], 1'b0) - walked[4], walks_of(0, page[0], 1'b0) - walked[0],
                     walks_of(0, page[2], 1'b0) - walked[2], walks_of(0, page[3], 1'b0) - walked[3]);
          end
        end
    $display("replacement: %0d of %0d trials walked again", failed, trials);
    if (failed != 0)
      report_error($sformatf("%0d of %0d trials: a load of X, A, C or D walked after the two refills", failed, trials));
    check_all("replacement");
  endtask

  // 127 credits after a reset, and every page of the region walked for a store
  task automatic rate_setup(logic [47:0] region, int pages);
    l1_depth = 127;
    l1_jitter = 0;
    l1_gap = 0;
    walk_latency = 4;
    trf_write_ready = 100;
    trf_read_ready = 100;
    reset_engine(8);
    for (int p = 0; p < pages; p++)
      send(store_packet(region + 48'(p * 4096) + 48'hFC0, 0, 1, 8, 7));
    wait_idle();
  endtask

  // requests in the 1000 cycles after the first 300 of the stream just queued
  task automatic stream_rate(output int rate);
    int unsigned first_edge;

    wait_idle();
    measuring = 1'b0;
    rate = 0;
    if (request_edges.size() == 0) begin
      report_error("no request in the stream");
      return;
    end
    first_edge = request_edges[0];
    if (request_edges[request_edges.size() - 1] < first_edge + 1300)
      report_error($sformatf("the stream ended %0d cycles after its first request, before the window closed",
                             request_edges[request_edges.size() - 1] - first_edge));
    foreach (request_edges[i])
      if (request_edges[i] >= first_edge + 300 && request_edges[i] < first_edge + 1300)
        rate++;
  endtask

  // 96 tiles of aligned rows, 1536 lines; stores between the loads when mixed
  task automatic aligned_stream(logic [47:0] region, int round_trip, bit mixed, output int rate);
    l1_round_trip = round_trip;
    request_edges.delete();
    measuring = 1'b1;
    for (int i = 0; i < 96; i++)
      if (mixed && i % 2 == 1)
        send(store_packet(region + 48'(i * 1024), 64, 16, 64, 4 + (i / 2) % 4));
      else
        send(load_packet(region + 48'(i * 1024), 64, 16, 64, mixed ? (i / 2) % 4 : i % 8));
    stream_rate(rate);
  endtask

  // 48 tiles whose rows all start at byte 32 of a line, 1536 lines
  task automatic split_stream(logic [47:0] region, int round_trip, output int rate);
    l1_round_trip = round_trip;
    request_edges.delete();
    measuring = 1'b1;
    for (int i = 0; i < 48; i++)
      send(load_packet(region + 48'(i * 2048 + 32), 128, 16, 64, i % 8));
    stream_rate(rate);
  endtask

  // split rows at one line a cycle for every round trip up to SLOTS
  task automatic run_split_rate();
    logic [47:0] region;
    int rate;

    region = 48'h0000_0500_0000;
    rate_setup(region, 24);
    for (int trip = 1; trip <= slots; trip++) begin
      split_stream(region, trip, rate);
      $display("split_rate: round trip %0d, %0d lines per 1000 cycles", trip, rate);
      if (rate < 990)
        report_error($sformatf("split rows: %0d lines per 1000 cycles at a round trip of %0d, below 990", rate, trip));
    end
    check_all("split rate");
  endtask

  // load tiles after store tiles at one line a cycle for every round trip up to SLOTS
  task automatic run_mixed_rate();
    logic [47:0] region;
    int rate;

    region = 48'h0000_0520_0000;
    rate_setup(region, 24);
    for (int trip = 1; trip <= slots; trip++) begin
      aligned_stream(region, trip, 1'b1, rate);
      $display("mixed_rate: round trip %0d, %0d lines per 1000 cycles", trip, rate);
      if (rate < 990)
        report_error($sformatf("loads and stores: %0d lines per 1000 cycles at a round trip of %0d, below 990",
                               rate, trip));
    end
    check_all("mixed rate");
  endtask

  // the top of the slot range, where the merge entries and the drain's row table are sized for
  // round trips up to SLOTS; the run refuses any other build
  task automatic run_largest();
    logic [47:0] region;
    int rate;
    int target;

    if (slots != 56) begin
      report_error($sformatf("largest: the run needs the 56-slot build, and this build has %0d slots", slots));
      return;
    end
    region = 48'h0000_0540_0000;
    rate_setup(region, 24);
    for (int trip = slots - 2; trip <= slots + 1; trip++) begin
      aligned_stream(region, trip, 1'b0, rate);
      target = expected_rate(trip);
      $display("largest: load tiles at a round trip of %0d, %0d lines per 1000 cycles, expected %0d", trip, rate,
               target);
      if (trip <= slots && rate < 990)
        report_error($sformatf("load tiles: %0d lines per 1000 cycles at a round trip of %0d, below 990", rate, trip));
      if (trip > slots && real'(rate) < real'(target) * 0.98)
        report_error($sformatf("load tiles: %0d lines per 1000 cycles at a round trip of %0d, over 2%% below %0d",
                               rate, trip, target));
    end
    split_stream(region, slots, rate);
    $display("largest: split rows at a round trip of %0d, %0d lines per 1000 cycles", slots, rate);
    if (rate < 990)
      report_error($sformatf("split rows: %0d lines per 1000 cycles at a round trip of %0d, below 990", rate, slots));
    check_all("largest");
  endtask

  // a row B that is complete on a line response while the older row A on that line still waits for
  // a slow line, so the drain bound holds for B, and for A once its slow line returns. B lies in one
  // line, or is split over the lines of two such rows. It is accepted 1 to R + 7 cycles after the
  // last of them at round trips R of 2, 4 and 8, which takes in the cycles where its pieces join the
  // slots of A as their responses arrive.
  task automatic run_join_drain();
    packet_t packet;
    logic [47:0] region;
    logic [47:0] line;
    string shape;
    int block;
    int offset;
    int joins;
    logic joined;
    int unsigned rows_before;

    region = 48'h0000_0600_0000;
    rate_setup(region, 5);
    rows_before = drain_latency_rows;
    block = 0;
    for (int split = 0; split < 2; split++)
      for (int trip = 2; trip <= 8; trip *= 2) begin
        l1_round_trip = trip;
        l1_slow_line_extra = 60 - trip;
        joins = 0;
        joined = 1'b0;
        for (int gap = 0; gap <= trip + 6; gap++) begin
          // lines X - 1 to X + 2 of a block of four
          line = region + 48'(block * 256 + 64);
          block++;
          if (split == 0) begin
            shape = "row on one line";
            l1_slow_lines[0] = line_of(line + 64);
            l1_slow_lines[1] = '1;
            packet = load_packet(line + 32, 0, 1, 64, 0);
            packet.check_latency = 1'b1;
            send(packet);
            packet = load_packet(line, 0, 1, 8, 1);
            offset = gap + 1;
          end else begin
            shape = "split row";
            l1_slow_lines[0] = line_of(line - 64);
            l1_slow_lines[1] = line_of(line + 128);
            packet = load_packet(line - 32, 0, 1, 64, 0);
            packet.check_latency = 1'b1;
            send(packet);
            packet = load_packet(line + 96, 0, 1, 64, 2);
            packet.check_latency = 1'b1;
            send(packet);
            packet = load_packet(line + 32, 0, 1, 64, 1);
            offset = gap + 2;
          end
          packet.gap = 8'(gap);
          packet.check_latency = 1'b1;
          latency_label = $sformatf("%s, round trip %0d, B accepted %0d cycles after the first row", shape, trip,
                                    offset);
          request_lines.delete();
          capturing = 1'b1;
          send(packet);
          wait_idle();
          capturing = 1'b0;
          joined = request_lines.size() == (split ? 4 : 2);
          if (joined)
            joins++;
        end

        // the sweep must cross the last cycle in which B can join
        $display("join_drain: %s at round trip %0d, B joined in %0d of %0d trials", shape, trip, joins, trip + 7);
        if (joins == 0 || joined)
          report_error($sformatf("join drain: %s at round trip %0d, the sweep misses the last cycle of a join", shape,
                                 trip));
      end
    latency_label = "";
    l1_slow_lines = '{default: '1};
    l1_slow_line_extra = 0;
    l1_round_trip = 8;
    l1_depth = 64;
    $display("join_drain: drain bound checked on %0d rows", drain_latency_rows - rows_before);
    check_all("join drain");
  endtask

  // load requests from the request of one slow line to its response, less the other line of its row
  logic [45:0] slow_row_line = '1;
  logic [45:0] slow_row_other = '1;
  logic slow_row_requested = 1'b0;
  logic slow_row_answered = 1'b0;
  logic [5:0] slow_row_slot = '0;
  int unsigned requests_behind = 0;

  always @(posedge clk)
    if (rst_n === 1'b1 && slow_row_line != '1 && !slow_row_answered) begin
      if (slow_row_requested && l1_rsp_valid === 1'b1 && l1_rsp_slot === slow_row_slot) begin
        slow_row_answered = 1'b1;
      end else if (l1_req_valid === 1'b1 && l1_req_store === 1'b0) begin
        if (!slow_row_requested && l1_req_addr === slow_row_line) begin
          slow_row_requested = 1'b1;
          slow_row_slot = l1_req_slot;
        end else if (slow_row_requested && l1_req_addr !== slow_row_other) begin
          requests_behind++;
        end
      end
    end

  // a load row S waits for a slow line while five tiles of 16 rows on fresh lines follow it. The
  // drain's row table holds 64 rows and its head passes only rows that have landed, so exactly 63
  // of the rows behind S reach the cache before its line returns, and the rest wait for S to land.
  // S is put at several positions of the table, on one line or split with either piece slow.
  task automatic run_row_table_full();
    int positions [5];
    int shapes [5];
    string shapes_text [3];
    logic [47:0] region;
    packet_t packet;
    string label;
    int count;
    int unsigned start;
    int unsigned writes_before;
    int round_trip_before;
    int jitter_before;
    logic [45:0] slow_lines_before [0:1];
    int slow_extra_before;

    positions = '{0, 37, 63, 20, 50};
    shapes = '{0, 0, 0, 1, 2};
    shapes_text = '{"row on one line", "split row, piece 0 slow", "split row, piece 1 slow"};
    round_trip_before = l1_round_trip;
    jitter_before = l1_jitter;
    slow_lines_before = l1_slow_lines;
    slow_extra_before = l1_slow_line_extra;

    // the table takes its 64th row only in the cycle after another row, so the rows behind S must
    // come one a cycle, which a round trip of 4 gives with S holding one or two slots
    l1_round_trip = 4;
    l1_jitter = 0;
    l1_slow_line_extra = 200;
    writes_before = tile_writes;

    for (int trial = 0; trial < 5; trial++) begin
      region = 48'h0000_0700_0000 + 48'(trial * 16384);
      label = $sformatf("%s at table position %0d", shapes_text[shapes[trial]], positions[trial]);
      wait_idle();
      reset_engine();

      // rows ahead take the table up to the position
      for (int done = 0; done < positions[trial]; done += count) begin
        count = (positions[trial] - done < 16) ? positions[trial] - done : 16;
        send(load_packet(region + 48'h3000 + 48'(done * 64), 64, count, 64, 6));
      end
      wait_idle();

      // S, then 80 rows on the next two pages
      if (shapes[trial] == 0) begin
        packet = load_packet(region, 0, 1, 64, 0);
        slow_row_line = line_of(region);
        slow_row_other = '1;
      end else begin
        packet = load_packet(region + 48'd32, 0, 1, 64, 0);
        slow_row_line = line_of(shapes[trial] == 1 ? region : region + 48'd64);
        slow_row_other = line_of(shapes[trial] == 1 ? region + 48'd64 : region);
      end
      packet.check_latency = 1'b1;
      l1_slow_lines[0] = slow_row_line;
      slow_row_requested = 1'b0;
      slow_row_answered = 1'b0;
      requests_behind = 0;
      send(packet);
      for (int t = 0; t < 5; t++)
        send(load_packet(region + 48'h1000 + 48'(t * 1024), 64, 16, 64, t + 1));

      start = now;
      while (!slow_row_answered && now < start + 2000)
        @(posedge clk);
      if (!slow_row_answered)
        report_error($sformatf("row table full, %s: the slow line was %s", label,
                               slow_row_requested ? "not answered" : "never requested"));
      else if (requests_behind > 63)
        report_error($sformatf("row table full, %s: %0d load requests behind S while its line was out, %s",
                               label, requests_behind, "the drain's row table holds S and 63 more"));
      else if (requests_behind < 63)
        report_error($sformatf("row table full, %s: only %0d load requests behind S while its line was out, %s",
                               label, requests_behind, "so the table did not fill"));
      $display("row_table_full: %s, %0d requests behind S while it waited", label, requests_behind);
      slow_row_line = '1;
      check_all(label);
    end

    l1_slow_lines = slow_lines_before;
    l1_slow_line_extra = slow_extra_before;
    l1_round_trip = round_trip_before;
    l1_jitter = jitter_before;
    $display("row_table_full: %0d rows checked", tile_writes - writes_before);
  endtask

  // a store row W walks page P, whose entry lets stores write and denies loads. Behind it, row F
  // has faulted at lookup on a store entry without write permission, and a load row D further back
  // waits for W's walk and takes a read fault as it answers. D is killed with F, so F reports its
  // own cause. F is put at every lookahead position, D one to six rows behind it, on either piece.
  task automatic run_lookahead_causes();
    logic [35:0] filler;
    logic [35:0] readable;
    logic [35:0] read_only;
    logic [35:0] page;
    logic [47:0] f_base;
    logic [47:0] d_base;
    int scenario;

    walk_latency = 3;
    walk_jitter = 0;
    l1_round_trip = 8;
    l1_jitter = 0;
    filler = 36'hD000;
    readable = 36'hD002;
    read_only = 36'hD003;

    // a load entry for the fillers, store entries for F
    set_perm(0, read_only, 4'b0001);
    send(load_packet(page_base(filler), 0, 1, 64, 0));
    send(store_packet(page_base(readable), 0, 1, 8, 0));
    send(store_packet(page_base(read_only), 0, 1, 8, 0));
    clear_fault("lookahead causes setup");

    // every page P lies in one TLB set, away from the sets of the pages above
    scenario = 0;
    for (int piece = 0; piece < 2; piece++)
      for (int distance = 1; distance <= 6; distance++)
        for (int position = 0; position < 8; position++) begin
          page = 36'hD010 + 36'(scenario * 64);
          scenario++;
          set_perm(0, page, 4'b0010);
          walk_slow_vpn = page;
          walk_slow_latency = 60;
          for (int i = 0; i < position; i++)
            send(load_packet(page_base(filler) + 48'(i * 64), 0, 1, 64, 1));
          wait_idle();

          f_base = (piece == 0) ? page_base(read_only) + 48'h100 : page_base(read_only) - 48'd32;
          d_base = (piece == 0) ? page_base(page) + 48'h200 : page_base(page) - 48'd32;
          send(store_packet(page_base(page), 0, 1, 8, 2));
          send(store_packet(f_base, 0, 1, (piece == 0) ? 8 : 64, 3));
          for (int i = 0; i < distance - 1; i++)
            send(load_packet(page_base(filler) + 48'(i * 64), 0, 1, 64, 4));
          send(load_packet(d_base, 0, 1, (piece == 0) ? 8 : 64, 5));
          clear_fault($sformatf("write fault on piece %0d at lookahead position %0d, read fault %0d rows behind",
                                piece, position, distance));
        end
    walk_slow_vpn = '1;
    expect_walks(0, read_only, 0, 1, "lookahead causes");
    check_all("lookahead causes");
  endtask

  // a split row whose piece 1 waits for a slot until the response of its piece 0, on the slot number
  // that piece 1 of the last row in its drain table entry used. After a reset the slots are handed
  // out in order, and freed slots again in the order of their responses, so the number of split
  // rows among the 63 rows between the two sets that number on piece 0. Rows sent ahead move the
  // pair through every entry of the drain table.
  task automatic run_stale_piece();
    logic [35:0] vpn;
    logic [35:0] slow_page;
    int between;
    int split_rows;
    int count;

    walk_latency = 3;
    walk_jitter = 0;
    l1_round_trip = 8;
    l1_jitter = 0;
    vpn = 36'hE000;
    slow_page = 36'hEF00;
    between = 64 - entries;
    split_rows = (entries - 64 % entries) % entries;
    if (split_rows > between)
      report_error($sformatf("stale piece: %0d slot entries leave too few rows between", entries));
    for (int entry = 0; entry < 64; entry++) begin
      wait_idle();
      reset_engine();

      // rows ahead, then the row that leaves its piece 1 slot in the entry
      for (int r = 0; r < entry; r++)
        send(load_packet(page_base(vpn + 36'd1) + 48'(r * 64), 0, 1, 64, r % 8));
      send(load_packet(page_base(vpn) + 48'd32, 0, 1, 64, 0));

      // rows that move the slot count on
      for (int r = 0; r < between; r++) begin
        if (r < split_rows)
          send(load_packet(page_base(vpn + 36'd2) + 48'(r * 128 + 32), 0, 1, 64, r % 8));
        else
          send(load_packet(page_base(vpn + 36'd4) + 48'(r * 64), 0, 1, 64, r % 8));
      end
      wait_idle();

      // every slot but one held on slow lines, then the split row in the same entry
      l1_slow_ppn = default_ppn(0, slow_page);
      l1_slow_extra = 60;
      for (int done = 0; done < entries - 1; done += 16) begin
        count = (entries - 1 - done < 16) ? entries - 1 - done : 16;
        send(load_packet(page_base(slow_page) + 48'(done * 64), 64, count, 64, (done / 16) % 7));
      end
      send(load_packet(page_base(vpn + 36'd5) + 48'd32, 0, 1, 64, 7));
      wait_idle();
      l1_slow_ppn = '1;
      l1_slow_extra = 0;
      check_all($sformatf("split row behind a stale slot number in drain entry %0d", entry));
      vpn += 36'd8;
    end
  endtask

  // replay of the reference model's cases
  logic [511:0] case_words [0:8191];
  logic [63:0] case_index [0:0];

  function automatic logic [63:0] lane(logic [511:0] word, int index);
    return word[64*index +: 64];
  endfunction

  task automatic run_case(int number);
    string path;
    logic [511:0] header;
    int commands;
    int pages;
    int lines;
    int walks;
    logic exact;
    int position;
    logic [511:0] word;
    packet_t p;
    observed_t o;
    logic [45:0] line;
    logic listed [logic [45:0]];
    logic walked [logic [51:0]];
    logic [15:0] asid;
    logic [35:0] vpn;

    path = $sformatf("tests/cases/case%02d.hex", number);
    $readmemh(path, case_words);
    header = case_words[0];
    commands = int'(lane(header, 0));
    pages = int'(lane(header, 1));
    lines = int'(lane(header, 2));
    walks = int'(lane(header, 3));
    exact = lane(header, 4)[0];
    if (lane(header, 5) != 64'd1 || commands == 0) begin
      report_error($sformatf("%s: not a case file of format 1", path));
      return;
    end
    $display("case %0d: %0d packets, %0d pages, %0d lines", number, commands, pages, lines);

    // state of the case
    page_table.delete();
    position = 1 + 2 * commands;
    for (int i = 0; i < pages; i++) begin
      word = case_words[position + i];
      if (lane(word, 4)[0])
        unmap_page(16'(lane(word, 0)), 36'(lane(word, 1)));
      else
        map_page(16'(lane(word, 0)), 36'(lane(word, 1)), 40'(lane(word, 2)), 4'(lane(word, 3)));
    end
    l1_memory.delete();
    reset_tile_file();
    load_walks.delete();
    store_walks.delete();
    l1_round_trip = int'(lane(header, 6)[15:0]);
    l1_jitter = int'(lane(header, 6)[31:16]);
    walk_latency = int'(lane(header, 6)[47:32]);
    trf_write_ready = int'(lane(header, 6)[55:48]);
    trf_read_ready = trf_write_ready;
    reset_engine(8);
    observed.delete();

    // packets
    for (int i = 0; i < commands; i++) begin
      word = case_words[1 + i];
      p = '0;
      p.op = 2'(lane(word, 0)[7:0]);
      p.rows = 5'(lane(word, 0)[15:8]);
      p.bytes = 7'(lane(word, 0)[23:16]);
      p.treg = 3'(lane(word, 0)[31:24]);
      p.start = 4'(lane(word, 0)[39:32]);
      p.wait_idle = lane(word, 0)[40];
      p.gap = lane(word, 0)[55:48];
      p.base = 48'(lane(word, 1));
      p.stride = 48'(lane(word, 2));
      send(p);
    end
    wait_idle();

    // completions
    if (observed.size() != commands)
      report_error($sformatf("case %0d: %0d completions for %0d packets", number, observed.size(), commands));
    for (int i = 0; i < commands && i < observed.size(); i++) begin
      word = case_words[1 + commands + i];
      o = observed[i];
      if (o.status !== 2'(lane(word, 0)[7:0]) || o.cause !== 2'(lane(word, 0)[15:8]) ||
          o.row !== 4'(lane(word, 0)[23:16]) || o.addr !== 48'(lane(word, 1)) ||
          o.mask !== 16'(lane(word, 2)) || (lane(word, 0)[24] && o.data !== 48'(lane(word, 3))))
        report_error($sformatf("case %0d packet %0d: got %s, the model gives %s", number, i,
                               describe(o.status, o.cause, o.row, o.addr, o.mask, o.data),
                               describe(2'(lane(word, 0)[7:0]), 2'(lane(word, 0)[15:8]), 4'(lane(word, 0)[23:16]),
                                        48'(lane(word, 1)), 16'(lane(word, 2)), 48'(lane(word, 3)))));
    end

    // tile registers
    position = 1 + 2 * commands + pages;
    for (int i = 0; i < tile_registers * tile_rows; i++)
      if (tile_file[i / 16][i % 16] !== case_words[position + i])
        report_error($sformatf("case %0d: register %0d row %0d differs from the model", number, i / 16, i % 16));

    // memory
    position += 128;
    for (int i = 0; i < lines; i++) begin
      line = 46'(lane(case_words[position + 2 * i], 0));
      listed[line] = 1'b1;
      if (l1_read(line) !== case_words[position + 2 * i + 1])
        report_error($sformatf("case %0d: memory line %h differs from the model", number, line));
    end
    foreach (l1_memory[key])
      if (!listed.exists(key) && l1_memory[key] !== memory_line(key))
        report_error($sformatf("case %0d: memory line %h changed, the model leaves it", number, key));

    // walks
    position += 2 * lines;
    if (exact) begin
      for (int i = 0; i < walks; i++) begin
        word = case_words[position + i];
        asid = 16'(lane(word, 0));
        vpn = 36'(lane(word, 1));
        walked[{asid, vpn}] = 1'b1;
        expect_walks(asid, vpn, int'(lane(word, 2)), int'(lane(word, 3)), $sformatf("case %0d", number));
      end
      foreach (load_walks[key])
        if (!walked.exists(key))
          report_error($sformatf("case %0d: walk of page %h that the model does not make", number, key));
      foreach (store_walks[key])
        if (!walked.exists(key))
          report_error($sformatf("case %0d: store walk of page %h that the model does not make", number, key));
    end
    check_memory($sformatf("case %0d", number));
  endtask

  task automatic run_model();
    int cases;
    case_index[0] = '0;
    $readmemh("tests/cases/index.hex", case_index);
    cases = int'(case_index[0]);
    if (cases == 0)
      report_error("no cases in tests/cases/index.hex");
    for (int c = 0; c < cases; c++)
      run_case(c);
    page_table.delete();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "slow_l1": run_slow_l1();
      "split": run_split();
      "coalesce": run_coalesce();
      "faults": run_faults();
      "tlb": run_tlb();
      "scoreboard": run_scoreboard();
      "backpressure": run_random(1);
      "reset": run_reset();
      "config": run_config();
      "model": run_model();
      "random": run_random(0);
      "walk_faults": run_walk_faults();
      "replacement": run_replacement();
      "split_rate": run_split_rate();
      "mixed_rate": run_mixed_rate();
      "largest": run_largest();
      "join_drain": run_join_drain();
      "row_table_full": run_row_table_full();
      "lookahead_causes": run_lookahead_causes();
      "stale_piece": run_stale_piece();
      default: report_error($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    seed = 64'(seed_value);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    cycle_limit = 400000;
    reset_tile_file();
    model_resync();
    for (int i = 0; i < 64; i++)
      slot_line[i] = '1;
    $display("run %s seed %0d period %0.3f ns", test_name, seed_value, period_ns);

    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    read_identification();
    $display("SLOTS %0d", slots);

    run_test(test_name);

    // more tests in the same run, each after a reset of the engine
    if ($value$plusargs("then=%s", then_name)) begin
      string name;
      name = "";
      for (int i = 0; i <= then_name.len(); i++) begin
        if (i < then_name.len() && then_name[i] != ",") begin
          name = {name, then_name.substr(i, i)};
        end else if (name.len() > 0) begin
          check_all(test_name);
          $display("run %s", name);
          reset_engine(8);
          run_test(name);
          test_name = name;
          name = "";
        end
      end
    end

    check_all("end of run");
    $display("lines %0d, walks %0d, completions %0d, cycles %0d", lines_total, total_walks, completed_count, now);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
