# options of the router's hold repair: only the ends that miss the margin are padded. By default it
# also pads ends that meet the margin narrowly, which put about two thousand more hold buffers into
# revision A at release 1.0
set hold_repair_args {-hold_missed_only}
