`timescale 1ns/1ps

// Sets the engine's slot count for bench runs at another build size. It is compiled only into
// those runs, as a second top, because the sign-off bench runs the design at its own parameters.
module tma_tb_size #(
  parameter int SLOTS = 8
);

  defparam tma_tb.dut.SLOTS = SLOTS;

endmodule
