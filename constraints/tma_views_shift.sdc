# times in ps, capacitance in fF

# The shift views take the shift constraints without their port drivers, as the functional views
# do, because a timing model counts a driving cell into every arc from its port.
rename set_driving_cell shift_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] tma_shift.sdc]
rename set_driving_cell {}
rename shift_set_driving_cell set_driving_cell

# scan_en is released from its case analysis, so that the model carries its setup and hold at the
# scan flip-flops and clock gates, against which the top times scan_en as it changes between shift
# and capture. The capture paths that this opens at the shift clock are real paths of a capture
# cycle on that clock, so they add arcs without hiding any.
unset_case_analysis [get_ports scan_en]
