# Preparation for legalization

set block [ord::get_db_block]

# Drop the partial blockages
# Global placement has already kept the density low under them. The legalizer
# fails every fixed tap and endcap inside one (DPL-0004), so they go now.
set dropped 0
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
    incr dropped
  }
}
puts "Dropped $dropped partial placement blockages"

# Add the buffers that placement and repair left inside a region to its group
# A region is a fence, so the legalizer would push every other cell out of it,
# and the repair buffers of the region's own paths with them.
set joined 0
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach boundary [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if { [$inst getGroup] != "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] } {
        continue
      }
      set box [$inst getBBox]
      if { [$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
           [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax] } {
        $group addInst $inst
        incr joined
      }
    }
  }
}
puts "Added $joined cells to the groups of the regions they stand in"
