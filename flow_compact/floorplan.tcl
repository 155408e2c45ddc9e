# Floorplan geometry

set block [ord::get_db_block]
set core [$block getCoreArea]
set ::fp(core_lx) [ord::dbu_to_microns [$core xMin]]
set ::fp(core_ly) [ord::dbu_to_microns [$core yMin]]
set ::fp(core_ux) [ord::dbu_to_microns [$core xMax]]
set ::fp(core_uy) [ord::dbu_to_microns [$core yMax]]

# Pick the arrangement
# Across the core, the side bands, the two channels and the gap between the
# units share 252.012 - 8 x 33.25 = 119.012 um. COMPACT_ARRANGEMENT
# selects one of the arrangements that were taken through placement and
# global route (block specification, Release 3.0), and D is the one chosen.
#   A  the plan's first sizing: 26 um west band, 33 um channels, 26 um east
#      band, the seal queue centred on the west edge, the east pins of each
#      group over its row or the centre band, as in release 1.3
#   B  a 22 um west band with the seal queue in its south-west corner, 33 um
#      channels, and a 30 um east band from the track count; the east pins
#      spread evenly over the edge in the same order
#   C  as B, with the 4 um taken from the east band given to the channels
#      (35 um), the east band back at 26 um
#   D  as C, with each row turned so that the banks' read data pins, and
#      with them the engines' read-XOR-write logic and parity registers, lie
#      at the die's north and south edges rather than at the centre band
#   E  as C, with each unit turned so that its read data pins face the part
#      of the east edge that holds its own parity port: the outer units
#      (ports 0 and 3) at the die's edges, the inner ones (1 and 2) at the
#      centre band
set ::fp(arrangement) [expr {[info exists ::env(COMPACT_ARRANGEMENT)] ? $::env(COMPACT_ARRANGEMENT) : "D"}]
switch $::fp(arrangement) {
  A { array set ::fp {west_band 26.0 channel 33.0 seal_place centre pin_spread rows read_pins centre} }
  B { array set ::fp {west_band 22.0 channel 33.0 seal_place south pin_spread even read_pins centre} }
  C { array set ::fp {west_band 22.0 channel 35.0 seal_place south pin_spread even read_pins centre} }
  D { array set ::fp {west_band 22.0 channel 35.0 seal_place south pin_spread even read_pins edges} }
  E { array set ::fp {west_band 22.0 channel 35.0 seal_place south pin_spread even read_pins ports} }
  default { utl::error FLW 900 "Unknown arrangement $::fp(arrangement)." }
}
set ::fp(unit_gap) 1.0

# Keep the east pins 8 um from the core's corners
# Wires to the outermost pins cross the banks' outer corners on M6 alone, which
# a 5 um clearance left a track over at the north-east bank (trial D2 of the
# study). COMPACT_PIN_CORNER sets another clearance, and COMPACT_CENTRE_DENSITY
# holds the centre band's cells below a percentage during global placement,
# for trials of the study.
set ::fp(pin_corner) [expr {[info exists ::env(COMPACT_PIN_CORNER)] ? $::env(COMPACT_PIN_CORNER) : 8.0}]
set ::fp(centre_density) [expr {[info exists ::env(COMPACT_CENTRE_DENSITY)] ? $::env(COMPACT_CENTRE_DENSITY) : "none"}]
set ::fp(channel_end) [expr {[info exists ::env(COMPACT_CHANNEL_END)] ? $::env(COMPACT_CHANNEL_END) : 0.0}]
set ::fp(channel_end_density) 35

# Macro halo, and the strip of lower density in front of each bank's pins
set ::fp(halo) 2.0
set ::fp(pin_strip) 6.0
set ::fp(pin_strip_density) 40

# Ends of the east band, where the parity buses of the outer rows turn into
# their pins, held to a lower density during global placement
set ::fp(east_end) 20.0
set ::fp(east_end_density) 50

# Macro sizes from their LEFs
set bank [[ord::get_db] findMaster fakeram7_256x256]
set ::fp(bank_w) [ord::dbu_to_microns [$bank getWidth]]
set ::fp(bank_h) [ord::dbu_to_microns [$bank getHeight]]
set seal [[ord::get_db] findMaster fakeram_256x64]
set ::fp(seal_w) [ord::dbu_to_microns [$seal getWidth]]
set ::fp(seal_h) [ord::dbu_to_microns [$seal getHeight]]

# Units of bank a, channel and bank b, two to a row
set ::fp(unit_w) [expr {2 * $::fp(bank_w) + $::fp(channel)}]
set ::fp(unit_x0) [expr {$::fp(core_lx) + $::fp(west_band)}]
set ::fp(unit_x1) [expr {$::fp(unit_x0) + $::fp(unit_w) + $::fp(unit_gap)}]
set ::fp(east_x) [expr {$::fp(unit_x1) + $::fp(unit_w)}]
set ::fp(south_uy) [expr {$::fp(core_ly) + $::fp(bank_h)}]
set ::fp(north_ly) [expr {$::fp(core_uy) - $::fp(bank_h)}]

# Seal queue against the west edge, centred on the die or in the south-west corner
set ::fp(seal_x) $::fp(core_lx)
if {$::fp(seal_place) eq "centre"} {
  set ::fp(seal_y) [expr {($::fp(core_ly) + $::fp(core_uy) - $::fp(seal_h)) / 2.0}]
} else {
  set ::fp(seal_y) $::fp(core_ly)
}
