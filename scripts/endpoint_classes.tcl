# Endpoints by class, setup or hold

# Load the layout with the sign-off run's parasitics
suppress_message STA 1212
foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(CLASS_ODB)]} {
  read_db $::env(CLASS_ODB)
} else {
  foreach lef $::env(CLASS_LEFS) {
    read_lef $lef
  }
  read_def $::env(CLASS_DEF)
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built [expr {[info exists ::env(CLASS_SPEF)]}]
foreach sdc $::env(CLASS_SDC) {
  source $sdc
}

# Take extracted wires where given, else estimate them from the placement
if {[info exists ::env(CLASS_SPEF)]} {
  read_spef $::env(CLASS_SPEF)
  set_propagated_clock [all_clocks]
} else {
  source $::env(CLASS_SET_RC)
  estimate_parasitics -placement
}

# Times are in the libraries' unit, ps
set threshold $::env(CLASS_BELOW_PS)

# Name the unit of an instance path
proc unit_of {name} {
  set path {}
  foreach level [lrange [split $name .] 0 end-1] {
    lappend path $level
    if {[string match u_* $level]} {
      return [join $path .]
    }
  }
  return (top)
}

# Class a path by its ends
proc end_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set launch [expr {$launch eq "NULL" || $launch eq "" ? "none" : [get_name $launch]}]
  set capture [expr {$capture eq "NULL" || $capture eq "" ? "none" : [get_name $capture]}]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [$start is_top_level_port]
  set end_port [$end is_top_level_port]
  if {$start_port && $end_port} {
    set kind "port to port"
  } elseif {$start_port} {
    set kind "input $start_name"
    regsub {\[\d+\]$} $kind {[*]} kind
    regsub {^input (s_axis|m_data|m_par|m_seal|s_axil|scan)\S*} $kind {input \1_*} kind
  } elseif {$end_port} {
    set kind "output $end_name"
    regsub {\[\d+\]$} $kind {[*]} kind
    regsub {^output (s_axis|m_data|m_par|m_seal|s_axil|scan)\S*} $kind {output \1_*} kind
  } else {
    set end_inst [get_name [get_cells -of_objects $end]]
    set kind "[unit_of [get_full_name [get_cells -of_objects $start]]] to [unit_of $end_inst]"
  }
  list "$launch>$capture" $kind $start_name $end_name
}

# Collect every endpoint below the threshold
set delay [expr {[info exists ::env(CLASS_DELAY)] ? $::env(CLASS_DELAY) : "max"}]
if {[info exists ::env(CLASS_CORNER)]} {
  set corner_args [list -corner $::env(CLASS_CORNER)]
} else {
  set corner_args {}
}
# Narrow to paths between cells that match patterns, such as a loop's registers
foreach {variable option} {CLASS_FROM -from CLASS_TO -to} {
  if {[info exists ::env($variable)]} {
    lappend corner_args $option [get_cells $::env($variable)]
  }
}
set paths [find_timing_paths -path_delay $delay {*}$corner_args -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $threshold -sort_by_slack]
set classes {}
set report [open $::env(CLASS_LIST) w]
puts $report "slack_ps\tclocks\tclass\tstartpoint\tendpoint"
foreach path $paths {
  set slack [get_property $path slack]
  lassign [end_class $path] clocks kind start end
  puts $report [format "%.1f\t%s\t%s\t%s\t%s" $slack $clocks $kind $start $end]
  set key "$clocks\t$kind"
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 $slack]
  }
  lassign [dict get $classes $key] count worst
  dict set classes $key [list [incr count] [expr {min($worst, $slack)}]]
}
close $report

# Write the instances along the worst paths, for pictures
if {[info exists ::env(CLASS_PATHS)]} {
  set stream [open $::env(CLASS_PATHS) w]
  foreach path [lrange $paths 0 [expr {$::env(CLASS_PATH_COUNT) - 1}]] {
    set insts {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        lappend insts [get_full_name $pin]
      } else {
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {[lindex $insts end] ne $inst} {
          lappend insts $inst
        }
      }
    }
    puts $stream [format "%.1f\t%s" [get_property $path slack] [join $insts \t]]
  }
  close $stream
}

# Print the classes, worst first
set rows {}
dict for {key value} $classes {
  lappend rows [list {*}[split $key \t] {*}$value]
}
puts [format "%-16s %-52s %8s %10s" clocks class endpoints worst_ps]
foreach row [lsort -real -index 3 $rows] {
  lassign $row clocks kind count worst
  puts [format "%-16s %-52s %8d %10.1f" $clocks $kind $count $worst]
}
puts "endpoint classes: [llength $paths] endpoints below $::env(CLASS_BELOW_PS) ps of [expr {$delay eq "max" ? "setup" : "hold"}] slack"
