# Bad input for scripts/clock_report.tcl: the func constraints with a
# clock-path slew limit of 10 ps, far below any slew of the tree, so the report
# must fail and list the clock pins over it. Read from the repository's root.
source constraints/lyrebird_func.sdc
set_max_transition -clock_path 0.010 [all_clocks]
