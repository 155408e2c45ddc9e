# Parasitics view

# Read the routed design from its DEF
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEWS_DEF)
set spef_file $::env(VIEWS_SPEF)

# Count the signal nets that carry routed wires
set block [ord::get_db_block]
set routed 0
set signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "views: $routed of $signal signal nets have routed wires"

# Give each via layer the kit's resistance
# The technology LEF gives the vias none, so extraction would take every via as 0 ohm, where sign-off takes
# the kit's values. They stand in the platform's setRC.tcl, in kohm.
set vias 0
set rc [open $::env(VIEWS_SET_RC)]
while {[gets $rc line] >= 0} {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $rc
puts "views: resistance of $vias via layers from [file tail $::env(VIEWS_SET_RC)]"

# Extract a routed design, or estimate from the placement when asked to
if {$routed > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
  write_spef $spef_file
} elseif {$::env(VIEWS_ESTIMATE)} {
  puts "views: WARNING the design is not routed, so $spef_file is an estimate from the placement"
  source $::env(VIEWS_SET_RC)
  estimate_parasitics -placement -spef_file $spef_file
} else {
  puts "views: ERROR the design is not routed. Set VIEWS_ESTIMATE=1 for a SPEF estimated from the placement"
  exit 1
}
