module tma_store_buffer (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [5:0]   write_entry,
  input  logic [511:0] write_data,
  input  logic [63:0]  write_byte_mask,
  input  logic         read_enable,
  input  logic [5:0]   read_entry,
  output logic [511:0] read_data
);

  logic [511:0] write_bit_mask;

  // byte mask to bit mask
  for (genvar index = 0; index < 64; index++) begin : g_mask
    assign write_bit_mask[8*index +: 8] = {8{write_byte_mask[index]}};
  end

  // byte lane k of every entry in macro k
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    tma_sram_2p64x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_entry),
      .write_enable  (write_enable),
      .write_address (write_entry),
      .write_data    (write_data[64*lane +: 64]),
      .write_mask    (write_bit_mask[64*lane +: 64]),
      .read_data     (read_data[64*lane +: 64])
    );
  end

endmodule
