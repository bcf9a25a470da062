module tma_faults (
  input  logic        clk,
  input  logic        rst,

  input  logic        fault_valid,
  input  logic [2:0]  fault_ctx,
  input  logic [3:0]  fault_index,
  input  logic [47:0] fault_va,
  input  logic        fault_piece,
  input  logic [1:0]  fault_cause,

  input  logic        flush_clear,
  input  logic        record_done,

  output logic        kill,
  output logic        flush,
  output logic        record_valid,
  output logic [2:0]  record_ctx,
  output logic [3:0]  record_row,
  output logic [47:0] record_addr,
  output logic [1:0]  record_cause
);

  logic        capture;
  logic [47:0] record_va;
  logic        record_piece;
  logic        record_low_full;

  // only the oldest fault counts, later ones are behind the kill
  assign capture = fault_valid && !record_valid && !flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      kill <= 1'b0;
      flush <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      kill <= capture;
      if (capture) begin
        flush <= 1'b1;
      end else if (flush_clear) begin
        flush <= 1'b0;
      end
      if (capture) begin
        record_valid <= 1'b1;
      end else if (record_done) begin
        record_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      record_ctx <= fault_ctx;
      record_row <= fault_index;
      record_va <= fault_va;
      record_piece <= fault_piece;
      record_low_full <= &fault_va[26:6];
      record_cause <= fault_cause;
    end
  end

  // piece 1 starts at the next line boundary
  // the line number adds in two halves, with the carry between them found at capture
  always_ff @(posedge clk) begin
    if (record_piece) begin
      record_addr[26:6] <= record_va[26:6] + 21'd1;
      record_addr[47:27] <= record_va[47:27] + {20'h0, record_low_full};
      record_addr[5:0] <= 6'b0;
    end else begin
      record_addr <= record_va;
    end
  end

  a_kill_one_cycle : assert property (@(posedge clk) disable iff (rst !== 1'b0) kill |=> !kill);
  a_done_after_record : assert property (@(posedge clk) disable iff (rst !== 1'b0) record_done |-> record_valid && !kill);

endmodule
