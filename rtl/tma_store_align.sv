module tma_store_align (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic [511:0] row_data,
  input  logic [5:0]   offset,
  input  logic [6:0]   bytes,
  output logic         out_valid,
  output logic [511:0] line_data,
  output logic [63:0]  mask0,
  output logic [63:0]  mask1
);

  logic [511:0] rotate_one;
  logic [511:0] rotate_two;
  logic [511:0] rotate_four;
  logic         stage_valid;
  logic         stage_enable;
  logic         stage_clk;
  logic [511:0] stage_data;
  logic [5:0]   stage_offset;
  logic [6:0]   stage_end;
  logic [511:0] rotate_eight;
  logic [511:0] rotate_sixteen;
  logic [511:0] rotate_thirty_two;
  logic [63:0]  from_offset;
  logic [126:0] below_end;
  logic [62:0]  second_mask;
  logic         out_enable;
  logic         out_clk;

  // rotate left by offset[2:0] bytes
  assign rotate_one = offset[0] ? {row_data[503:0], row_data[511:504]} : row_data;
  assign rotate_two = offset[1] ? {rotate_one[495:0], rotate_one[511:496]} : rotate_one;
  assign rotate_four = offset[2] ? {rotate_two[479:0], rotate_two[511:480]} : rotate_two;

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
    stage_offset <= offset;
    stage_end <= {1'b0, offset} + bytes;
  end

  // rotate left by offset[5:3] words
  assign rotate_eight = stage_offset[3] ? {stage_data[447:0], stage_data[511:448]} : stage_data;
  assign rotate_sixteen = stage_offset[4] ? {rotate_eight[383:0], rotate_eight[511:384]} : rotate_eight;
  assign rotate_thirty_two = stage_offset[5] ? {rotate_sixteen[255:0], rotate_sixteen[511:256]} : rotate_sixteen;

  // bytes in this line and in the next
  assign from_offset = {64{1'b1}} << stage_offset;
  assign below_end = ~({127{1'b1}} << stage_end);

  // second stage
  assign out_enable = stage_valid | rst;

  tma_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    line_data <= rotate_thirty_two;
    mask0 <= from_offset & below_end[63:0];
    second_mask <= below_end[126:64];
  end

  // byte 63 never spills into the next line, so it has no register
  assign mask1 = {1'b0, second_mask};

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
