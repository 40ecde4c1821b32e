# Channels opened after placement

# Remove the channels' blockages ahead of the clock tree
# They serve placement only. The clock trunk runs down channel 3-4,
# repair may put a repeater on a net running down a channel, and fill
# must reach the channels like every other row, to avoid bare tap cells
# between partitions.
set block [ord::get_db_block]
set opened 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr opened
}
puts "channels: $opened placement blockages removed"

source $::env(COMMON_DIR)/pre_cts.tcl
