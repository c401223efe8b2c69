# CLOCK LEAVES AFTER ROUTING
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
