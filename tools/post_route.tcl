# Timing repair on extracted routes

# Mend the hold misses that extraction shows
# Global routes met hold with 5 ps in hand, but extracted wires took a few
# scan and port paths up to 9 ps below 0. Sign-off's own extraction then read
# up to 4.5 ps less than this one, and the block's hold reads up to 6 ps worse
# in flat timing at the top than alone, hence the margin of 12 ps. A flow
# folder may set its own margin in HOLD_ROUTED_MARGIN.
# A flow folder may also ask for setup slack in hand, in SETUP_ROUTED_MARGIN.
set hold_margin 12
if {[info exists ::env(HOLD_ROUTED_MARGIN)]} {
  set hold_margin $::env(HOLD_ROUTED_MARGIN)
}
set setup_args {}
if {[info exists ::env(SETUP_ROUTED_MARGIN)]} {
  set setup_args [list -setup_margin $::env(SETUP_ROUTED_MARGIN)]
}
repair_routed_timing {*}$setup_args -hold_margin $hold_margin -hold_args -hold_missed_only \
  -extract_args [list -exact -ext_model_file $::env(RCX_RULES)]
report_worst_slack -max
report_worst_slack -min

# Count the hold buffers at the banks
set ::hold_buffer_stage 5_route
set flow_dir [file join [file dirname [info script]] .. flow]
if {[info exists ::env(FLOW_HOOK_DIR)]} {
  set flow_dir $::env(FLOW_HOOK_DIR)
}
source [file join $flow_dir report_hold_buffers.tcl]
