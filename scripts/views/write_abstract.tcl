# Abstract view

read_db $::env(VIEWS_ODB)

# Block M1 to M7 over the whole outline, so that the parent routes over the block on M8 and M9 only
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
puts "views: wrote the abstract of [[ord::get_db_block] getName]"
