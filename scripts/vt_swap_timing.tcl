# Setup with every SLVT cell swapped for its LVT twin

# Load the layout with the sign-off run's parasitics
suppress_message STA 1212
foreach lib $::env(SWAP_LIBS) {
  read_liberty $lib
}
read_db $::env(SWAP_ODB)
read_spef $::env(SWAP_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach sdc $::env(SWAP_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

# Count the ends that miss setup, by the units at their ends
proc report_misses {label} {
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set units {}
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    regexp {^([^.]*\.)?(u_[a-z_]+)} $end -> engine unit
    if {![info exists unit]} {
      set unit (other)
    }
    dict incr units $unit
    unset -nocomplain unit
  }
  puts [format "%s: worst setup %.1f ps, %d ends miss setup %s" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [llength $paths] $units]
}
report_misses "as routed"

# Swap each SLVT cell for its LVT twin
set swapped 0
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin] || [get_lib_cells -quiet */$master] eq ""} {
    continue
  }
  set lib_cell [get_lib_cells */$twin]
  if {$lib_cell eq ""} {
    error "no LVT twin $twin for [get_full_name $inst]"
  }
  set ::original_master([get_full_name $inst]) $master
  replace_cell $inst $lib_cell
  incr swapped
}
puts "swapped $swapped SLVT cells for their LVT twins"
report_misses "SLVT swapped for LVT"

# Count the SLVT cells that the scan enable's tree holds
# Sign-off times that tree only in shift mode, at 5 ns, but the flow, which
# leaves scan_en free, repairs it at the functional period.
set tree 0
set buffers 0
set nets [get_nets scan_en]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      if {![regexp {^(BUF|INV)} [get_property $inst ref_name]]} {
        continue
      }
      incr buffers
      if {[info exists ::original_master([get_full_name $inst])]} {
        incr tree
      }
      lappend next {*}[get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    }
  }
  set nets $next
}
puts "scan_en tree: $buffers buffers and inverters, $tree of them SLVT as routed"
