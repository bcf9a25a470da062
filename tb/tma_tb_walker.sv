`timescale 1ns/1ps

module tma_tb_walker
  import tma_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [63:0] seed,
  input int latency,
  input int jitter,
  input int ready_percent,
  input logic [35:0] slow_vpn,
  input int slow_latency,

  input logic ptw_req_valid,
  output logic ptw_req_ready,
  input logic [35:0] ptw_req_vpn,
  input logic [15:0] ptw_req_asid,
  input logic ptw_req_store,
  output logic ptw_rsp_valid,
  output logic [39:0] ptw_rsp_ppn,
  output logic [3:0] ptw_rsp_perm,
  output logic ptw_rsp_fault
);

  logic busy;
  int unsigned due;
  page_entry_t walk_entry;
  longint unsigned draws;

  function automatic logic [63:0] random_value();
    draws++;
    return mix64(seed ^ 64'h5054_5700_0000_0000 ^ 64'(draws));
  endfunction

  initial begin
    busy = 1'b0;
    draws = 0;
    ptw_req_ready = 1'b0;
    ptw_rsp_valid = 1'b0;
    ptw_rsp_ppn = '0;
    ptw_rsp_perm = '0;
    ptw_rsp_fault = 1'b0;
  end

  always @(posedge clk) begin
    int delay;
    logic [63:0] noise;

    if (rst_n !== 1'b1) begin
      busy = 1'b0;
      ptw_req_ready <= 1'b0;
      ptw_rsp_valid <= 1'b0;
    end else begin
      // take a request
      if (ptw_req_valid === 1'b1 && ptw_req_ready === 1'b1) begin
        if (busy)
          report_error("walk request taken while a walk is outstanding");
        busy = 1'b1;
        // the table is read as the walk starts, so a later change reaches only later walks
        walk_entry = page_lookup(ptw_req_asid, ptw_req_vpn);
        total_walks++;
        if (ptw_req_store === 1'b1)
          store_walks[{ptw_req_asid, ptw_req_vpn}] = walks_of(ptw_req_asid, ptw_req_vpn, 1'b1) + 1;
        else
          load_walks[{ptw_req_asid, ptw_req_vpn}] = walks_of(ptw_req_asid, ptw_req_vpn, 1'b0) + 1;
        delay = latency;
        if (jitter > 0)
          delay += int'(random_value() % 64'(jitter + 1));
        if (ptw_req_vpn == slow_vpn)
          delay = slow_latency;
        if (delay < 1)
          delay = 1;
        due = now + delay;
      end

      // answer
      noise = random_value();
      if (busy && due <= now + 1) begin
        ptw_rsp_valid <= 1'b1;
        ptw_rsp_fault <= walk_entry.fault;
        ptw_rsp_ppn <= walk_entry.fault ? noise[39:0] : walk_entry.ppn;
        ptw_rsp_perm <= walk_entry.fault ? noise[43:40] : walk_entry.perm;
        busy = 1'b0;
      end else begin
        ptw_rsp_valid <= 1'b0;
        ptw_rsp_fault <= noise[0];
        ptw_rsp_ppn <= noise[40:1];
        ptw_rsp_perm <= noise[44:41];
      end

      // one walk at a time
      ptw_req_ready <= !busy && int'(random_value() % 100) < ready_percent;
    end
  end

endmodule
