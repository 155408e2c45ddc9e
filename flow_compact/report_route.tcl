# Global route report

report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/5_1_grt_setup.rpt

# Count the hold buffers at the banks
set ::hold_buffer_stage 5_1_grt
source [file join [file dirname [info script]] report_hold_buffers.tcl]
