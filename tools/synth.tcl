# gatesyn script: gatesyn tools/synth.tcl NETLIST
# environment: PLATFORM_DIR, SYNTH_FILES (file list), SYNTH_SDC, SYNTH_THREADS

set netlist [lindex $argv 0]
set report_dir [file dirname $netlist]
set platform $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 2}]

# slow corner, all three thresholds; the first file sets ps and fF
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
}
read_liberty $platform/lib/NLDM/fakeram_32x46.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_32x46.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# DFFHQx4 has no scan twin, so every flip-flop must come out as DFFHQN for the scan swap
set_dont_use {
  DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*
  *xp33_*
}

# registers pair by name with the RTL for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n
set_thread_count $threads

set sources {}
set list [open $::env(SYNTH_FILES)]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
    lappend sources $line
  }
}
close $list
read_rtl -top tma {*}$sources

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# high effort gave about 140 um2 less area than the default on the same RTL and timing estimate
synthesize -effort high
report_results
report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_estimate > $report_dir/synth_estimate.txt
write_netlist $netlist
