# Constraints view of one mode

read_db $::env(VIEWS_ODB)
define_corners slow fast
foreach lib $::env(VIEWS_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(VIEWS_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_spef $::env(VIEWS_SPEF)

# Port budgets count from the register nearest the mean clock arrival at both corners, so the constraints are
# read after the parasitics and written with that register named.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEWS_SDC_OUT)
puts "views: wrote the constraints of [file tail $::env(VIEWS_SDC)]"
