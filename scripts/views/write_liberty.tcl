# Timing model of one corner

read_db $::env(VIEWS_ODB)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEWS_SPEF)

# Functional constraints, without the port drivers that the parent replaces
# scan_en is left free, so that the model also carries its checks for shift mode. Every other arc is the same
# as with scan_en held at 0.
set ::clock_tree_built 1
set ::sdc_scan_en_free 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Write the model
set corner $::env(VIEWS_CORNER)
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS_LIB)
puts "views: wrote the $corner model of $design"
