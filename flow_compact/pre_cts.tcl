# Clock tree preparation

# Estimate clock wires with the resistance and capacitance of M5
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, far from
# the registers that talk to them. post_cts.tcl hangs each pin on the
# register tree once that is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$net eq "NULL" || $pin eq "" || ![get_property $pin is_clock]} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "Clock pins taken off the tree: [llength $::sram_clock_pins]"
