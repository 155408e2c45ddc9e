# Metal-only patch on release 1.2's routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design metal_start.odb metal_start.sdc
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/metal_changes.rpt w]
puts $report "Metal-only patch on [$block getName], from $::env(METAL_START)"

proc note {text} {
  global report
  puts "metal: $text"
  puts $report $text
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

proc snapshot_cells {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

proc worst_slack {corner kind} {
  set paths [find_timing_paths -corner $corner -path_delay $kind -sort_by_slack]
  if {[llength $paths] == 0} {
    error "metal: no timed path at the $corner corner"
  }
  sta::format_time [[lindex $paths 0] slack] 2
}

proc report_corner {corner} {
  note "$corner corner: worst setup slack [worst_slack $corner max] ps, worst hold slack [worst_slack $corner min] ps"
}

proc extract_and_time {stage tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/metal_$tag.spef
  read_spef $::env(RESULTS_DIR)/metal_$tag.spef
  note "$stage"
  foreach corner [sta::corners] {
    report_corner [$corner name]
  }
}

set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

extract_and_time "release 1.2 as routed" start
set cells_before [snapshot_cells]
set nets_before [snapshot_nets]

# Read the patch
set edits {}
set file [open $::env(METAL_PATCH)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 3} {
    error "metal: $::env(METAL_PATCH): '$line' has [llength $line] fields, 3 expected"
  }
  lappend edits $line
}
close $file
if {[llength $edits] == 0} {
  error "metal: $::env(METAL_PATCH) holds no edits"
}

# Check each edit against release 1.2: a spare's input must leave a hold net, a spare's output must be unused,
# and an old cell may only move an input
set spares_used {}
foreach edit $edits {
  lassign $edit inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin_name"
  }
  set old_net [$iterm getNet]
  set spare [string match spare_* $inst_name]
  if {$spare && [string match spare_*_hold_* $inst_name]} {
    error "metal: $inst_name is a hold tie, not a spare"
  }
  if {$spare && $inst_name ni $spares_used} {
    lappend spares_used $inst_name
  }
  if {[$iterm isInputSignal]} {
    if {$spare && ($old_net eq "NULL" || ![string match spare_*_hold_net_* [$old_net getName]])} {
      error "metal: $inst_name/$pin_name is not on a hold net"
    }
  } elseif {[$iterm isOutputSignal]} {
    if {!$spare} {
      error "metal: $inst_name/$pin_name is an output of a cell that is not a spare"
    }
    if {$old_net ne "NULL"} {
      error "metal: the output $inst_name/$pin_name already drives [$old_net getName]"
    }
  } else {
    error "metal: $inst_name/$pin_name is not a signal pin"
  }
}
note "patch: [llength $edits] pin connections on [llength $spares_used] spares: [join $spares_used {, }]"

# Connect the patch, creating the nets that release 1.2 lacks
# Spares, hold ties and hold nets are dont_touch, which bars any change of their pins, so the mark is lifted for
# the edit and set again on them and on the new nets.
global_route -start_incremental
set touched [dict create]
set new_nets {}
set marked {}
foreach edit $edits {
  lassign $edit inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set old_net [$iterm getNet]
  set net [$block findNet $net_name]
  foreach object [list $inst $old_net $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old_net ne "NULL"} {
    dict set touched [$old_net getName] 1
    $iterm disconnect
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend new_nets $net_name
    lappend marked $net
  }
  $iterm connect $net
  dict set touched $net_name 1
}
foreach object $marked {
  $object setDoNotTouch 1
}
note "nets created: [join $new_nets {, }]"

# Every net of release 1.2 that changed its pins must be one that the patch names
set nets_after [snapshot_nets]
set changed {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend changed $name
  }
}
foreach name $changed {
  if {![dict exists $touched $name]} {
    error "metal: net $name changed but the patch does not name it"
  }
}

# Route the changed nets again from scratch, and no others
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
note "routing: [llength $changed] changed nets: [join [lsort $changed] {, }]"
detailed_route -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  {*}$::env(METAL_ROUTE_ARGS)
set drc_lines 0
if {[file exists $::env(REPORTS_DIR)/metal_route_drc.rpt]} {
  set drc_file [open $::env(REPORTS_DIR)/metal_route_drc.rpt]
  set drc_lines [llength [regexp -all -inline {violation type} [read $drc_file]]]
  close $drc_file
}
if {$drc_lines > 0} {
  error "metal: the router left $drc_lines violations"
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/metal_antennas.log] > 0} {
  error "metal: antenna violations on the changed nets, which a metal-only patch cannot mend with diodes"
}

# No cell may have been added, removed, moved, resized or turned, fill included
set cells_after [snapshot_cells]
if {[dict size $cells_after] != [dict size $cells_before]} {
  error "metal: [dict size $cells_before] cells before the patch, [dict size $cells_after] after"
}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $cell} {
    error "metal: cell $name changed"
  }
}
note "cells: [dict size $cells_after], none added, removed, moved or resized"

extract_and_time "release 1.3 as routed" end

# Time the patched path at each corner
set patch_pins {}
foreach inst_name $spares_used {
  lappend patch_pins [get_pins $inst_name/Y]
}
foreach corner [sta::corners] {
  set corner_name [$corner name]
  foreach kind {max min} {
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -corner $corner_name -path_delay $kind -through $patch_pins]
    if {[llength $paths] == 0} {
      error "metal: no path through the patch at the $corner_name corner"
    }
    note "patch path, $corner_name corner, $check: slack [sta::format_time [[lindex $paths 0] slack] 2] ps\
      at [get_full_name [[lindex $paths 0] pin]]"
    with_output_to_variable text {
      report_checks -corner $corner_name -path_delay $kind -through $patch_pins -format full_clock_expanded \
        -fields {cap slew input_pins} -digits 2
    }
    puts $report "\nPath through the patch, $corner_name corner, $check\n$text"
  }
}
close $report

source $::env(METAL_CHAIN_TCL)

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/metal_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "metal: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
