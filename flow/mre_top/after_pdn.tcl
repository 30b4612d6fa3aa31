# mre_top blockages after the power grid

# Remove the M6 blockages that kept the grid's straps off the partitions, so that signals can
# cross the partitions on M6.
foreach blockage $::partition_blockages {
  odb::dbObstruction_destroy $blockage
}
puts "pdn: [llength $::partition_blockages] M6 blockages removed"
