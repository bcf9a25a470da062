proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDFH|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

# flip-flops that an input reaches, or an output comes from, through logic alone
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(clk|scan_)} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      lappend nets [list $net [$bterm getIoType]]
    }
  }
  while {[llength $nets]} {
    lassign [lindex $nets end] net direction
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName],$direction]} continue
    dict set seen [$net getName],$direction 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "INPUT" && [$iterm isInputSignal]} {
        set from [list $inst]
        set next [lmap out [$inst getITerms] { expr {[$out isOutputSignal] && [$out getNet] ne "NULL" ? [$out getNet] : [continue]} }]
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        set next [lmap in [$inst getITerms] { expr {[$in isInputSignal] && [$in getNet] ne "NULL" ? [$in getNet] : [continue]} }]
      } else {
        continue
      }
      if {[sequential $inst]} {
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin in {D QN}} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach other $next {
        lappend nets [list $other $direction]
      }
    }
  }
  return [dict keys $found]
}

# mean of the early and late arrival of the rising clock edge
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

# clock arrival at the registers, the port registers and the macros against the mean of the
# registers, per corner, and the slowest edge at a clock pin
proc report_clock_spread {stage} {
  global result_dir
  set block [ord::get_db_block]
  set ports [port_registers]
  set flops {}
  set macro_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      lappend flops [$inst getName]
    } elseif {[$master isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
          lappend macro_pins [get_full_name $pin]
        }
      }
    }
  }
  set file [open $result_dir/${stage}_clock_spread.rpt w]
  foreach scene {slow fast} {
    set arrivals {}
    foreach name $flops {
      set time [clock_arrival "$name/CLK" $scene]
      if {$time ne ""} {
        dict set arrivals $name $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set all_low [tcl::mathfunc::min {*}[dict values $arrivals]]
    set all_high [tcl::mathfunc::max {*}[dict values $arrivals]]
    set worst 0.0
    set worst_name ""
    foreach name $ports {
      if {![dict exists $arrivals $name]} continue
      set off [expr {[dict get $arrivals $name] - $mean}]
      puts $file [format "%s %s %.1f" $scene $name $off]
      if {abs($off) > abs($worst)} {
        set worst $off
        set worst_name $name
      }
    }
    set macro_offsets {}
    foreach pin $macro_pins {
      set time [clock_arrival $pin $scene]
      if {$time ne ""} {
        lappend macro_offsets [expr {$time - $mean}]
        puts $file [format "%s %s %.1f" $scene $pin [lindex $macro_offsets end]]
      }
    }
    puts [format "%s clock %s: mean %.1f ps, registers %+.1f to %+.1f, %d port registers worst %+.1f (%s)" \
      $stage $scene $mean [expr {$all_low - $mean}] [expr {$all_high - $mean}] [llength $ports] $worst $worst_name]
    if {[llength $macro_offsets]} {
      puts [format "%s clock %s: %d macro clock pins %+.1f to %+.1f" $stage $scene [llength $macro_offsets] \
        [tcl::mathfunc::min {*}$macro_offsets] [tcl::mathfunc::max {*}$macro_offsets]]
    }
  }
  close $file

  set slowest 0.0
  foreach pin [concat [lmap name $flops { string cat $name /CLK }] $macro_pins] {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin $pin
    }
  }
  puts [format "%s clock pins: slowest edge %.1f ps at the slow corner (%s)" $stage $slowest $slowest_pin]
}

# instances, setup and hold per scene, worst paths
# utilization as the specification measures it: every instance but fill, macros, taps and spares
# included, over the core less the monitor keep-out, which is the one placement blockage
proc report_utilization {stage} {
  set block [ord::get_db_block]
  set used 0
  set counted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    incr counted
  }
  set core [$block getCoreArea]
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    error "utilization: [llength $blockages] placement blockages, where the keep-out is the only one"
  }
  set box [[lindex $blockages 0] getBBox]
  set overlap [expr {max(0, min([$core xMax], [$box xMax]) - max([$core xMin], [$box xMin])) *
    double(max(0, min([$core yMax], [$box yMax]) - max([$core yMin], [$box yMin])))}]
  set free [expr {double([$core dx]) * [$core dy] - $overlap}]
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  puts [format "%s utilization: %.2f%% (%.1f um2 of %.1f um2 in %d instances with macros, taps and spares, without fill)" \
    $stage [expr {100.0 * $used / $free}] [expr {$used / $dbu2}] [expr {$free / $dbu2}] $counted]
}

proc report_stage {stage} {
  global result_dir
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match spare_* [$inst getName]]} {
      incr spares
    }
  }
  puts [format "%s: %d instances, %d cells (%d spare), SLVT %.1f%%" $stage [llength [$block getInsts]] $cells $spares \
    [expr {100.0 * $slvt / $cells}]]
  report_utilization $stage
  report_design_area
  foreach scene {slow fast shift_slow shift_fast} {
    if {![llength [get_scenes $scene]]} continue
    with_output_to_variable setup { report_checks -scenes $scene -path_delay max -format slack_only }
    with_output_to_variable hold { report_checks -scenes $scene -path_delay min -format slack_only }
    puts "$stage $scene setup: [string trim $setup]"
    puts "$stage $scene hold: [string trim $hold]"
  }
  report_check_types -max_slew -max_capacitance -violators
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -group_path_count 20 -format end > $result_dir/${stage}_ends.rpt
  report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} > $result_dir/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} > $result_dir/${stage}_hold_paths.rpt
  report_clock_skew > $result_dir/${stage}_skew.rpt
}
