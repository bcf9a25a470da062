# the router's own repair on extracted wires, and its count of wiring faults
set options [list -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args $extraction -route_args $route_layers]
if {[llength $setup_repair_args]} {
  lappend options -repair_args $setup_repair_args
}
if {[llength $hold_repair_args]} {
  lappend options -hold_args $hold_repair_args
}
repair_routed_timing {*}$options
puts "wiring faults: [check_wiring]"
