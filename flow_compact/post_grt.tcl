# Timing repair on global routes

# Repair slew and load
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup, and hold only where it is missed
# A repair that also pads the ends that meet hold narrowly took over 1,500
# buffers here. HOLD_REPAIR_ARGS carries the router's option that limits it.
estimate_parasitics -global_routing
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
source [file join [file dirname [info script]] hold_sizes.tcl]
resize_hold_buffers 5_1_grt $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Route every net again
# The incremental route of the repaired nets can leave an edge a track over
# the derated capacity, where a full route with the same settings ends clean
# (release 2.0). In the compact slot the full route still left one to three
# gcell edges one track over, in front of a bank's pins or at a bank's outer
# corner, when it ended early for want of progress; it is given 100 rounds
# to remove overflow and may not end early. Detailed routing follows this
# route.
puts "Routing the repaired nets"
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_full.rpt
estimate_parasitics -global_routing

source [file join [file dirname [info script]] report_route.tcl]
