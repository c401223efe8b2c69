# Holds a placed database and the flow's settings to the floorplan and scan
# targets of the specification. Environment: ODB, OUTLINE (the synthesis
# outline record). Prints every miss and exits 1 if there is one.

source [file join [file dirname [info script]] open_design.tcl]
set project [file normalize [file join [file dirname [info script]] ..]]

set misses {}
proc miss {message} {
  global misses
  lappend misses $message
  puts "MISS: $message"
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# OUTLINE
# The outline is the fixed one of RTL freeze in flow/config.mk. Later RTL
# changes move the utilization a little; a larger move means the outline no
# longer fits the logic.
set config [read [open [file join $project flow config.mk]]]
regexp -line {^export CORE_AREA *= *(.*)$} $config -> freeze_core
regexp -line {^export DIE_AREA *= *(.*)$} $config -> freeze_die
set record [read [open $::env(OUTLINE)]]
regexp {"utilization_pct": ([\d.]+)} $record -> start_utilization
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set db_core [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set db_die [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
foreach name {core die} {
  foreach have [set db_$name] want [set freeze_$name] {
    if {abs($have - $want) > 0.001} {
      miss "$name [set db_$name] um differs from the freeze outline [set freeze_$name] um"
      break
    }
  }
}
set limits [read [open [file join $project signoff lyrebird.limits.toml]]]
if {![regexp {figure = "die_area_um2"\s*\nmax = ([\d.]+)} $limits -> die_goal]} {
  miss "no die_area_um2 goal in signoff/lyrebird.limits.toml"
} elseif {[um [$die dx]] * [um [$die dy]] > $die_goal} {
  miss [format "die %.0f um2 over the goal of %.0f um2" [expr {[um [$die dx]] * [um [$die dy]]}] $die_goal]
}
if {$start_utilization < 51.5 || $start_utilization > 56.0} {
  miss "starting utilization $start_utilization %, 52 % at freeze"
}
set aspect [expr {$core_width / $core_height}]
if {$aspect < 3.15 || $aspect > 3.85} {
  miss [format "aspect %.2f, target 3.5 to 1" $aspect]
}
foreach side {xMin yMin} other {xMax yMax} {
  set low [um [expr {[$core $side] - [$die $side]}]]
  set high [um [expr {[$die $other] - [$core $other]}]]
  if {abs($low - 20) > 2 || abs($high - 20) > 2} {
    miss "die margin $low and $high um, target about 20 um"
  }
}

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "utilization now %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f x %.0f um)" \
  $utilization $cell_area $macro_area $core_width $core_height]

# MACRO ROWS
# From north to south: row 1 R0 on the core's north edge, row 2 MX, row 3 R0
# back to back with row 2, row 4 MX on the south edge. ON banks (0 to 7) in
# rows 1 and 2, OFF banks in rows 3 and 4.
set halo 5.0
set expected_orient {R0 MX R0 MX}
set rows {}
foreach inst $macros {
  lappend rows [list [[$inst getBBox] yMin] $inst]
}
set rows [lsort -integer -decreasing -index 0 $rows]
if {[llength $macros] != 16} {
  miss "[llength $macros] macros, expected 16"
} else {
  for {set row 0} {$row < 4} {incr row} {
    set members [lmap item [lrange $rows [expr {4 * $row}] [expr {4 * $row + 3}]] {lindex $item 1}]
    set bottoms [lsort -unique [lmap inst $members {[$inst getBBox] yMin}]]
    if {[llength $bottoms] != 1} {
      miss "row [expr {$row + 1}] is not level"
    }
    foreach inst $members {
      regexp {u_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
      set on [expr {$bank < 8}]
      if {$on != ($row < 2)} {
        miss "bank $bank in row [expr {$row + 1}]"
      }
      if {[$inst getOrient] ne [lindex $expected_orient $row]} {
        miss "bank $bank in row [expr {$row + 1}] is [$inst getOrient], expected [lindex $expected_orient $row]"
      }
    }
  }
  set top [lindex $rows 0 1]
  set bottom [lindex $rows end 1]
  if {[[$top getBBox] yMax] != [$core yMax]} {
    miss "row 1 is not on the north core edge"
  }
  if {[[$bottom getBBox] yMin] != [$core yMin]} {
    miss "row 4 is not on the south core edge"
  }
  set row2 [lindex $rows 4 1]
  set row3 [lindex $rows 8 1]
  if {[um [expr {[[$row2 getBBox] yMin] - [[$row3 getBBox] yMax]}]] > 10.0} {
    miss "rows 2 and 3 are not back to back"
  }
}

# Each polarity's crossbar sits at the middle of its channel, so the farthest
# macro end must lie within about 1.6 mm of the span's middle.
set west [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set east [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
set reach [um [expr {($east - $west) / 2}]]
puts [format "crossbar reach %.0f um, west block %.0f um, east block %.0f um" \
  $reach [um [expr {$west - [$core xMin]}]] [um [expr {[$core xMax] - $east}]]]
if {$reach > 1650} {
  miss [format "farthest bank %.0f um from its crossbar, target about 1600 um" $reach]
}

# KEEP-OUTS
# No cell centre within the halo round a macro or in the gap between two
# macros of one row. Global placement still lets cells overlap fixed objects,
# so the keep-outs are judged only once every cell stands on a row.
set row_heights [lsort -unique [lmap row [$block getRows] {[$row getSite] getHeight}]]
set legal 1
foreach inst $cells {
  if {![$inst isPlaced] || [lindex [$inst getLocation] 1] % [lindex $row_heights 0]} {
    set legal 0
    break
  }
}
set keepouts {}
set margin [expr {round($halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach item $rows {
  set box [[lindex $item 1] getBBox]
  foreach other $rows {
    set next [[lindex $other 1] getBBox]
    if {[$next yMin] == [$box yMin] && [$next xMin] > [$box xMax] && [$next xMin] - [$box xMax] < round(100 * $dbu)} {
      lappend keepouts [list [$box xMax] [$box yMin] [$next xMin] [$box yMax]]
    }
  }
}
set intruders 0
if {!$legal} {
  puts "note: cells are not legalized yet, keep-outs not judged"
  set cells_to_judge {}
} else {
  set cells_to_judge $cells
}
foreach inst $cells_to_judge {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      if {[incr intruders] <= 5} {
        puts "  [$inst getName] at ([um $x], [um $y])"
      }
      break
    }
  }
}
if {$intruders} {
  miss "$intruders cells inside macro halos or column gaps"
}

# PIN SIDES
set east_block_left [expr {[$core xMax] - round(1000.0 * $dbu)}]
set west_block_right [expr {[$core xMin] + round(200.0 * $dbu)}]
proc expected_side {name} {
  switch -regexp -- $name {
    {^(evt_|clk_evt$|rst_evt_n$)} { return north_west }
    {^(res_|clk_core$|rst_core_n$)} { return south_east }
    {^(ring_|clk_ring$|rst_ring_n$)} { return east }
    {^(scan_|test_mode$)} { return west }
  }
  return ""
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box ""
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set box $shape
      set layer [[$shape getTechLayer] getName]
    }
  }
  if {$box eq ""} {
    miss "port $name has no pin"
    continue
  }
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    miss "port $name on $layer"
  }
  set side ""
  if {[$box yMax] == [$die yMax]} {
    set side [expr {[$box xMax] <= $west_block_right ? "north_west" : "north"}]
  } elseif {[$box yMin] == [$die yMin]} {
    set side [expr {[$box xMin] >= $east_block_left ? "south_east" : "south"}]
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  }
  set expected [expected_side $name]
  if {$expected eq ""} {
    miss "port $name has no side in the pin plan"
  } elseif {$side ne $expected} {
    miss "port $name on the $side edge, expected $expected"
  }
}

# SUPPLY PINS AND LAYERS
foreach net {VDD VSS} {
  set found 0
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        incr found
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
          miss "supply pin of $net on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
  if {!$found} {
    miss "supply $net has no block pin"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        miss "[$net getName] has a shape on TopMetal2"
        break
      }
    }
  }
}

# ROUTING LAYERS IN THE FLOW SETTINGS
set config [read [open $project/flow/config.mk]]
if {![regexp {MAX_ROUTING_LAYER = Metal5\s} $config]} {
  miss "flow/config.mk does not cap routing at Metal5"
}
foreach script {fastroute.tcl route_layers.tcl} {
  set text [read [open $project/flow/$script]]
  foreach {- range} [regexp -all -inline {set_routing_layers[^\n]*-signal (\S+)} $text] {
    if {$range ne "Metal2-Metal5"} {
      miss "flow/$script routes signals on $range"
    }
  }
  foreach {- range} [regexp -all -inline {set_routing_layers[^\n]*-clock (\S+)} $text] {
    if {$range ne "Metal2-Metal5"} {
      miss "flow/$script routes clocks on $range"
    }
  }
}

# SCAN CHAINS
# Traced from each scan_in port through the scan data pins to its scan_out
# port, past any buffer on the way.
proc through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend found {*}[through_buffers [[$inst findITerm X] getNet]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set next ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
          set next [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

set scan_flops 0
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set expected_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_evt clk_ring}
set chained 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set last ""
  set length 0
  while {1} {
    set next {}
    set ports {}
    foreach item [through_buffers $net] {
      if {[string match "*dbBTerm*" $item]} {
        lappend ports [$item getName]
      } elseif {[[$item getMTerm] getName] eq "SCD"} {
        lappend next $item
      }
    }
    if {[llength $next] > 1} {
      miss "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    if {[llength $next] == 0} {
      if {"scan_out\[$chain\]" ni $ports} {
        miss "chain $chain ends at [expr {$last eq "" ? "scan_in" : [$last getName]}] without reaching scan_out\[$chain\]"
      }
      break
    }
    set last [[lindex $next 0] getInst]
    incr length
    lappend clocks [clock_port [[$last findITerm CLK] getNet]]
    set net [[$last findITerm Q] getNet]
    if {$length > $scan_flops} {
      miss "chain $chain loops"
      break
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || $clocks ne [lindex $expected_clocks $chain]} {
    miss "chain $chain clocks $clocks, expected [lindex $expected_clocks $chain]"
  }
  if {$last ne "" && [regexp {\.stage1\$} [$last getName]]} {
    miss "chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr chained $length
}
puts "scan chains: [join $lengths { }] flops, $chained of $scan_flops"
if {$chained != $scan_flops} {
  miss "$chained of $scan_flops scan flops on chains"
}

if {[llength $misses]} {
  puts "floorplan check: [llength $misses] misses"
  exit 1
}
puts "floorplan check: passed"
