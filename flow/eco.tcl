# REPAIR AFTER DETAILED ROUTING
# POST_DETAIL_ROUTE hook, in the routing session. The repairs before routing
# can only estimate wires, so slew, capacitance, setup and hold are repaired
# again against the extracted layout, and the router then routes the changed
# nets in the same session. A new session cannot take the routing up again:
# it reads the first route's patches at pins as wires of their own and
# counted 269,000 violations at 30 % of its first pass (runs e8 and e9,
# runs/eco-1.rst).

proc eco_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } { return $::env($name) }
  return $default
}

set ::eco_summary [open $::env(REPORTS_DIR)/5_2_eco.txt w]
proc eco_note { text } {
  puts $text
  puts $::eco_summary $text
  flush $::eco_summary
}

# The routed database before the repair is kept for comparison.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

# Port budgets count from the tree's mean arrival (see the POST_CTS hook).
set ::clock_tree_built 1
source $::env(LYREBIRD_SDC)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The slow corner takes the extraction's RC raised and the fast corner takes
# it lowered, as the sign-off corners are defined (maximum and minimum RC).
# Nets that the repair changes are estimated from placement; every other net
# keeps its extracted values.
# extract_parasitics drops the router's patches from the database it runs on,
# which left run e with 19,500 Min_Area misses, so the layout is extracted
# from a written copy in a session of its own.
# The scaled files stay until the next extraction, so that the clock balance
# can load them again after its edits.
set ::eco_spefs {}
proc eco_extract { tag odb } {
  set spef $::env(RESULTS_DIR)/5_2_eco_$tag.spef
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec [eco_env OPENROAD_EXE openroad] -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    $::env(PROJECT_DIR)/flow/extract_spef.tcl > $::env(LOG_DIR)/5_2_eco_extract_$tag.log 2>@1
  eco_drop_spefs
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    set factor [eco_env ECO_RC_[string toupper $corner] 1.0]
    set scaled $::env(RESULTS_DIR)/5_2_eco_${tag}_$corner.spef
    exec python3 $::env(PROJECT_DIR)/flow/scale_spef.py $spef $scaled $factor
    read_spef -corner $corner $scaled
    dict set ::eco_spefs $corner $scaled
  }
  file delete $spef
}

# read_spef drops the estimates of nets that the extraction does not know,
# those made since, so each net driven by a cell without extracted values is
# estimated again. A net that only gained or lost pins keeps its extracted
# wire.
proc eco_reload {} {
  estimate_parasitics -placement
  dict for {corner scaled} $::eco_spefs {
    read_spef -corner $corner $scaled
  }
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set log [utl::redirectStringEnd]
  foreach line [split $log "\n"] {
    if { [string match "Found * partially unannotated *" $line] } { break }
    if { [regexp {^ (\S+/\S+)$} $line -> driver] } {
      est::estimate_parasitic_net [get_nets -of_objects [get_pins $driver]]
    }
  }
}

proc eco_drop_spefs {} {
  file delete {*}[dict values $::eco_spefs]
  set ::eco_spefs {}
}

proc eco_extract_current { tag } {
  set odb $::env(RESULTS_DIR)/5_2_eco_$tag.odb
  write_db $odb
  eco_extract $tag $odb
  file delete $odb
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

# Register clock pins over the bar at slow, listed so that a leaf can be
# split.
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

eco_extract before $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
eco_figures before

set block [ord::get_db_block]

# The incremental global router stopped on a heap underflow (GRT-0183) in
# run e9 while it took the clock nets' non-default rules off to ease
# congestion, so they are taken off first. Existing clock wires keep their
# drawn widths.
set ndr_nets 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
eco_note "eco: non-default rule taken off $ndr_nets nets"

# The global router follows the edits, so that the changed nets get guides.
# Buffer removal is left out: a net that loses a buffer takes pins that its
# old route does not reach (GRT-0703 in runs e3 and e9).
# The routing session has erased PRE_GLOBAL_ROUTE_TCL, a global-route variable.
source $::env(PROJECT_DIR)/flow/route_layers.tcl
source $::env(PROJECT_DIR)/flow/eco_clock.tcl
source $::env(PROJECT_DIR)/flow/eco_macro_outputs.tcl

proc eco_round { round } {
  set block [ord::get_db_block]
  array set before_inst {}
  foreach inst [$block getInsts] {
    set before_inst([$inst getName]) [[$inst getMaster] getName]
  }
  log_cmd global_route -start_incremental

  # Clock leaves, SRAM outputs and clock balance
  if { $round == 1 } {
    eco_split_slow_sinks [eco_env ECO_CLOCK_SLEW 0.14]
    eco_buffer_macro_outputs [eco_env ECO_MACRO_OUTPUT_DISTANCE 150] [eco_env ECO_MACRO_OUTPUT_BUFFER sg13g2_buf_4]
    if { [eco_env ECO_CLOCK_BALANCE 0] } {
      eco_balance_clock [eco_env ECO_CLOCK_BALANCE_TOLERANCE 0.010] eco_reload
    }
    eco_figures clock
  }

  log_cmd repair_design -slew_margin [eco_env ECO_SLEW_MARGIN 20] -cap_margin [eco_env ECO_CAP_MARGIN 20] -verbose
  eco_figures design$round

  # Nets that the repair changes are routed after it, and lose a little on
  # their estimates, so the first round aims above zero.
  set margin [lindex [eco_env ECO_SETUP_MARGINS "0.15 0.05"] [expr {$round - 1}]]
  if { $margin eq "" } { set margin 0 }
  log_cmd repair_timing -setup -skip_buffer_removal -setup_margin $margin \
    -max_iterations [eco_env ECO_SETUP_ITERATIONS 3000] -verbose
  eco_figures setup$round

  log_cmd repair_timing -hold -hold_margin [eco_env ECO_HOLD_MARGIN 0.05] -verbose
  eco_figures hold$round

  # Legalize with the untouched cells locked, so that only new and changed
  # cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![info exists before_inst($name)] } { continue }
    if { [$inst getPlacementStatus] ne "PLACED" } { continue }
    if { $before_inst($name) eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
  global_connect

  # The router keeps its own copy of the routed design within the session and
  # takes up only the nets that changed.
  log_cmd detailed_route {*}$::all_args
  set antenna_rounds 0
  while { [check_antennas] && $antenna_rounds < [eco_env MAX_REPAIR_ANTENNAS_ITER_DRT 3] } {
    repair_antennas
    detailed_route {*}$::all_args
    incr antenna_rounds
  }

  eco_extract_current after$round
  eco_figures after$round
}

# A second round takes what the first left on the extracted layout.
set last_round [eco_env ECO_ROUNDS 2]
for { set round 1 } { $round <= $last_round } { incr round } {
  eco_round $round
  if { [sta::worst_slack -corner slow -max] >= 0 && [sta::worst_slack -corner fast -min] >= 0
       && [sta::worst_slack -corner slow -min] >= 0
       && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 } {
    break
  }
}
eco_clock_slews after [eco_env ECO_CLOCK_SLEW 0.14]
eco_drop_spefs
close $::eco_summary
