# Macro placement

source [file join [file dirname [info script]] floorplan.tcl]

# Collect the accumulator banks by engine and slot
set banks {}
set engines {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64"} {
    set seal_inst $name
    continue
  }
  if {$master ne "fakeram7_256x256"} {
    continue
  }
  if {![regexp {engine\D*(\d+)} $name -> engine] ||
      ![regexp {bank(\d*)_([ab])\M} $name -> slot side]} {
    utl::error FLW 901 "Cannot tell engine and bank of $name."
  }
  if {$slot eq ""} {
    set slot 0
  }
  lappend banks [list $name $engine $slot $side]
  if {$engine ni $engines} {
    lappend engines $engine
  }
}
set engine_count [llength $engines]
if {[llength $banks] != 8} {
  utl::error FLW 902 "Expected 8 accumulator banks, found [llength $banks]."
}

# Place each parity slot's pair as one unit
# Slot j sits in column j mod 2 of the south row (j < 2) or the north row.
# Bank a is mirrored so that both banks face the channel between them. Each
# row is flipped so that the read data pins, and with them the parity
# registers, lie next to the centre band (read_pins centre), next to the
# die's edge (read_pins edges), or toward the unit's own parity port on the
# east edge (read_pins ports).
foreach bank $banks {
  lassign $bank name engine slot side
  set parity_slot [expr {$engine + $slot * $engine_count}]
  set column [expr {$parity_slot % 2}]
  set north [expr {$parity_slot >= 2}]
  set x $::fp(unit_x$column)
  if {$side eq "b"} {
    set x [expr {$x + $::fp(bank_w) + $::fp(channel)}]
  }
  # A bank's read data pins lie at the bottom of its pin edge in R0
  switch $::fp(read_pins) {
    centre { set at_centre 1 }
    edges { set at_centre 0 }
    ports { set at_centre [expr {$parity_slot in {1 2}}] }
  }
  set read_low [expr {$north == $at_centre}]
  if {$north} {
    set y $::fp(north_ly)
  } else {
    set y $::fp(core_ly)
  }
  if {$read_low} {
    set orient [expr {$side eq "a" ? "MY" : "R0"}]
  } else {
    set orient [expr {$side eq "a" ? "R180" : "MX"}]
  }
  puts "Macro $name: slot $parity_slot bank $side at ($x, $y) $orient"
  place_macro -macro_name $name -location [list $x $y] -orientation $orient

  # Thin out the cells in front of the bank's pins
  # Placement packed the engine's logic within a few microns of bank b's
  # pins, where the 522 pin wires need the routing.
  set box [[$block findInst $name] getBBox]
  set low [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  if {$side eq "a"} {
    set edge [expr {[ord::dbu_to_microns [$box xMax]] + $::fp(halo)}]
    set far [expr {$edge + $::fp(pin_strip)}]
  } else {
    set far [expr {[ord::dbu_to_microns [$box xMin]] - $::fp(halo)}]
    set edge [expr {$far - $::fp(pin_strip)}]
  }
  create_blockage -region [list $edge $low $far $high] -max_density $::fp(pin_strip_density)
}

# Thin out both ends of the east band
# m_par0_ and m_par3_ take the south and north ends of the east edge, so the
# wires of both parity buses of a row turn into their pins there, and global
# placement keeps the cells there sparser (release 2.0 ran out of M2 to M6
# at the north end without it).
set east_lx [expr {$::fp(east_x) + $::fp(halo)}]
create_blockage -region [list $east_lx $::fp(core_ly) $::fp(core_ux) [expr {$::fp(core_ly) + $::fp(east_end)}]] \
  -max_density $::fp(east_end_density)
create_blockage -region [list $east_lx [expr {$::fp(core_uy) - $::fp(east_end)}] $::fp(core_ux) $::fp(core_uy)] \
  -max_density $::fp(east_end_density)

# Thin out the channels' ends at the die's edges, where the trial asks
if {$::fp(channel_end) > 0.0} {
  foreach column {0 1} {
    set lx [expr {$::fp(unit_x$column) + $::fp(bank_w) + $::fp(halo)}]
    set ux [expr {$lx + $::fp(channel) - 2 * $::fp(halo)}]
    create_blockage -region [list $lx $::fp(core_ly) $ux [expr {$::fp(core_ly) + $::fp(channel_end)}]] \
      -max_density $::fp(channel_end_density)
    create_blockage -region [list $lx [expr {$::fp(core_uy) - $::fp(channel_end)}] $ux $::fp(core_uy)] \
      -max_density $::fp(channel_end_density)
  }
}

# Hold the centre band's cells below a density, where the arrangement asks
if {$::fp(centre_density) ne "none"} {
  create_blockage -region [list $::fp(unit_x0) [expr {$::fp(south_uy) + $::fp(halo)}] $::fp(east_x) \
    [expr {$::fp(north_ly) - $::fp(halo)}]] -max_density $::fp(centre_density)
}

# Place the seal queue with its pins facing east
if {![info exists seal_inst]} {
  utl::error FLW 903 "No seal queue macro found."
}
puts "Macro $seal_inst: seal queue at ($::fp(seal_x), $::fp(seal_y)) MY"
place_macro -macro_name $seal_inst -location [list $::fp(seal_x) $::fp(seal_y)] -orientation MY

# Fix every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
