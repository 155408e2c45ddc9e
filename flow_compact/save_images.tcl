# Layout pictures and congestion by region

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set name $::env(IMAGE_NAME)
set dir $::env(IMAGE_DIR)
file mkdir $dir
set layers {M2 M3 M4 M5 M6 M7}

# Route globally with the flow's layers and adjustment
source [file join [file dirname [info script]] fastroute.tcl]
global_route -allow_congestion -congestion_iterations 30

proc draw_images {dir name layers} {
  # Show cells and macros without wires
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width 1400 $dir/${name}_placement.png

  # Show the routing congestion of all layers
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  save_image -width 1400 $dir/${name}_congestion.png

  # Dump each layer, and show M6, which carries the parity buses over the banks
  foreach layer $layers {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    gui::dump_heatmap Routing $dir/${name}_congestion_$layer.csv
    if {$layer eq "M6"} {
      save_image -width 1400 $dir/${name}_congestion_M6.png
    }
  }
}
gui::show "draw_images $dir $name {$layers}" false

# Regions: the centre band, the banks of each row and the channels
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_mid [expr {([$core yMin] + [$core yMax]) / 2}]
set regions [dict create south_banks {} north_banks {} channels {} centre_band {}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set box [$inst getBBox]
    lappend banks [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
set banks [lsort -real -index 0 $banks]
set core_mid [ord::dbu_to_microns $core_mid]
foreach bank $banks {
  lassign $bank lx ly ux uy
  dict lappend regions [expr {$ly < $core_mid ? "south_banks" : "north_banks"}] $bank
}
foreach row {south_banks north_banks} {
  set row_banks [dict get $regions $row]
  foreach {a b} $row_banks {
    dict lappend regions channels [list [lindex $a 2] [lindex $a 1] [lindex $b 0] [lindex $b 3]]
  }
}
set south [dict get $regions south_banks]
set north [dict get $regions north_banks]
dict set regions centre_band [list [list [lindex $south 0 0] [lindex $south 0 3] [lindex $south end 2] [lindex $north 0 1]]]

# Average the use of each region over the layers that it leaves free
# M1 to M4 are blocked over the banks, so only M5 to M7 count there. The
# heat map counts the router's derating and the supply straps as used.
set report [open $dir/${name}_congestion.rpt w]
puts $report [format "%-12s %6s %6s  %s" region mean >80% "mean by layer"]
dict for {region boxes} $regions {
  set free [expr {[string match *banks $region] ? {M5 M6 M7} : $layers}]
  set total 0.0
  set cells 0
  set crowded 0
  set by_layer ""
  foreach layer $free {
    set sum 0.0
    set count 0
    set stream [open $dir/${name}_congestion_$layer.csv]
    gets $stream
    while {[gets $stream row] >= 0} {
      lassign [split $row ,] x0 y0 x1 y1 value
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {($y0 + $y1) / 2.0}]
      foreach box $boxes {
        lassign $box lx ly ux uy
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
          set sum [expr {$sum + $value}]
          incr count
          incr crowded [expr {$value > 80.0}]
        }
      }
    }
    close $stream
    set mean [expr {$count ? $sum / $count : 0.0}]
    set total [expr {$total + $mean}]
    incr cells $count
    append by_layer [format " %s %.0f%%" $layer $mean]
  }
  puts $report [format "%-12s %5.1f%% %5.1f%% %s" $region [expr {$total / [llength $free]}] \
    [expr {100.0 * $crowded / max($cells, 1)}] $by_layer]
}
close $report
puts [read [open $dir/${name}_congestion.rpt]]
