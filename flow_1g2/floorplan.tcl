# Floorplan geometry

set block [ord::get_db_block]
set core [$block getCoreArea]
set ::fp(core_lx) [ord::dbu_to_microns [$core xMin]]
set ::fp(core_ly) [ord::dbu_to_microns [$core yMin]]
set ::fp(core_ux) [ord::dbu_to_microns [$core xMax]]
set ::fp(core_uy) [ord::dbu_to_microns [$core yMax]]

# Band and channel widths
set ::fp(west_band) 30.0
set ::fp(channel) 40.0
set ::fp(unit_gap) 1.0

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

# Seal queue against the west edge, centred on the die
set ::fp(seal_x) $::fp(core_lx)
set ::fp(seal_y) [expr {($::fp(core_ly) + $::fp(core_uy) - $::fp(seal_h)) / 2.0}]
