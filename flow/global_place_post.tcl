# SCAN CHAINS
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# SUPPLIES OF NEW CELLS
# The port buffers that placement inserts come without supply connections.
global_connect

# CHANNEL CAPS
# The density caps on the channels only steer global placement. They go now,
# because the legalizer treats a capped area as closed and would search for
# room for every cell in the channels.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
