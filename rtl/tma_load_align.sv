module tma_load_align (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic [511:0] line0,
  input  logic [511:0] line1,
  input  logic [5:0]   offset,
  input  logic [6:0]   bytes,
  input  logic [2:0]   in_treg,
  input  logic [3:0]   in_row,
  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [2:0]   out_treg,
  output logic [3:0]   out_row
);

  logic [63:0]  from_line0;
  logic [511:0] merged;
  logic [511:0] rotate_one;
  logic [511:0] rotate_two;
  logic [511:0] rotate_four;
  logic         stage_valid;
  logic         stage_enable;
  logic         stage_clk;
  logic [511:0] stage_data;
  logic [2:0]   stage_shift;
  logic [6:0]   stage_bytes;
  logic [2:0]   stage_treg;
  logic [3:0]   stage_row;
  logic [511:0] rotate_eight;
  logic [511:0] rotate_sixteen;
  logic [511:0] rotate_thirty_two;
  logic [63:0]  keep;
  logic [511:0] filled;
  logic         out_enable;
  logic         out_clk;

  // pick the piece of each byte
  assign from_line0 = {64{1'b1}} << offset;

  for (genvar index = 0; index < 64; index++) begin : g_merge
    assign merged[8*index +: 8] = from_line0[index] ? line0[8*index +: 8] : line1[8*index +: 8];
  end

  // rotate right by offset[2:0] bytes
  assign rotate_one = offset[0] ? {merged[7:0], merged[511:8]} : merged;
  assign rotate_two = offset[1] ? {rotate_one[15:0], rotate_one[511:16]} : rotate_one;
  assign rotate_four = offset[2] ? {rotate_two[31:0], rotate_two[511:32]} : rotate_two;

  // first stage
  assign stage_enable = in_valid | rst;

  tma_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= rotate_four;
    stage_shift <= offset[5:3];
    stage_bytes <= bytes;
    stage_treg <= in_treg;
    stage_row <= in_row;
  end

  // rotate right by offset[5:3] words
  assign rotate_eight = stage_shift[0] ? {stage_data[63:0], stage_data[511:64]} : stage_data;
  assign rotate_sixteen = stage_shift[1] ? {rotate_eight[127:0], rotate_eight[511:128]} : rotate_eight;
  assign rotate_thirty_two = stage_shift[2] ? {rotate_sixteen[255:0], rotate_sixteen[511:256]} : rotate_sixteen;

  // zero above the row length
  assign keep = ~({64{1'b1}} << stage_bytes);

  for (genvar index = 0; index < 64; index++) begin : g_fill
    assign filled[8*index +: 8] = keep[index] ? rotate_thirty_two[8*index +: 8] : 8'h00;
  end

  // second stage
  assign out_enable = stage_valid | rst;

  tma_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= filled;
    out_treg <= stage_treg;
    out_row <= stage_row;
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      out_valid <= stage_valid;
    end
  end

endmodule
