kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
corner = "SS"
macro_mw.fakeram_32x46 = 1.5
macro_mw.fakeregfile_64x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "trf_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l1_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ptw_*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_lines_per_kcycle"
min = 990

# outline at 61% starting utilization, 125.766 x 251.532 um at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 31650
