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
set eco_new_insts {}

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

proc eco_new_net { name } {
  set net [odb::dbNet_create $::block $name]
  if { $net eq "NULL" } { eco_fail "net $name exists already" }
  eco_changed $net
  return $net
}

proc eco_new_inst { master name } {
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

# The base net of a list whose driver is nearest a point.
proc eco_nearest { names point } {
  set best {}
  set best_distance 0
  foreach name $names {
    set net [eco_net $name]
    set driver [eco_driver_point $net]
    if { $driver eq {} } { continue }
    set distance [eco_distance $driver $point]
    if { $best eq {} || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq {} } { eco_fail "none of [lrange $names 0 2] has a driver" }
  return $best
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
proc eco_register { name master output inputs } { lappend ::plan_registers [list $name $master $output $inputs] }
proc eco_cell { name master inputs outputs } { lappend ::plan_cells [list $name $master $inputs $outputs] }
proc eco_mux { name lane lost pins } { lappend ::plan_muxes [list $name $lane $lost $pins] }
proc eco_substitute { nets from inverted } { lappend ::plan_substitutions [list $nets $from $inverted] }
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
  foreach {pin net_name} $outputs {
    set net [eco_new_net "eco_lost$net_name"]
    eco_connect $inst $pin $net
    dict set sources [list copy $net_name] $net
  }
}
foreach item $plan_muxes {
  lassign $item name lane lost pins
  set inst [eco_new_inst sg13g2_mux2_1 "eco_lost.mux_$name"]
  set net [eco_new_net "eco_lost.$name"]
  eco_connect $inst X $net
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
  foreach net_name $nets {
    foreach iterm [[eco_net $net_name] getITerms] {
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

# The counter, its flag and the logic that feeds them form one cluster at the
# mean of the base nets that they read, so that their own nets stay short.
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
set x 0
set y 0
set count 0
foreach name $cluster {
  foreach {pin source} [dict get $inputs_of $name] {
    set source [lrange $source 0 end]
    if { $pin eq "RESET_B" || [lindex $source 0] ni {base base_inverted} } { continue }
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
      set split [lsearch -exact $source --]
      set clear [eco_nearest [lrange $source 1 [expr {$split - 1}]] $here]
      set set_ [eco_nearest [lrange $source [expr {$split + 1}] end] $here]
      set inst [eco_helper_cell sg13g2_mux2_1 select $here]
      set net [eco_new_net "eco_lost.select_net$::eco_count"]
      eco_connect $inst A0 $clear
      eco_connect $inst A1 $set_
      eco_connect $inst S $::flag_net
      eco_connect $inst X $net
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
foreach item $plan_muxes {
  lassign $item name lane lost pins
  set inst [$block findInst "eco_lost.mux_$name"]
  set here [dict get $point "eco_lost.mux_$name"]
  set first [lindex $pins 0]
  set shift6 [[[eco_inst [lindex $first 0]] findITerm [lindex $first 1]] getNet]
  eco_connect $inst A0 $shift6
  eco_connect $inst A1 [eco_source_net $lost $here]
  eco_connect $inst S $flag_net
  set output [dict get $sources [list mux $name]]
  foreach pin $pins {
    eco_connect [eco_inst [lindex $pin 0]] [lindex $pin 1] $output
  }
}
foreach item $plan_substitutions {
  lassign $item nets from flip
  set loads {}
  foreach net_name $nets {
    foreach iterm [[eco_net $net_name] getITerms] {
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
# the fanout limit of 8, so that no clock buffer is added.
set leaf_loads [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } { continue }
  set sinks 0
  set driver_is_buffer 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver_is_buffer [string match "sg13g2_buf*" [[[$iterm getInst] getMaster] getName]]
    } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
      incr sinks
    }
  }
  if { $driver_is_buffer && $sinks > 0 } { dict set leaf_loads $net [llength [$net getITerms]] }
}
set fanout_limit 8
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
set scan_enable [[$successor findITerm SCE] getNet]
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
# track_lost drives every mux select. Its loads are split by place into
# groups of eight, the fanout limit, each behind a buffer, and so on up to
# the register.
proc eco_buffer_level { net level } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { lappend loads $iterm }
  }
  if { [llength $loads] <= 8 } { return 0 }
  set placed {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    set name [$inst getName]
    set here [expr {[dict exists $::point $name] ? [dict get $::point $name] : [eco_center $inst]}]
    lappend placed [list $iterm {*}$here]
  }
  set placed [lsort -integer -index 1 $placed]
  set groups [expr {([llength $placed] + 7) / 8}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set per_column [expr {int(ceil([llength $placed] / double($columns)))}]
  set buffers 0
  for { set column 0 } { $column < $columns } { incr column } {
    set slice [lsort -integer -index 2 [lrange $placed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for { set start 0 } { $start < [llength $slice] } { incr start 8 } {
      set group [lrange $slice $start [expr {$start + 7}]]
      set x 0
      set y 0
      foreach entry $group {
        incr x [lindex $entry 1]
        incr y [lindex $entry 2]
      }
      set here [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
      set inst [eco_helper_cell sg13g2_buf_4 flag_buffer $here]
      set branch [eco_new_net "eco_lost.flag_net$::eco_count"]
      eco_connect $inst A $net
      eco_connect $inst X $branch
      foreach entry $group {
        set iterm [lindex $entry 0]
        eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $branch
      }
      incr buffers
    }
  }
  return [expr {$buffers + [eco_buffer_level $net [expr {$level + 1}]]}]
}
puts "eco: [eco_buffer_level $flag_net 0] buffers on track_lost"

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
