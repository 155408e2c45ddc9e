# Timing model check

set top $::env(VIEWS_TOP)
define_corners ss ff
read_liberty -corner ss $::env(VIEWS_LIB_SS)
read_liberty -corner ff $::env(VIEWS_LIB_FF)

set failures 0
proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

# Link a parent that holds one instance of the block
set wrapper $::env(VIEWS_WORK)/views_parent.v
set file [open $wrapper w]
puts $file "module views_parent (input core_clk, input cfg_clk);\n  $top u_block (.core_clk(core_clk), .cfg_clk(cfg_clk));\nendmodule"
close $file
read_verilog $wrapper
link_design views_parent

# The models hold the clock tree's delay, so the clocks are propagated. With ideal clocks the timer takes that
# delay off every arc.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]

# Count the arcs of each kind
set edges [get_timing_edges -of_objects [get_cells u_block]]
if {[llength $edges] == 1} {
  set edges [lindex $edges 0]
}
set roles {}
set checked {}
foreach edge $edges {
  dict incr roles [$edge role]
  if {[$edge role] in {setup width}} {
    dict set checked [get_name [$edge to_pin]] 1
  }
}
puts "views: arcs of the model: [join [lmap {role count} $roles { list $role $count }] {, }]"

# List the inputs other than clocks without a setup check
set inputs [get_pins -filter "direction == input" u_block/*]
set unchecked {}
foreach pin $inputs {
  set name [get_name $pin]
  if {![dict exists $checked $name]} {
    lappend unchecked $name
  }
}
puts "views: [llength $inputs] inputs, [llength $unchecked] without a setup check: [join $unchecked { }]"

# Clock-to-output delay of every output at both corners
set outputs [get_pins -filter "direction == output" u_block/*]
set count [llength $outputs]
foreach scene {ss ff} {
  foreach side {max min} {
    set delay($scene,$side) {}
    foreach path [find_timing_paths -unconstrained -scene $scene -path_delay $side -through $outputs \
        -group_path_count $count -endpoint_path_count 1] {
      dict set delay($scene,$side) [get_name [get_property $path endpoint]] [expr {[$path data_arrival_time] * 1e12}]
    }
  }
}
set idle {}
foreach pin $outputs {
  set name [get_name $pin]
  if {![dict exists $delay(ss,max) $name]} {
    lappend idle $name
  }
}
puts "views: $count outputs, [llength $idle] without a clock-to-output arc: [join $idle { }]"
foreach side {max min} {
  set slower {}
  dict for {name slow} $delay(ss,$side) {
    if {![dict exists $delay(ff,$side) $name] || [dict get $delay(ff,$side) $name] >= $slow} {
      lappend slower $name
    }
  }
  set ss_values [dict values $delay(ss,$side)]
  set ff_values [dict values $delay(ff,$side)]
  set range [format "SS %.1f to %.1f ps, FF %.1f to %.1f ps" [tcl::mathfunc::min {*}$ss_values] \
    [tcl::mathfunc::max {*}$ss_values] [tcl::mathfunc::min {*}$ff_values] [tcl::mathfunc::max {*}$ff_values]]
  check [expr {[llength $slower] == 0 && [dict size $delay(ss,$side)] > 0}] \
    "every $side clock-to-output delay is shorter at FF than at SS ($range, [llength $slower] not)"
}

if {$failures > 0} {
  puts "views: $failures model checks failed"
  exit 1
}
puts "views: model checks passed"
