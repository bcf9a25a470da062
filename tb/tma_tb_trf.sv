`timescale 1ns/1ps

module tma_tb_trf
  import tma_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [63:0] seed,
  input int write_percent,
  input int read_percent,

  input logic trf_wr_valid,
  output logic trf_wr_ready,
  input logic [2:0] trf_wr_treg,
  input logic [3:0] trf_wr_row,
  input logic [511:0] trf_wr_data,
  input logic trf_rd_valid,
  output logic trf_rd_ready,
  input logic [2:0] trf_rd_treg,
  input logic [3:0] trf_rd_row,
  output logic [511:0] trf_rd_data
);

  longint unsigned draws;

  function automatic logic [63:0] random_value();
    draws++;
    return mix64(seed ^ 64'h5452_4600_0000_0000 ^ 64'(draws));
  endfunction

  function automatic logic [511:0] garbage();
    logic [511:0] value;
    for (int k = 0; k < random_words; k++)
      value[64*k +: 64] = random_value();
    return value;
  endfunction

  initial begin
    draws = 0;
    trf_wr_ready = 1'b0;
    trf_rd_ready = 1'b0;
    trf_rd_data = '0;
  end

  always @(posedge clk) begin
    // write first, so a read in the same cycle sees the new row
    if (trf_wr_valid === 1'b1 && trf_wr_ready === 1'b1)
      tile_file[trf_wr_treg][trf_wr_row] = trf_wr_data;

    if (trf_rd_valid === 1'b1 && trf_rd_ready === 1'b1)
      trf_rd_data <= tile_file[trf_rd_treg][trf_rd_row];
    else
      trf_rd_data <= garbage();

    trf_wr_ready <= int'(random_value() % 100) < write_percent;
    trf_rd_ready <= int'(random_value() % 100) < read_percent;
  end

endmodule
