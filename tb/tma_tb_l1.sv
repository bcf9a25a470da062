`timescale 1ns/1ps

module tma_tb_l1
  import tma_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [63:0] seed,
  input int round_trip,
  input int jitter,
  input int depth,
  input int gap_percent,
  input int store_delay,
  input logic hold_credits,
  input logic [39:0] slow_ppn,
  input int slow_extra,
  input logic [45:0] slow_lines [0:1],
  input int slow_line_extra,
  input int entries,

  input logic l1_req_valid,
  input logic l1_req_store,
  input logic [45:0] l1_req_addr,
  input logic [63:0] l1_req_mask,
  input logic [511:0] l1_req_data,
  input logic [5:0] l1_req_slot,
  input logic credit_line,
  output logic credit,
  output logic l1_rsp_valid,
  output logic [5:0] l1_rsp_slot,
  output logic [511:0] l1_rsp_data
);

  typedef struct packed {
    logic [31:0] due;
    logic [5:0] slot;
    logic [511:0] data;
  } response_t;

  response_t pending [$];
  int unsigned store_credit_due [$];
  logic [63:0] slot_busy;
  int pending_credits;
  int available;
  longint unsigned draws;

  function automatic logic [63:0] random_value();
    draws++;
    return mix64(seed ^ 64'h4C31_0000_0000_0000 ^ 64'(draws));
  endfunction

  function automatic logic [511:0] garbage();
    logic [511:0] value;
    for (int k = 0; k < random_words; k++)
      value[64*k +: 64] = random_value();
    return value;
  endfunction

  initial begin
    credit = 1'b0;
    l1_rsp_valid = 1'b0;
    l1_rsp_slot = '0;
    l1_rsp_data = '0;
    slot_busy = '0;
    pending_credits = 0;
    available = 0;
    draws = 0;
  end

  always @(posedge clk) begin
    int pick;
    int latency;
    logic [511:0] line_data;

    if (rst_n !== 1'b1) begin
      // the cache is reset with the engine
      pending.delete();
      store_credit_due.delete();
      slot_busy = '0;
      pending_credits = depth;
      available = 0;
      credit <= 1'b0;
      l1_rsp_valid <= 1'b0;
      l1_rsp_slot <= '0;
      l1_rsp_data <= '0;
    end else begin
      // requests
      if (l1_req_valid === 1'b1) begin
        if (available <= 0)
          report_error($sformatf("l1 request on slot %0d without a credit", l1_req_slot));
        available--;
        if (entries > 0 && l1_req_slot >= entries)
          report_error($sformatf("l1 request slot %0d beyond %0d entries", l1_req_slot, entries));
        if (slot_busy[l1_req_slot])
          report_error($sformatf("l1 request reuses slot %0d before its response", l1_req_slot));
        if (l1_req_store === 1'b1) begin
          line_data = l1_read(l1_req_addr);
          for (int k = 0; k < line_bytes; k++)
            if (l1_req_mask[k])
              line_data[8*k +: 8] = l1_req_data[8*k +: 8];
          l1_memory[l1_req_addr] = line_data;
          store_credit_due.push_back(now + store_delay);
        end else begin
          if (l1_req_mask !== '1)
            report_error($sformatf("l1 load on slot %0d with mask %h", l1_req_slot, l1_req_mask));
          if (l1_req_data !== '0)
            report_error($sformatf("l1 load on slot %0d with nonzero data", l1_req_slot));
          latency = round_trip;
          if (jitter > 0)
            latency += int'(random_value() % 64'(jitter + 1));
          if (l1_req_addr[45:6] == slow_ppn)
            latency += slow_extra;
          if (l1_req_addr == slow_lines[0] || l1_req_addr == slow_lines[1])
            latency += slow_line_extra;
          if (latency < 1)
            latency = 1;
          slot_busy[l1_req_slot] = 1'b1;
          pending.push_back('{due: now + latency, slot: l1_req_slot, data: l1_read(l1_req_addr)});
        end
      end
      if (credit_line === 1'b1)
        available++;

      // one response per cycle, earliest due first
      pick = -1;
      for (int i = 0; i < pending.size(); i++)
        if (pending[i].due <= now + 1 && (pick < 0 || pending[i].due < pending[pick].due))
          pick = i;
      if (pick >= 0) begin
        l1_rsp_valid <= 1'b1;
        l1_rsp_slot <= pending[pick].slot;
        l1_rsp_data <= pending[pick].data;
        slot_busy[pending[pick].slot] = 1'b0;
        pending.delete(pick);
        pending_credits++;
      end else begin
        l1_rsp_valid <= 1'b0;
        l1_rsp_slot <= 6'(random_value());
        l1_rsp_data <= garbage();
      end

      // store buffers free after a delay
      while (store_credit_due.size() > 0 && store_credit_due[0] <= now) begin
        void'(store_credit_due.pop_front());
        pending_credits++;
      end

      // credit return
      if (pending_credits > 0 && !hold_credits && int'(random_value() % 100) >= gap_percent) begin
        credit <= 1'b1;
        pending_credits--;
      end else begin
        credit <= 1'b0;
      end
    end
  end

endmodule
