set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by their place in the hierarchy
set tlb {}
set merge {}
set staging {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {u_tla\.u_(tag|entry)_b(\d)_w(\d)\.} $name -> kind bank way]} {
    dict set tlb $bank $kind $way $inst
  } elseif {[regexp {u_merge_buffer\.g_lane\\?\[(\d)\\?\]\.} $name -> lane]} {
    dict set merge $lane $inst
  } elseif {[regexp {u_store_buffer\.g_lane\\?\[(\d)\\?\]\.} $name -> lane]} {
    dict set staging $lane $inst
  } else {
    error "macro $name belongs to no planned region"
  }
}
if {[dict size $merge] != 8 || [dict size $staging] != 8 || [dict size $tlb] != 2} {
  error "expected 8 merge, 8 staging and 2 banks of TLB macros"
}

# lower left corners on the site grid in x (0.108 um also suits the M1 and M3 tracks), and on
# rows and M4 tracks in y (2.16 um), so that the macros' M4 pins sit on tracks
proc on_grid {value step} {
  return [expr {round($value / $step) * $step}]
}

proc place_locked {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [on_grid $x 0.108] [on_grid $y 2.16]] \
    -orientation $orient -exact
  $inst setPlacementStatus LOCKED
}

set regfile [[dict get $merge 0] getMaster]
set regfile_width [expr {double([$regfile getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile getHeight]) / $dbu}]
set column_pitch [on_grid [expr {$regfile_width + $macro_channel}] 0.108]
set row_pitch [expr {ceil(($regfile_height + $array_row_channel) / 2.16) * 2.16}]
set array_height [expr {$row_pitch + $regfile_height}]

# merge buffer: south middle, pins west towards the load aligner
set array_x [on_grid [expr {$merge_array_x * $reference_width}] 0.108]
set merge_bottom [on_grid [expr {$merge_array_y * $die_height - $array_height / 2}] 2.16]
for {set lane 0} {$lane < 8} {incr lane} {
  set column [expr {$lane % 4}]
  set row [expr {$lane / 4}]
  place_locked [dict get $merge $lane] \
    [expr {$array_x + $column_pitch - $regfile_width + $column * $column_pitch}] \
    [expr {$merge_bottom + $row * $row_pitch}] R0
}

# staging buffer: below the keep-out, pins east towards the L1 request
set staging_bottom [expr {floor(($keepout_ly - $staging_array_gap - $array_height) / 2.16) * 2.16}]
if {$staging_bottom < $merge_bottom + $array_height + $array_row_channel} {
  error "staging buffer array overlaps the merge buffer array"
}
for {set lane 0} {$lane < 8} {incr lane} {
  set column [expr {$lane % 4}]
  set row [expr {$lane / 4}]
  place_locked [dict get $staging $lane] \
    [expr {$array_x + $column * $column_pitch}] \
    [expr {$staging_bottom + $row * $row_pitch}] MY
}

# TLB: even bank west with pins east, odd bank east with pins west, entries under their tags
set ram [[dict get $tlb 0 tag 0] getMaster]
set ram_width [expr {double([$ram getWidth]) / $dbu}]
set ram_height [expr {double([$ram getHeight]) / $dbu}]
set ram_pitch [on_grid [expr {$ram_width + $macro_channel}] 0.108]
set ram_row_pitch [expr {ceil(($ram_height + $array_row_channel) / 2.16) * 2.16}]
set tlb_width [expr {8 * $ram_pitch + $tlb_bank_gap}]
set tlb_west [on_grid [expr {(1 - $east_strip) * $reference_width / 2 - $tlb_width / 2}] 0.108]
set tlb_bottom [expr {floor(($die_height - $tlb_y_from_top - $ram_row_pitch - $ram_height) / 2.16) * 2.16}]
set bank_west [expr {$tlb_west + 4 * $ram_pitch + $tlb_bank_gap + $ram_pitch - $ram_width}]
foreach {kind row} {entry 0 tag 1} {
  set y [expr {$tlb_bottom + $row * $ram_row_pitch}]
  for {set way 0} {$way < 4} {incr way} {
    place_locked [dict get $tlb 0 $kind $way] [expr {$tlb_west + $way * $ram_pitch}] $y MY
    place_locked [dict get $tlb 1 $kind $way] [expr {$bank_west + $way * $ram_pitch}] $y R0
  }
}

# nothing in the east strip that revision B gives up
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getBBox] xMax] > (1 - $east_strip) * $reference_width * $dbu} {
    error "macro [$inst getName] lies in the east strip"
  }
}
