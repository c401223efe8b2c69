# REPAIR AFTER DETAILED ROUTING
# Runs in the flow's environment (make run RUN_SCRIPT=...). The repair after
# the tree can only estimate wires, so slew, capacitance, setup and hold are
# repaired again here against the extracted layout. Only the nets whose pins
# changed lose their wires and are routed again. ECO_STOP=repair writes
# 5_4_eco_repaired.odb after the repair and stops, to judge settings.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

proc eco_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } { return $::env($name) }
  return $default
}

set ::eco_summary [open $::env(REPORTS_DIR)/5_4_eco.txt w]
proc eco_note { text } {
  puts $text
  puts $::eco_summary $text
  flush $::eco_summary
}

# Port budgets count from the tree's mean arrival (see the POST_CTS hook).
set ::clock_tree_built 1
source $::env(LYREBIRD_SDC)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The slow corner takes the extraction's RC raised and the fast corner takes
# it lowered, as the sign-off corners are defined (maximum and minimum RC).
proc eco_extract { tag } {
  # Nets that the repair changes are estimated from placement; every other
  # net keeps the extracted values read below.
  estimate_parasitics -placement
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco_$tag.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    set factor [eco_env ECO_RC_[string toupper $corner] 1.0]
    set scaled $::env(RESULTS_DIR)/5_4_eco_${tag}_$corner.spef
    exec python3 $::env(PROJECT_DIR)/flow/scale_spef.py $spef $scaled $factor
    read_spef -corner $corner $scaled
    file delete $scaled
  }
  file delete $spef
}

proc eco_figures { tag } {
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    set tns [sta::total_negative_slack -corner $corner -max]
    eco_note [format "%-8s %-5s setup WNS %8.3f ns  TNS %10.1f ns  hold WNS %7.3f ns" \
      $tag $corner $setup $tns $hold]
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  eco_note [format "%-8s pins over slew %d, over capacitance %d" $tag $slew $cap]
}

# Register clock pins whose slew at the slow corner is over the bar that the
# tree is held to at the typical one; listed so that a leaf can be split.
proc eco_clock_slews { tag bar } {
  set over {}
  foreach pin [get_pins */CLK] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if { $slew > $bar } {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  eco_note "$tag: [llength $over] register clock pins over [format %.3f $bar] ns at slow"
  foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
    eco_note [format "  %-70s %.3f" {*}$item]
  }
}

eco_extract before
eco_figures before

# Remember each instance's master and place, and each net's pins, so that the
# nets that the repair touches can be found afterwards.
set block [ord::get_db_block]
array set before_inst {}
foreach inst [$block getInsts] {
  set before_inst([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [join [lsort $pins] " "]
}
array set before_net {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } { continue }
  set before_net([$net getName]) [net_signature $net]
}

remove_fillers

# Clock edges first, since the repair below times against them.
source $::env(PROJECT_DIR)/flow/eco_clock.tcl
for { set round 0 } { $round < 3 } { incr round } {
  if { ![eco_balance_sram_clocks] } { break }
}
eco_split_slow_sinks [eco_env ECO_CLOCK_SLEW 0.14]
eco_figures clock

set design_args [list -slew_margin [eco_env ECO_SLEW_MARGIN 20] -cap_margin [eco_env ECO_CAP_MARGIN 20]]
if { [eco_env ECO_MAX_WIRE 0] > 0 } {
  lappend design_args -max_wire_length [eco_env ECO_MAX_WIRE 0]
}
log_cmd repair_design {*}$design_args -verbose
eco_figures design

log_cmd repair_timing -setup -setup_margin 0 -max_iterations [eco_env ECO_SETUP_ITERATIONS 3000] -verbose
eco_figures setup

log_cmd repair_timing -hold -hold_margin [eco_env ECO_HOLD_MARGIN 0.05] -verbose
eco_figures hold

if { [eco_env ECO_STOP ""] eq "repair" } {
  eco_clock_slews repaired [eco_env ECO_CLOCK_SLEW 0.14]
  close $::eco_summary
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
  exit
}

# Legalize with the untouched cells locked, so that only new and changed
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists before_inst($name)] } { continue }
  if { [$inst getPlacementStatus] ne "PLACED" } { continue }
  if { [lindex $before_inst($name) 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, or whose cells moved or changed master, lose their
# wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { [info exists before_inst($name)] && $before_inst($name) eq $now } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      set touched_net([$net getName]) $net
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } { continue }
  set name [$net getName]
  if { ![info exists before_net($name)] || $before_net($name) ne [net_signature $net] } {
    set touched_net($name) $net
  }
}
# The first route reached the off-grid pins of the macros and ports with
# short diagonal jogs, which the router cannot read back (DRT-1010, fatal in
# run e5), so every net on such a pin is routed again too.
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } { continue }
  set offgrid [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } { set offgrid 1 }
  }
  if { $offgrid } {
    set touched_net([$net getName]) $net
  }
}
set destroyed 0
foreach name [array names touched_net] {
  set wire [$touched_net($name) getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
eco_note "eco: [llength [array names touched_net]] nets touched, $destroyed wires taken out"
global_connect

# The incremental global router stops on this database (GRT-0703, no segment
# at a pin). The full one routes only the nets without wires, and detailed
# routing keeps the wires that are left.
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# The database keeps the first route's guides for every net, and with them
# the router took up every net again (runs e4 to e6). Only the nets routed
# again keep guides.
set cleared 0
foreach net [$block getNets] {
  if { ![info exists touched_net([$net getName])] && [llength [$net getGuides]] } {
    $net clearGuides
    incr cleared
  }
}
eco_note "eco: guides cleared on $cleared nets that keep their wires"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd detailed_route {*}$route_args
set rounds 0
while { [check_antennas] && $rounds < [eco_env MAX_REPAIR_ANTENNAS_ITER_DRT 3] } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets after the repair."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract after
eco_figures after
eco_clock_slews after [eco_env ECO_CLOCK_SLEW 0.14]
close $::eco_summary
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
