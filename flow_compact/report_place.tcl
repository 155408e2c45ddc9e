# Placement report

source [file join [file dirname [info script]] floorplan.tcl]

# Sum cell area by band
set regions [dict create \
  west_band [list $::fp(core_lx) $::fp(core_ly) $::fp(unit_x0) $::fp(core_uy)] \
  east_band [list $::fp(east_x) $::fp(core_ly) $::fp(core_ux) $::fp(core_uy)] \
  centre_band [list $::fp(unit_x0) $::fp(south_uy) $::fp(east_x) $::fp(north_ly)]]
foreach column {0 1} {
  set lx [expr {$::fp(unit_x$column) + $::fp(bank_w)}]
  set ux [expr {$lx + $::fp(channel)}]
  dict set regions channel_south_$column [list $lx $::fp(core_ly) $ux $::fp(south_uy)]
  dict set regions channel_north_$column [list $lx $::fp(north_ly) $ux $::fp(core_uy)]
}
set cell_area 0.0
set macro_area 0.0
set used [dict create]
dict for {region box} $regions {
  dict set used $region 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set x [ord::dbu_to_microns [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]]
  dict for {region box} $regions {
    lassign $box lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      dict set used $region [expr {[dict get $used $region] + $area}]
    }
  }
}

# Report utilization and density
set core_area [expr {($::fp(core_ux) - $::fp(core_lx)) * ($::fp(core_uy) - $::fp(core_ly))}]
set report [open $::env(REPORTS_DIR)/3_place_floorplan.rpt w]
puts $report [format "core %.1f x %.1f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [expr {$::fp(core_ux) - $::fp(core_lx)}] [expr {$::fp(core_uy) - $::fp(core_ly)}] \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {region box} $regions {
  lassign $box lx ly ux uy
  set area [expr {($ux - $lx) * ($uy - $ly)}]
  puts $report [format "%-16s %6.1f x %5.1f um  density %5.1f%%" $region [expr {$ux - $lx}] \
    [expr {$uy - $ly}] [expr {100.0 * [dict get $used $region] / $area}]]
}

# Describe the scan enable tree
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set levels 0
set widest 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
  incr levels
}
puts $report "scan_en tree: $buffers buffers in $levels levels, fanout at most $widest"
close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_floorplan.rpt]

# Stop on a supply pin left unconnected
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  utl::error FLW 931 "$floating supply pins are not connected."
}

# Time the placed design
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/3_place_setup.rpt
