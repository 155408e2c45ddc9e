# Parasitics view

read_db $::env(VIEWS_ODB)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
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

# Extract a routed design, or estimate from the global routes when asked to
if {$routed > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
  write_spef $spef_file
} elseif {$::env(VIEWS_ESTIMATE)} {
  puts "views: WARNING the design is not routed, so $spef_file is an estimate from the global routes"
  source $::env(VIEWS_SET_RC)
  estimate_parasitics -global_routing -spef_file $spef_file
} else {
  puts "views: ERROR the design is not routed. Set VIEWS_ESTIMATE=1 for a SPEF estimated from the global routes"
  exit 1
}
