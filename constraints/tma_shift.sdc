# times in ps, capacitance in fF

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# scan_en is held high in shift mode, so every scan flip-flop loads from its chain and every
# clock gate is open
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_32x46 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_32x46 */fakeregfile_64x64}]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# every port, scan chains on the south edge included, has the shift budget
set_input_delay {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
