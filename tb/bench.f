tb/tma_tb_pkg.sv
tb/tma_tb_l1.sv
tb/tma_tb_walker.sv
tb/tma_tb_trf.sv
tb/tma_tb.sv
