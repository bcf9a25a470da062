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

# The abstract also closes the implant layers and M9, and fills the monitor keep-out. Only M1 to
# M8 keep obstructions, M1 to M4 with the keep-out open so that the core can place the monitor
# there, and M9 is left to the supply pins, where the core's mesh lands.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    lappend keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
if {[llength $keepout] != 4} {
  error "expected one keep-out obstruction on M1, found [expr {[llength $keepout] / 4}]"
}
lassign $keepout hole_lx hole_ly hole_ux hole_uy
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]
set around [list \
  [list $die_lx $die_ly $die_ux $hole_ly] \
  [list $die_lx $hole_uy $die_ux $die_uy] \
  [list $die_lx $hole_ly $hole_lx $hole_uy] \
  [list $hole_ux $hole_ly $die_ux $hole_uy]]

set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  append obstructions "    LAYER $layer ;\n"
  set rects [expr {$layer in {M1 M2 M3 M4} ? $around : [list [list $die_lx $die_ly $die_ux $die_uy]]}]
  foreach rect $rects {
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
