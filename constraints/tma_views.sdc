# times in ps, capacitance in fF

# The timing views take the functional constraints without their port drivers, because a timing
# model counts a driving cell into every arc from its port, the clock's included. The top drives
# the ports with its own cells.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] tma_func.sdc]
rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell
