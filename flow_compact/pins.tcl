# Pin placement

source [file join [file dirname [info script]] floorplan.tcl]

set die [$block getDieArea]
set ::fp(die_ux) [ord::dbu_to_microns [$die xMax]]
set ::fp(die_uy) [ord::dbu_to_microns [$die yMax]]

# Spread a list of ports evenly over one span of an edge
proc place_ports {ports edge layer low high} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($high - $low) / $count}]
  set position [expr {$low + $step / 2.0}]
  foreach port $ports {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::fp(die_ux) $position] }
      north { set location [list $position $::fp(die_uy)] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# List the ports that match a pattern, in bit order
proc ports_of {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# East edge, south to north
# The parity ports of each row run beside that row, data and seal records
# beside the centre band. The corners stay clear, because the wires along
# the banks' edges already crowd there.
set engine_ports {}
foreach port [ports_of m_par*_valid] {
  regexp {m_par(\d+)_} $port -> engine
  lappend engine_ports [ports_of m_par${engine}_*]
}
set south_ports [concat {*}[lrange $engine_ports 0 1]]
set north_ports [concat {*}[lrange $engine_ports 2 end]]
set centre_ports [concat [ports_of m_data_*] [ports_of m_credit_enable] [ports_of m_seal_*]]
set corner $::fp(pin_corner)
if {$::fp(pin_spread) eq "rows"} {
  place_ports $south_ports east M4 [expr {$::fp(core_ly) + $corner}] $::fp(south_uy)
  place_ports $centre_ports east M4 $::fp(south_uy) $::fp(north_ly)
  place_ports $north_ports east M4 $::fp(north_ly) [expr {$::fp(core_uy) - $corner}]
} else {
  # Even spread: every east pin gets the same pitch, so the data and seal
  # ports, which the centre band could only give 1.5 M4 tracks each, spill
  # into the rows and each parity group keeps most of its row's span
  place_ports [concat $south_ports $centre_ports $north_ports] east M4 \
    [expr {$::fp(core_ly) + $corner}] [expr {$::fp(core_uy) - $corner}]
}

# West edge, clear of the seal queue
set ingest_ports [ports_of s_axis_*]
set seal_low [expr {$::fp(seal_y) - $::fp(halo)}]
set seal_high [expr {$::fp(seal_y) + $::fp(seal_h) + $::fp(halo)}]
if {$::fp(seal_place) eq "centre"} {
  set half [expr {[llength $ingest_ports] / 2}]
  place_ports [lrange $ingest_ports 0 [expr {$half - 1}]] west M4 $::fp(core_ly) $seal_low
  place_ports [lrange $ingest_ports $half end] west M4 $seal_high $::fp(core_uy)
} else {
  place_ports $ingest_ports west M4 $seal_high $::fp(core_uy)
}

# North edge: AXI4-Lite over the west band, clocks, resets and scan over
# the first channel
set channel_lx [expr {$::fp(unit_x0) + $::fp(bank_w)}]
place_ports [ports_of s_axil_*] north M5 $::fp(core_lx) $::fp(unit_x0)
set control_ports [concat [ports_of scan_in*] {cfg_clk cfg_rst_n scan_en core_clk core_rst_n} \
  [ports_of scan_out*]]
place_ports $control_ports north M5 $channel_lx [expr {$channel_lx + $::fp(channel)}]

# Report ports left over
set missing 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "Port [$bterm getName] has no place"
    incr missing
  }
}
if {$missing > 0} {
  utl::error FLW 904 "$missing ports were not placed."
}
