source $flow_dir/modes.tcl

set_routing_layers -signal M2-M7 -clock M5-M6
set route_layers {-bottom_routing_layer M2 -top_routing_layer M7}
detailed_route {*}$route_layers

# the global routes priced the wires heavier than extraction does, which took up to 15 ps of hold
# margin, so timing is repaired once more on the extracted wires, in both modes
set extraction "-ext_model_file $platform/rcx_patterns.rules"
read_modes {extract_parasitics {*}$extraction -for_timing}
source $flow_dir/../tools/routed_repair.tcl

set markers $result_dir/5_route_drc.rpt
detailed_route -check_only -output_drc $markers
set file [open $markers]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "router violations: $violations"
