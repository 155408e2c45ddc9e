# Power of every instance at one corner, with a sign-off run's activity and parasitics

# Load the layout with the corner's libraries and the run's extraction of that corner
# The run's TT library list is taken over with the corner's name in place of TT, and its macro views as they are.
suppress_message STA 1212
set run $::env(POWER_RUN)
set corner $::env(POWER_CORNER)
set script [open $run/power/power.tcl]
set text [read $script]
close $script
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs]} {
  error "no library list in $run/power/power.tcl"
}
namespace eval ::so {}
foreach lib $libs {
  set lib [string trim $lib \"]
  if {![string match */power/macro*.lib $lib]} {
    set lib [string map [list _TT_ _${corner}_] $lib]
  }
  if {![file exists $lib]} {
    error "no library $lib"
  }
  read_liberty $lib
}
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/$corner.spef] 1]
read_spef $run/parasitics/$corner.spef
sta::set_path_divider /

# Apply the run's port loads and switching activity
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
source $run/activity/activity.tcl

# Write each instance's power
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "power_corner: $corner written to $::env(POWER_TABLE)"
