# physical abstract and constraints by mode of the routed block
set flow_dir [file dirname [file normalize [info script]]]
set views_dir $::env(VIEWS_DIR)

source $flow_dir/setup.tcl
source $flow_dir/modes.tcl
read_db $::env(VIEWS_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Each layer that the block uses is closed over the whole die, so the top reaches only the pins
# and never routes through the block.
write_abstract_lef -bloat_occupied_layers $views_dir/tma_bloated.lef

# The abstract also closes the implant layers and M9, and fills the monitor's openings. Only M1 to
# M8 keep obstructions, and each is left open exactly where the floorplan reserved that layer for
# the monitor (its square on M1 to M4, its riser on M5 to M7 and its corridor on M8), so that the
# core can place the monitor and route it out. M9 is left to the supply pins, where the core's
# mesh lands.
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7 M8}
set openings [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $obstructed_layers} {
    error "obstruction on $layer, which the abstract leaves open anyway"
  }
  dict lappend openings $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The die less a layer's openings, cut into bands at every opening's lower and upper edge. Within
# a band an opening spans it fully or not at all.
proc cover_around {die holes} {
  lassign $die die_lx die_ly die_ux die_uy
  set edges [list $die_ly $die_uy]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  foreach band_ly [lrange $edges 0 end-1] band_uy [lrange $edges 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole hole_lx hole_ly hole_ux hole_uy
      if {$hole_ly <= $band_ly && $hole_uy >= $band_uy} {
        lappend cuts [list $hole_lx $hole_ux]
      }
    }
    set x $die_lx
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_lx cut_ux
      if {$cut_lx > $x} {
        lappend rects [list $x $band_ly $cut_lx $band_uy]
      }
      set x [expr {max($x, $cut_ux)}]
    }
    if {$x < $die_ux} {
      lappend rects [list $x $band_ly $die_ux $band_uy]
    }
  }
  return $rects
}

set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions "  OBS\n"
foreach layer $obstructed_layers {
  set holes [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
  puts "abstract: [llength $holes] openings on $layer"
  append obstructions "    LAYER $layer ;\n"
  foreach rect [cover_around $die_box $holes] {
    append obstructions "      RECT [join [lmap value $rect { expr {double($value) / $dbu} }]] ;\n"
  }
}
append obstructions "  END\n"

set source [open $views_dir/tma_bloated.lef]
set text [read $source]
close $source
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
  error "no obstructions in the written abstract"
}
set lef [open $views_dir/tma.lef w]
puts -nonewline $lef [string range $text 0 [lindex $span 0]]
puts -nonewline $lef $obstructions
puts -nonewline $lef [string range $text [expr {[lindex $span 1] + 1}] end]
close $lef
file delete $views_dir/tma_bloated.lef

# both modes as the flow reads them, so that the port budgets measure the built tree on
# extracted parasitics
read_modes {extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing}
write_sdc -mode func -digits 4 $views_dir/tma_func.sdc
write_sdc -mode shift -digits 4 $views_dir/tma_shift.sdc
