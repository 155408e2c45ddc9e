# Spare-cell clusters on release 1.1's routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design spares_start.odb spares_start.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set report_path $::env(REPORTS_DIR)/spares_changes.rpt
set report [open $report_path w]
puts $report "Spare cells on [$block getName], from $::env(SPARES_START)"

proc note {text} {
  global report
  puts "spares: $text"
  puts $report $text
}

proc is_fill {inst} {
  [$inst getMaster] isFiller
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc snapshot_nets {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [net_pins $net]
  }
  return $pins
}

proc snapshot_cells {fill} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[is_fill $inst] != $fill} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc report_timing_summary {stage} {
  note "$stage: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 2] ps,\
    worst hold slack [sta::format_time [sta::worst_slack_cmd min] 2] ps,\
    setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 2] ps"
}

proc extract_and_time {stage tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/spares_$tag.spef
  read_spef $::env(RESULTS_DIR)/spares_$tag.spef
  report_timing_summary $stage
}

proc read_table {path columns} {
  set rows {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != $columns} {
      error "spares: $path: '$line' has [llength $line] fields, $columns expected"
    }
    lappend rows $line
  }
  close $file
  if {[llength $rows] == 0} {
    error "spares: $path holds no rows"
  }
  return $rows
}

set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

extract_and_time "release 1.1 as routed" start
set cells_before [snapshot_cells 0]
set fill_before [snapshot_cells 1]
set nets_before [snapshot_nets]

set mix [read_table $::env(SPARES_MIX) 2]
set clusters [read_table $::env(SPARES_CLUSTERS) 4]
set tie_master_name $::env(SPARES_TIE_CELL)
set tie_inputs $::env(SPARES_TIE_INPUTS)
set tie_master [$db findMaster $tie_master_name]
if {$tie_master eq "NULL"} {
  error "spares: no master $tie_master_name"
}
set tie_output ""
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    set tie_output [$mterm getName]
  }
}
if {$tie_output eq ""} {
  error "spares: $tie_master_name has no output"
}

foreach row $mix {
  lassign $row master_name count
  if {[$db findMaster $master_name] eq "NULL"} {
    error "spares: no master $master_name"
  }
  if {![string is integer -strict $count] || $count < 1} {
    error "spares: bad count '$count' for $master_name"
  }
}
note "mix: [llength $mix] cell types, [tcl::mathop::+ {*}[lmap row $mix {lindex $row 1}]] cells a cluster,\
  at most $tie_inputs inputs on each $tie_master_name"

# Create each cluster's cells in rows around its centre, a tie cell after every group of inputs that it
# holds, so that legalization puts each tie beside its loads
set site_height [ord::microns_to_dbu 0.27]
set row_width [ord::microns_to_dbu 6.0]
set new_cells {}
set tie_nets {}
set cluster_cells [dict create]
foreach cluster $clusters {
  lassign $cluster cluster_name region cx cy
  if {![regexp {^[A-Z][A-Z0-9]*$} $cluster_name]} {
    error "spares: cluster name $cluster_name is not upper-case letters and digits"
  }
  set sequence {}
  set held 0
  set tie_count 0
  set tie_net NULL
  foreach row $mix {
    lassign $row master_name count
    set master [$db findMaster $master_name]
    set kind [lindex [split $master_name _] 0]
    for {set n 1} {$n <= $count} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${cluster_name}_${kind}_$n]
      if {$inst eq "NULL"} {
        error "spares: spare_${cluster_name}_${kind}_$n exists already"
      }
      lappend sequence $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$held == 0} {
          incr tie_count
          set tie [odb::dbInst_create $block $tie_master spare_${cluster_name}_hold_$tie_count]
          set tie_net [odb::dbNet_create $block spare_${cluster_name}_hold_net_$tie_count]
          [$tie findITerm $tie_output] connect $tie_net
          lappend sequence $tie
          lappend tie_nets $tie_net
        }
        $iterm connect $tie_net
        set held [expr {($held + 1) % $tie_inputs}]
      }
    }
  }
  # Lay the sequence out in rows of about 6 um, centred on the cluster's centre
  set width 0
  foreach inst $sequence {
    incr width [[$inst getMaster] getWidth]
  }
  set rows [expr {max(1, int(ceil(double($width) / $row_width)))}]
  set x0 [expr {[ord::microns_to_dbu $cx] - $row_width / 2}]
  set y [expr {[ord::microns_to_dbu $cy] - $rows * $site_height / 2}]
  set x $x0
  foreach inst $sequence {
    if {$x - $x0 + [[$inst getMaster] getWidth] > $row_width && $x > $x0} {
      set x $x0
      incr y $site_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  dict set cluster_cells $cluster_name $sequence
  lappend new_cells {*}$sequence
}
note "created [llength $new_cells] cells in [llength $clusters] clusters, [llength $tie_nets] tie nets"

# Hold every cell of release 1.1 in place and legalize the new cells into free sites
remove_fillers
set held_cells {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held_cells $inst
  }
}
global_route -start_incremental
detailed_placement
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
global_connect
foreach inst $new_cells {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
global_route -end_incremental

# No cell of release 1.1 may have moved, and no net of release 1.1 may have changed its pins
set moved 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $cells_before $name]} {
    puts "spares: $name moved or changed"
    incr moved
  }
}
if {$moved > 0} {
  error "spares: $moved cells of release 1.1 moved or changed"
}
set nets_after [snapshot_nets]
set changed {}
dict for {name pins} $nets_before {
  if {![dict exists $nets_after $name] || [dict get $nets_after $name] ne $pins} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  error "spares: [llength $changed] nets of release 1.1 changed their pins, first [lindex $changed 0]"
}

# Where each cluster's centre came out: the mean of its cells' origins
set centres {}
foreach cluster $clusters {
  lassign $cluster cluster_name region cx cy
  set xs 0
  set ys 0
  set cells [dict get $cluster_cells $cluster_name]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    incr xs $x
    incr ys $y
  }
  set mx [ord::dbu_to_microns [expr {$xs / [llength $cells]}]]
  set my [ord::dbu_to_microns [expr {$ys / [llength $cells]}]]
  lappend centres [list $cluster_name $region $cx $cy $mx $my]
}

# Route the tie nets, and only those
note "routing: [llength $tie_nets] tie nets to route"
detailed_route -output_drc $::env(REPORTS_DIR)/spares_route_drc.rpt -verbose 1 {*}$::env(SPARES_ROUTE_ARGS)
if {[check_antennas -report_file $::env(REPORTS_DIR)/spares_antennas.log] > 0} {
  error "spares: antenna violations on the tie nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
set fill_after [snapshot_cells 1]

extract_and_time "release 1.2 as routed" end

# Write what changed
set cells_after [snapshot_cells 0]
set added {}
foreach name [dict keys $cells_after] {
  if {![dict exists $cells_before $name]} {
    lappend added $name
  }
}
set removed 0
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}
set fill_changed 0
dict for {name cell} $fill_before {
  if {![dict exists $fill_after $name] || [dict get $fill_after $name] ne $cell} {
    incr fill_changed
  }
}
set fill_new 0
dict for {name cell} $fill_after {
  if {![dict exists $fill_before $name] || [dict get $fill_before $name] ne $cell} {
    incr fill_new
  }
}
note "cells added: [llength $added]"
note "cells removed: $removed"
note "tie nets: [llength $tie_nets]"
note "fill cells removed or changed: $fill_changed, fill cells placed or changed: $fill_new"
if {$removed > 0} {
  error "spares: $removed cells of release 1.1 removed"
}

set by_type [dict create]
foreach name $added {
  set master [[[$block findInst $name] getMaster] getName]
  dict incr by_type $master
}
puts $report "\nCells added by type"
foreach master [lsort [dict keys $by_type]] {
  puts $report [format "  %-24s %4d" $master [dict get $by_type $master]]
}
puts $report "\nClusters: name, region, planned centre, centre of the placed cells (um), cells"
foreach centre $centres {
  lassign $centre cluster_name region cx cy mx my
  puts $report [format "  %-4s %-8s (%7.3f, %7.3f) (%7.3f, %7.3f) %3d" $cluster_name $region $cx $cy $mx $my \
    [llength [dict get $cluster_cells $cluster_name]]]
}
puts $report "\nCells added"
foreach name [lsort -dictionary $added] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $report [format "  %-24s %-28s %8.3f %8.3f" [[$inst getMaster] getName] $name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $report "\nTie nets"
foreach net $tie_nets {
  puts $report "  [$net getName] [llength [$net getITerms]] pins"
}
close $report

source $::env(SPARES_CHAIN_TCL)

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/spares_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "spares: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
