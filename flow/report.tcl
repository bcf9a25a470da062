source $flow_dir/reports.tcl
source $flow_dir/modes.tcl

# the database was written before this extraction, which drops the router's patches
read_modes {extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing}
report_stage 6_final
report_clock_spread 6_final

# structural checks of the final database, one count a line
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
regexp {(\d+) unconstrained endpoints} $setup_text -> unconstrained
puts "check unconstrained $unconstrained"

set placement_faults [catch { check_placement -verbose }]
puts "check placement $placement_faults"

set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "check unrouted $unrouted"

set supply_faults 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr supply_faults
    }
  }
}
foreach net {VDD VSS} {
  incr supply_faults [catch { check_power_grid -net $net }]
}
puts "check supply $supply_faults"

# spare cells by kind, with those that left their place or lost their fixed status
set kinds [dict create]
set loose 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_\d+_(\w+)$} [$inst getName] -> kind]} continue
  dict incr kinds $kind
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    incr loose
  }
}
puts "spare cells: [tcl::mathop::+ 0 {*}[dict values $kinds]] ([join [lmap {kind count} $kinds { string cat $kind " " $count }] {, }]), $loose not fixed"

# port registers by edge, and the sram clock pins against their registers
source $flow_dir/clock_report.tcl
