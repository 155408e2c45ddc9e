# SRAM input hold report

# List the hold slack of every SRAM input at both corners, and sum it up by
# macro
set detail [open $::env(REPORTS_DIR)/4_cts_sram_hold_pins.rpt w]
set report [open $::env(REPORTS_DIR)/4_cts_sram_hold.rpt w]
puts $report [format "%-44s %6s %9s %9s %8s" sram inputs worst_ff worst_ss missed]
set total 0
set missed_total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && !is_clock"]
  set worst [dict create fast 1e9 slow 1e9]
  set slacks {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -to $inputs -corner $corner \
        -group_path_count [llength $inputs] -endpoint_path_count 1] {
      set slack [get_property $path slack]
      dict set slacks [get_full_name [get_property $path endpoint]] $corner $slack
      dict set worst $corner [expr {min([dict get $worst $corner], $slack)}]
    }
  }
  set missed 0
  dict for {pin values} $slacks {
    if {[dict exists $values fast] && [dict get $values fast] < 0.0} {
      incr missed
    }
    puts $detail [format "%-64s %9.1f %9.1f" $pin [dict get $values fast] \
      [expr {[dict exists $values slow] ? [dict get $values slow] : 1e9}]]
  }
  puts $report [format "%-44s %6d %9.1f %9.1f %8d" $name [dict size $slacks] \
    [dict get $worst fast] [dict get $worst slow] $missed]
  incr total [dict size $slacks]
  incr missed_total $missed
}
puts $report "SRAM inputs timed: $total, missing hold at the fast corner: $missed_total"
close $report
close $detail
puts [exec cat $::env(REPORTS_DIR)/4_cts_sram_hold.rpt]
