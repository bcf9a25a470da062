set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# areas that take no group: macros with their halo, and placement blockages (the keep-out)
set halo [expr {round($macro_halo * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      return 1
    }
  }
  return 0
}

proc overlaps {lx ly ux uy boxes} {
  foreach box $boxes {
    if {$lx < [lindex $box 2] && $ux > [lindex $box 0] && $ly < [lindex $box 3] && $uy > [lindex $box 1]} {
      return 1
    }
  }
  return 0
}

# cells already in the rows (taps and end caps), by row
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# the group's cells side by side in one row, the tie in the middle
set members {}
set group_width 0
foreach {kind name} $spare_group {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  lappend members $kind $master
  incr group_width [$master getWidth]
}

# a free span of the group's width in the row nearest the point, moved along it by at most the
# search distance, or an empty list
set search [expr {round($spare_search * $dbu)}]
proc find_span {x y} {
  global block taken blocked group_width search
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= $search} {
      lappend rows [list $distance $row]
    }
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [$row getSpacing]
    set start [expr {[$box xMin] + round(($x - $group_width / 2 - [$box xMin]) / double($site)) * $site}]
    set used [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
    for {set step 0} {$step * $site <= $search} {incr step} {
      foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set right [expr {$left + $group_width}]
        if {$left < [$box xMin] || $right > [$box xMax]} continue
        if {[overlaps $left [$box yMin] $right [$box yMax] $blocked]} continue
        set clear 1
        foreach span $used {
          if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return [list $row $left]
        }
      }
    }
  }
  return {}
}

# grid points from half a pitch inside the core's south-west corner. Revision B keeps revision A's
# west edge and gives up an east strip, so its grid has the same points as long as the last column
# lies inside its narrower core.
lassign $spare_pitch pitch_x pitch_y
set pitch_x [expr {round($pitch_x * $dbu)}]
set pitch_y [expr {round($pitch_y * $dbu)}]
set points [dict create]
for {set column 0} {[$core xMin] + $pitch_x / 2 + $column * $pitch_x + $group_width / 2 <= [$core xMax]} {incr column} {
  for {set row 0} {[$core yMin] + $pitch_y / 2 + $row * $pitch_y <= [$core yMax]} {incr row} {
    dict set points ${column}_$row [list [expr {[$core xMin] + $pitch_x / 2 + $column * $pitch_x}] \
      [expr {[$core yMin] + $pitch_y / 2 + $row * $pitch_y}]]
  }
}

# a netlist that is already scan-inserted brings its spares, which are placed at the same points
# of this floorplan's grid; otherwise a group is made at every point clear of macros and blockages
# that has room for it, which a point in a channel between macros has not
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+_\d+)_(\w+)$} [$inst getName] -> point kind]} {
    dict set groups $point $kind $inst
  }
}
if {[info exists netlist_scan_inserted] && $netlist_scan_inserted} {
  puts "spare cells: [dict size $groups] groups in the netlist"
} elseif {[dict size $groups]} {
  error "spare cells: the netlist already holds [dict size $groups] groups"
} else {
  set clock_net [[$block findBTerm clk] getNet]
  set skipped 0
  dict for {point location} $points {
    if {[inside {*}$location $blocked]} continue
    if {![llength [find_span {*}$location]]} {
      incr skipped
      continue
    }
    set tie [odb::dbNet_create $block spare_${point}_low]
    foreach {kind master} $members {
      set inst [odb::dbInst_create $block $master spare_${point}_$kind]
      dict set groups $point $kind $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && $kind eq "tie"} {
          $iterm connect $tie
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
    }
  }
  puts "spare cells: $skipped grid points clear of macros without room for a group"
}

# place and fix every group; the gates and their ties keep their size and connections. The
# flip-flop is a sink of the clock tree, which must connect its clock pin, so it is not set
# dont_touch.
set placed 0
dict for {point group} $groups {
  if {![dict exists $points $point]} {
    error "spare cells: group $point lies outside this floorplan's grid"
  }
  set span [find_span {*}[dict get $points $point]]
  if {![llength $span]} {
    error "spare cells: no free row near the point of group $point"
  }
  lassign $span row left
  set box [$row getBBox]
  foreach {kind master} $members {
    if {![dict exists $group $kind]} {
      error "spare cells: group $point has no $kind"
    }
    set inst [dict get $group $kind]
    if {[[$inst getMaster] getName] ne [$master getName]} {
      error "spare cells: [$inst getName] is a [[$inst getMaster] getName], not a [$master getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    if {$kind eq "tie"} {
      [[$inst findITerm L] getNet] setDoNotTouch 1
    }
    incr left [$master getWidth]
    incr placed
  }
  dict lappend taken [$box yMin] [list [expr {$left - $group_width}] $left]
}
puts [format "spare cells: %d groups of %d cells, %d cells fixed on a %.1f x %.1f um grid" [dict size $groups] \
  [expr {[llength $members] / 2}] $placed [expr {double($pitch_x) / $dbu}] [expr {double($pitch_y) / $dbu}]]
