# options of the router's setup repair on global routes: it changes a few cells at a time. By
# default a repair that finds a few ends under the margin first resizes cells all over the block,
# which in a trial of revision B took 6,852 gates and about 40 um2 for two ends at 8.4 and 13.3 ps
set route_setup_repair_args {-few_cells}
