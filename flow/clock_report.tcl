# ports by the die edge nearest their pin
set block [ord::get_db_block]
set die [$block getDieArea]
set edge_ports {}
foreach bterm [$block getBTerms] {
  # scan_en reaches every flip-flop, so the chain ends stand for the south edge
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk scan_en}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
    [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  dict lappend edge_ports [lindex [lsort -stride 2 -integer -index 0 $distances] 1] [$bterm getName]
}

# flip-flops that the ports of each edge reach, or are fed from, through logic alone
set edge_registers {}
foreach edge {west east north south} {
  if {![dict exists $edge_ports $edge]} continue
  set names [dict get $edge_ports $edge]
  set inputs [get_ports -quiet -filter "direction == input" $names]
  set outputs [get_ports -quiet -filter "direction == output" $names]
  set pins {}
  if {[llength $inputs]} {
    set pins [get_fanout -from $inputs -endpoints_only]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only]
  }
  set registers {}
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set cell [get_property $pin instance]
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    dict set registers [get_full_name $cell] [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
  if {[dict size $registers]} {
    dict set edge_registers $edge $registers
  }
}

# arrival at the port registers per mode and corner, against the edge and against all of them
set scenes {func slow slow func fast fast shift slow shift_slow shift fast shift_fast}
set skew_file [open $result_dir/6_final_port_skew.rpt w]
puts $skew_file [format "%-6s %-6s %-6s %9s %9s %14s %13s" mode corner edge registers "mean ps" "from edge ps" "from all ps"]
foreach {mode corner scene} $scenes {
  set arrivals {}
  set all {}
  dict for {edge registers} $edge_registers {
    dict for {name pin} $registers {
      set time [clock_arrival $pin $scene]
      if {$time ne ""} {
        dict set arrivals $edge $name $time
        dict set all $name $time
      }
    }
  }
  set all_mean [expr {[tcl::mathop::+ {*}[dict values $all]] / [dict size $all]}]
  set all_worst 0.0
  dict for {edge times} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set worst 0.0
    set worst_all 0.0
    foreach time [dict values $times] {
      if {abs($time - $mean) > abs($worst)} {
        set worst [expr {$time - $mean}]
      }
      if {abs($time - $all_mean) > abs($worst_all)} {
        set worst_all [expr {$time - $all_mean}]
      }
    }
    if {abs($worst_all) > abs($all_worst)} {
      set all_worst $worst_all
    }
    puts $skew_file [format "%-6s %-6s %-6s %9d %9.1f %+14.1f %+13.1f" $mode $corner $edge [dict size $times] $mean $worst $worst_all]
    puts [format "6_final port skew %s %s %s: %d registers, mean %.1f ps, worst %+.1f ps from the edge mean, %+.1f ps from the mean of all" \
      $mode $corner $edge [dict size $times] $mean $worst $worst_all]
  }
  puts $skew_file [format "%-6s %-6s %-6s %9d %9.1f %14s %+13.1f" $mode $corner all [dict size $all] $all_mean "" $all_worst]
}
close $skew_file

# sram clock pins, with the data inputs that each one captures
set macro_pins {}
foreach macro [get_cells -filter "is_memory == 1"] {
  set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
  foreach path [find_timing_paths -to $inputs -path_delay max -scenes slow -endpoint_path_count 1 -group_path_count 100000] {
    dict lappend macro_pins [get_property $path endpoint_clock_pin] [get_property $path endpoint]
  }
  foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
    if {![dict exists $macro_pins $pin]} {
      dict set macro_pins $pin {}
    }
  }
}

# registers that launch into each clock pin's inputs and that capture from its outputs
set launch {}
set capture {}
dict for {pin inputs} $macro_pins {
  dict set launch $pin {}
  if {[llength $inputs]} {
    foreach start [get_fanin -to $inputs -startpoints_only] {
      if {![get_property $start is_port]} {
        dict lappend launch $pin $start
      }
    }
  }
  dict set capture $pin [lsort -unique [lmap path [find_timing_paths -from $pin -path_delay max -scenes slow \
    -endpoint_path_count 1 -group_path_count 100000] { get_property $path endpoint_clock_pin }]]
}

# worst slack of a set of paths, or a dash where there are none
proc worst_slack {scene delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    return -
  }
  return [format %+.1f [get_property [lindex $paths 0] slack]]
}

# arrival range of registers against a pin's arrival
proc arrival_range {pins scene reference} {
  set offsets {}
  foreach pin $pins {
    set time [clock_arrival $pin $scene]
    if {$time ne ""} {
      lappend offsets [expr {$time - $reference}]
    }
  }
  if {![llength $offsets]} {
    return [list - - -]
  }
  return [list [llength $offsets] [format %+.1f [tcl::mathfunc::min {*}$offsets]] [format %+.1f [tcl::mathfunc::max {*}$offsets]]]
}

set macro_file [open $result_dir/6_final_macro_clock.rpt w]
puts $macro_file "launch and capture ranges are register clock arrivals less the macro pin's, in ps"
puts $macro_file [format "%-6s %-6s %-56s %8s %6s %7s %7s %7s %7s %6s %7s %7s %7s %7s" mode corner "clock pin" arrival \
  launch from to setup hold capture from to setup hold]
foreach {mode corner scene} $scenes {
  set pin_times {}
  set launch_low {}
  set launch_high {}
  set capture_low {}
  set capture_high {}
  set slacks {setup_in {} hold_in {} setup_out {} hold_out {}}
  dict for {pin inputs} $macro_pins {
    set time [clock_arrival $pin $scene]
    lappend pin_times $time
    lassign [arrival_range [dict get $launch $pin] $scene $time] launch_count launch_from launch_to
    lassign [arrival_range [dict get $capture $pin] $scene $time] capture_count capture_from capture_to
    set setup_in -
    set hold_in -
    if {[llength $inputs]} {
      set setup_in [worst_slack $scene max -to $inputs]
      set hold_in [worst_slack $scene min -to $inputs]
    }
    set setup_out [worst_slack $scene max -from $pin]
    set hold_out [worst_slack $scene min -from $pin]
    puts $macro_file [format "%-6s %-6s %-56s %8.1f %6s %7s %7s %7s %7s %6s %7s %7s %7s %7s" $mode $corner [get_full_name $pin] \
      $time $launch_count $launch_from $launch_to $setup_in $hold_in $capture_count $capture_from $capture_to $setup_out $hold_out]
    foreach {name value} [list launch_low $launch_from launch_high $launch_to capture_low $capture_from capture_high $capture_to] {
      if {$value ne "-"} {
        lappend $name $value
      }
    }
    foreach {name value} [list setup_in $setup_in hold_in $hold_in setup_out $setup_out hold_out $hold_out] {
      if {$value ne "-"} {
        dict lappend slacks $name $value
      }
    }
  }
  set worst [dict map {name values} $slacks { format %+.1f [tcl::mathfunc::min {*}$values] }]
  puts [format "6_final macro clock %s %s: %d pins at %.1f to %.1f ps, launch %+.1f to %+.1f ps, capture %+.1f to %+.1f ps, setup in %s out %s, hold in %s out %s" \
    $mode $corner [llength $pin_times] [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times] \
    [tcl::mathfunc::min {*}$launch_low] [tcl::mathfunc::max {*}$launch_high] \
    [tcl::mathfunc::min {*}$capture_low] [tcl::mathfunc::max {*}$capture_high] \
    [dict get $worst setup_in] [dict get $worst setup_out] [dict get $worst hold_in] [dict get $worst hold_out]]
}
close $macro_file
