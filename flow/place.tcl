set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# signal routing up to M7; M8 and M9 carry power only, and M1 only the cells' own pins
set_routing_layers -signal M2-M7 -clock M4-M7

# spare cells, fixed before the placer and legalizer see the rows
source $flow_dir/spares.tcl

# global placement; the placer may weight nets by slack but changes no cell, so that the netlist
# written after stitching is exactly the synthesized one with scan
global_placement -density $place_density -timing_driven -routability_driven -keep_resize_below_overflow 0

# a netlist that is already scan-inserted keeps the chains that it was stitched with
if {[info exists netlist_scan_inserted] && $netlist_scan_inserted} {
  puts "scan chains: kept from the netlist"
} else {
  # scan chains: sixteen strips of near-equal flip-flop count from west to east; each chain runs
  # north through the west half of its strip and back south through the east half
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set chains 16
  set count [llength $flops]

  proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] $name]
      $iterm connect $net
    }
    return $net
  }

  # cells left driving nothing once a scan output is taken from its tie
  proc remove_dangling {net} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_dangling $input
      }
    }
  }

  # within a half strip the chain takes the flip-flops of one clock net after another, because a
  # hop between two clock nets always joins two leaves of the tree, and a hop between two leaves
  # needed a hold buffer in shift mode about half the time
  proc net_runs {flops direction} {
    set groups [dict create]
    foreach flop $flops {
      dict lappend groups [[[lindex $flop 0] findITerm CLK] getNet] $flop
    }
    set runs {}
    dict for {net members} $groups {
      set sum 0
      foreach flop $members {
        incr sum [lindex $flop 2]
      }
      lappend runs [list [expr {$sum / [llength $members]}] $members]
    }
    set order {}
    set up [expr {$direction eq "north"}]
    foreach run [lsort -integer -index 0 {*}[expr {$up ? {} : {-decreasing}}] $runs] {
      lappend order {*}[lsort -integer -index 2 {*}[expr {$up ? {} : {-decreasing}}] [lindex $run 1]]
      set up [expr {!$up}]
    }
    return $order
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat [net_runs [lrange $strip 0 [expr {$half - 1}]] north] \
      [net_runs [lrange $strip $half end] south]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [output_net [$inst findITerm QN] "[$inst getName]_scan"]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie [$scan_out getNet]
    $scan_out disconnect
    if {$tie ne "NULL"} {
      remove_dangling $tie
    }
    $scan_out connect $previous
    puts "scan chain $chain: [llength $order] flip-flops"
  }
}

# the scan-inserted netlist, before any repair buffer, and its placed database with the pins,
# from which a later revision's sign-off judges what it keeps
write_verilog $result_dir/tma_scan.v
write_def $result_dir/tma_scan.def

# electrical and timing repair at placement, ideal clocks
# scan_en is freed while ports are buffered and nets repaired, so that it gets a port buffer and
# a buffer tree for shift; setup is then repaired in functional mode, where it is held low
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# the input budget's minimum of 0 counts from a register at the mean arrival, and early and late
# derates on the two unshared clock paths leave each input register about 35 ps short of hold at
# FF, so an input that feeds only flip-flop data inputs is buffered with a delay cell
set delay_master [[ord::get_db] findMaster $input_delay_cell]
set delay_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk scan_en rst_n}} continue
  set buffer {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match input* [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq {}} continue
  set registers_only 1
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![string match SDFH* [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "D"} {
      set registers_only 0
    }
  }
  if {$registers_only} {
    $buffer swapMaster $delay_master
    incr delay_buffers
  }
}
puts "input ports buffered with a delay cell: $delay_buffers"

# each macro's constant pins share one tie cell, kept from the repair, which would otherwise give
# every pin a tie of its own (512 for the merge buffer's write masks)
set macro_ties 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set constant_pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        dict lappend constant_pins [[$other getInst] getName] $iterm
      }
    }
  }
  dict for {tie_name pins} $constant_pins {
    set tie [$block findInst $tie_name]
    set shared [[lindex $pins 0] getNet]
    if {[llength [$shared getITerms]] - 1 > [llength $pins]} {
      set copy [odb::dbInst_create $block [$tie getMaster] [$inst getName]_tie]
      set shared [odb::dbNet_create $block [$inst getName]_constant]
      foreach term [$tie getITerms] {
        if {[$term isOutputSignal]} {
          [$copy findITerm [[$term getMTerm] getName]] connect $shared
        }
      }
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $shared
      }
      set box [[lindex $pins [expr {[llength $pins] / 2}]] getBBox]
      $copy setLocation [$box xMin] [$box yMin]
      $copy setPlacementStatus PLACED
    }
    $shared setDoNotTouch 1
    incr macro_ties
  }
}
puts "macro tie nets kept: $macro_ties"

repair_design

# scan_en is held constant in both modes from here on, so the later repairs see no slew on its tree
# and sized its buffers down to hold cells, 490 ps slow at sign-off in revision B of 219420b; the
# tree keeps the cells sized here. Its nets are kept too, because setup repair after the tree split
# leaf nets behind weak buffers (381 ps at clock gates' scan enables in revision A of c3757f7)
set scan_tree {}
set next [list [[$block findBTerm scan_en] getNet]]
set scan_nets 0
while {[llength $next]} {
  set net [lindex $next end]
  set next [lrange $next 0 end-1]
  $net setDoNotTouch 1
  incr scan_nets
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    lappend scan_tree $inst
    lappend next [[$inst findITerm Y] getNet]
  }
}
puts "scan enable tree: [llength $scan_tree] cells and $scan_nets nets kept as sized"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup {*}$setup_repair_args {*}$place_setup_repair_args
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $result_dir/2_place_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} > $result_dir/2_place_paths.rpt
set cells 0
set slvt 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
}
puts [format "placed: %d instances, %d cells (%d spare), SLVT %.1f%%" [llength [$block getInsts]] $cells $spares \
  [expr {100.0 * $slvt / $cells}]]
