# openroad: IMAGE_DEF drawn into IMAGE_OUTPUT, IMAGE_WIDTH pixels wide; with IMAGE_MARKERS, a
# congestion report drawn over the macros instead of the wiring
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_32x46.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(IMAGE_DEF)

set view {}
if {[info exists ::env(IMAGE_MARKERS)]} {
  set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(IMAGE_MARKERS)]
  lappend view {gui::set_display_controls "Layers/*" visible false}
  lappend view {gui::set_display_controls "Instances/StdCells/*" visible false}
  lappend view {gui::select_marker_category $markers}
} else {
  # the wiring above M4 and the supply mesh would cover the macros and cells under them
  foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
    lappend view [list gui::set_display_controls "Layers/$layer" visible false]
  }
}
lappend view {save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_OUTPUT)} exit

# display controls work only in the graphical mode, which runs the rest
gui::show [join $view "\n"] false
