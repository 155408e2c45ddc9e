# Blockages before legalization

# The partial blockages in front of the bank pins only steer global
# placement. Legalization counts the taps beneath them as faults, so they are
# removed here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
