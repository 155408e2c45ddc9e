# Ardmore-ECS synthesis with gatesyn

set top $::env(TOP)
set out $::env(SYNTH_DIR)
puts "synth: $top, NUM_ENGINES = $::env(NUM_ENGINES), threshold voltages $::env(SYNTH_VT)"

# Read the slow-corner cells, then the macros
# The first library sets the units (ps, fF), so the macros, which are in ns and pF, come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty [list $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram_256x64.lib]

# Bar cells
# The platform bars the weakest sizes. Flip-flops are limited to DFFHQN, whose twin SDFH the scan swap puts in,
# and clock gates are only those that the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Keep registers as written
# Constant and duplicate registers stay, so that every RTL register has its flip-flop and the netlist keeps the
# polarity of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# Read the RTL
# The cells of each RTL module stay grouped under its instance name, while logic is still optimized across.
read_rtl -top $top -parameter NUM_ENGINES=$::env(NUM_ENGINES) $::env(SYNTH_RTL)
set_keep_hierarchy -all -across
link_design

# Keep every clock gate, the always-enabled ones too
set_dont_touch [get_cells -hierarchical *u_icg]

# Constrain for functional mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesize
# Paths between registers get 5% beyond the constraints' derate, as room for what placement and the clock tree
# lose. High effort builds twice and keeps the better netlist.
set_layout_estimate -figures {derate 0.05}
synthesize -effort high -stages $out/stages

# Write the netlist and its reports
write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/paths_end.txt
report_checks -path_count 5 > $out/paths.txt
report_self_check > $out/self_check.txt

# Count cells and area by unit, the top's own instances, from the written netlist
set units {}
set area {}
set cell_area {}
set netlist [open $out/$top.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z]\w*)\s+\\?(\S+)\s+\($} $line -> type name]} continue
  set unit (top)
  set path {}
  foreach level [lrange [split $name .] 0 end-1] {
    lappend path $level
    if {[string match u_* $level]} {
      set unit [join $path .]
      break
    }
  }
  if {![dict exists $cell_area $type]} { dict set cell_area $type [get_property [get_lib_cells $type] area] }
  dict incr units $unit
  if {![dict exists $area $unit]} { dict set area $unit 0.0 }
  dict set area $unit [expr {[dict get $area $unit] + [dict get $cell_area $type]}]
}
close $netlist
set report [open $out/cells_by_unit.txt w]
puts $report [format "%-36s %8s %12s" unit cells "area (um2)"]
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-36s %8d %12.1f" $unit [dict get $units $unit] [dict get $area $unit]]
}
puts $report [format "%-36s %8d %12.1f" total [expr [join [dict values $units] +]] [expr [join [dict values $area] +]]]
close $report
