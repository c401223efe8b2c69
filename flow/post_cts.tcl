# TIMING AFTER THE TREE
# Port budgets count from the tree's mean arrival, so the SDC is read again now
# that the tree exists, and timing is repaired against it.
set ::clock_tree_built 1
source $::env(LYREBIRD_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
