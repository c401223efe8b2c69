# SCAN CHAINS
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# SUPPLIES OF NEW CELLS
# The port buffers that placement inserts come without supply connections.
global_connect
