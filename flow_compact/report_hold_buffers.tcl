# Hold buffers beside the accumulator banks

# Count the hold buffers within 10 um of each bank's outline
set reach [ord::microns_to_dbu 10.0]
set banks {}
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x256"} {
    lappend banks $inst
  } elseif {[string match hold* [$inst getName]]} {
    lappend buffers $inst
  }
}
set report [open $::env(REPORTS_DIR)/${::hold_buffer_stage}_hold_buffers.rpt w]
puts $report [format "%-44s %7s %7s" bank inputs buffers]
set near_total 0
foreach bank $banks {
  set box [$bank getBBox]
  set near 0
  foreach buffer $buffers {
    lassign [$buffer getLocation] x y
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    if {$dx <= $reach && $dy <= $reach} {
      incr near
    }
  }
  set inputs [llength [get_pins -of_objects [get_cells [$bank getName]] -filter "direction == input && !is_clock"]]
  puts $report [format "%-44s %7d %7d" [$bank getName] $inputs $near]
  incr near_total $near
}
puts $report "hold buffers: [llength $buffers] in all, $near_total within 10 um of a bank"
close $report
puts [exec cat $::env(REPORTS_DIR)/${::hold_buffer_stage}_hold_buffers.rpt]
