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

# ANTENNA DIODES
# Earlier rounds that ended clean but broke the antenna rule listed a diode
# for each gate pin over the limit. They are placed beside their gates in the
# whole block, before the window is cut, so that they take only free sites,
# and their nets are routed to them in this round. OpenROAD's repair_antennas
# is not used here, since it crashed in this session on the lost-track ECO
# (signal 11 in dbInst::getBBox, called from RepairAntennas::setDiodeLoc).
set diode_master NULL
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] eq "CORE_ANTENNACELL" } {
      set diode_master $master
    }
  }
}
set diodes {}
for { set earlier 1 } { $earlier < $round } { incr earlier } {
  set list_file $::env(RESULTS_DIR)/eco_route_diodes_$earlier.txt
  if { ![file exists $list_file] } {
    continue
  }
  set stream [open $list_file]
  while { [gets $stream line] >= 0 } {
    lassign [split $line] name net_name gate_name
    set gate [$block findInst $gate_name]
    set net [$block findNet $net_name]
    if { $gate eq "NULL" || $net eq "NULL" } {
      utl::error FLW 804 "Diode $name: gate $gate_name or net $net_name is not in the design."
    }
    set diode [odb::dbInst_create $block $diode_master $name]
    if { $diode eq "NULL" } {
      utl::error FLW 805 "Diode $name: an instance of that name is in the design."
    }
    $diode setOrient [$gate getOrient]
    $diode setLocation {*}[$gate getLocation]
    $diode setPlacementStatus PLACED
    foreach mterm [$diode_master getMTerms] {
      if { [$mterm getSigType] eq "SIGNAL" } {
        [$diode findITerm [$mterm getName]] connect $net
      }
    }
    lappend diodes $diode
  }
  close $stream
}
if { [llength $diodes] > 0 } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach diode $diodes {
    $diode setPlacementStatus LOCKED
  }
  puts "ECO routing: [llength $diodes] antenna diodes placed"
}

# A net to route that still has wires is routed from scratch.
set cleared 0
dict for {name net} $routed {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO routing: old wires taken off $cleared nets"

# HELD NETS
# Every other wired net becomes a special net, and each of its shapes a
# special wire, inside the window or not. The router leaves a net's guides in
# its later passes when it must, and once ran a released net's Metal4 wire
# through held wires outside the window, which check_drc found only on the
# finished database.
set held {}
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    $net setSpecial
    lappend held $net
  }
}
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

# GLOBAL ROUTING
# The global router routes only the nets handed to it and takes the held
# special wires as obstructions. It is run after the held wires have become
# special wires: with them still regular, its demand counted the routed nets
# alone, and the flow's layer adjustments then left so little room where the
# base is dense that the lost-track counter's nets took 370 um for 50 um
# (guides of 600 um, against 100 um with the held wires as obstructions).
source $::env(PRE_GLOBAL_ROUTE_TCL)
# Nets are handed over by database object, since get_nets reads the brackets
# of bus names as patterns.
dict for {name net} $routed {
  grt::add_net_to_route $net
}
# Congestion is allowed, since the detailed router and the release rounds
# resolve a few gcells over by one track (GRT-0116 in the lost-track ECO's
# first run).
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/eco_route_congestion_$round.rpt -verbose \
  -allow_congestion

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

# The names of diodes that the whole layout holds, inside the window or not,
# for the names of this round's new diodes.
set diode_names [dict create]
foreach inst [$block getInsts] {
  if { [string match eco_route_antenna_* [$inst getName]] } {
    dict set diode_names [$inst getName] 1
  }
}
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { ![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "ECO routing: $removed cells outside the window taken out of the session"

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
      # Only held signal nets can be released: round 2 of the lost-track ECO
      # named VDD, whose grid the router never routes.
      foreach source [split [string trim $line]] {
        set name [string range $source 4 end]
        if { [string match "net:*" $source] && ![dict exists $routed $name] && [dict exists $::swires $name] } {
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

# Probe rounds that stop converging also end here: on eco-g's closure the
# rounds after the fourth went on between 8 and 39 faults, and one round of
# the full pass count after the seventh left 2 faults on one held net. So
# every round after the first ECO_ROUTE_PROBE_ROUNDS gets the full count
# too (the ECO routing of eco-g itself ended clean in its fifth probe round).
set report $::env(REPORTS_DIR)/eco_route_drc_$round.rpt
set iterations $::env(ECO_ROUTE_PROBE_ITERATIONS)
if { $round == $rounds || $round > $::env(ECO_ROUTE_PROBE_ROUNDS) || ($round > 1 && [dict size $newly_released] == 0) } {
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
# A clean route is checked for the antenna rule. Each gate pin over the limit
# gets a diode in the next round, which routes again with the full pass
# count. The last round keeps its route and warns.
set output $::env(RESULTS_DIR)/eco_route_out.def
set diode_round 0
if { $faults == 0 } {
  set antenna_report $::env(REPORTS_DIR)/eco_route_antennas_$round.rpt
  check_antennas -report_file $antenna_report
  set gates {}
  set stream [open $antenna_report]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^Net: (\S+)} $line -> net_name] } {
      continue
    }
    if { [regexp {^\s+Pin:\s+(\S+)/[^/\s]+ } $line -> gate_name] } {
      continue
    }
    if { [string match "*(VIOLATED)*" $line] && [lsearch -exact $gates [list $net_name $gate_name]] < 0 } {
      lappend gates [list $net_name $gate_name]
    }
  }
  close $stream
  if { [llength $gates] > 0 && $round < $rounds } {
    set stream [open $::env(RESULTS_DIR)/eco_route_diodes_$round.txt w]
    # The layout that is routed can hold diodes of an earlier ECO routing,
    # named by the same rule (a closure's routing after the lost-track
    # layout's, whose rounds also placed eco_route_antenna_7_1 and on), also
    # outside the window.
    set count 0
    foreach gate $gates {
      incr count
      while { [dict exists $diode_names eco_route_antenna_${round}_$count] } {
        incr count
      }
      puts $stream "eco_route_antenna_${round}_$count [lindex $gate 0] [lindex $gate 1]"
    }
    close $stream
    set diode_round 1
    puts "ECO routing: [llength $gates] gate pins over the antenna limit get a diode in the next round"
  } elseif { [llength $gates] > 0 } {
    utl::warn FLW 803 "[llength $gates] gate pins over the antenna limit, and no round is left for their diodes."
  }
  write_def $output
}

# The release list exists only when another round follows. A round of the
# full pass count that ends with faults against held nets releases them too,
# since the diodes of the round before can sit under a held wire.
set another [expr {$round < $rounds && ($diode_round || ($faults > 0 && ($iterations < 64 || [llength $blocking] > 0)))}]
if { $another } {
  set stream [open $::env(RESULTS_DIR)/eco_route_release_$round.txt w]
  puts $stream [join [lsort $blocking] "\n"]
  close $stream
}

# OUTPUT
# A clean route is written with the held nets still special; the splice reads
# only the routed nets.
set stream [open $::env(RESULTS_DIR)/eco_route_nets.txt w]
puts $stream [join [lsort [dict keys $routed]] "\n"]
close $stream
if { $faults > 0 } {
  foreach net $held {
    $net destroySWires
    $net clearSpecial
  }
  write_def $output
}

if { $faults > 0 && !$another } {
  utl::error FLW 802 "ECO routing ends with $faults router faults ($report)."
}
