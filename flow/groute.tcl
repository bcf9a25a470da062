source $flow_dir/reports.tcl
source $flow_dir/modes.tcl

# signals on M2 to M7 and clock trunks on M5 and M6, with M8 and M9 left to the grid
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2-M7 $global_route_adjustment
set congestion $result_dir/4_groute_congestion.rpt
global_route -congestion_report_file $congestion

read_modes {estimate_parasitics -global_routing}
report_stage 4_groute_unrepaired

# repair on the global routes, in both modes at both corners
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $route_setup_margin {*}$setup_repair_args {*}$route_setup_repair_args
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args

# hold cells are weak, so their nets reach the slew limit once extracted
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $congestion
global_connect

estimate_parasitics -global_routing
report_stage 4_groute
report_clock_spread 4_groute
