# ECO ROUTING, BACK ON THE ECO'S DATABASE
# The changed nets' wiring from the scratch session is written into the
# ECO's own database with the wire encoder, so that every other object of it
# stays exactly as it was. Fill goes back into the gaps that the new cells
# left.

source $::env(SCRIPTS_DIR)/load.tcl

log_cmd read_db $::env(ECO_ROUTE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CHANGED NETS' WIRING
# Antenna diodes of the scratch session come first, then each net with its
# new pins and its wiring.
set cleared 0
set written 0
set diodes {}
set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
set x_min [[$block getDieArea] xMax]
set y_min [[$block getDieArea] yMax]
set x_max 0
set y_max 0
set encoder [odb::dbWireEncoder]
set stream [open $::env(RESULTS_DIR)/eco_route_wires.txt]
while { [gets $stream line] >= 0 } {
  set words [split $line]
  switch -- [lindex $words 0] {
    cell {
      lassign $words - name master_name x y orient
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
      $inst setOrient [dict get $orients $orient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend diodes $inst
    }
    connect {
      set iterm [[$block findInst [lindex $words 1]] findITerm [lindex $words 2]]
      $iterm connect $net
    }
    clear {
      set net [$block findNet [lindex $words 1]]
      if { $net eq "NULL" } {
        utl::error FLW 815 "Changed net [lindex $words 1] is not in the database."
      }
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    net {
      set net [$block findNet [lindex $words 1]]
      if { $net eq "NULL" } {
        utl::error FLW 811 "Changed net [lindex $words 1] is not in the database."
      }
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
      set rule [$net getNonDefaultRule]
      $encoder begin [odb::dbWire_create $net]
    }
    path {
      lassign $words - layer_name type taper
      set layer [$tech findLayer $layer_name]
      if { $rule ne "NULL" && $taper eq "" } {
        $encoder newPath $layer $type [$rule getLayerRule $layer]
      } else {
        $encoder newPath $layer $type
      }
    }
    point {
      $encoder addPoint {*}[lrange $words 1 end]
      lassign $words - x y
      set x_min [expr {min($x_min, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set x_max [expr {max($x_max, $x)}]
      set y_max [expr {max($y_max, $y)}]
    }
    via {
      set via [$tech findVia [lindex $words 1]]
      if { $via ne "NULL" } {
        $encoder addTechVia $via
      } else {
        set via [$block findVia [lindex $words 1]]
        if { $via eq "NULL" } {
          utl::error FLW 812 "Via [lindex $words 1] is not in the database."
        }
        $encoder addVia $via
      }
    }
    rect {
      $encoder addRect {*}[lrange $words 1 end]
    }
    end {
      $encoder end
      incr written
    }
  }
}
close $stream
puts "ECO routing: wiring written on $written nets, old wires taken off $cleared"

# FILL
# Fill under the diodes goes first.
set removed 0
if { [llength $diodes] > 0 } {
  foreach inst [$block getInsts] {
    if { [lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] < 0 } {
      continue
    }
    set box [$inst getBBox]
    foreach diode $diodes {
      set diode_box [$diode getBBox]
      if { [$box xMax] > [$diode_box xMin] && [$box xMin] < [$diode_box xMax]
           && [$box yMax] > [$diode_box yMin] && [$box yMin] < [$diode_box yMax] } {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
}
puts "ECO routing: [llength $diodes] antenna diodes placed, $removed fill cells under them taken out"
log_cmd filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# CHECKS
if { ![design_is_routed -verbose] } {
  utl::error FLW 813 "Nets without wiring after the ECO route."
}

# Antennas of the finished database, which the scratch session repaired.
check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas.log

# The result is written under a temporary name and takes its own name only
# once the router's check below has passed.
set result $::env(RESULTS_DIR)/6_1_fill.odb
write_def $::env(RESULTS_DIR)/eco_route_after.def
log_cmd write_db $result.unchecked

# The router's own check, run again on this database over the new wiring
# with a margin, since the scratch session saw only part of the block. The
# box is in database units. A new session reads some wires of a database
# whose router patches were taken off by an extraction in the routing
# session (run e) as if they lay on other layers: check_drc then reported
# about 8,000 faults in a 100 um square of the unchanged base. The other nets
# therefore become special wiring as in the scratch sessions, from the same
# path iterator and patch list, so that the check sees every routed net
# against their true shapes. Faults between two of them are not reported,
# which leaves their wiring to the comparison with the input.
set routed [dict create]
set stream [open $::env(RESULTS_DIR)/eco_route_nets.txt]
foreach name [split [read $stream] "\n"] {
  if { $name ne "" } {
    dict set routed $name 1
  }
}
close $stream
set swires [dict create]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" || [dict exists $routed [$net getName]] } {
    continue
  }
  $net setSpecial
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
    }
  }
  odb::dbWire_destroy $wire
}
set stream [open $::env(RESULTS_DIR)/eco_route_patches.txt]
while { [gets $stream line] >= 0 } {
  lassign [split $line] name layer x1 y1 x2 y2
  if { [dict exists $swires $name] } {
    odb::dbSBox_create [dict get $swires $name] [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
  }
}
close $stream

set margin [$block micronsToDbu 10]
set box [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
set report $::env(REPORTS_DIR)/eco_route_check_drc.rpt
log_cmd drt::check_drc -box $box -output_file $report
set stream [open $report]
set faults [llength [lsearch -all [split [read $stream] "\n"] "violation type:*"]]
close $stream
puts "ECO routing: check_drc finds $faults faults in ($box)"
if { $faults > 0 } {
  utl::error FLW 814 "check_drc finds $faults faults around the new wiring ($report)."
}
file rename -force $result.unchecked $result
file copy -force $::env(ECO_ROUTE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
