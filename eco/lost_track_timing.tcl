# LOST-TRACK ECO TIMING
# Arrival time, slack and driver place of every signal net of the base
# revision's final database, for eco/lost_track_plan.py to choose its sources
# by. Slow corner, func mode, propagated clocks, global-route parasitics.

source $::env(PROJECT_DIR)/scripts/open_design.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# global_route skips nets that have detailed wires, which would then read no
# wire parasitics at all, so every net's wires and guides are cleared first.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_SPACER" } { continue }
  odb::dbInst_destroy $inst
}
source $::env(PROJECT_DIR)/flow/route_layers.tcl
foreach net [$block getNets] {
  if { [$net isSpecial] } { continue }
  $net clearGuides
  set wire [$net getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
}
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

# ARRIVALS
# Names are written as the netlist has them, without the database's escapes.
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } { continue }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if { $pin eq "" } { continue }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set slack [get_property $pin slack_max]
    if { ![string is double -strict $rise] || ![string is double -strict $fall] } { continue }
    set box [$inst getBBox]
    puts $out [format "%s %.3f %s %.1f %.1f" [string map {\\ {}} [$net getName]] [expr {max($rise, $fall)}] \
      [expr {[string is double -strict $slack] ? [format %.3f $slack] : "inf"}] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
close $out
puts "eco timing: arrivals written to $::env(OUT)"
