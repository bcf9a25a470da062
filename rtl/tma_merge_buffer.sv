module tma_merge_buffer (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [5:0]   write_entry,
  input  logic [511:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_entry,
  output logic [511:0] read_data
);

  // byte lane k of every entry in macro k
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    tma_sram_2p64x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_entry),
      .write_enable  (write_enable),
      .write_address (write_entry),
      .write_data    (write_data[64*lane +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_data     (read_data[64*lane +: 64])
    );
  end

endmodule
