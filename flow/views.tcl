# timing views of the routed block in one mode, VIEWS_MODE (func or shift), at one corner,
# VIEWS_CORNER (SS, TT or FF)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
source [file join [file dirname [file normalize [info script]]] corner.tcl]

read_db $::env(VIEWS_INPUT)

# parasitics, timed as written; the functional session writes the corner's file, which the shift
# session reads
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views_dir/tma_$corner.spef
}
read_spef $views_dir/tma_$corner.spef

# the port budgets of the constraints measure the built tree
set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

set clock [get_name [lindex [all_clocks] 0]]
puts [format "mean clock arrival of %s at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock]]

# The model takes two inputs of a gate that one net drives one at a time, as sign-off's timer does
source [file join [file dirname [file normalize [info script]]] .. tools timing_model.tcl]
set model_file $views_dir/tma_${mode}_$corner.lib
write_timing_model -library_name tma_${mode}_$corner -cell_name tma $model_file

# the header says which revision and corner the file is, and which figures are estimates
set mode_name [dict get {func functional shift {scan shift}} $mode]
set note "tma revision $::env(VIEWS_REVISION) at $corner, $mode_name mode. The SRAM macros are timed\
 from their typical view at every corner, so figures that rest on them are estimates."
set model [open $model_file]
set text [read $model]
close $model
set model [open $model_file w]
puts -nonewline $model [string map [list {comment : "";} "comment : \"$note\";"] $text]
close $model
