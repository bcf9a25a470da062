`timescale 1ns / 1ps

module x_check_tb;

  localparam int RESET_CYCLES = 10;
  localparam int WALK_LATENCY = 3;
  localparam int L1_LATENCY = 5;
  localparam int CREDITS = 8;
  localparam int DISPATCH_TIMEOUT = 200;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  logic dsp_valid;
  wire dsp_ready;
  logic [1:0] dsp_op;
  logic [47:0] dsp_base;
  logic [47:0] dsp_stride;
  logic [4:0] dsp_rows;
  logic [6:0] dsp_bytes;
  logic [2:0] dsp_treg;
  logic [3:0] dsp_start;

  wire cpl_valid;
  wire [1:0] cpl_status;
  wire [1:0] cpl_cause;
  wire [3:0] cpl_row;
  wire [47:0] cpl_addr;
  wire [15:0] cpl_mask;
  wire [47:0] cpl_data;

  wire ptw_req_valid;
  logic ptw_req_ready;
  wire [35:0] ptw_req_vpn;
  wire [15:0] ptw_req_asid;
  wire ptw_req_store;
  logic ptw_rsp_valid;
  logic [39:0] ptw_rsp_ppn;
  logic [3:0] ptw_rsp_perm;
  logic ptw_rsp_fault;

  wire l1_req_valid;
  wire l1_req_store;
  wire [45:0] l1_req_addr;
  wire [63:0] l1_req_mask;
  wire [511:0] l1_req_data;
  wire [5:0] l1_req_slot;
  logic l1_req_credit;
  logic l1_rsp_valid;
  logic [5:0] l1_rsp_slot;
  logic [511:0] l1_rsp_data;

  wire trf_wr_valid;
  logic trf_wr_ready;
  wire [2:0] trf_wr_treg;
  wire [3:0] trf_wr_row;
  wire [511:0] trf_wr_data;
  wire trf_rd_valid;
  logic trf_rd_ready;
  wire [2:0] trf_rd_treg;
  wire [3:0] trf_rd_row;
  logic [511:0] trf_rd_data;

  tma dut (.*);

  always #5 clk = ~clk;

  // unknown control outputs, checked on every falling edge: valid, ready and scan outputs from
  // the second edge of reset on, the completion status once reset has ended, and the fields
  // that a valid qualifies while it is high
  logic checking = 1'b0;
  int errors = 0;

  task automatic expect_known(input string name, input logic [63:0] value, input bit qualified);
    if (checking && qualified && $isunknown(value)) begin
      if (errors < 20) begin
        $error("x check: %s is %b at %0t", name, value, $time);
      end
      errors++;
    end
  endtask

  always @(negedge clk) begin
    expect_known("dsp_ready", 64'(dsp_ready), 1'b1);
    expect_known("cpl_valid", 64'(cpl_valid), 1'b1);
    expect_known("cpl_status", 64'(cpl_status), rst_n === 1'b1);
    expect_known("cpl_cause", 64'(cpl_cause), rst_n === 1'b1);
    expect_known("ptw_req_valid", 64'(ptw_req_valid), 1'b1);
    expect_known("l1_req_valid", 64'(l1_req_valid), 1'b1);
    expect_known("trf_wr_valid", 64'(trf_wr_valid), 1'b1);
    expect_known("trf_rd_valid", 64'(trf_rd_valid), 1'b1);
    expect_known("scan_out", 64'(scan_out), 1'b1);
    expect_known("cpl_row", 64'(cpl_row), cpl_valid === 1'b1);
    expect_known("cpl_mask", 64'(cpl_mask), cpl_valid === 1'b1);
    expect_known("cpl_data", 64'(cpl_data), cpl_valid === 1'b1);
    expect_known("cpl_addr", 64'(cpl_addr), cpl_valid === 1'b1);
    expect_known("ptw_req_store", 64'(ptw_req_store), ptw_req_valid === 1'b1);
    expect_known("ptw_req_vpn", 64'(ptw_req_vpn), ptw_req_valid === 1'b1);
    expect_known("l1_req_store", 64'(l1_req_store), l1_req_valid === 1'b1);
    expect_known("l1_req_slot", 64'(l1_req_slot), l1_req_valid === 1'b1);
    expect_known("l1_req_addr", 64'(l1_req_addr), l1_req_valid === 1'b1);
    expect_known("l1_req_mask", l1_req_mask, l1_req_valid === 1'b1);
    expect_known("trf_wr_treg", 64'(trf_wr_treg), trf_wr_valid === 1'b1);
    expect_known("trf_wr_row", 64'(trf_wr_row), trf_wr_valid === 1'b1);
    expect_known("trf_rd_treg", 64'(trf_rd_treg), trf_rd_valid === 1'b1);
    expect_known("trf_rd_row", 64'(trf_rd_row), trf_rd_valid === 1'b1);
  end

  // page walker: identity map, with a fault for one page
  localparam logic [35:0] FAULT_PAGE = 36'h5;
  logic [35:0] walk_vpn;
  int walk_wait = -1;
  int walks = 0;

  always @(posedge clk) begin
    ptw_rsp_valid <= 1'b0;
    if (!rst_n) begin
      walk_wait <= -1;
    end else if (walk_wait > 0) begin
      walk_wait <= walk_wait - 1;
    end else if (walk_wait == 0) begin
      ptw_rsp_valid <= 1'b1;
      ptw_rsp_ppn <= {4'h0, walk_vpn};
      ptw_rsp_perm <= 4'b0011;
      ptw_rsp_fault <= walk_vpn == FAULT_PAGE;
      walk_wait <= -1;
    end else if (ptw_req_valid === 1'b1 && ptw_req_ready) begin
      walk_vpn <= ptw_req_vpn;
      walk_wait <= WALK_LATENCY;
      walks <= walks + 1;
    end
  end

  // L1: its buffer depth in credits after reset and one back for each request; loads are
  // answered after a fixed latency
  logic [5:0] pending_slot [$];
  int pending_due [$];
  int cycle = 0;
  int owed = 0;
  int requests = 0;

  always @(posedge clk) begin
    int next_owed;
    cycle <= cycle + 1;
    l1_rsp_valid <= 1'b0;
    l1_req_credit <= 1'b0;
    if (!rst_n) begin
      pending_slot.delete();
      pending_due.delete();
      owed <= CREDITS;
    end else begin
      next_owed = owed;
      if (l1_req_valid === 1'b1) begin
        requests <= requests + 1;
        next_owed++;
        if (l1_req_store === 1'b0) begin
          pending_slot.push_back(l1_req_slot);
          pending_due.push_back(cycle + L1_LATENCY);
        end
      end
      if (next_owed > 0) begin
        l1_req_credit <= 1'b1;
        next_owed--;
      end
      owed <= next_owed;
      if (pending_due.size() > 0 && pending_due[0] <= cycle) begin
        l1_rsp_valid <= 1'b1;
        l1_rsp_slot <= pending_slot.pop_front();
        void'(pending_due.pop_front());
        l1_rsp_data <= {8{64'h0123_4567_89ab_cdef}};
      end
    end
  end

  // dispatch
  int sent = 0;
  int completed = 0;

  always @(posedge clk) begin
    if (cpl_valid === 1'b1) begin
      completed <= completed + 1;
      $display("x check: completion %0d status %0d cause %0d row %0d mask %h data %h", completed,
               cpl_status, cpl_cause, cpl_row, cpl_mask, cpl_data);
    end
  end

  task automatic dispatch(input logic [1:0] op, input logic [47:0] base, input logic [47:0] stride,
                          input int rows, input int bytes, input int treg);
    @(negedge clk);
    dsp_valid = 1'b1;
    dsp_op = op;
    dsp_base = base;
    dsp_stride = stride;
    dsp_rows = 5'(rows);
    dsp_bytes = 7'(bytes);
    dsp_treg = 3'(treg);
    dsp_start = '0;
    @(posedge clk);
    for (int wait_cycles = 0; dsp_ready !== 1'b1; wait_cycles++) begin
      if (wait_cycles == DISPATCH_TIMEOUT) begin
        $fatal(1, "x check: FAIL, dispatch not ready for %0d cycles, %0d errors", DISPATCH_TIMEOUT, errors);
      end
      @(posedge clk);
    end
    sent++;
    @(negedge clk);
    dsp_valid = 1'b0;
  endtask

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_READ = 2'd3;

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    dsp_valid = 1'b0;
    dsp_op = '0;
    dsp_base = '0;
    dsp_stride = '0;
    dsp_rows = '0;
    dsp_bytes = '0;
    dsp_treg = '0;
    dsp_start = '0;
    ptw_req_ready = 1'b1;
    ptw_rsp_ppn = '0;
    ptw_rsp_perm = '0;
    ptw_rsp_fault = 1'b0;
    l1_rsp_slot = '0;
    l1_rsp_data = '0;
    trf_wr_ready = 1'b1;
    trf_rd_ready = 1'b1;
    trf_rd_data = {8{64'hfedc_ba98_7654_3210}};

    // outputs are held low from the second edge of reset on
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    dispatch(OP_WRITE, 48'h000, 48'h0042, 1, 1, 0);
    dispatch(OP_READ, 48'h018, 48'h0, 1, 1, 0);
    dispatch(OP_LOAD, 48'h1020, 48'h40, 3, 64, 1);
    dispatch(OP_STORE, 48'h2000, 48'h40, 2, 16, 1);
    dispatch(OP_LOAD, 48'h4ff0, 48'h1000, 2, 32, 2);
    dispatch(OP_READ, 48'h010, 48'h0, 1, 1, 0);
    dispatch(OP_WRITE, 48'h010, 48'h0, 1, 1, 0);
    dispatch(OP_READ, 48'h020, 48'h0, 1, 1, 0);

    for (int wait_cycles = 0; wait_cycles < 400 && completed < sent; wait_cycles++) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);

    $display("x check: %0d packets, %0d completions, %0d walks, %0d L1 requests", sent, completed,
             walks, requests);
    if (completed != sent) begin
      $error("x check: %0d packets sent, %0d completed", sent, completed);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "x check: FAIL, %0d errors", errors);
    end
    $display("x check: PASS");
    $finish;
  end

endmodule
