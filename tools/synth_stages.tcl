# synthesis exactly as synth.tcl, with the inner stages kept for eqcheck: SYNTH_STAGES names the folder
rename synthesize synthesize_netlist
proc synthesize {args} {
  synthesize_netlist {*}$args -stages $::env(SYNTH_STAGES)
}
source [file join [file dirname [info script]] synth.tcl]
