# CLOCK LEAVES AND SRAM CLOCKS AFTER ROUTING
# Sourced by eco.tcl with the extracted parasitics loaded.

# Sinks far out on an upper tree net
# The tree builder hangs a few registers straight on a branch net, whose long
# wire then gives them a slow edge. Such sinks get a buffer of the branch's
# own kind halfway between the branch's driver and their centre.
proc eco_split_slow_sinks { bar } {
  set groups {}
  foreach pin [get_pins */CLK] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if { $slew <= $bar } { continue }
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set block [ord::get_db_block]
  set count 0
  dict for {net_name pins} $groups {
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } {
      error "clock net $net_name has [llength $driver] drivers"
    }
    set master [get_property [get_cells -of_objects $driver] ref_name]
    set xs {}
    set ys {}
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {(([tcl::mathop::+ {*}$xs] / [llength $xs]) + ([$box xMin] + [$box xMax]) / 2) / 2.0 / $dbu}]
    set y [expr {(([tcl::mathop::+ {*}$ys] / [llength $ys]) + ([$box yMin] + [$box yMax]) / 2) / 2.0 / $dbu}]
    incr count
    insert_buffer -buffer_cell $master -net $net -load_pins $pins -location [list $x $y] \
      -buffer_name eco_clkleaf_$count -net_name eco_clkleaf_net_$count
    eco_note [format "clock leaf: %d sinks of %s moved to eco_clkleaf_%d (%s) at %.1f %.1f" \
      [llength $pins] $net_name $count $master $x $y]
  }
  return $count
}

# SRAM clocks against their read-capture flops
# The tree builder balances the macro branch with chains of delay buffers and
# overshoots, so an SRAM is clocked after the flops that capture its output
# (design review R9). Buffers of a chain that only SRAM clock pins follow are
# taken out while every macro below stays within half a buffer's delay of its
# flops.
proc eco_pin_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

proc eco_downstream_sinks { inst } {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" } { continue }
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } { continue }
      set next [$load getInst]
      if { [[$next getMaster] isBlock] } {
        lappend sinks [string map {\\ ""} [$next getName]]
      } elseif { [string match "delaybuf_*" [$next getName]] } {
        set below [eco_downstream_sinks $next]
        if { $below eq "mixed" } { return mixed }
        lappend sinks {*}$below
      } else {
        return mixed
      }
    }
  }
  return $sinks
}

proc eco_balance_sram_clocks { } {
  set block [ord::get_db_block]
  set captures {}
  foreach pin [get_pins */CLK] {
    if { [regexp {^(.*)\.read_word\[[0-9]+\]} [get_full_name $pin] -> bank] } {
      dict lappend captures $bank $pin
    }
  }
  set need {}
  foreach macro [get_cells -filter "ref_name==RM_IHPSG13_1P_512x64_c2_bm_bist"] {
    set name [get_full_name $macro]
    set bank [string range $name 0 [expr {[string last . $name] - 1}]]
    if { ![dict exists $captures $bank] } {
      error "$name: no read-capture flop found under $bank"
    }
    set capture_times {}
    foreach pin [dict get $captures $bank] {
      lappend capture_times [eco_pin_arrival $pin]
    }
    set capture_mean [expr {[tcl::mathop::+ {*}$capture_times] / [llength $capture_times]}]
    set macro_time [eco_pin_arrival [get_pins -of_objects $macro -filter "name==A_CLK"]]
    dict set need $name [expr {$macro_time - $capture_mean}]
    eco_note [format "sram clock: %s A_CLK %.3f, captures %.3f, late by %.3f ns" \
      $name $macro_time $capture_mean [expr {$macro_time - $capture_mean}]]
  }

  # Highest buffers first, each judged by the macros below it.
  set candidates {}
  foreach inst [$block getInsts] {
    if { ![string match "delaybuf_*" [$inst getName]] } { continue }
    set sinks [eco_downstream_sinks $inst]
    if { $sinks eq "mixed" || ![llength $sinks] } { continue }
    lappend candidates [list [$inst getName] [llength $sinks] $sinks]
  }
  set removed 0
  foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
    lassign $candidate name count sinks
    set inst [$block findInst $name]
    if { $inst eq "NULL" } { continue }
    set pin [get_pins $name/X]
    set delay [expr {[eco_pin_arrival $pin] - [eco_pin_arrival [get_pins $name/A]]}]
    set ok 1
    foreach sink $sinks {
      if { [dict get $need $sink] < 0.5 * $delay } { set ok 0 }
    }
    if { !$ok } { continue }
    remove_buffers [list $name]
    foreach sink $sinks {
      dict set need $sink [expr {[dict get $need $sink] - $delay}]
    }
    incr removed
  }
  eco_note "sram clock: $removed delay buffers taken out of the macro branches"
  return $removed
}
