# Netlist view

read_db $::env(VIEWS_ODB)

# Leave out the masters without signal pins (taps, fillers, decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal
      }
    }
    if {$signal == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "views: leaving out [llength $physical] masters without signal pins"

write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
puts "views: wrote the netlist of [[ord::get_db_block] getName]"
