set block [ord::get_db_block]
source $flow_dir/reports.tcl

# trunks on M5 and M6, priced as M5 while the tree is built
set_routing_layers -signal M2-M7 -clock M5-M6
set_wire_rc -clock -layer M5

# macro clock pins leave the clock net before the tree is built, because the tree builder would
# put them on a tree of their own, clocked far earlier than the registers. Each macro is hung
# instead on a buffer beside its clock pins, which the builder balances with the register tree.
# The buffer and its net are kept as they are: the builder copied the buffer of every two-port
# macro and put its read and write clocks on different leaves, which the specification forbids
# because a read may meet a write of the same entry
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
  }
}
set buffer_master [[ord::get_db] findMaster $clock_macro_buffer]
set index 0
dict for {name pins} $macro_pins {
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  set box [[lindex $pins 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr index
}
detailed_placement
puts "macro clock buffers: $index"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -apply_ndr none

# clock schedule at the macros: the buffers of the macros that the settings name take their input
# from the net above their leaf, so that these macros are clocked a tree stage earlier than the
# registers. Each buffer keeps its place beside its macro and drives all of the macro's clock pins.
set early 0
foreach buffer [$block getInsts] {
  if {![string match clkbuf_macro_* [$buffer getName]]} continue
  set macro {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro [[$iterm getInst] getName]
    }
  }
  if {![llength [lmap pattern $early_macros {expr {[string match $pattern $macro] ? 1 : [continue]}}]]} continue
  set leaf {}
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq {} || ![string match BUF* [[$leaf getMaster] getName]]} {
    error "no tree buffer drives [$buffer getName]"
  }
  $buffer setDoNotTouch 0
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  $buffer setDoNotTouch 1
  incr early
}
puts "macro clock buffers a tree stage early: $early"

# nets of the clock network, from the port through buffers, inverters and clock gates
proc clock_nets {root} {
  set nets {}
  set next [list $root]
  while {[llength $next]} {
    set net [lindex $next end]
    set next [lrange $next 0 end-1]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [string match SDFH* [$master getName]])} {
      return 1
    }
  }
  return 0
}

# double spacing on the nets above the leaves
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing
set trunks 0
foreach net [clock_nets $clock_net] {
  if {![drives_registers $net]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "clock trunks with the trunk rule: $trunks"

# port budgets now count from the mean arrival of the tree, and shift is timed alongside
source $flow_dir/modes.tcl
read_modes {estimate_parasitics -placement}
report_clock_spread 3_cts_tree

# setup, then hold in both modes at both corners
repair_timing -setup -setup_margin $cts_setup_margin {*}$setup_repair_args
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
detailed_placement
check_placement

global_connect
estimate_parasitics -placement
report_stage 3_cts
report_clock_spread 3_cts
