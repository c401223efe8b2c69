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

# CAPACITANCE
# Each net's load at slow and its driver's limit (fF), so that the edit
# leaves a net near its limit alone. Limits come from the slow views'
# max_capacitance, or the library's default.
set limits {}
set views [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib]
foreach view $views {
  set file [open $view]
  set scale ""
  set default ""
  set cell ""
  set pin ""
  while { [gets $file line] >= 0 } {
    if { [regexp {capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)} $line -> unit] } {
      set scale [expr {$unit eq "pf" ? 1000.0 : 1.0}]
    } elseif { [regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] } {
      set default $value
    } elseif { [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell] } {
      set pin ""
      dict set limits $cell "" $default
    } elseif { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] } {
    } elseif { [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] && $cell ne "" && $pin ne "" } {
      dict set limits $cell $pin $value
    }
  }
  close $file
  if { $scale eq "" } { error "eco timing: no capacitive_load_unit in $view" }
  dict for {cell pins} $limits {
    if { [dict exists $pins scale] } { continue }
    dict set limits $cell scale $scale
  }
}
set scene [sta::find_scene slow]
set out [open $::env(CAPACITANCE_OUT) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $limits $master] } { continue }
  set pins [dict get $limits $master]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } { continue }
    set name [[$iterm getMTerm] getName]
    set limit [expr {[dict exists $pins $name] ? [dict get $pins $name] : [dict get $pins ""]}]
    if { $limit eq "" } { continue }
    set sta_net [get_nets -quiet [$net getName]]
    if { $sta_net eq "" } { continue }
    puts $out [format "%s %.2f %.2f" [string map {\\ {}} [$net getName]] \
      [expr {[$sta_net capacitance $scene max] * 1e15}] [expr {$limit * [dict get $pins scale]}]]
  }
}
close $out
puts "eco timing: capacitance written to $::env(CAPACITANCE_OUT)"
