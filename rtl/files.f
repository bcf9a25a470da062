rtl/tma_clock_gate.sv
rtl/tma_sram_1p32x46.sv
rtl/tma_sram_2p64x64.sv
rtl/tma_merge_buffer.sv
rtl/tma_store_buffer.sv
rtl/tma_load_align.sv
rtl/tma_store_align.sv
rtl/tma_cmd.sv
rtl/tma_rag.sv
rtl/tma_tla.sv
rtl/tma_tile_read.sv
rtl/tma_faults.sv
rtl/tma_slots.sv
rtl/tma_drain.sv
rtl/tma.sv
