# Hold buffers by the path they serve

# Read the routed design at the fast corner
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_def $::env(HOLD_DEF)
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} else {
  source $::env(HOLD_SET_RC)
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set reach [ord::microns_to_dbu 10.0]
set banks {}
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  } elseif {[string match hold* [$inst getName]]} {
    lappend buffers $inst
  }
}
puts "hold classes: [llength $buffers] hold buffers, [llength $banks] macros"

# Name the class of the worst early path through a buffer
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set end_cell [get_cells -quiet -of_objects $end]
  if {$end_cell ne "" && [get_property [get_lib_cells -of_objects $end_cell] is_memory]} {
    return sram
  }
  if {[get_ports -quiet [get_full_name $start]] ne ""} {
    regsub {\[[0-9]+\]$} [get_full_name $start] {} port
    return "port_in $port"
  }
  if {[get_ports -quiet [get_full_name $end]] ne ""} {
    return port_out
  }
  if {[get_property $end lib_pin_name] eq "SI"} {
    return scan_shift
  }
  set start_clock [get_property [get_property $path startpoint_clock] name]
  set end_clock [get_property [get_property $path endpoint_clock] name]
  if {$start_clock ne $end_clock} {
    return between_clocks
  }
  return other
}

# Classify each buffer, and count those near a macro
array set count {}
array set near {}
array set example {}
foreach buffer $buffers {
  set name [$buffer getName]
  set input [lindex [get_pins -of_objects [get_cells $name] -filter "direction == input"] 0]
  set paths [find_timing_paths -through $input -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    set class unconstrained
  } else {
    set class [path_class [lindex $paths 0]]
  }
  incr count($class)
  if {[llength $paths]} {
    lappend ends($class) [get_full_name [get_property [lindex $paths 0] endpoint]]
    lappend starts($class) [get_full_name [get_property [lindex $paths 0] startpoint]]
  }
  if {![info exists example($class)]} {
    set path [lindex $paths 0]
    set example($class) "$name: [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }

  lassign [$buffer getLocation] x y
  foreach bank $banks {
    set box [$bank getBBox]
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    if {$dx <= $reach && $dy <= $reach} {
      incr near($class)
      break
    }
  }
}

# Report the classes
set total 0
set near_total 0
puts [format "%-16s %8s %14s %6s %6s" class buffers "near a macro" starts ends]
foreach class [concat {scan_shift between_clocks sram} [lsort [array names count "port_in *"]] \
    {port_out other unconstrained}] {
  set n [expr {[info exists count($class)] ? $count($class) : 0}]
  set m [expr {[info exists near($class)] ? $near($class) : 0}]
  set start_count [expr {[info exists starts($class)] ? [llength [lsort -unique $starts($class)]] : 0}]
  set end_count [expr {[info exists ends($class)] ? [llength [lsort -unique $ends($class)]] : 0}]
  puts [format "%-16s %8d %14d %6d %6d" $class $n $m $start_count $end_count]
  incr total $n
  incr near_total $m
}
puts [format "%-16s %8d %14d" total $total $near_total]
foreach class [lsort [array names example]] {
  puts "example $class: $example($class)"
}

# Count the chain links between clock leaves, and those with hold buffers
if {[info exists ::env(HOLD_CHAINS)]} {
  set links 0
  set between_leaves 0
  set buffered {0 0}
  set previous ""
  set file [open $::env(HOLD_CHAINS)]
  while {[gets $file line] >= 0} {
    if {[string match "chain *" $line]} {
      set previous ""
      continue
    }
    if {![regexp {^  (\S+)$} $line -> name]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$previous ne ""} {
      set cross [expr {[[[$previous findITerm CLK] getNet] getName] ne [[[$inst findITerm CLK] getNet] getName]}]
      incr links
      incr between_leaves $cross
      set net [[$inst findITerm SI] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
          lset buffered $cross [expr {[lindex $buffered $cross] + 1}]
        }
      }
    }
    set previous $inst
  }
  close $file
  puts "chain links: $links, $between_leaves between clock leaves"
  puts "links with hold buffers: [lindex $buffered 0] within a leaf, [lindex $buffered 1] between leaves"
}
