# times in ps, capacitance in fF

create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is held low in functional mode so that only the data inputs of the scan flip-flops are
# timed; the shift mode times the scan path with scan_en high
set_case_analysis 0 [get_ports scan_en]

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
set outside [at_mean_arrival clk]

# tile register file, west edge
set trf_inputs [get_ports {trf_wr_ready trf_rd_ready trf_rd_data*}]
set trf_outputs [get_ports {trf_wr_valid trf_wr_treg* trf_wr_row* trf_wr_data* trf_rd_valid trf_rd_treg* trf_rd_row*}]
set_input_delay {*}$outside -max 300 $trf_inputs
set_input_delay {*}$outside -min 0 $trf_inputs
set_output_delay {*}$outside -max 300 $trf_outputs
set_output_delay {*}$outside -min 0 $trf_outputs

# L1 data cache, east edge
set l1_inputs [get_ports {l1_req_credit l1_rsp_valid l1_rsp_slot* l1_rsp_data*}]
set l1_outputs [get_ports {l1_req_valid l1_req_store l1_req_addr* l1_req_mask* l1_req_data* l1_req_slot*}]
set_input_delay {*}$outside -max 400 $l1_inputs
set_input_delay {*}$outside -min 0 $l1_inputs
set_output_delay {*}$outside -max 400 $l1_outputs
set_output_delay {*}$outside -min 0 $l1_outputs

# dispatch, completion and page walker, north edge
set north_inputs [get_ports {dsp_valid dsp_op* dsp_base* dsp_stride* dsp_rows* dsp_bytes* dsp_treg* dsp_start* ptw_req_ready ptw_rsp_*}]
set north_outputs [get_ports {dsp_ready cpl_* ptw_req_valid ptw_req_vpn* ptw_req_asid* ptw_req_store}]
set_input_delay {*}$outside -max 460 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 460 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# reset and scan
set test_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 300 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
