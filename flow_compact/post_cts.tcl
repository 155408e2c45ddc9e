# Clock taps and timing repair after the clock tree

source [file join [file dirname [info script]] clock_taps.tcl]
detailed_placement

# Order the scan chains by clock leaf
source [file join [file dirname [info script]] scan_restitch.tcl]

# Count the port budgets from the built tree
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement

# Report SRAM hold before repair
source [file join [file dirname [info script]] report_sram_hold.tcl]

# Repair setup and hold
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
source [file join [file dirname [info script]] hold_sizes.tcl]
resize_hold_buffers 4_cts $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN)
detailed_placement

# Add the spare-cell clusters
# The plan is made after the tree and its repair, because the tree builder
# moves clock gates by up to 60 um, and legalizing a resized register moved
# it by up to 8 um.
source [file join [file dirname [info script]] spare_cells.tcl]
detailed_placement
check_placement -verbose

# Count the hold buffers at the banks
set ::hold_buffer_stage 4_cts
source [file join [file dirname [info script]] report_hold_buffers.tcl]
