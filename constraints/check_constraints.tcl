# Constraint check on a netlist

# Read the slow corner and the netlist
# The kit's libraries carry timing groups on output pins, which the reader reports and skips.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $::env(VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Read the constraints and keep what they print
puts "check_constraints: $::env(SDC) on $::env(NETLIST)"
with_output_to_variable sdc_messages { read_sdc $::env(SDC) }
with_output_to_variable setup_messages { check_setup -verbose }
puts -nonewline $sdc_messages$setup_messages

# Count the problems
# Every warning while reading names an object that matched nothing or a command that failed, and every line from
# check_setup is a problem.
set problems 0
foreach line [split $sdc_messages \n] {
  if {[regexp {^(Warning|Error)} $line]} { incr problems }
}
foreach line [split $setup_messages \n] {
  if {[regexp {^(Warning|Error)} $line]} { incr problems }
}

# Summarize the clocks, ports and worst paths
report_clock_properties
report_checks -group_path_count 5 -format end
report_wns
report_tns
puts "check_constraints: [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"

if {$problems} {
  puts "check_constraints: FAIL, $problems problems"
  exit 1
}
puts "check_constraints: PASS"
