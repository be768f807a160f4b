# Release partial placement blockages

# Remove the density limits that steered global placement. The detailed placer's
# row check counts the tap and edge cells under them as misplaced.
set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "release_blockages: $released partial blockages removed"
