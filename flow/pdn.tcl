set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# taps, with rows cut round the macros
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# starting utilization: cells, taps and macros over the core less the keep-out
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy] - $keepout_size * $keepout_size * $dbu * $dbu}]
puts [format "utilization: %.2f%% of %.1f um2" [expr {100 * $used / $free}] [expr {$free / $dbu / $dbu}]]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set straps {
  M5 0.120 5.40 0.30
  M6 0.288 8.64 0.51
  M7 0.544 12.96 1.00
  M8 1.600 10.80 2.00
  M9 1.600 10.80 2.00
}

# rails, straps and a mesh on M8 and M9, whose M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays break the deck's cut spacing from V6 up
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: straps over each macro meet its M4 supply bars, and stacked vias take them up to
# the M8 straps, since M6 alone spreads a macro's current along too few crossings. The
# stacks' cut pitch keeps V6 at the deck's spacing, and their rows are limited so that each
# M6 pad stays within the layer's 0.64 um width; the straps are wide enough for three columns.
define_pdn_grid -name macros -macro -cells {fakeram_32x46 fakeregfile_64x64} -halo $macro_halo \
  -voltage_domains CORE
lassign $macro_straps layer width pitch offset
add_pdn_stripe -grid macros -layer $layer -width $width -pitch $pitch -offset $offset \
  -spacing [expr {$pitch / 2 - $width}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 \
  -max_rows $macro_stack_cuts -max_columns $macro_stack_cuts

pdngen

# M5 to M7 straps may take at most a tenth of the tracks over the core
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
foreach {layer track} {M5 0.048 M6 0.064 M7 0.064} {
  set vertical [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}]
  set used 0.0
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getWireShapeType] ne "STRIPE"} continue
        set across [expr {double($vertical ? [$box getDX] : [$box getDY]) / $dbu}]
        set along [expr {double($vertical ? [$box getDY] : [$box getDX]) / $dbu}]
        set used [expr {$used + ceil($across / $track + 1) * $along}]
      }
    }
  }
  set share [expr {$used * $track / $core_width / $core_height}]
  puts [format "straps on %s: %.1f%% of the tracks" $layer [expr {100 * $share}]]
  if {$share > $strap_share_limit} {
    error "straps on $layer take more than [expr {100 * $strap_share_limit}]% of the tracks"
  }
}

# the stacks from M2 to M5 beside the keep-out, with their fill patches, come within spacing of
# its M1 to M4 obstruction, so those near it are removed. Their rails keep the stacks further along.
set clearance [expr {round(0.2 * $dbu)}]
set removed 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [[$via getBottomLayer] getName]
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        set layer [[$box getTechLayer] getName]
      } else {
        continue
      }
      if {$layer ni {M2 M3 M4}} continue
      if {[$box xMax] < [lindex $keepout 0] - $clearance || [$box xMin] > [lindex $keepout 2] + $clearance} continue
      if {[$box yMax] < [lindex $keepout 1] - $clearance || [$box yMin] > [lindex $keepout 3] + $clearance} continue
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "grid shapes removed beside the keep-out: $removed"

# the grid must leave the monitor's riser and corridor empty
set reserved [dict create M5 $riser M6 $riser M7 $riser M8 $corridor]
set intruding 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        if {![dict exists $reserved $layer]} continue
        lassign [dict get $reserved $layer] lx ly ux uy
        if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
          incr intruding
        }
      }
    }
  }
}
if {$intruding} {
  error "$intruding grid shapes lie in the monitor's riser or corridor"
}
