# Clock taps for the SRAMs and the cfg_clk delay

set block [ord::get_db_block]

# The SRAM clock arrives this far ahead of the registers that feed the SRAM,
# at the fast corner, so that the SRAMs' 50 ps of hold is met without buffers
set sram_lead 60.0
set tap_cell BUFx4_ASAP7_75t_L
set repeater_cell BUFx12f_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_L
set repeater_spacing 40.0
set repeater_delay 12.0

# Rising-edge clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 941 "No rising clock arrival at [get_full_name $pin]."
  }
  expr {($early + $late) / 2.0}
}

# Mean clock arrival over a list of pins
proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  expr {$sum / [llength $pins]}
}

# Centre of an instance, in microns
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay cfg_clk to the mean arrival of core_clk
# The two clocks reach the pins with their rising edges within 50 ps of each
# other, but the cfg_clk tree is far smaller. A chain of buffers at its root brings its
# registers to the core_clk registers, so that the paths between the domains
# need few hold buffers. The chain slows down more from FF to SS than the
# tree does, so it is cut where the two corners miss by about as much.
set core_sinks [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_register_clock"]
set cfg_sinks [get_pins -of_objects [all_registers -clock cfg_clk -edge_triggered] -filter "is_register_clock"]
set core_fast [mean_arrival $core_sinks fast]
set core_slow [mean_arrival $core_sinks slow]
set cfg_port_net [[$block findBTerm cfg_clk] getNet]
set cfg_xy [inst_centre [[lindex [$cfg_port_net getITerms] 0] getInst]]
set chain 0
while {[set cfg_fast [mean_arrival $cfg_sinks fast]] + [set cfg_slow [mean_arrival $cfg_sinks slow]] \
    < $core_fast + $core_slow - 10.0 && $chain < 24} {
  set buffer [insert_buffer -buffer_cell $delay_cell -net [$cfg_port_net getName] -location $cfg_xy \
    -buffer_name cfg_clk_delay -net_name cfg_clk_delay]
  set_dont_touch $buffer
  incr chain
  estimate_parasitics -placement
}
puts [format "cfg_clk delay: %d buffers, registers at %.1f ps (fast) and %.1f ps (slow), core_clk at %.1f and %.1f" \
  $chain $cfg_fast $cfg_slow $core_fast $core_slow]

# Collect the ungated nets of the core_clk tree, with the place and the fast
# arrival of each buffer's input on them
# The port's own net is left out, because lines from it would run along the
# north edge, where the wires to the north banks' corners already crowd.
set clock_taps {}
set nets {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  lappend nets [[[$iterm getInst] findITerm Y] getNet]
}
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lappend clock_taps [list $net [inst_centre $inst] \
        [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] fast]]
      lappend next [[$inst findITerm Y] getNet]
    }
  }
  set nets $next
}

# Hang each SRAM clock pin on the register tree
# A buffer at the tap drives the pin, and buffers in front of the pin then
# make up the rest of the delay.
set report [open $::env(REPORTS_DIR)/4_cts_sram_clock.rpt w]
puts $report [format "%-44s %5s %8s %8s %8s %8s %5s" sram feeders regs_ff sram_ff regs_ss sram_ss cells]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set clock_pin [get_pins $inst_name/$pin_name]
  set pin_box [[$inst findITerm $pin_name] getBBox]
  set pin_xy [list [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]

  # Find the registers that feed the SRAM's inputs
  set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
  set feeders {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_register_clock] && ![[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
      lappend feeders $pin
    }
  }
  if {[llength $feeders] == 0} {
    utl::error FLW 942 "No register feeds $inst_name."
  }
  set regs_fast [mean_arrival $feeders fast]
  set target [expr {$regs_fast - $sram_lead}]

  # Pick the tap whose arrival at the pin comes nearest the target from below
  # The tap buffer drives a line of repeaters to the pin, first along the
  # tap's row and then down the bank's edge in the channel. The estimate of
  # 12 ps a repeater is low, so most pins land later than the target. A truer
  # 20 ps picked taps further off, whose lines overflowed global routing.
  set box [$inst getBBox]
  set edge_x [expr {[lindex $pin_xy 0] > [ord::dbu_to_microns [$box xMin]] + 1.0 ? \
    [lindex $pin_xy 0] + 2.0 : [lindex $pin_xy 0] - 2.0}]
  set tap ""
  set tap_estimate -1e9
  set first ""
  set first_estimate 1e9
  foreach candidate $clock_taps {
    lassign $candidate net xy arrival
    set distance [expr {abs([lindex $xy 0] - $edge_x) + abs([lindex $xy 1] - [lindex $pin_xy 1])}]
    set estimate [expr {$arrival + $repeater_delay * (1 + ceil($distance / $repeater_spacing))}]
    if {$estimate <= $target && $estimate > $tap_estimate} {
      set tap $candidate
      set tap_estimate $estimate
    }
    if {$estimate < $first_estimate} {
      set first $candidate
      set first_estimate $estimate
    }
  }
  if {$tap eq ""} {
    set tap $first
  }
  lassign $tap net tap_xy arrival

  # Lay the repeaters out along the way, tap end first
  lassign $tap_xy tap_x tap_y
  set pin_y [lindex $pin_xy 1]
  set across [expr {abs($edge_x - $tap_x)}]
  set down [expr {abs($pin_y - $tap_y)}]
  set steps [expr {max(1, int(ceil(($across + $down) / $repeater_spacing)))}]
  set places [list $tap_xy]
  for {set step 1} {$step < $steps} {incr step} {
    set along [expr {($across + $down) * $step / $steps}]
    if {$along <= $across} {
      lappend places [list [expr {$tap_x + ($edge_x > $tap_x ? $along : -$along)}] $tap_y]
    } else {
      set rest [expr {$along - $across}]
      lappend places [list $edge_x [expr {$tap_y + ($pin_y > $tap_y ? $rest : -$rest)}]]
    }
  }

  # Connect the pin to the tap through the line
  [$inst findITerm $pin_name] connect $net
  set name [string map {. _ [ _ ] _ \\ {}} $inst_name]
  # A small cell at the tap keeps the load on the tree light
  set cells 0
  foreach place $places {
    set cell [expr {$cells == 0 ? $tap_cell : $repeater_cell}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $clock_pin] -location $place \
      -buffer_name ${name}_clk_tap -net_name ${name}_clk_tap]
    set_dont_touch $buffer
    incr cells
  }
  estimate_parasitics -placement
  puts [format "%s: tap %s at %.1f ps, %.0f um from the pin through %d repeaters, %.1f ps at the pin, target %.1f ps" \
    $inst_name [$net getName] $arrival [expr {$across + $down}] $cells [clock_arrival $clock_pin fast] $target]

  # Add delay at the pin where the line comes early
  while {[clock_arrival $clock_pin fast] < $target - 5.0 && $cells < 12} {
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [list $clock_pin] -location [lindex $places end] \
      -buffer_name ${name}_clk_delay -net_name ${name}_clk_delay]
    set_dont_touch $buffer
    incr cells
    estimate_parasitics -placement
  }
  puts $report [format "%-44s %5d %8.1f %8.1f %8.1f %8.1f %5d" $inst_name [llength $feeders] $regs_fast \
    [clock_arrival $clock_pin fast] [mean_arrival $feeders slow] [clock_arrival $clock_pin slow] $cells]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/4_cts_sram_clock.rpt]
