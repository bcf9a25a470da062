# one stage of the layout: FLOW_INPUT (netlist or database) through FLOW_STEPS to FLOW_OUTPUT
set flow_dir [file dirname [file normalize [info script]]]
set input $::env(FLOW_INPUT)
set output $::env(FLOW_OUTPUT)
set result_dir [file dirname $output]

source $flow_dir/setup.tcl
source $::env(FLOW_SETTINGS)
source $flow_dir/../tools/hold_repair.tcl
source $flow_dir/../tools/setup_repair.tcl

if {[file extension $input] eq ".v"} {
  read_verilog $input
  link_design tma
} else {
  read_db $input
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

foreach step $::env(FLOW_STEPS) {
  puts "step $step"
  source $flow_dir/$step.tcl
}

# a stage that only reports has no database to write
if {[file extension $output] eq ".odb"} {
  write_db $output
  write_def [file rootname $output].def
}
