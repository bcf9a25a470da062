# scan_en from its port to the scan enable pins of the routed block, at SS on its own extraction
set views_dir $::env(VIEWS_DIR)

# the slow corner alone
set corner SS
source [file join [file dirname [file normalize [info script]]] corner.tcl]

read_db $::env(VIEWS_INPUT)

# parasitics; the file is only a carrier into the timer, so it is removed once read
set spef $views_dir/scan_enable_SS.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef

# Both modes hold scan_en constant, so its case analysis is taken off to time the tree. The
# driving cell of the constraints stays, so the port sees the slew of the top's driver.
set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
unset_case_analysis [get_ports scan_en]

# enable pins that the port reaches, by kind of cell
set groups {flip-flops {} {clock gates} {}}
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only] {
  if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "SE"} continue
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match SDFH* $cell]} {
    dict lappend groups flip-flops $pin
  } elseif {[string match ICG* $cell]} {
    dict lappend groups {clock gates} $pin
  }
}

# Insertion delay is the latest arrival at a pin less that path's arrival at the port, so the
# driver's own delay at the top is left out. It carries the 5% late derate of the constraints.
set table [open $views_dir/tma_scan_enable.csv w]
puts $table "# tma revision $::env(VIEWS_REVISION): scan_en from its port to the scan enable pins, at SS (0.63 V,\
 100 C) on the routed layout's own extraction, latest arrivals with the 5% late derate, in ps"
puts $table "pins,count,insertion_min_ps,insertion_mean_ps,insertion_max_ps,slowest_transition_ps,slowest_pin"
dict for {kind pins} $groups {
  if {![llength $pins]} {
    puts $table "$kind,0,,,,,"
    continue
  }
  set delays {}
  foreach path [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay max \
    -endpoint_path_count 1 -group_path_count [llength $pins]] {
    set start [lindex [get_property $path points] 0]
    lappend delays [expr {[get_property $path arrival] - [get_property $start arrival]}]
  }
  if {[llength $delays] != [llength $pins]} {
    error "scan enable: [llength $delays] timed paths to [llength $pins] $kind"
  }
  set slowest 0.0
  set slowest_pin {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin [get_full_name $pin]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  set row [format "%s,%d,%.1f,%.1f,%.1f,%.1f,%s" $kind [llength $pins] [tcl::mathfunc::min {*}$delays] $mean \
    [tcl::mathfunc::max {*}$delays] $slowest $slowest_pin]
  puts $table $row
  puts "scan enable: $row"
}
close $table
