# Figures of a floorplan arrangement

source [file join [file dirname [info script]] bin_density.tcl]

# Read a stage's database with the slow corner and the flow's constraints
proc load {odb} {
  foreach lib $::env(STUDY_LIBS) {
    read_liberty $lib
  }
  read_db $odb
  read_sdc $::env(STUDY_SDC)
  source $::env(STUDY_RC)
}

# Worst setup slack of the paths that the arguments select
proc worst {args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  format "%.1f" [get_property [lindex $paths 0] slack]
}

# Worst slack by port interface
proc interfaces {} {
  foreach {name direction pattern} {
    "s_axis in"      from {s_axis_t*}
    "s_axis ready"   to   {s_axis_tready}
    "m_data out"     to   {m_data_valid m_data_data* m_data_addr*}
    "m_par out"      to   {m_par*_valid m_par*_data* m_par*_addr*}
    "m_seal out"     to   {m_seal_valid m_seal_record*}
    "m_*credit in"   from {m_*_credit}
    "m_credit_enable" to  {m_credit_enable}
    "s_axil in"      from {s_axil_*valid s_axil_*ready s_axil_*addr* s_axil_wdata* s_axil_wstrb*}
    "s_axil out"     to   {s_axil_*ready s_axil_bvalid s_axil_bresp* s_axil_rvalid s_axil_rdata* s_axil_rresp*}
  } {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      puts [format "  %-16s no ports" $name]
      continue
    }
    puts [format "  %-16s %8s ps" $name [worst -$direction $ports]]
  }
}

# Setup by clock group and interface
proc setup_summary {stage} {
  puts "$stage setup at SS"
  foreach group {core_clk cfg_clk} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $group]
    if {[llength $paths] == 0} {
      puts "  $group: no paths"
      continue
    }
    set path [lindex $paths 0]
    puts [format "  %-8s worst %7.1f ps  %s -> %s" $group [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  # Flow-only scan_en paths apart: sign-off holds scan_en in func mode
  set all [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  set count 0
  set scan 0
  foreach path $all {
    if {[get_full_name [get_property $path startpoint]] eq "scan_en"} {
      incr scan
      continue
    }
    set tns [expr {$tns + [get_property $path slack]}]
    incr count
  }
  puts [format "  failing endpoints %d, total %.1f ps (and %d from scan_en, flow only)" $count $tns $scan]
  puts "  by interface (worst slack)"
  interfaces
}

# Time the stage and measure its bins
load $::env(STUDY_ODB)
set block [ord::get_db_block]
set stage $::env(STUDY_STAGE)
if {$stage eq "placement"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
set bins [bin_densities $block 10.0]
set peaks [bin_peaks $bins]
puts [format "$stage: peak channel bin %.1f%% (%s), peak pin bin %.1f%% (%s)" \
  {*}[dict get $peaks channel] {*}[dict get $peaks pins]]
set over 0
foreach bin $bins {
  if {[lindex $bin 5] > 60.0} {
    incr over
  }
}
puts "$stage: $over of [llength $bins] bins above 60%"
setup_summary $stage
# Count the cells that repair added
set kinds [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {kind pattern} {hold hold* rebuffer rebuffer* split split* port_buffer {input[0-9]*} port_buffer {output[0-9]*} \
      repair_buffer {buffer[0-9]*} clock {clkbuf*} spare {spare_*}} {
    if {[string match $pattern $name]} {
      dict incr kinds $kind
      break
    }
  }
}
puts "$stage: cells added by kind: $kinds"
