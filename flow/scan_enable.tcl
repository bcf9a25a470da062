# scan_en from its port to the scan enable pins of the routed block, at SS on its own extraction
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set views_dir $::env(VIEWS_DIR)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_32x46.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# the slow corner alone
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
}
read_liberty $lib_dir/fakeram_32x46.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_db $::env(VIEWS_INPUT)

# parasitics; the file is only a carrier into the timer, so it is removed once read
set spef $views_dir/scan_enable_SS.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef

# Both modes hold scan_en constant, so its case analysis is taken off to time the tree. The
# driving cell of the constraints stays, so the port sees the slew of the top's driver.
set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
unset_case_analysis [get_ports scan_en]

# enable pins that the port reaches, by kind of cell
set groups {flip-flops {} {clock gates} {}}
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only] {
  if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "SE"} continue
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match SDFH* $cell]} {
    dict lappend groups flip-flops $pin
  } elseif {[string match ICG* $cell]} {
    dict lappend groups {clock gates} $pin
  }
}

# Insertion delay is the latest arrival at a pin less that path's arrival at the port, so the
# driver's own delay at the top is left out. It carries the 5% late derate of the constraints.
set table [open $views_dir/tma_scan_enable.csv w]
puts $table "# tma revision $::env(VIEWS_REVISION): scan_en from its port to the scan enable pins, at SS (0.63 V,\
 100 C) on the routed layout's own extraction, latest arrivals with the 5% late derate, in ps"
puts $table "pins,count,insertion_min_ps,insertion_mean_ps,insertion_max_ps,slowest_transition_ps,slowest_pin"
dict for {kind pins} $groups {
  if {![llength $pins]} {
    puts $table "$kind,0,,,,,"
    continue
  }
  set delays {}
  foreach path [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay max \
    -endpoint_path_count 1 -group_path_count [llength $pins]] {
    set start [lindex [get_property $path points] 0]
    lappend delays [expr {[get_property $path arrival] - [get_property $start arrival]}]
  }
  if {[llength $delays] != [llength $pins]} {
    error "scan enable: [llength $delays] timed paths to [llength $pins] $kind"
  }
  set slowest 0.0
  set slowest_pin {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin [get_full_name $pin]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  set row [format "%s,%d,%.1f,%.1f,%.1f,%.1f,%s" $kind [llength $pins] [tcl::mathfunc::min {*}$delays] $mean \
    [tcl::mathfunc::max {*}$delays] $slowest $slowest_pin]
  puts $table $row
  puts "scan enable: $row"
}
close $table
