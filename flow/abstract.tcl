# physical abstract and functional constraints of the routed block
set flow_dir [file dirname [file normalize [info script]]]
set views_dir $::env(VIEWS_DIR)

source $flow_dir/setup.tcl
read_db $::env(VIEWS_INPUT)

# Each layer that the block uses is closed over the whole die, so the top reaches only the pins
# and never routes through the block.
write_abstract_lef -bloat_occupied_layers $views_dir/tma.lef

# the port budgets measure the built tree, so their reference pins are chosen on extracted
# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -digits 4 $views_dir/tma.sdc
