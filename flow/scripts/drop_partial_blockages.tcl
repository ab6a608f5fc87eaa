# Partial blockages off before legalization

# Global placement has already kept the density low under them. The legalizer
# fails every fixed tap and endcap inside one (DPL-0004), so they go now.
set block [ord::get_db_block]
set dropped 0
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
    incr dropped
  }
}
puts "Dropped $dropped partial placement blockages"
