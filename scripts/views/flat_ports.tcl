# Port timing of the flat block

set top $::env(VIEWS_TOP)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $top
read_spef $::env(VIEWS_SPEF)

# Read the constraints as the timing models were written from them
# The port budgets are replaced below, and OpenSTA cannot unset an input delay with a reference pin, so the
# constraints are read before the clocks are propagated, which gives the budgets no reference pin.
set ::sdc_scan_en_free 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Time without the derates when asked to, to see which arcs of a model carry them
if {[info exists ::env(VIEWS_FLAT_UNDERATED)] && $::env(VIEWS_FLAT_UNDERATED)} {
  unset_timing_derate
  puts "views: the derates of the constraints are taken off"
}

# Take off what a model leaves to the parent: clock uncertainty and the port budgets
# The resets keep their hold false path, but their max_delay is taken off, because a model times them as a
# setup check at the synchronizer, counted from the clock pin like any other input.
foreach launch [all_clocks] {
  set_clock_uncertainty -setup 0 $launch
  set_clock_uncertainty -hold 0 $launch
  foreach capture [all_clocks] {
    set_clock_uncertainty -from $launch -to $capture -setup 0
    set_clock_uncertainty -from $launch -to $capture -hold 0
  }
}
set resets [get_ports {core_rst_n cfg_rst_n}]
unset_path_exceptions -setup -from $resets
set clock_ports [get_ports {core_clk cfg_clk}]
set inputs {}
foreach port [all_inputs] {
  if {$port ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
unset_input_delay $inputs
unset_output_delay $outputs

set out [open $::env(VIEWS_FLAT_TSV) w]
puts $out "port\tclock\tkind\tedge\tps"

# Setup and hold requirement of every input against each clock that captures it
# The requirement counts from the clock edge at the pin, as the arcs of a model do. Each search from one port
# costs a fixed time, so the ports that a clock captures are found first in one search of all of them.
foreach clock {core_clk cfg_clk} {
  set_input_delay 0 -clock $clock $inputs
  set capture [get_clocks $clock]
  set captured {}
  foreach end [find_timing_paths -from $inputs -to $capture -path_delay min_max -group_path_count 1000000 \
      -endpoint_path_count 1] {
    if {[$end is_check]} {
      dict set captured [get_full_name [[[$end path] start_path] pin]] 1
    }
  }
  set found 0
  foreach name [dict keys $captured] {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -path_delay min_max -${edge}_from [get_ports $name] -to $capture] {
        if {![$end is_check]} {
          continue
        }
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set kind [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
        set value [expr {($kind eq "setup" ? $arrival - $latency : $latency - $arrival) + [$end margin]}]
        puts $out "$name\t$clock\t$kind\t$edge\t[format %.3f [expr {$value * 1e12}]]"
        incr found
      }
    }
  }
  puts "views: $clock captures [dict size $captured] inputs, setup and hold of $found input edges"
  unset_input_delay $inputs
}
# Clock-to-output delay of every output, each clock alone
# A model's setup and hold arcs carry the block's derates and its delay arcs carry none, as the parent derates
# the delay of the block like that of any cell, so the delays are timed without the derates.
unset_timing_derate
foreach clock {core_clk cfg_clk} {
  set_output_delay 0 -clock $clock $outputs
  foreach edge {rise fall} {
    foreach {kind side} {late max early min} {
      set found 0
      foreach end [find_timing_paths -path_delay $side -${edge}_to $outputs -from [get_clocks $clock] \
          -group_path_count [llength $outputs] -endpoint_path_count 1] {
        set port [get_full_name [[$end path] pin]]
        puts $out "$port\t$clock\t$kind\t$edge\t[format %.3f [expr {[$end data_arrival_time] * 1e12}]]"
        incr found
      }
      puts "views: $clock $kind $edge delay of $found outputs"
    }
  }
  unset_output_delay $outputs
}

close $out
puts "views: wrote [file tail $::env(VIEWS_FLAT_TSV)]"
