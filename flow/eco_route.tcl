# ECO ROUTING IN A SCRATCH SESSION
# A new session that reads a routed .odb takes the first route's patches at
# pins as wires of their own (runs/eco-1.rst). This session therefore starts
# from the DEF that flow/eco_route_export.tcl writes, and every other wired
# net becomes a special net with its shapes as special wires, which the
# router keeps and routes around. Only the wiring of the nets routed here
# leaves the session (flow/eco_route_def.py splice).

source $::env(SCRIPTS_DIR)/load.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
log_cmd read_def $::env(RESULTS_DIR)/eco_route_in.def
set block [ord::get_db_block]

# NETS TO ROUTE
# The changed nets, and the held nets that earlier rounds released.
set round $::env(ECO_ROUTE_ROUND)
set rounds $::env(ECO_ROUTE_ROUNDS)
set lists [list $::env(ECO_ROUTE_NETS)]
for { set earlier 1 } { $earlier < $round } { incr earlier } {
  lappend lists $::env(RESULTS_DIR)/eco_route_release_$earlier.txt
}
set routed [dict create]
set newly_released [dict create]
foreach list_file $lists {
  set stream [open $list_file]
  foreach name [split [read $stream] "\n"] {
    set name [string trim $name]
    if { $name eq "" } {
      continue
    }
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 801 "Net $name of $list_file is not in the design."
    }
    dict set routed $name $net
    if { $list_file eq [lindex $lists end] && $round > 1 } {
      dict set newly_released $name $net
    }
  }
  close $stream
}
puts "ECO routing: round $round of $rounds, [dict size $routed] nets to route,\
  [dict size $newly_released] of them released by the round before"

# A net to route that still has wires is routed from scratch.
set cleared 0
dict for {name net} $routed {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO routing: old wires taken off $cleared nets"

# GLOBAL ROUTING
# Every other wired net is made special first. The global router then routes
# only the nets handed to it and counts the held wires as used tracks.
set held {}
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    $net setSpecial
    lappend held $net
  }
}
source $::env(PRE_GLOBAL_ROUTE_TCL)
# Nets are handed over by database object, since get_nets reads the brackets
# of bus names as patterns.
dict for {name net} $routed {
  grt::add_net_to_route $net
}
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/eco_route_congestion_$round.rpt -verbose

# WINDOW
# The session keeps only the cells within a margin of the routed
# nets' guides, since pin access over the whole block took 13 minutes at two
# threads. The window is a set of squares, so that a long net brings in only
# its own corridor.
set square [$block micronsToDbu 10]
set margin [expr {[info exists ::env(ECO_ROUTE_MARGIN)] ? $::env(ECO_ROUTE_MARGIN) : 20}]
set margin [$block micronsToDbu $margin]
array set window {}
dict for {name net} $routed {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x_last [expr {([$box xMax] + $margin) / $square}]
    set y_last [expr {([$box yMax] + $margin) / $square}]
    for { set x [expr {max(0, [$box xMin] - $margin) / $square}] } { $x <= $x_last } { incr x } {
      for { set y [expr {max(0, [$box yMin] - $margin) / $square}] } { $y <= $y_last } { incr y } {
        set window($x,$y) 1
      }
    }
  }
}
proc in_window { x_min y_min x_max y_max } {
  global window square
  for { set x [expr {$x_min / $square}] } { $x <= $x_max / $square } { incr x } {
    for { set y [expr {$y_min / $square}] } { $y <= $y_max / $square } { incr y } {
      if { [info exists window($x,$y)] } {
        return 1
      }
    }
  }
  return 0
}
puts "ECO routing: window of [array size window] squares of 10 um,\
  [format %.3f [expr {[array size window] * 1e-4}]] mm2"

set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { ![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "ECO routing: $removed cells outside the window taken out of the session"

# HELD NETS
# Every held shape becomes a special wire, inside the window or not. The
# router leaves a net's guides in its later passes when it must, and once
# ran a released net's Metal4 wire through held wires outside the window,
# which check_drc found only on the finished database.
set shapes 0
set swires [dict create]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $held {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  dict set swires [$net getName] $swire
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
}

# The path iterator leaves out the patches at pins, so they come from the DEF
# (flow/eco_route_def.py patches). Without them the router missed 53 spacing
# faults against held patches that check_drc found on the finished database.
set tech [ord::get_db_tech]
set stream [open $::env(RESULTS_DIR)/eco_route_patches.txt]
while { [gets $stream line] >= 0 } {
  lassign [split $line] name layer x1 y1 x2 y2
  if { [dict exists $swires $name] } {
    odb::dbSBox_create [dict get $swires $name] [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    incr shapes
  }
}
close $stream
puts "ECO routing: [llength $held] nets held as special wiring, $shapes shapes"

# DETAILED ROUTING
# A held wire over a new cell's pin leaves the pin without access, and the
# router cannot move it: the first runs stalled at 315 Metal2 shorts and
# spacing faults, most of them between a routed and a held net. A round
# therefore stops after a few passes and releases the held nets that take
# part in its faults, and the next round routes them too. Once no held net
# takes part, the next round gets the router's full 64 passes.
proc read_faults { report routed } {
  set faults 0
  set blocking [dict create]
  set boxes {}
  set held_source 0
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    if { [string match "violation type:*" $line] } {
      incr faults
      set held_source 0
    } elseif { [string match "*srcs:*" $line] } {
      # The names keep their escapes, so the line is split, not read as a list.
      foreach source [split [string trim $line]] {
        set name [string range $source 4 end]
        if { [string match "net:*" $source] && ![dict exists $routed $name] } {
          dict set blocking $name 1
          set held_source 1
        }
      }
    } elseif { !$held_source && [string match "*bbox = *" $line] } {
      lappend boxes [string trim $line]
    }
  }
  close $stream
  return [list $faults [dict keys $blocking] $boxes]
}

# A fault between routed nets alone can stay from round to round, such as a
# spacing fault between the wires to two neighbouring pins of one cell that
# stayed through three rounds and 64 passes. Where such a fault lies where
# the round before had one, the held nets with a shape within 1 um of it are
# released too, which gives the router the room that it had in the base
# route.
proc held_near { boxes blocking } {
  global block swires
  set reach [$block micronsToDbu 1]
  set areas {}
  foreach line $boxes {
    regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2
    lappend areas [list [expr {[$block micronsToDbu $x1] - $reach}] [expr {[$block micronsToDbu $y1] - $reach}] \
      [expr {[$block micronsToDbu $x2] + $reach}] [expr {[$block micronsToDbu $y2] + $reach}]]
  }
  set found {}
  if { [llength $areas] == 0 } {
    return $found
  }
  dict for {name swire} $swires {
    if { $name in $blocking } {
      continue
    }
    foreach shape [$swire getWires] {
      set near 0
      foreach area $areas {
        lassign $area x1 y1 x2 y2
        if { [$shape xMax] >= $x1 && [$shape xMin] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2 } {
          set near 1
          break
        }
      }
      if { $near } {
        lappend found $name
        break
      }
    }
  }
  return $found
}

set report $::env(REPORTS_DIR)/eco_route_drc_$round.rpt
set iterations $::env(ECO_ROUTE_PROBE_ITERATIONS)
if { $round == $rounds || ($round > 1 && [dict size $newly_released] == 0) } {
  set iterations 64
}
log_cmd detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
lassign [read_faults $report $routed] faults blocking boxes
set earlier {}
if { $round > 1 } {
  lassign [read_faults $::env(REPORTS_DIR)/eco_route_drc_[expr {$round - 1}].rpt $routed] - - earlier
}
set staying [lmap box $boxes { expr {$box in $earlier ? $box : [continue]} }]
set nearby [held_near $staying $blocking]
puts "ECO routing: round $round ends with $faults router faults after at most $iterations passes,\
  [llength $blocking] held nets take part, [llength $staying] faults between routed nets alone stay\
  from the round before, [llength $nearby] held nets lie next to them"
lappend blocking {*}$nearby

# ANTENNAS
# Diodes may only take the place of fill cells, so fill leaves the session
# and every other cell is locked while the repair places them. The finishing
# session takes out the fill under each diode. The diodes' nets are routed
# again with the short pass count, and a fault against a held net releases
# it as above; in the last round the route from before the repair is kept
# instead.
set output $::env(RESULTS_DIR)/eco_route_out.def
set repairs 0
if { $faults == 0 } {
  write_def $output
  set locked [dict create]
  foreach inst [$block getInsts] {
    if { [lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0 } {
      odb::dbInst_destroy $inst
    } elseif { [$inst getPlacementStatus] eq "PLACED" } {
      dict set locked [$inst getName] $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set most_repairs 5
  if { [info exists ::env(MAX_REPAIR_ANTENNAS_ITER_DRT)] } {
    set most_repairs $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
  }
  set present [dict create]
  foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
  }
  set diodes 0
  while { $faults == 0 && $repairs < $most_repairs && [check_antennas] } {
    repair_antennas
    log_cmd detailed_route -output_drc $report -droute_end_iter $::env(ECO_ROUTE_PROBE_ITERATIONS) -verbose 1
    lassign [read_faults $report $routed] faults blocking
    incr repairs
    puts "ECO routing: antenna repair $repairs ends with $faults router faults,\
      [llength $blocking] held nets take part"
  }
  dict for {name inst} $locked {
    $inst setPlacementStatus PLACED
  }

  # The session lacks the cells outside the window, so the repair can give a
  # diode the name of one of them (the base's ANTENNA_7 in the first run that
  # kept diodes). Every new diode is renamed once the router is done with
  # it, since the router finds the repair's diodes by name.
  foreach inst [$block getInsts] {
    if { ![dict exists $present [$inst getName]] } {
      incr diodes
      $inst rename "eco_route_antenna_${round}_$diodes"
    }
  }
  if { $faults > 0 && $round == $rounds } {
    utl::warn FLW 803 "Antenna repair leaves $faults router faults; the route before it is kept."
    set faults 0
    set repairs 0
  }
}

# The release list exists only when another round follows.
if { $faults > 0 && ($iterations < 64 || $repairs > 0) } {
  set stream [open $::env(RESULTS_DIR)/eco_route_release_$round.txt w]
  puts $stream [join [lsort $blocking] "\n"]
  close $stream
}

# OUTPUT
# A route written before the antenna repair still carries the held nets as
# special wiring; the splice reads only the routed nets.
set stream [open $::env(RESULTS_DIR)/eco_route_nets.txt w]
puts $stream [join [lsort [dict keys $routed]] "\n"]
close $stream
if { $repairs > 0 || $faults > 0 } {
  foreach net $held {
    $net destroySWires
    $net clearSpecial
  }
  write_def $output
}

if { $faults > 0 && $iterations == 64 && $repairs == 0 } {
  utl::error FLW 802 "ECO routing ends with $faults router faults ($report)."
}
