# Setup endpoints by class

# Load the layout with the sign-off run's parasitics
suppress_message STA 1212
foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
read_db $::env(CLASS_ODB)
read_spef $::env(CLASS_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach sdc $::env(CLASS_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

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
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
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
puts "endpoint classes: [llength $paths] endpoints below $::env(CLASS_BELOW_PS) ps of setup slack"
