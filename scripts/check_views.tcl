set side $::env(CHECK_SIDE)
set views $::env(CHECK_VIEWS)
set platform $::env(PLATFORM_DIR)

# abstract, as the top reads it
if {$side eq "lef"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/tma.lef
  set master [[ord::get_db] findMaster tma]
  puts "lef pins [llength [$master getMTerms]]"
  exit
}

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set clock_name $::env(CHECK_CLOCK)
set inputs $::env(CHECK_INPUTS)
set outputs $::env(CHECK_OUTPUTS)
set slew $::env(CHECK_SLEW)
set load $::env(CHECK_LOAD)

# Liberty of one mode and corner in a wrapper, or the routed netlist with its SPEF at that corner
if {$side eq "model"} {
  read_liberty $views/tma_${mode}_$corner.lib
  foreach pin [get_lib_pins tma_${mode}_$corner/tma/*] {
    puts "pin [get_name $pin] [get_property $pin direction]"
  }
  read_verilog $::env(CHECK_WRAPPER)
  link_design tma_wrapper
  create_clock -name $clock_name -period $::env(CHECK_PERIOD) [get_ports clk]

  # the latency to the block's registers comes from the model's clock tree arcs
  set_propagated_clock [all_clocks]

  # The top's own cell derate scales the model's delay arcs. Its check arcs already hold the
  # block's derates, which the top does not scale again.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
} else {
  set lib_dir $platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
  }
  read_liberty $lib_dir/fakeram_32x46.lib
  read_liberty $lib_dir/fakeregfile_64x64.lib
  read_verilog $views/tma.v
  link_design tma
  read_spef $views/tma_$corner.spef

  # The constraints that the views were written from, but for their port delays, which count
  # from a register's clock pin and could not be replaced by the boundary below.
  rename set_input_delay views_set_input_delay
  rename set_output_delay views_set_output_delay
  proc set_input_delay {args} {}
  proc set_output_delay {args} {}
  read_sdc $::env(CHECK_SDC)
  rename set_input_delay {}
  rename set_output_delay {}
  rename views_set_input_delay set_input_delay
  rename views_set_output_delay set_output_delay
  set_propagated_clock [all_clocks]

  # a timing model leaves the clock uncertainty to the top
  unset_clock_uncertainty [get_clocks $clock_name]
}

# boundary of both sides, from the clock edge at the port
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
set_input_delay 0 -clock $clock_name [get_ports $inputs]
set_output_delay 0 -clock $clock_name [get_ports $outputs]
set period [get_property [get_clocks $clock_name] period]

# setup and hold of inputs, latest and earliest clock to output, in ps from the clock at the port
proc report_arc {port kind edge paths offset sign} {
  if {![llength $paths]} {
    puts "arc $port $kind $edge none"
    return
  }
  puts [format "arc %s %s %s %.3f" $port $kind $edge [expr {$offset + $sign * [get_property $paths slack]}]]
}

foreach port $inputs {
  foreach edge {rise fall} {
    report_arc $port setup $edge [find_timing_paths -${edge}_from [get_ports $port] -path_delay max] $period -1
    report_arc $port hold $edge [find_timing_paths -${edge}_from [get_ports $port] -path_delay min] 0 -1
  }
}
foreach port $outputs {
  foreach edge {rise fall} {
    report_arc $port late $edge [find_timing_paths -${edge}_to [get_ports $port] -path_delay max] $period -1
    report_arc $port early $edge [find_timing_paths -${edge}_to [get_ports $port] -path_delay min] 0 1
  }
}
