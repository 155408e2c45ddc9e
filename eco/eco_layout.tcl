# Functional ECO on the routed database of release 1.0

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set report_path $::env(REPORTS_DIR)/eco_changes.rpt
set report [open $report_path w]
puts $report "ECO on [$block getName], from $::env(ECO_START)"

proc note {text} {
  global report
  puts "eco: $text"
  puts $report $text
}

# Find an instance by its netlist name, whose brackets the database escapes
proc find_instance {name} {
  global block
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc is_fill {inst} {
  [$inst getMaster] isFiller
}

# Record every signal net's pins, so that the nets whose pins change are found afterwards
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

proc snapshot_cells {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc snapshot_fill {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc report_timing_summary {stage} {
  note "$stage: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 2] ps,\
    worst hold slack [sta::format_time [sta::worst_slack_cmd min] 2] ps,\
    setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 2] ps"
}

# Extract the routed wires and time the design
proc extract_and_time {stage tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_$tag.spef
  read_spef $::env(RESULTS_DIR)/eco_$tag.spef
  report_timing_summary $stage
}

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# Time the start database
extract_and_time "release 1.0 as routed" start
set cells_before [snapshot_cells]
set fill_before [snapshot_fill]
set nets_before [snapshot_nets]

# Read the cones of the changed registers
source $::env(ECO_CONES)
note "cones: [llength $eco_cells] cells for [llength $eco_registers] registers"

# Make the cones' own nets, and tap each net of release 1.0 that feeds them through a buffer of its own
# The patched netlist hangs cells of any size on the nets it shares with release 1.0, among them nets on
# that release's worst path, so each shared net gets one small buffer input and the new cells hang on its output.
proc cone_net {reference} {
  global block db cone_nets new_cells
  if {[dict exists $cone_nets $reference]} {
    return [dict get $cone_nets $reference]
  }
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [odb::dbNet_create $block $name]
      if {$net eq "NULL"} {
        error "eco: net $name exists already"
      }
      dict set cone_nets $reference $net
      return $net
    }
    pin {
      set iterm [[find_instance $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[string map {[ _ ] _ . _ $ _} $name]_$pin"]
        $iterm connect $net
      }
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
  }
  set index [dict size $cone_nets]
  set tap [odb::dbInst_create $block [$db findMaster $::env(ECO_TAP_BUFFER)] eco_tap_$index]
  set tapped [odb::dbNet_create $block eco_tap_net_$index]
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tapped
  lappend new_cells $tap
  dict set cone_nets $reference $tapped
  return $tapped
}
set cone_nets [dict create]
set new_cells {}

# Place the cones' cells in the netlist
foreach cell $eco_cells {
  lassign $cell name master_name source connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $connections {
    lassign $connection pin reference
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master_name has no pin $pin"
    }
    $iterm connect [cone_net $reference]
  }
  lappend new_cells $inst
}

# Move each changed register's D pin to its new cone, keeping the old nets for the sweep
set old_nets {}
foreach register $eco_registers {
  lassign $register name pin reference
  set iterm [[find_instance $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [cone_net $reference]
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
}

# Sweep the gates that no longer drive anything
proc has_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"} {
      return 1
    }
  }
  expr {[llength [$net getBTerms]] > 0}
}

# The queue holds names, since a net can be queued twice and destroyed in between.
set removed {}
set queue {}
foreach net $old_nets {
  lappend queue [$net getName]
}
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [has_load $net] || [$net getSigType] eq "CLOCK"} continue
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} continue
    set dead 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [has_load [$output getNet]]} {
        set dead 0
      }
    }
    if {!$dead} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [[$input getNet] getName]
      }
    }
    lappend removed [list [plain_name $inst] [$master getName]]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend queue {*}$inputs
}
note "sweep: [llength $removed] cells removed"

# Start each new cell at the mean place of the cells it connects to
# Cells joined only to other new cells take their places in later passes.
set core [$block getCoreArea]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} continue
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# Hold every cell of release 1.0 in place, then legalize the new cells into free sites
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {$inst in $new_cells} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
global_route -start_incremental
detailed_placement

# Give the new nets the layout's electrical and timing repair, on estimated wires
# Every net and cell of release 1.0 and the tap buffers are dont_touch meanwhile, so that repair buffers and
# sizes only the new logic, and each shared net keeps its one small load. Cells and nets that the flow marked
# dont_touch keep the mark afterwards.
set new_names [dict create]
foreach inst $new_cells {
  if {![string match eco_tap_* [$inst getName]]} {
    dict set new_names [$inst getName] 1
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_cells $inst
}
set held_nets {}
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary "after placement, estimated wires"
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN_PS) -skip_pin_swap
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary "after repair, estimated wires"
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Check that no cell of release 1.0 moved
set moved 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  lassign [dict get $cells_before $name] master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    puts "eco: [plain_name $inst] moved"
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved cells of release 1.0 moved"
}

# Route again every net whose pins changed
set nets_after [snapshot_nets]
set rerouted {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend rerouted $name
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
note "routing: [llength $rerouted] nets to route again"
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$::env(ECO_ROUTE_ARGS)

# Repair antennas on the rerouted nets
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] > 0} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$::env(ECO_ROUTE_ARGS)
  if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] > 0} {
    error "eco: antenna violations remain"
  }
}

# Fill the free sites again
filler_placement $::env(FILL_CELLS)
global_connect
set fill_after [snapshot_fill]

# Time the routed result, and the changed registers alone
extract_and_time "release 1.1 as routed" end
set eco_pins {}
foreach register $eco_registers {
  lappend eco_pins [get_pins -of_objects [get_cells [lindex $register 0]] -filter "name == D"]
}
report_checks -path_delay max -to $eco_pins -format end -group_path_count 5
report_checks -path_delay min -to $eco_pins -format end -group_path_count 5

# Write the changes
set cells_after [snapshot_cells]
set added {}
set resized {}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added [list [string map {\\ {}} $name] [lindex $cell 0]]
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
    lappend resized [list [string map {\\ {}} $name] [lindex [dict get $cells_before $name] 0] [lindex $cell 0]]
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
  if {![dict exists $fill_before $name]} {
    incr fill_new
  }
}
note "cells added: [llength $added]"
note "cells removed: [llength $removed]"
note "cells resized: [llength $resized]"
note "nets routed again: [llength $rerouted]"
note "fill cells removed or changed: $fill_changed, fill cells new: $fill_new"
puts $report "\nAdded"
foreach cell [lsort -index 0 -dictionary $added] {
  puts $report "  [lindex $cell 1] [lindex $cell 0]"
}
puts $report "\nRemoved"
foreach cell [lsort -index 0 -dictionary $removed] {
  puts $report "  [lindex $cell 1] [lindex $cell 0]"
}
puts $report "\nResized"
foreach cell $resized {
  puts $report "  [lindex $cell 0] [lindex $cell 1] -> [lindex $cell 2]"
}
puts $report "\nRouted again"
foreach name [lsort -dictionary $rerouted] {
  puts $report "  [string map {\\ {}} $name]"
}
close $report

# Write the chain file again from the database, following each chain from scan_in to scan_out
source $::env(ECO_CHAIN_TCL)

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
