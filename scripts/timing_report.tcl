# Slack summary and the worst paths of a placed or routed database.
# Environment: ODB, SDC, optionally PATHS (default 10) and TREE (1 after the
# clock tree).

source [file join [file dirname [info script]] open_design.tcl]
# A database after the clock tree is timed with propagated clocks.
set ::clock_tree_built [expr {[info exists ::env(TREE)] ? $::env(TREE) : 0}]
read_sdc $::env(SDC)
estimate_parasitics -placement

set paths [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 10}]

# SUMMARY
# Setup binds at the slow corner and hold at the fast one.
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# WORST PATHS OF CLK_CORE
utl::teeStringBegin
report_checks -path_group clk_core -scenes slow -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end
set violations [regexp -all {VIOLATED} [utl::teeStringEnd]]
puts "clk_core endpoints violating setup at slow: $violations"
report_checks -path_group clk_core -scenes slow -group_path_count $paths -endpoint_path_count 1 -format end
report_checks -path_group clk_core -scenes slow -group_path_count $paths -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3

# OTHER GROUPS
foreach group {clk_evt clk_ring {path delay} asynchronous} {
  report_checks -path_group $group -scenes slow -group_path_count 3 -format end
}
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
