set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# area of the scan-inserted netlist: each DFFHQN counts as its SDFH twin
set cell_area 0.0
set macro_area 0.0
set macro_rows 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_rows [expr {$macro_rows + ([$master getHeight] / $dbu + 2 * $macro_halo) / $row_height}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# die twice as tall as wide, solved for the utilization of the core less the keep-out
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
if {$die_width <= 0} {
  set width 100.0
  for {set pass 0} {$pass < 8} {incr pass} {
    set core_width [expr {$width - 2 * $core_margin}]
    set core_height [expr {$aspect_ratio * $width - 2 * $core_margin}]
    set rows [expr {$core_height / $row_height}]
    # end caps close every piece of row that the macros and the keep-out leave
    set taps [expr {$rows * (2 + $core_width / (3 * $tap_distance)) + 2 * $macro_rows + 2 * $keepout_size / $row_height}]
    set needed [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization + $keepout_size * $keepout_size}]
    set a [expr {$aspect_ratio}]
    set b [expr {-2 * $core_margin * (1 + $aspect_ratio)}]
    set c [expr {4 * $core_margin * $core_margin - $needed}]
    set width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  }
  set die_width [expr {ceil($width / $site_width) * $site_width}]
}
if {$reference_width <= 0} {
  set reference_width $die_width
}
set die_height [expr {$aspect_ratio * $reference_width}]
set die_width [expr {round($die_width * 1000) / 1000.0}]
set die_height [expr {round($die_height * 1000) / 1000.0}]
set rows [expr {int(($die_height - 2 * $core_margin) / $row_height)}]
set core_top [expr {$core_margin + $rows * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, cells %.1f um2, macros %.1f um2" $die_width $die_height $cell_area $macro_area]

# monitor keep-out, fixed in the chip whatever the die width
set keepout_lx [expr {$keepout_x * $reference_width - $keepout_size / 2}]
set keepout_ly [expr {$keepout_y * $die_height - $keepout_size / 2}]
set keepout_ux [expr {$keepout_lx + $keepout_size}]
set keepout_uy [expr {$keepout_ly + $keepout_size}]
set keepout [lmap um [list $keepout_lx $keepout_ly $keepout_ux $keepout_uy] { expr {round($um * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout
foreach name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $name] {*}$keepout
}

# monitor exit: a riser band across the keep-out on M5 to M7, and a corridor on M8 from the
# keep-out's east side to the west edge, in the gap that the mesh leaves between two M8 straps
set band_ly [expr {$keepout_ly + $monitor_band_offset}]
set riser [lmap um [list $keepout_lx $band_ly $keepout_ux [expr {$band_ly + $monitor_band_height}]] \
  { expr {round($um * $dbu)} }]
foreach name {M5 M6 M7} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $name] {*}$riser
}
set corridor [list 0 [lindex $riser 1] [lindex $riser 2] [lindex $riser 3]]
odb::dbObstruction_create $block [[$db getTech] findLayer M8] {*}$corridor

# rows stop at the keep-out, on whole sites, so that no rail or tap enters it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout 1] || [$box yMin] >= [lindex $keepout 3]} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set site_dbu [$site getWidth]
  set origin_x [$box xMin]
  set west_sites [expr {([lindex $keepout 0] - $origin_x) / $site_dbu}]
  set east_start [expr {$origin_x + (([lindex $keepout 2] - $origin_x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  set east_sites [expr {([$box xMax] - $east_start) / $site_dbu}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $origin_x [$box yMin] $orient HORIZONTAL $west_sites $site_dbu
  odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $site_dbu
}
