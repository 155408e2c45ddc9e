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
puts "Routing the repaired nets"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

source [file join [file dirname [info script]] report_route.tcl]
