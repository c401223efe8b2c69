# LOST-TRACK ECO EDIT
# Adds the cells of the plan (eco/lost_track_plan.py) to the base revision's
# final database and places them in the room left by filler cells. Existing
# cells keep their place and master. The nets whose pins changed are listed
# for the router.

read_db $::env(BASE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set eco_dbu [$block getDbUnitsPerMicron]
set eco_count 0
set eco_changed [dict create]
set eco_left [dict create]
set eco_new_insts {}
set fanout_limit 8

proc eco_fail { text } {
  puts "FAIL: $text"
  exit 1
}

proc eco_odb_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_net { name } {
  set net [$::block findNet [eco_odb_name $name]]
  if { $net eq "NULL" } { set net [$::block findNet $name] }
  if { $net eq "NULL" } { eco_fail "no net $name in the base database" }
  return $net
}

proc eco_inst { name } {
  set inst [$::block findInst [eco_odb_name $name]]
  if { $inst eq "NULL" } { set inst [$::block findInst $name] }
  if { $inst eq "NULL" } { eco_fail "no instance $name in the base database" }
  return $inst
}

proc eco_master { name } {
  set master [$::db findMaster $name]
  if { $master eq "NULL" } { eco_fail "no master $name" }
  return $master
}

proc eco_changed { net } {
  dict set ::eco_changed [$net getName] 1
}

# Verilog gives nets and instances one name space: Yosys and Verilator refuse
# a net named like an instance, and OpenSTA reads its SPEF nodes as pins.
proc eco_new_net { name } {
  if { [$::block findInst $name] ne "NULL" } { eco_fail "net $name would take the name of an instance" }
  set net [odb::dbNet_create $::block $name]
  if { $net eq "NULL" } { eco_fail "net $name exists already" }
  eco_changed $net
  return $net
}

proc eco_new_inst { master name } {
  if { [$::block findNet $name] ne "NULL" } { eco_fail "instance $name would take the name of a net" }
  set inst [odb::dbInst_create $::block [eco_master $master] $name]
  if { $inst eq "NULL" } { eco_fail "instance $name exists already" }
  lappend ::eco_new_insts $inst
  return $inst
}

proc eco_connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } { eco_fail "[$inst getName] has no pin $pin" }
  if { [$iterm getNet] ne "NULL" } {
    eco_changed [$iterm getNet]
    dict lappend ::eco_left [[$iterm getNet] getName] $inst
    $iterm disconnect
  }
  $iterm connect $net
  eco_changed $net
}

proc eco_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_driver_point { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [eco_center [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

proc eco_distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { incr count }
  }
  return $count
}

# The base net of a list whose driver is nearest a point, among those with
# room under the fanout limit if any has. Of drivers equally near, the
# earliest wins. Arrival alone would favour the unbuffered driver of a net
# whose loads the base revision buffered, and load it further.
proc eco_nearest { names point } {
  set best {}
  set best_key {}
  foreach name $names {
    set net [eco_net $name]
    set driver [eco_driver_point $net]
    if { $driver eq {} } { continue }
    set arrival [expr {[dict exists $::plan_arrivals $name] ? [dict get $::plan_arrivals $name] : 0.0}]
    set reach [expr {[eco_distance $driver $point] / double($::eco_dbu) + $arrival / 1000.0}]
    set key [list [expr {[eco_loads $net] >= $::fanout_limit}] $reach]
    if { $best eq {} || [lindex $key 0] < [lindex $best_key 0] ||
         ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1]) } {
      set best $net
      set best_key $key
    }
  }
  if { $best eq {} } { eco_fail "none of [lrange $names 0 2] has a driver" }
  return $best
}

# The twins of a net that the plan takes over, less those driven through
# buffers from another twin. Those stay behind their buffers, which then carry
# the new value, so that the base revision's buffering of the net is kept.
proc eco_taken_nets { names } {
  set twins [dict create]
  foreach name $names { dict set twins [[eco_net $name] getName] 1 }
  set taken {}
  foreach name $names {
    set net [eco_net $name]
    set source $net
    set behind 0
    for { set depth 0 } { $depth < 16 && !$behind } { incr depth } {
      set driver NULL
      foreach iterm [$source getITerms] {
        if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
      }
      if { $driver eq "NULL" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]] } { break }
      set source [[$driver findITerm A] getNet]
      if { $source eq "NULL" } { break }
      set behind [dict exists $twins [$source getName]]
    }
    if { !$behind } { lappend taken $net }
  }
  return $taken
}

proc eco_point { inst } {
  set name [$inst getName]
  if { [dict exists $::point $name] } { return [dict get $::point $name] }
  return [eco_center $inst]
}

proc eco_mean { points } {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set count [expr {max(1, [llength $points])}]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Input capacitance in fF of buffer inputs and mux selects, from the slow
# corner's Liberty; other pins are taken as 3 fF.
set pin_ff [dict create sg13g2_buf_1 2.1 sg13g2_buf_2 2.5 sg13g2_buf_4 3.5 sg13g2_buf_8 8.0 \
  sg13g2_inv_1 2.7 sg13g2_inv_2 5.3 sg13g2_inv_4 10.6 sg13g2_inv_8 21.1 \
  sg13g2_buf_16 15.9 sg13g2_mux2_1/S 4.6 sg13g2_mux2_2/S 4.6]
proc eco_load_ff { iterm_or_master } {
  if { [dict exists $::pin_ff $iterm_or_master] } { return [dict get $::pin_ff $iterm_or_master] }
  set key "[[[$iterm_or_master getInst] getMaster] getName]/[[$iterm_or_master getMTerm] getName]"
  if { [dict exists $::pin_ff $key] } { return [dict get $::pin_ff $key] }
  return 3.0
}

proc eco_span { points } {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::eco_dbu)}]
}

# Wire capacitance of a net over its points, 0.173 fF/um as in the
# platform's signal wire estimate, on a tree 20 % longer than the bounding box.
proc eco_wire_ff { points } {
  return [expr {0.173 * 1.2 * [eco_span $points]}]
}

# The smallest buffer whose maximum capacitance is twelve times the load, so
# that every stage stays fast.
proc eco_buffer_for { load_ff } {
  foreach {master max_ff} {sg13g2_buf_1 300 sg13g2_buf_2 600 sg13g2_buf_4 1200 sg13g2_buf_8 2400} {
    if { $load_ff * 12 <= $max_ff } { return $master }
  }
  return sg13g2_buf_16
}

# FILLERS
# Filler cells give way to the new cells and are put back after routing.
set fill_masters $::env(FILL_CELLS)
set fillers 0
foreach inst [$block getInsts] {
  if { [lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0 } {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco: $fillers filler cells removed"

# PLAN
set plan_registers {}
set plan_cells {}
set plan_muxes {}
set plan_substitutions {}
set plan_levels [dict create]
set plan_arrivals [dict create]
set plan_slacks [dict create]
proc eco_register { name master output inputs } { lappend ::plan_registers [list $name $master $output $inputs] }
proc eco_cell { name master inputs outputs } { lappend ::plan_cells [list $name $master $inputs $outputs] }
proc eco_mux { name lane lost pins {form mux} {keep_inverse {}} {lost_inverse {}} } {
  lappend ::plan_muxes [list $name $lane $lost $pins $form $keep_inverse $lost_inverse]
}
proc eco_substitute { nets from inverted } { lappend ::plan_substitutions [list $nets $from $inverted] }
proc eco_level { net level } { dict set ::plan_levels $net $level }
proc eco_arrival { net arrival slack } {
  dict set ::plan_arrivals $net $arrival
  dict set ::plan_slacks $net $slack
}
source $::env(PLAN_TCL)
puts "eco: plan of [llength $plan_registers] registers, [llength $plan_cells] cells,\
  [llength $plan_muxes] muxes, [llength $plan_substitutions] nets taken over"

# NEW CELLS
# Register masters become their scan twins, so that the registers join a chain.
set sources [dict create]
set point [dict create]
set links [dict create]
foreach item $plan_registers {
  lassign $item name master output inputs
  set master [string map {sg13g2_dfrbpq_ sg13g2_sdfrbpq_} $master]
  set inst [eco_new_inst $master [eco_odb_name $name]]
  set net [eco_new_net [eco_odb_name $output]]
  eco_connect $inst Q $net
  dict set sources [list register $name] $net
  if { [string match "u_rls.track_lost*" $name] } { set flag_net $net }
}
if { ![info exists flag_net] } { eco_fail "the plan has no track_lost register" }
dict set sources [list flag] $flag_net
foreach item $plan_cells {
  lassign $item name master inputs outputs
  set inst [eco_new_inst $master "eco_lost$name"]
  # the plan names a split or rebuilt copy and its output alike
  foreach {pin net_name} $outputs {
    set new_name "eco_lost$net_name"
    if { [$block findInst $new_name] ne "NULL" } { append new_name _net }
    set net [eco_new_net $new_name]
    eco_connect $inst $pin $net
    dict set sources [list copy $net_name] $net
  }
}
# A scaling mux whose data inputs the base also holds inverted, earlier than
# the mux would settle, becomes an a22oi on those complements, with the flag
# on B1 and its complement on A2. One whose s = 4 input the base holds only
# inverted becomes an o21ai on it, with a nand2 of the s = 6 input and the
# flag's complement on B1.
foreach item $plan_muxes {
  lassign $item name lane lost pins form
  if { $form eq "a22oi" } {
    set inst [eco_new_inst sg13g2_a22oi_1 "eco_lost.mux_$name"]
    set output_pin Y
  } elseif { $form eq "o21ai" } {
    set inst [eco_new_inst sg13g2_o21ai_1 "eco_lost.mux_$name"]
    set output_pin Y
  } else {
    set inst [eco_new_inst sg13g2_mux2_1 "eco_lost.mux_$name"]
    set output_pin X
  }
  set net [eco_new_net "eco_lost.$name"]
  eco_connect $inst $output_pin $net
  dict set sources [list mux $name] $net
}

# PLACES
# Muxes start at the middle of the pins that they drive, every other new cell
# at the mean of its neighbours, which settles in a few rounds.
set mux_points {}
foreach item $plan_muxes {
  lassign $item name lane lost pins
  set x 0
  set y 0
  foreach pin $pins {
    lassign [eco_center [eco_inst [lindex $pin 0]]] px py
    incr x $px
    incr y $py
  }
  set center [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
  dict set point "eco_lost.mux_$name" $center
  lappend mux_points $center
}
set x 0
set y 0
foreach center $mux_points {
  incr x [lindex $center 0]
  incr y [lindex $center 1]
}
set middle [list [expr {$x / max(1, [llength $mux_points])}] [expr {$y / max(1, [llength $mux_points])}]]

proc eco_source_point { source here } {
  set kind [lindex $source 0]
  if { $kind eq "base" || $kind eq "base_inverted" } {
    return [eco_driver_point [eco_nearest [lrange $source 1 end] $here]]
  }
  return {}
}

set floating {}
foreach item $plan_registers { lappend floating [eco_odb_name [lindex $item 0]] [lindex $item 3] }
foreach item $plan_cells { lappend floating "eco_lost[lindex $item 0]" [lindex $item 2] }
foreach {name inputs} $floating { dict set point $name $middle }
# the loads that a copied net takes over
set taken [dict create]
foreach item $plan_substitutions {
  lassign $item nets from flip
  set from [lrange $from 0 end]
  foreach net [eco_taken_nets $nets] {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } { dict lappend taken $from [eco_center [$iterm getInst]] }
    }
  }
}
set users [dict create]
foreach {name inputs} $floating {
  foreach {pin source} $inputs {
    set source [lrange $source 0 end]
    if { [lindex $source 0] in {copy register flag} } { dict lappend users $source $name }
  }
}
set producer [dict create]
foreach item $plan_registers {
  dict set producer [list register [lindex $item 0]] [eco_odb_name [lindex $item 0]]
  if { [string match "u_rls.track_lost*" [lindex $item 0]] } { dict set producer [list flag] [eco_odb_name [lindex $item 0]] }
}
foreach item $plan_cells {
  foreach {pin net_name} [lindex $item 3] { dict set producer [list copy $net_name] "eco_lost[lindex $item 0]" }
}
for { set round 0 } { $round < 20 } { incr round } {
  foreach {name inputs} $floating {
    set here [dict get $point $name]
    set neighbours {}
    foreach {pin source} $inputs {
      set source [lrange $source 0 end]
      set kind [lindex $source 0]
      # the reset tree reaches everywhere and is not timed against the clock
      if { $pin eq "RESET_B" } { continue }
      if { $kind in {base base_inverted} } {
        # a base net counts three times, so that copied logic stays by the
        # base nets it reads instead of stretching their wires
        set base_point [eco_source_point $source $here]
        lappend neighbours $base_point $base_point $base_point
      } elseif { [dict exists $producer $source] } {
        lappend neighbours [dict get $point [dict get $producer $source]]
      }
    }
    foreach {source producer_name} [dict get $producer] {
      if { $producer_name ne $name } { continue }
      if { [dict exists $taken $source] } { lappend neighbours {*}[dict get $taken $source] }
      if { [dict exists $users $source] } {
        foreach user [dict get $users $source] { lappend neighbours [dict get $point $user] }
      }
    }
    if { [llength $neighbours] == 0 } { continue }
    set x 0
    set y 0
    foreach neighbour $neighbours {
      incr x [lindex $neighbour 0]
      incr y [lindex $neighbour 1]
    }
    dict set point $name [list [expr {$x / [llength $neighbours]}] [expr {$y / [llength $neighbours]}]]
  }
}

# The counter, its flag and the logic that feeds them form one cluster, so
# that their own nets stay short. It sits at the driver of the latest base net
# that they read (the residual test's reject, by logic level), where that net
# gains no long wire; the other inputs settle early in the cycle. Without
# levels in the plan, the mean of all their base inputs serves.
set inputs_of [dict create]
foreach {name inputs} $floating { dict set inputs_of $name $inputs }
set cluster {}
set stack {}
foreach item $plan_registers { lappend stack [eco_odb_name [lindex $item 0]] }
while { [llength $stack] } {
  set name [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if { $name in $cluster } { continue }
  lappend cluster $name
  foreach {pin source} [dict get $inputs_of $name] {
    set source [lrange $source 0 end]
    if { [lindex $source 0] eq "copy" && [dict exists $producer $source] } {
      lappend stack [dict get $producer $source]
    }
  }
}
set deepest -1
foreach name $cluster {
  foreach {pin source} [dict get $inputs_of $name] {
    set source [lrange $source 0 end]
    if { $pin eq "RESET_B" || [lindex $source 0] ni {base base_inverted} } { continue }
    foreach net [lrange $source 1 end] {
      if { [dict exists $plan_levels $net] } { set deepest [expr {max($deepest, [dict get $plan_levels $net])}] }
    }
  }
}
set x 0
set y 0
set count 0
foreach name $cluster {
  foreach {pin source} [dict get $inputs_of $name] {
    set source [lrange $source 0 end]
    if { $pin eq "RESET_B" || [lindex $source 0] ni {base base_inverted} } { continue }
    if { $deepest >= 0 } {
      set levels [lmap net [lrange $source 1 end] {expr {[dict exists $plan_levels $net] ? [dict get $plan_levels $net] : 0}}]
      if { [tcl::mathfunc::max {*}$levels] < $deepest } { continue }
    }
    lassign [eco_source_point $source [dict get $point $name]] px py
    incr x $px
    incr y $py
    incr count
  }
}
if { $count } {
  set centre [list [expr {$x / $count}] [expr {$y / $count}]]
  foreach name $cluster { dict set point $name $centre }
  puts "eco: [llength $cluster] counter cells clustered at [format {%.1f %.1f} \
    [expr {[lindex $centre 0] / double($eco_dbu)}] [expr {[lindex $centre 1] / double($eco_dbu)}]] um"
}

# The flag itself sits halfway to the middle of the muxes, so that neither
# its input from the counter nor its output to the five lanes takes the
# whole distance.
foreach item $plan_registers {
  if { [string match "u_rls.track_lost*" [lindex $item 0]] } {
    set name [eco_odb_name [lindex $item 0]]
    dict set point $name [eco_mean [list [dict get $point $name] $middle]]
  }
}

# CONNECTIONS
proc eco_helper_cell { master prefix here } {
  set name "eco_lost.$prefix$::eco_count"
  incr ::eco_count
  set inst [eco_new_inst $master $name]
  dict set ::point $name $here
  return $inst
}

# The net for a source, with an inverter or tie cell where the plan needs one.
proc eco_source_net { source here } {
  set kind [lindex $source 0]
  switch -- $kind {
    base { return [eco_nearest [lrange $source 1 end] $here] }
    base_inverted - flag_inverted {
      if { $kind eq "flag_inverted" } {
        set input $::flag_net
      } else {
        set input [eco_nearest [lrange $source 1 end] $here]
      }
      # one inverter for each net
      if { [dict exists $::inverted [$input getName]] } { return [dict get $::inverted [$input getName]] }
      set inst [eco_helper_cell sg13g2_inv_1 inv $here]
      set net [eco_new_net "eco_lost.inv_net$::eco_count"]
      eco_connect $inst A $input
      eco_connect $inst Y $net
      dict set ::inverted [$input getName] $net
      return $net
    }
    select {
      # one mux for each pair of sources
      if { [dict exists $::selects $source] } { return [dict get $::selects $source] }
      set split [lsearch -exact $source --]
      set clear [eco_nearest [lrange $source 1 [expr {$split - 1}]] $here]
      set set_ [eco_nearest [lrange $source [expr {$split + 1}] end] $here]
      set inst [eco_helper_cell sg13g2_mux2_1 select $here]
      set net [eco_new_net "eco_lost.select_net$::eco_count"]
      eco_connect $inst A0 $clear
      eco_connect $inst A1 $set_
      eco_connect $inst S $::flag_net
      eco_connect $inst X $net
      dict set ::selects $source $net
      return $net
    }
    constant {
      if { [dict exists $::ties [lindex $source 1]] } { return [dict get $::ties [lindex $source 1]] }
      set master [expr {[lindex $source 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin [expr {[lindex $source 1] ? "L_HI" : "L_LO"}]
      set inst [eco_helper_cell $master tie $here]
      set net [eco_new_net "eco_lost.tie_net$::eco_count"]
      eco_connect $inst $pin $net
      dict set ::ties [lindex $source 1] $net
      return $net
    }
    default {
      set key [lrange $source 0 end]
      if { ![dict exists $::sources $key] } { eco_fail "no net for source $source" }
      return [dict get $::sources $key]
    }
  }
}

set inverted [dict create]
set selects [dict create]
set ties [dict create]
set clock_pins {}
foreach {name inputs} $floating {
  set inst [$block findInst $name]
  set here [dict get $point $name]
  foreach {pin source} $inputs {
    set source [lrange $source 0 end]
    if { [lindex $source 0] eq "clock" } {
      lappend clock_pins $inst $pin
      continue
    }
    eco_connect $inst $pin [eco_source_net $source $here]
  }
}
set inverted_selects [dict create]
foreach item $plan_muxes {
  lassign $item name lane lost pins form keep_inverse lost_inverse
  set inst [$block findInst "eco_lost.mux_$name"]
  set here [dict get $point "eco_lost.mux_$name"]
  if { $form eq "a22oi" } {
    # the late data take the faster arcs, A1 and B2; A2 waits for the
    # flag tree's complement
    eco_connect $inst A1 [eco_source_net $keep_inverse $here]
    eco_connect $inst B2 [eco_source_net $lost_inverse $here]
    eco_connect $inst B1 $flag_net
    dict lappend inverted_selects $lane [$inst findITerm A2]
  } elseif { $form eq "o21ai" } {
    set first [lindex $pins 0]
    set nand [eco_helper_cell sg13g2_nand2_1 scale_nand $here]
    set nand_net [eco_new_net "eco_lost.scale_nand_net$::eco_count"]
    eco_connect $nand A [[[eco_inst [lindex $first 0]] findITerm [lindex $first 1]] getNet]
    eco_connect $nand Y $nand_net
    eco_connect $inst B1 $nand_net
    eco_connect $inst A1 [eco_source_net $lost_inverse $here]
    dict lappend inverted_selects $lane [$inst findITerm A2] [$nand findITerm B]
  } else {
    # the pins keep their own net with the flag clear, as the base revision
    # buffered it for them
    set first [lindex $pins 0]
    eco_connect $inst A0 [[[eco_inst [lindex $first 0]] findITerm [lindex $first 1]] getNet]
    eco_connect $inst A1 [eco_source_net $lost $here]
    eco_connect $inst S $flag_net
  }
  set output [dict get $sources [list mux $name]]
  foreach pin $pins {
    eco_connect [eco_inst [lindex $pin 0]] [lindex $pin 1] $output
  }
}
foreach item $plan_substitutions {
  lassign $item nets from flip
  set loads {}
  foreach net [eco_taken_nets $nets] {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } { lappend loads $iterm }
    }
  }
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [eco_center [$iterm getInst]] px py
    incr x $px
    incr y $py
  }
  set here [list [expr {$x / max(1, [llength $loads])}] [expr {$y / max(1, [llength $loads])}]]
  set net [eco_source_net $from $here]
  if { $flip } {
    set inst [eco_helper_cell sg13g2_inv_1 inv $here]
    set inverted_net [eco_new_net "eco_lost.inv_net$::eco_count"]
    eco_connect $inst A $net
    eco_connect $inst Y $inverted_net
    set net $inverted_net
  }
  foreach iterm $loads {
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $net
  }
}

# CLOCKS
# Each new register joins the nearest clk_core leaf net that has room under
# the fanout limit of 8, so that no clock buffer is added. Leaves below a
# clock gate are passed over, since they stop while their unit is idle. The
# tree's pad chains hold delay cells as well as buffers.
proc eco_clock_port { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]] } { return {} }
    set net [[$driver findITerm A] getNet]
    if { $net eq "NULL" } { return {} }
  }
  return {}
}

set leaf_loads [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } { continue }
  set sinks 0
  set others 0
  set driver_is_buffer 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] } {
      set driver_is_buffer [string match "sg13g2_buf*" [$master getName]]
    } elseif { [[$iterm getMTerm] getName] eq "CLK" && [string match "sg13g2_*df*" [$master getName]] } {
      incr sinks
    } else {
      incr others
    }
  }
  # a leaf drives registers alone; a net that also drives a clock gate or a
  # macro sits on a pad chain, earlier than the registers
  if { $driver_is_buffer && $sinks > 0 && $others == 0 && [eco_clock_port $net] eq "clk_core" } {
    dict set leaf_loads $net [llength [$net getITerms]]
  }
}
foreach {inst pin} $clock_pins {
  set here [dict get $point [$inst getName]]
  set best {}
  foreach {net loads} $leaf_loads {
    if { $loads - 1 >= $fanout_limit } { continue }
    set distance [eco_distance [eco_driver_point $net] $here]
    if { $best eq {} || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq {} } { eco_fail "no clock leaf with room for [$inst getName]" }
  eco_connect $inst $pin $best
  dict incr leaf_loads $best
  puts "eco: [$inst getName] on clock leaf [$best getName], [format %.1f [expr {$best_distance / double($eco_dbu)}]] um from its driver"
}

# SCAN
# The new registers go into the clk_core chain of the nearest scan register,
# ahead of it, and take its scan enable.
set chains {}
set chain_file [open $::env(SCAN_CHAINS)]
while { [gets $chain_file line] >= 0 } {
  # names keep their backslashes, so the line is split, not read as a list
  if { ![regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> chain clock index name] } {
    eco_fail "cannot read chain line: $line"
  }
  lappend chains [list $chain $clock $index $name]
}
close $chain_file
set here [dict get $point [eco_odb_name [lindex [lindex $plan_registers 0] 0]]]
set best {}
foreach line $chains {
  lassign $line chain clock index name
  if { $clock ne "clk_core" } { continue }
  set inst [$block findInst $name]
  if { $inst eq "NULL" } { eco_fail "chain register $name is not in the database" }
  set distance [eco_distance [eco_center $inst] $here]
  if { $best eq {} || $distance < $best_distance } {
    set best $line
    set best_distance $distance
  }
}
lassign $best chain clock index name
set successor [$block findInst $name]
set scan_in [[$successor findITerm SCD] getNet]

# The scan enable comes from a net of its buffer tree within 100 um of the
# new registers that has room for them, or else through a buffer beside the
# driver of the nearest net that has room for one more pin.
set root [[$successor findITerm SCE] getNet]
while { 1 } {
  set driver NULL
  foreach iterm [$root getITerms] {
    if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
  }
  if { $driver eq "NULL" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]] } { break }
  set root [[$driver findITerm A] getNet]
}
# (the loop has a variable of its own: the chain position in index is
# needed again for the chain list below)
set enables [list $root]
for { set position 0 } { $position < [llength $enables] } { incr position } {
  foreach iterm [[lindex $enables $position] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]] } {
      lappend enables [[$inst findITerm X] getNet]
    }
  }
}
set here [dict get $point [eco_odb_name [lindex [lindex $plan_registers 0] 0]]]
set best {}
foreach need [list [llength $plan_registers] 1] {
  foreach net $enables {
    set driver [eco_driver_point $net]
    if { $driver eq {} || [eco_loads $net] + $need > $fanout_limit } { continue }
    set distance [eco_distance $driver $here]
    if { $need > 1 && $distance > 100 * $eco_dbu } { continue }
    if { $best eq {} || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best ne {} } { break }
}
if { $best eq {} } { eco_fail "no scan enable net has room for the new registers" }
if { $need == 1 } {
  set driver [eco_driver_point $best]
  set load_ff [expr {[eco_wire_ff [list $driver $here]] + 5.0 * [llength $plan_registers]}]
  set inst [eco_helper_cell [eco_buffer_for $load_ff] scan_enable $driver]
  set scan_enable [eco_new_net "eco_lost.scan_enable_net$::eco_count"]
  eco_connect $inst A $best
  eco_connect $inst X $scan_enable
} else {
  set scan_enable $best
}

set new_names {}
foreach item $plan_registers {
  set inst [$block findInst [eco_odb_name [lindex $item 0]]]
  eco_connect $inst SCD $scan_in
  eco_connect $inst SCE $scan_enable
  set scan_in [[$inst findITerm Q] getNet]
  lappend new_names [$inst getName]
}
eco_connect $successor SCD $scan_in
puts "eco: [llength $new_names] registers enter chain $chain ahead of $name"
set out [open $::env(OUT_CHAINS) w]
set shift 0
foreach line $chains {
  lassign $line line_chain line_clock line_index line_name
  if { $line_chain == $chain && $line_index == $index } {
    foreach new_name $new_names {
      puts $out "$chain $clock [expr {$index + $shift}] $new_name"
      incr shift
    }
  }
  if { $line_chain == $chain } { set line_index [expr {$line_index + $shift}] }
  puts $out "$line_chain $line_clock $line_index $line_name"
}
close $out

# FLAG TREE
# track_lost drives every mux select, in five lanes up to a millimetre apart.
# The tree is built by lane: a buffer at the register drives one buffer at the
# middle of each lane, which drives groups of up to eight selects (the fanout
# limit) through a buffer each. Flag loads in the counter stay on the
# register. Each buffer is sized for its pins and wire as placed. A lane with
# a22oi selects also drives an inverter for their complement inputs.

# A buffer at a point that takes over a list of input pins; its input is left
# for the caller.
proc eco_tree_buffer { loads here } {
  set load_ff 0.0
  set points [list $here]
  foreach load $loads {
    lassign $load kind item
    if { $kind eq "pin" } {
      set load_ff [expr {$load_ff + [eco_load_ff $item]}]
      lappend points [eco_point [$item getInst]]
    } else {
      set load_ff [expr {$load_ff + [eco_load_ff [[$item getMaster] getName]]}]
      lappend points [eco_point $item]
    }
  }
  set load_ff [expr {$load_ff + [eco_wire_ff $points]}]
  set inst [eco_helper_cell [eco_buffer_for $load_ff] flag_buffer $here]
  set net [eco_new_net "eco_lost.flag_net$::eco_count"]
  eco_connect $inst X $net
  foreach load $loads {
    lassign $load kind item
    if { $kind eq "pin" } {
      eco_connect [$item getInst] [[$item getMTerm] getName] $net
    } else {
      eco_connect $item A $net
    }
  }
  return $inst
}

# An inverter at the middle of a lane's complement inputs, through group
# buffers beyond the fanout limit; its input is left for the caller.
proc eco_tree_inverter { iterms } {
  set here [eco_mean [lmap iterm $iterms {eco_point [$iterm getInst]}]]
  set loads [lmap iterm $iterms {list pin $iterm}]
  if { [llength $iterms] > $::fanout_limit } {
    set groups [expr {([llength $iterms] + $::fanout_limit - 1) / $::fanout_limit}]
    set size [expr {([llength $iterms] + $groups - 1) / $groups}]
    set placed [lsort -integer -index 1 [lmap iterm $iterms {list $iterm {*}[eco_point [$iterm getInst]]}]]
    set loads {}
    for { set start 0 } { $start < [llength $placed] } { incr start $size } {
      set group [lrange $placed $start [expr {$start + $size - 1}]]
      set buffer [eco_tree_buffer [lmap entry $group {list pin [lindex $entry 0]}] \
        [eco_mean [lmap entry $group {lrange $entry 1 2}]]]
      lappend loads [list inst $buffer]
      incr ::flag_buffers
    }
  }
  set load_ff 0.0
  set points [list $here]
  foreach load $loads {
    lassign $load kind item
    if { $kind eq "pin" } {
      set load_ff [expr {$load_ff + [eco_load_ff $item]}]
      lappend points [eco_point [$item getInst]]
    } else {
      set load_ff [expr {$load_ff + [eco_load_ff [[$item getMaster] getName]]}]
      lappend points [eco_point $item]
    }
  }
  set load_ff [expr {$load_ff + [eco_wire_ff $points]}]
  set master [string map {sg13g2_buf_ sg13g2_inv_} [eco_buffer_for $load_ff]]
  set inst [eco_helper_cell $master flag_inverter $here]
  set net [eco_new_net "eco_lost.flag_inverted_net$::eco_count"]
  eco_connect $inst Y $net
  foreach load $loads {
    lassign $load kind item
    if { $kind eq "pin" } {
      eco_connect [$item getInst] [[$item getMTerm] getName] $net
    } else {
      eco_connect $item A $net
    }
  }
  incr ::flag_buffers
  return $inst
}

set lane_points [dict create]
foreach item $plan_muxes {
  lassign $item name lane lost pins
  dict lappend lane_points $lane [dict get $point "eco_lost.mux_$name"]
}
set lane_centres [dict create]
dict for {lane points} $lane_points {
  dict set lane_centres $lane [eco_mean $points]
}
set flag_register [eco_odb_name [lindex [lindex $plan_registers [lsearch -glob -index 0 $plan_registers "u_rls.track_lost*"]] 0]]
set flag_point [dict get $point $flag_register]
set lane_loads [dict create]
set local_loads {}
foreach iterm [$flag_net getITerms] {
  if { ![$iterm isInputSignal] } { continue }
  set inst [$iterm getInst]
  set here [eco_point $inst]
  if { [regexp {^eco_lost\.mux_lane(\d+)_} [$inst getName] -> lane] } {
    dict lappend lane_loads $lane $iterm
    continue
  }
  set best {}
  dict for {lane centre} $lane_centres {
    set distance [eco_distance $centre $here]
    if { $best eq {} || $distance < $best_distance } {
      set best $lane
      set best_distance $distance
    }
  }
  if { $best eq {} || [eco_distance $flag_point $here] <= $best_distance } {
    lappend local_loads $iterm
  } else {
    dict lappend lane_loads $best $iterm
  }
}
set lane_buffers {}
set flag_buffers 0
# A lane buffer with room under the limit drives the selects nearest it
# itself, so a lane of up to 7 * groups + 8 selects needs only that many
# group buffers. The lane's inverter counts as one of them.
dict for {lane iterms} $lane_loads {
  set extra [dict exists $inverted_selects $lane]
  set count [expr {[llength $iterms] + $extra}]
  set groups [expr {$count <= 8 ? 0 : int(ceil(($count - 8) / 7.0))}]
  set placed [lmap iterm $iterms {list $iterm {*}[eco_point [$iterm getInst]]}]
  set centre [eco_mean [lmap entry $placed {lrange $entry 1 2}]]
  set lane_items {}
  if { $groups == 0 } {
    set lane_items [lmap entry $placed {list pin [lindex $entry 0]}]
  } else {
    set direct [expr {max(0, $count - 8 * $groups - $extra)}]
    set placed [lsort -integer -index 3 [lmap entry $placed {list {*}$entry [eco_distance [lrange $entry 1 2] $centre]}]]
    set lane_items [lmap entry [lrange $placed 0 [expr {$direct - 1}]] {list pin [lindex $entry 0]}]
    set placed [lrange $placed $direct end]
    set size [expr {([llength $placed] + $groups - 1) / $groups}]
    set xs [lsort -integer [lmap entry $placed {lindex $entry 1}]]
    set ys [lsort -integer [lmap entry $placed {lindex $entry 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set placed [lsort -integer -index $axis $placed]
    for { set start 0 } { $start < [llength $placed] } { incr start $size } {
      set group [lrange $placed $start [expr {$start + $size - 1}]]
      set here [eco_mean [lmap entry $group {lrange $entry 1 2}]]
      set buffer [eco_tree_buffer [lmap entry $group {list pin [lindex $entry 0]}] $here]
      lappend lane_items [list inst $buffer]
      incr flag_buffers
    }
  }
  if { $extra } {
    lappend lane_items [list inst [eco_tree_inverter [dict get $inverted_selects $lane]]]
  }
  lappend lane_buffers [list inst [eco_tree_buffer $lane_items $centre]]
  incr flag_buffers
}
set root [eco_tree_buffer $lane_buffers $flag_point]
eco_connect $root A $flag_net
incr flag_buffers
if { [llength $local_loads] + 1 > 8 } {
  set local [eco_tree_buffer [lmap iterm $local_loads {list pin $iterm}] $flag_point]
  eco_connect $local A $flag_net
  incr flag_buffers
  set local_loads [list $local]
}
puts "eco: $flag_buffers buffers on track_lost in [dict size $lane_loads] lanes,\
  [llength $local_loads] flag loads left on the register"

# BASE NETS
# A base net that gains a load far from its own pins is split at its driver:
# a buffer beside the driver takes the new loads, so that the base path keeps
# its wire and only the new path sees the long one.
set new_cells [dict create]
foreach inst $eco_new_insts { dict set new_cells [$inst getName] 1 }

# A scaling gate's data input, directly or through an inverter or nand2, is as late
# as the base pins beside it, so it gets no buffer of its own.
proc eco_data_load { iterm } {
  set inst [$iterm getInst]
  if { [string match "eco_lost.mux_*" [$inst getName]] } { return [expr {[[$iterm getMTerm] getName] ne "S"}] }
  if { [string match "eco_lost.scale_nand*" [$inst getName]] } { return 1 }
  if { ![string match "eco_lost.inv*" [$inst getName]] } { return 0 }
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if { [string match "eco_lost.mux_*" [[$load getInst] getName]] } { return 1 }
  }
  return 0
}
set split_span 50.0
set split_slack 0.6
set splits 0
foreach name [dict keys $eco_changed] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
  set driver NULL
  set base_points {}
  set new_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [dict exists $new_cells [$inst getName]] } {
      if { [$iterm isInputSignal] && ![eco_data_load $iterm] } { lappend new_loads $iterm }
      continue
    }
    if { [$iterm isOutputSignal] } { set driver $inst }
    lappend base_points [eco_center $inst]
  }
  if { $driver eq "NULL" || [llength $new_loads] == 0 } { continue }
  # a net with more than split_slack to spare in the base revision takes the wire
  set slack [expr {[dict exists $plan_slacks $name] ? [dict get $plan_slacks $name] : 0.0}]
  if { $slack eq "inf" || $slack > $split_slack } { continue }
  # the reset and scan nets have time to spare
  if { [llength [lsearch -all -inline -not -regexp [lmap iterm $new_loads {[$iterm getMTerm] getName}] {^(RESET_B|SCD|SCE)$}]] == 0 } {
    continue
  }
  # pins that the edit moved off the net count as its own
  if { [dict exists $eco_left $name] } {
    foreach inst [dict get $eco_left $name] {
      if { ![dict exists $new_cells [$inst getName]] } { lappend base_points [eco_center $inst] }
    }
  }
  set new_points [lmap iterm $new_loads {eco_point [$iterm getInst]}]
  if { [eco_span [concat $base_points $new_points]] - [eco_span $base_points] <= $split_span } { continue }
  set here [eco_center $driver]
  set load_ff [eco_wire_ff [concat [list $here] $new_points]]
  foreach iterm $new_loads { set load_ff [expr {$load_ff + [eco_load_ff $iterm]}] }
  set buffer [eco_helper_cell [eco_buffer_for $load_ff] split $here]
  set branch [eco_new_net "eco_lost.split_net$::eco_count"]
  eco_connect $buffer A $net
  eco_connect $buffer X $branch
  foreach iterm $new_loads {
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $branch
  }
  incr splits
}
puts "eco: $splits base nets split for loads farther than [format %.0f $split_span] um"

# DRIVE
# Copies keep the patched netlist's masters, which synthesis sized for loads
# behind buffers that the copy passes through. Each new gate takes the
# smallest drive of its kind that carries its pins and wire, and a gate
# without a drive large enough gets a buffer beside it, sized for the wire.
# A buffer at the loads would leave the gate to drive the long wire itself.
set resized 0
set buffered 0
foreach inst $eco_new_insts {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(sg13g2_\w+)_(\d+)$} $master -> stem strength] } { continue }
  if { [regexp {^sg13g2_(buf|tie)} $master] || [string match "eco_lost.flag_*" [$inst getName]] } { continue }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
    set net [$iterm getNet]
    set loads {}
    set load_ff 0.0
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        lappend loads $load
        set load_ff [expr {$load_ff + [eco_load_ff $load]}]
      }
    }
    set here [eco_point $inst]
    set load_ff [expr {$load_ff + [eco_wire_ff [concat [list $here] [lmap load $loads {eco_point [$load getInst]}]]]}]
    set chosen {}
    foreach size {1 2 4} {
      if { $size < $strength || [$db findMaster ${stem}_$size] eq "NULL" } { continue }
      if { $load_ff * 12 <= 300 * $size } {
        set chosen ${stem}_$size
        break
      }
    }
    if { $chosen ne {} } {
      if { $chosen ne $master } {
        $inst swapMaster [eco_master $chosen]
        incr resized
      }
      continue
    }
    set buffer [eco_helper_cell [eco_buffer_for $load_ff] drive $here]
    set branch [eco_new_net "eco_lost.drive_net$::eco_count"]
    eco_connect $buffer X $branch
    foreach load $loads {
      eco_connect [$load getInst] [[$load getMTerm] getName] $branch
    }
    eco_connect $buffer A $net
    incr buffered
  }
}
puts "eco: $resized new cells given a larger drive, $buffered buffered"

# FANOUT
# No net may drive more than eight pins, the library's fanout limit. A base
# net over it hands its new loads to a buffer beside its driver. A new net
# splits its loads by place into groups of up to eight: the first stays on
# the driver and each other group gets a copy of the driver on the same
# inputs, so that no stage is added, or a buffer where an input has no room.
proc eco_input_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { lappend pins $iterm }
  }
  return $pins
}

set new_cells [dict create]
foreach inst $eco_new_insts { dict set new_cells [$inst getName] 1 }
set fanout_buffers 0
foreach name [lsort [dict keys $eco_changed]] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
  set loads [eco_input_pins $net]
  if { [llength $loads] <= $fanout_limit } { continue }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
  }
  if { $driver eq "NULL" } { continue }
  set new_loads [lmap iterm $loads {expr {[dict exists $new_cells [[$iterm getInst] getName]] ? $iterm : [continue]}}]
  if { ![dict exists $new_cells [$driver getName]] } {
    if { [llength $loads] - [llength $new_loads] + 1 > $fanout_limit } {
      puts "eco: base net $name stays over the fanout limit with [llength $loads] loads"
      continue
    }
    set here [eco_center $driver]
    set load_ff [eco_wire_ff [concat [list $here] [lmap iterm $new_loads {eco_point [$iterm getInst]}]]]
    foreach iterm $new_loads { set load_ff [expr {$load_ff + [eco_load_ff $iterm]}] }
    set buffer [eco_helper_cell [eco_buffer_for $load_ff] fanout $here]
    set branch [eco_new_net "eco_lost.fanout_net$::eco_count"]
    eco_connect $buffer X $branch
    foreach iterm $new_loads { eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $branch }
    eco_connect $buffer A $net
    incr fanout_buffers
    continue
  }
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set placed [lmap iterm $loads {list $iterm {*}[eco_point [$iterm getInst]]}]
  set axis [expr {[eco_span [lmap entry $placed {list [lindex $entry 1] 0}]] >= [eco_span [lmap entry $placed {list 0 [lindex $entry 2]}]] ? 1 : 2}]
  set placed [lsort -integer -index $axis $placed]
  set inputs {}
  set output {}
  foreach iterm [$driver getITerms] {
    if { [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] } { continue }
    if { [$iterm isOutputSignal] } {
      set output [[$iterm getMTerm] getName]
    } else {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set clone [expr {[llength [$driver getITerms]] > 0 && ![[$driver getMaster] isSequential]}]
  foreach {pin input} $inputs {
    if { [eco_loads $input] + $groups - 1 > $fanout_limit } { set clone 0 }
  }
  for { set start [expr {$clone ? $size : 0}] } { $start < [llength $placed] } { incr start $size } {
    set group [lrange $placed $start [expr {$start + $size - 1}]]
    set here [eco_mean [lmap entry $group {lrange $entry 1 2}]]
    if { $clone } {
      set copy [eco_helper_cell [[$driver getMaster] getName] fanout [eco_point $driver]]
      foreach {pin input} $inputs { eco_connect $copy $pin $input }
      set branch [eco_new_net "eco_lost.fanout_net$::eco_count"]
      eco_connect $copy $output $branch
    } else {
      set load_ff [eco_wire_ff [concat [list $here] [lmap entry $group {lrange $entry 1 2}]]]
      foreach entry $group { set load_ff [expr {$load_ff + [eco_load_ff [lindex $entry 0]]}] }
      set buffer [eco_helper_cell [eco_buffer_for $load_ff] fanout $here]
      set branch [eco_new_net "eco_lost.fanout_net$::eco_count"]
      eco_connect $buffer X $branch
      eco_connect $buffer A $net
    }
    foreach entry $group {
      set iterm [lindex $entry 0]
      eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $branch
    }
    incr fanout_buffers
  }
}
puts "eco: $fanout_buffers copies and buffers for the fanout limit"

# SHIELDS
# A base net keeps its own load. Where the edit hangs new data inputs on a
# base net, and their wire and pins come to 20 fF or more, they move behind a
# buffer beside the net's driver, sized for them: the base driver then sees
# one buffer input and a short wire. On run f's layout a base buf_1 drove
# 172 fF after the edit hung two far muxes on its net (runs/eco-2.rst). The
# input by which a scaling gate keeps the base value with the flag clear
# stays on the net: a mux's A0, an a22oi's A1 and the A of an o21ai's nand.
# The heaviest go first, while the cell count leaves room for ten antenna
# diodes under the goal of 400. A net with less than shield_slack to spare in
# the base revision (the plan's slack at its driver) is shielded from
# shield_tight_ff of new load on, the tightest first after the heavy ones,
# since a few pins of copies on a weak base driver can take more than that
# slack from the base path. Only the copies' pins move behind such a shield.
proc eco_keeps { iterm } {
  set name [[$iterm getInst] getName]
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if { [string match "eco_lost.mux_*" $name] } {
    return [expr {($pin eq "A0" && [string match "sg13g2_mux2_*" $master]) ||
                  ($pin eq "A1" && [string match "sg13g2_a22oi_*" $master])}]
  }
  return [expr {[string match "eco_lost.scale_nand*" $name] && $pin eq "A"}]
}
set shield_ff 20.0
set shield_tight_ff 8.0
set shield_slack 0.3
set shield_room [expr {390 - [llength $eco_new_insts]}]
set shield_pins {CLK SCE SCD RESET_B SET_B}
set candidates {}
set tight {}
foreach name [dict keys $eco_changed] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [string match "eco_lost*" $name] || [$net isSpecial] ||
       [$net getSigType] ne "SIGNAL" } { continue }
  set driver {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver $iterm }
  }
  if { $driver eq {} || [lsearch -exact $eco_new_insts [$driver getInst]] >= 0 } { continue }
  set new_loads {}
  set points {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [lsearch -exact $eco_new_insts [$iterm getInst]] >= 0 &&
         [lsearch -exact $shield_pins [[$iterm getMTerm] getName]] < 0 && ![eco_keeps $iterm] } {
      lappend new_loads $iterm
      lappend points [eco_point [$iterm getInst]]
    }
  }
  if { ![llength $new_loads] } { continue }
  set here [eco_center [$driver getInst]]
  set load_ff [eco_wire_ff [concat [list $here] $points]]
  foreach iterm $new_loads { set load_ff [expr {$load_ff + [eco_load_ff $iterm]}] }
  set slack [expr {[dict exists $plan_slacks $name] ? [dict get $plan_slacks $name] : "inf"}]
  if { $load_ff >= $shield_ff } {
    lappend candidates [list $load_ff $net $here $new_loads]
  } elseif { $slack ne "inf" && $slack < $shield_slack } {
    # the scaling gates stay on the net: a buffer ahead of them would delay
    # the operand path that they start
    set copy_loads {}
    set copy_points [list $here]
    foreach iterm $new_loads {
      if { ![string match "eco_lost.mux_*" [[$iterm getInst] getName]] &&
           ![string match "eco_lost.scale_*" [[$iterm getInst] getName]] } {
        lappend copy_loads $iterm
        lappend copy_points [eco_point [$iterm getInst]]
      }
    }
    set copy_ff [eco_wire_ff $copy_points]
    foreach iterm $copy_loads { set copy_ff [expr {$copy_ff + [eco_load_ff $iterm]}] }
    if { [llength $copy_loads] && $copy_ff >= $shield_tight_ff } {
      lappend tight [list $slack $net $here $copy_loads $copy_ff]
    }
  }
}
set shields 0
set tight_shields 0
set ordered [lsort -real -decreasing -index 0 $candidates]
foreach candidate [lsort -real -increasing -index 0 $tight] {
  lassign $candidate slack net here new_loads load_ff
  lappend ordered [list $load_ff $net $here $new_loads tight]
}
foreach candidate $ordered {
  if { $shields >= $shield_room } { break }
  lassign $candidate load_ff net here new_loads kind
  if { $kind eq "tight" } { incr tight_shields }
  set buffer [eco_helper_cell [eco_buffer_for $load_ff] shield $here]
  set branch [eco_new_net "eco_lost.shield_net$::eco_count"]
  foreach iterm $new_loads {
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $branch
  }
  eco_connect $buffer A $net
  eco_connect $buffer X $branch
  incr shields
}
puts "eco: [llength $candidates] base nets with 20 fF or more of new load and [llength $tight] with $shield_tight_ff fF or more\
  and less than $shield_slack ns to spare; $shields of them shielded, $tight_shields of the second kind"

# PLACEMENT
# Only the new cells move: every other cell is locked while they are
# legalized into the free sites.
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $eco_new_insts $inst] >= 0 } { continue }
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $eco_new_insts {
  lassign [dict get $point [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0.0
foreach inst $eco_new_insts {
  lassign [eco_center $inst] x y
  lassign [dict get $point [$inst getName]] px py
  set moved [expr {max($moved, (abs($x - $px) + abs($y - $py)) / double($eco_dbu))}]
}
puts "eco: [llength $eco_new_insts] new cells placed, the farthest [format %.1f $moved] um from its aim"

# RESULT
write_db $::env(OUT_ODB)
set out [open $::env(OUT_NETS) w]
foreach name [lsort [dict keys $eco_changed]] {
  puts $out $name
}
close $out
puts "eco: [dict size $eco_changed] nets changed"
