# The router's timer takes the inputs of a gate that one net drives as switching together, by
# default. On such a gate a series stack then turns on later and a parallel one sooner, so a model
# written that way is pessimistic against sign-off's timer, which takes them one by one: release
# 1.2's revision A model gave the hold of dsp_valid at SS 10.16 ps over the routed block, through an
# AO32x1 whose A2 and A3 share a net. The views are timed one by one, as sign-off times the block.
set_joint_inputs 0
