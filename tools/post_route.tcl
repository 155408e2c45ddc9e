# Timing repair on extracted routes

# Mend the hold misses that extraction shows
# Global routes met hold with 5 ps in hand, but extracted wires took a few
# scan and port paths up to 9 ps below 0. Sign-off's own extraction then read
# up to 4.5 ps less than this one, and the block's hold reads up to 6 ps worse
# in flat timing at the top than alone, hence the margin of 12 ps.
repair_routed_timing -hold_margin 12 -hold_args -hold_missed_only \
  -extract_args [list -exact -ext_model_file $::env(RCX_RULES)]
report_worst_slack -max
report_worst_slack -min

# Count the hold buffers at the banks
set ::hold_buffer_stage 5_route
source [file join [file dirname [info script]] .. flow report_hold_buffers.tcl]
