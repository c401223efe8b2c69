# Metal2 carries the cells' pin access and crowds first, so it is derated most.
# Above Metal3 a derating of 0.15 left ten gcells of overflow in the north
# channel's filter (run t1 with timing-driven placement), and 0.1 clears them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The repair at global routing gets at most GLOBAL_ROUTE_REPAIR_PASSES passes
# over its endpoints. In run c it reached -0.763 ns by iteration 1,010 (about
# ten minutes) and then held at -0.753 ns for 3,700 iterations and 35 minutes
# on one reciprocal product path that buffering and sizing do not shorten. The
# cap does not bound the iterations within a pass: run d's repair took 2,300
# of them and 25 minutes and ended on its own at -0.219 ns.
if {[info exists ::env(GLOBAL_ROUTE_REPAIR_PASSES)] && [info procs ::orfs_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::orfs_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::orfs_repair_timing_helper -max_passes $::env(GLOBAL_ROUTE_REPAIR_PASSES) {*}$args
    }
}
