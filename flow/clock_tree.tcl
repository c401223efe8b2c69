# TREE HELPERS
# A node is a dict of the input pin of a placed buffer, its place in microns,
# the trunk stages from that pin down to a tap driver, and the trunk wire on
# that path. Points are {x y} in microns.

proc tree_point {box} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
}

proc tree_clamp {point area} {
  lassign $point x y
  lassign $area left bottom right top
  return [list [expr {min(max($x, $left), $right)}] [expr {min(max($y, $bottom), $top)}]]
}

proc tree_centroid {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Centre of the bounding box, which keeps the longest wire short.
proc tree_centre {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

proc tree_node_points {nodes} {
  return [lmap node $nodes {list [dict get $node x] [dict get $node y]}]
}

proc tree_distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc tree_length {waypoints} {
  set length 0.0
  for {set i 1} {$i < [llength $waypoints]} {incr i} {
    set length [expr {$length + [tree_distance [lindex $waypoints $i-1] [lindex $waypoints $i]]}]
  }
  return $length
}

# Inserts one buffer ahead of the given pins, which share a net. The resizer
# marks the buffers that it inserts as its own, and the tree builder skips any
# net that such a buffer drives (CTS-0105), so they become netlist cells.
proc tree_buffer {pins point name {cell ""}} {
  if {$cell eq ""} {
    set cell $::env(CLOCK_TREE_BUFFER)
  }
  # Buffers and nets take separate numbers, so the same name for both would
  # let a net share an instance's name, and SPEF readers take that net's
  # nodes for the instance's pins.
  set options [list -buffer_cell $cell -load_pins [get_pins $pins] -location $point -buffer_name $name \
    -net_name ${name}_net]
  if {[llength $pins] > 1} {
    lappend options -net [get_nets -of_objects [get_pins [lindex $pins 0]]]
  }
  set instance [get_full_name [insert_buffer {*}$options]]
  [tree_instance $instance] setSourceType NETLIST
  return $instance/A
}

proc tree_leaf {pin x y} {
  return [dict create pin $pin x $x y $y depth 1 wire 0.0]
}

# Groups items {key x y} by cutting along the longer side until each group
# has at most the given count of members and spans at most the given extent
# (x plus y). A cut that the count forces shares the items out so that the
# groups come out about equal, since a buffer that drives one or two nodes
# runs early (run e: up to 0.11 ns before the rest of its tile).
proc tree_clusters {items extent {count 8}} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $count && $width + $height <= $extent} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set groups [expr {int(ceil(double([llength $items]) / $count))}]
  set half [expr {$groups > 1 ? int(round(double([llength $items]) * ($groups / 2) / $groups)) : [llength $items] / 2}]
  return [concat [tree_clusters [lrange $sorted 0 $half-1] $extent $count] \
    [tree_clusters [lrange $sorted $half end] $extent $count]]
}

# Places repeaters between a node and its parent, evenly along the waypoints
# (node first, parent last). With a length longer than the path, they zigzag
# across the straight line so that each stage gets its share of that length.
proc tree_chain {node waypoints count {length 0}} {
  set start [lindex $waypoints 0]
  set end [lindex $waypoints end]
  set path [tree_length $waypoints]
  set points {}
  if {$length > $path && $count > 0} {
    lassign $start x0 y0
    lassign $end x1 y1
    set along [expr {$path / ($count + 1)}]
    set offset [expr {($length / ($count + 1) - $along) / 2}]
    set across_y [expr {abs($x1 - $x0) >= abs($y1 - $y0)}]
    for {set k 1} {$k <= $count} {incr k} {
      set fraction [expr {double($k) / ($count + 1)}]
      set side [expr {$k % 2 ? $offset : -$offset}]
      lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction + ($across_y ? 0 : $side)}] \
        [expr {$y0 + ($y1 - $y0) * $fraction + ($across_y ? $side : 0)}]]
    }
    set wire $length
  } else {
    for {set k 1} {$k <= $count} {incr k} {
      set target [expr {$path * $k / ($count + 1)}]
      set walked 0.0
      for {set i 1} {$i < [llength $waypoints]} {incr i} {
        lassign [lindex $waypoints $i-1] xa ya
        lassign [lindex $waypoints $i] xb yb
        set leg [tree_distance [list $xa $ya] [list $xb $yb]]
        if {$walked + $leg >= $target || $i == [llength $waypoints] - 1} {
          set fraction [expr {$leg > 0 ? ($target - $walked) / $leg : 0}]
          lappend points [list [expr {$xa + ($xb - $xa) * $fraction}] [expr {$ya + ($yb - $ya) * $fraction}]]
          break
        }
        set walked [expr {$walked + $leg}]
      }
    }
    set wire $path
  }
  set pin [dict get $node pin]
  foreach point $points {
    set pin [tree_buffer $pin $point clk_core_repeater]
  }
  set top [expr {[llength $points] ? [lindex $points end] : $start}]
  return [dict create pin $pin x [lindex $top 0] y [lindex $top 1] \
    depth [expr {[dict get $node depth] + $count}] \
    wire [expr {[dict get $node wire] + $wire - [tree_distance $top $end]}]]
}

proc tree_repeaters {length} {
  return [expr {max(0, int(ceil($length / $::env(CLOCK_TREE_SPACING))) - 1)}]
}

# Corner of an L-shaped path at the parent's x and the child's y, or at the
# child's x and the parent's y.
proc tree_corner_parent_x {child parent} {
  return [list [lindex $parent 0] [lindex $child 1]]
}

proc tree_corner_child_x {child parent} {
  return [list [lindex $child 0] [lindex $parent 1]]
}

proc tree_waypoints {child point corner} {
  set here [list [dict get $child x] [dict get $child y]]
  if {$corner eq ""} {
    return [list $here $point]
  }
  return [list $here [$corner $here $point] $point]
}

# Drives child nodes from one buffer at the given point, through repeaters
# where a child lies further than the spacing. A child marked to match gets as
# many stages and as much wire as the deepest of the others.
proc tree_node {children point name {corner ""}} {
  set tops {}
  set depth 0
  set wire 0.0
  set matched {}
  foreach child $children {
    if {[dict exists $child match]} {
      lappend matched $child
      continue
    }
    set waypoints [tree_waypoints $child $point $corner]
    set top [tree_chain $child $waypoints [tree_repeaters [tree_length $waypoints]]]
    lappend tops [dict get $top pin]
    set depth [expr {max($depth, [dict get $top depth])}]
    set wire [expr {max($wire, [dict get $top wire] + [tree_distance [list [dict get $top x] [dict get $top y]] $point])}]
  }
  foreach child $matched {
    set waypoints [tree_waypoints $child $point $corner]
    set count [expr {max($depth - [dict get $child depth], [tree_repeaters [tree_length $waypoints]])}]
    set top [tree_chain $child $waypoints $count [expr {$wire - [dict get $child wire]}]]
    lappend tops [dict get $top pin]
    set depth [expr {max($depth, [dict get $top depth])}]
  }
  set pin [tree_buffer $tops $point $name]
  return [dict create pin $pin x [lindex $point 0] y [lindex $point 1] depth [expr {$depth + 1}] wire $wire]
}

# Buffers nodes in compact groups until at most 8 are left.
proc tree_fanout {nodes area name} {
  while {[llength $nodes] > 8} {
    set items [lmap node $nodes {list $node [dict get $node x] [dict get $node y]}]
    set nodes {}
    foreach group [tree_clusters $items 1e9] {
      set point [tree_clamp [tree_centre [lmap item $group {lrange $item 1 2}]] $area]
      lappend nodes [tree_node [lmap item $group {lindex $item 0}] $point $name]
    }
  }
  return $nodes
}

# Leaf tree over clock pins {pin x y}. The pins are taken in rows half the
# leaf span tall, snaking along each row, and each run of up to 8 pins that
# stays within the span gets a leaf buffer at its centre. Levels of up to 8
# follow until at most 8 nodes are left.
proc tree_leaves {items area name} {
  set span $::env(CLOCK_TREE_LEAF_SPAN)
  set rows {}
  foreach item $items {
    dict lappend rows [expr {int(floor([lindex $item 2] / ($span / 2.0)))}] $item
  }
  set groups {}
  set group {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -real -index 1 [dict get $rows $row]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    set forward [expr {!$forward}]
    foreach item $sorted {
      set trial [concat $group [list $item]]
      set xs [lmap member $trial {lindex $member 1}]
      set ys [lmap member $trial {lindex $member 2}]
      set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $group] && ([llength $group] == 8 || $extent > $span)} {
        lappend groups $group
        set group [list $item]
      } else {
        set group $trial
      }
    }
  }
  if {[llength $group]} {
    lappend groups $group
  }
  set nodes {}
  foreach group $groups {
    set point [tree_clamp [tree_centroid [lmap item $group {lrange $item 1 2}]] $area]
    set pin [tree_buffer [lmap item $group {lindex $item 0}] $point $name]
    lappend nodes [tree_leaf $pin {*}$point]
  }
  return [tree_fanout $nodes $area $name]
}

# Balanced binary tree over nodes on one horizontal line, with any extra
# children on its top node.
proc tree_line {nodes y name {extra {}}} {
  set sorted [lsort -command tree_compare_x $nodes]
  if {[llength $sorted] == 1 && ![llength $extra]} {
    return [lindex $sorted 0]
  }
  set x [expr {([dict get [lindex $sorted 0] x] + [dict get [lindex $sorted end] x]) / 2.0}]
  if {[llength $sorted] > 1} {
    set half [expr {[llength $sorted] / 2}]
    set sorted [list [tree_line [lrange $sorted 0 $half-1] $y $name] \
      [tree_line [lrange $sorted $half end] $y $name]]
  }
  return [tree_node [concat $sorted $extra] [list $x $y] $name tree_corner_child_x]
}

proc tree_compare_x {a b} {
  return [expr {[dict get $a x] < [dict get $b x] ? -1 : [dict get $a x] > [dict get $b x] ? 1 : 0}]
}

# West block, east block, or the segment of the nearest channel.
proc tree_region {x y span_left span_right channels column_centres} {
  if {$x < $span_left} {
    return west
  }
  if {$x > $span_right} {
    return east
  }
  set best 1e9
  for {set c 0} {$c < [llength $channels]} {incr c} {
    lassign [lindex $channels $c] low high
    if {abs($y - ($low + $high) / 2) < $best} {
      set best [expr {abs($y - ($low + $high) / 2)}]
      set channel $c
    }
  }
  set best 1e9
  for {set s 0} {$s < [llength $column_centres]} {incr s} {
    if {abs($x - [lindex $column_centres $s]) < $best} {
      set best [expr {abs($x - [lindex $column_centres $s])}]
      set segment $s
    }
  }
  return channel${channel}_$segment
}

# Clock nets behind the clock gates on a net, at any depth.
proc tree_gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach other [[$iterm getInst] getITerms] {
      set next [$other getNet]
      if {[$other isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK"} {
        lappend found $next {*}[tree_gated_nets $next]
      }
    }
  }
  return $found
}

# Clock pins on a net, as {pin x y}, from the odb names without escapes.
proc tree_pins {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set instance [$iterm getInst]
    set box [expr {[[$instance getMaster] isBlock] ? [$iterm getBBox] : [$instance getBBox]}]
    lappend items [list [string map {\\ ""} [$instance getName]]/[[$iterm getMTerm] getName] {*}[tree_point $box]]
  }
  return $items
}

proc tree_instance {name} {
  return [sta::sta_to_db_inst [get_cells $name]]
}

# Late arrival at the slow corner, the latest of all corners that are loaded.
proc tree_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc tree_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [tree_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Pads ahead of a pin, from the given cells in order. They start at the cell
# that drives the pin, which stands clear of macros and keep-outs, and lie
# side by side along the row rather than on top of each other, so that
# legalizing them moves them little and changes the delay little.
proc tree_pad {pin cells} {
  set iterm [[tree_instance [file dirname $pin]] findITerm [file tail $pin]]
  set point [tree_point [$iterm getBBox]]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set point [tree_point [[$other getInst] getBBox]]
    }
  }
  lassign $point x y
  set db [ord::get_db]
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set pads {}
  set load $pin
  foreach cell [lreverse $cells] {
    set width [expr {[[$db findMaster $cell] getWidth] / double($microns)}]
    set x [expr {$x + $width}]
    set load [tree_buffer $load [list $x $y] clk_core_pad $cell]
    set pads [linsert $pads 0 [file dirname $load]]
  }
  return $pads
}

# Legalizes the new cells as the flow's tree step does after the tree builder.
proc tree_legalize {} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
}

# Each unit's mean register arrival, and how far each macro clock runs ahead
# of the mean arrival of its capture registers, keyed by the unit's or the
# macro's pin.
proc tree_figures {units captures} {
  set figures {}
  dict for {pin sinks} $units {
    dict set figures $pin [tree_mean $sinks]
  }
  dict for {pin registers} $captures {
    dict set figures $pin [expr {[tree_mean $registers] - [tree_arrival $pin]}]
  }
  return $figures
}

# The balance judges the tree on global-route parasitics. The placement's
# estimate prices every clock wire at one resistance per micron, while the
# router takes long wires up to Metal4 and Metal5, so the branches with the
# most wire came out early once routed (run e). The design is routed once,
# and each figure keeps the difference between the two estimates as an
# offset for every later round. A second global_route in one session leaves
# nets without routes, and the incremental one stopped on a moved trunk
# buffer (GRT-0267), so later rounds run on the placement's estimate. Their
# edits only add and remove pads next to the hubs, on short wires where that
# estimate agreed with routing. Congestion is allowed, since only the layers
# and lengths of the routes are wanted.
proc tree_route_offsets {units captures} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set routed [tree_figures $units $captures]
  estimate_parasitics -placement
  set placed [tree_figures $units $captures]
  set offsets {}
  dict for {pin value} $routed {
    dict set offsets $pin [expr {$value - [dict get $placed $pin]}]
  }
  return $offsets
}

# Takes a chain of pads out again. An empty list would remove every buffer.
proc tree_unpad {pads} {
  if {[llength $pads]} {
    remove_buffers {*}$pads
  }
}

# The fewest cells whose delays add up to the given delay within the
# tolerance, or else the closest sum. Delay cells go first in the chain.
proc tree_composition {delay delays tolerance} {
  set best {}
  set best_score [list [expr {$delay > $tolerance ? $delay : 0}] 0]
  set cells [dict keys $delays]
  set stack [list [list 0 0.0 {}]]
  while {[llength $stack]} {
    set stack [lassign $stack entry]
    lassign $entry start sum chosen
    set error [expr {abs($delay - $sum)}]
    set score [list [expr {$error > $tolerance ? $error : 0}] [llength $chosen]]
    if {[lindex $score 0] < [lindex $best_score 0] - 1e-6 ||
        ([lindex $score 0] <= [lindex $best_score 0] + 1e-6 && [lindex $score 1] < [lindex $best_score 1])} {
      set best $chosen
      set best_score $score
    }
    if {[llength $chosen] >= 8 || $sum > $delay} continue
    for {set i $start} {$i < [llength $cells]} {incr i} {
      set cell [lindex $cells $i]
      lappend stack [list $i [expr {$sum + [dict get $delays $cell]}] [concat $chosen [list $cell]]]
    }
  }
  return [lsort -command [list tree_compare_delay $delays] -decreasing $best]
}

proc tree_sum {cells delays} {
  set sum 0.0
  foreach cell $cells {
    set sum [expr {$sum + [dict get $delays $cell]}]
  }
  return $sum
}

proc tree_compare_delay {delays a b} {
  return [expr {[dict get $delays $a] < [dict get $delays $b] ? -1 : [dict get $delays $a] > [dict get $delays $b] ? 1 : 0}]
}

# CLOCK ROOT
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set root_net [$block findNet clk_core]
if {$root_net eq "NULL"} {
  error "clock tree: no net clk_core"
}
set root_point [tree_point [[lindex [$root_net getBTerms] 0] getBBox]]
set core [$block getCoreArea]
set margin 10.0
set core_left [expr {[$core xMin] / double($microns)}]
set core_bottom [expr {[$core yMin] / double($microns)}]
set core_right [expr {[$core xMax] / double($microns)}]
set core_top [expr {[$core yMax] / double($microns)}]
set core_area [list [expr {$core_left + $margin}] [expr {$core_bottom + $margin}] \
  [expr {$core_right - $margin}] [expr {$core_top - $margin}]]

# SINKS
# Every pin on clk_core is a register clock, a clock gate or a macro clock.
set registers {}
set gates {}
set macros {}
foreach item [tree_pins $root_net] {
  set instance [tree_instance [file dirname [lindex $item 0]]]
  if {[[$instance getMaster] isBlock]} {
    lappend macros $item
    continue
  }
  set gated {}
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set gated [$iterm getNet]
    }
  }
  if {$gated eq ""} {
    lappend registers $item
  } else {
    if {[llength [tree_gated_nets $gated]]} {
      error "clock tree: [lindex $item 0] gates another clock gate"
    }
    lappend gates [concat $item [list $gated]]
  }
}

# GATE COPIES
# A clock gate whose registers spread over more than a tile gets a copy for
# each further tile, placed at that tile's centre and driven from the trunk
# like any other gate. The copies share the gate's enable and test-enable
# nets, so every register keeps its enable, and no gated clock runs back
# across the die to registers that placement spread away from their gate.
# The gate itself keeps the tile nearest to it.
set copies 0
set split {}
foreach item $gates {
  lassign $item pin x y net
  set parts [tree_clusters [tree_pins $net] $::env(CLOCK_TREE_TILE_SPAN) 1e9]
  if {[llength $parts] == 1} {
    lappend split $item
    continue
  }
  set nearest 0
  set best 1e9
  for {set k 0} {$k < [llength $parts]} {incr k} {
    set distance [tree_distance [list $x $y] [tree_centroid [lmap sink [lindex $parts $k] {lrange $sink 1 2}]]]
    if {$distance < $best} {
      set best $distance
      set nearest $k
    }
  }
  set gate [tree_instance [file dirname $pin]]
  for {set k 0} {$k < [llength $parts]} {incr k} {
    if {$k == $nearest} continue
    set part [lindex $parts $k]
    set name clk_core_gate_copy$copies
    incr copies
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set point [tree_clamp [tree_centroid [lmap sink $part {lrange $sink 1 2}]] $core_area]
    $copy setLocation [expr {round([lindex $point 0] * $microns)}] [expr {round([lindex $point 1] * $microns)}]
    $copy setPlacementStatus PLACED
    set gated [odb::dbNet_create $block ${name}_gclk]
    $gated setSigType CLOCK
    foreach iterm [$gate getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $gated
      } else {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    foreach sink $part {
      set iterm [[tree_instance [file dirname [lindex $sink 0]]] findITerm [file tail [lindex $sink 0]]]
      $iterm disconnect
      $iterm connect $gated
    }
    lappend split [list $name/CLK {*}$point $gated]
  }
  lappend split $item
  puts [format "clock tree: %s drives %d registers in %d tiles, %d of them through copies" \
    [file dirname $pin] [llength [concat {*}$parts]] [llength $parts] [expr {[llength $parts] - 1}]]
}
set gates $split
puts "clock tree: $copies gate copies"

# MACRO ROWS AND CHANNELS
# Rows are the distinct lower edges of the clocked macros. A gap of more than
# 40 um between two rows is a channel, and rows that sit back to back are not.
set rows {}
set columns {}
set span_left 1e9
set span_right -1e9
foreach item $macros {
  set box [[tree_instance [file dirname [lindex $item 0]]] getBBox]
  set left [expr {[$box xMin] / double($microns)}]
  set right [expr {[$box xMax] / double($microns)}]
  dict set rows [expr {[$box yMin] / double($microns)}] [expr {[$box yMax] / double($microns)}]
  dict set columns $left [expr {($left + $right) / 2}]
  set span_left [expr {min($span_left, $left)}]
  set span_right [expr {max($span_right, $right)}]
}
set channels {}
set previous ""
foreach bottom [lsort -real [dict keys $rows]] {
  if {$previous ne "" && $bottom - [dict get $rows $previous] > 40.0} {
    lappend channels [list [expr {[dict get $rows $previous] + $margin}] [expr {$bottom - $margin}]]
  }
  set previous $bottom
}
if {![llength $channels]} {
  error "clock tree: no channel between the macro rows on clk_core"
}
set column_centres [lsort -real [dict values $columns]]
set areas [dict create \
  west [list [expr {$core_left + $margin}] [expr {$core_bottom + $margin}] [expr {$span_left - $margin}] [expr {$core_top - $margin}]] \
  east [list [expr {$span_right + $margin}] [expr {$core_bottom + $margin}] [expr {$core_right - $margin}] [expr {$core_top - $margin}]]]
for {set c 0} {$c < [llength $channels]} {incr c} {
  lassign [lindex $channels $c] low high
  for {set s 0} {$s < [llength $column_centres]} {incr s} {
    dict set areas channel${c}_$s [list $span_left $low $span_right $high]
  }
}

# REGIONS
# Each channel is cut into one segment per macro column. Registers are
# grouped by segment, in the west block, and in the east block by unit.
set group_regions {}
set group_items {}
foreach item $registers {
  lassign $item pin x y
  set region [tree_region $x $y $span_left $span_right $channels $column_centres]
  set group $region
  if {$region eq "east"} {
    set group east_[lindex [split $pin ./] 0]
  }
  dict set group_regions $group $region
  dict lappend group_items $group $item
}

# A group that spreads wider than a tile is cut into tiles, each with its own
# tap and pads, because the wire of a wide leaf tree skews its registers.
set tiles {}
dict for {group items} $group_items {
  set parts [tree_clusters $items $::env(CLOCK_TREE_TILE_SPAN) 1e9]
  for {set k 0} {$k < [llength $parts]} {incr k} {
    set name [expr {[llength $parts] > 1 ? "${group}_$k" : $group}]
    dict set tiles $name [lindex $parts $k]
    dict set group_regions $name [dict get $group_regions $group]
  }
}
set group_items $tiles
set others {}
foreach item [concat $gates $macros] {
  lassign $item pin x y
  dict lappend others [tree_region $x $y $span_left $span_right $channels $column_centres] [lrange $item 0 2]
}

# LEAF TREES
# Below every clock gate, one buffer drives the gated tree from its centre,
# with another next to the gate where that centre lies away from it, since
# the gate's own drive is weak. Each register tile gets a tap driver at the
# centre of its leaf tree.
set balance_units {}
foreach item $gates {
  lassign $item pin x y net
  set sinks [tree_pins $net]
  set tops [tree_leaves $sinks $core_area clk_core_leaf]
  dict set balance_units $pin [lmap sink $sinks {lindex $sink 0}]
  set root [tree_node $tops [tree_clamp [tree_centre [tree_node_points $tops]] $core_area] clk_core_gated]
  if {[tree_distance [list $x $y] [list [dict get $root x] [dict get $root y]]] > $::env(CLOCK_TREE_LEAF_SPAN)} {
    tree_node [list $root] [list $x $y] clk_core_gated
  }
}
set region_children {}
dict for {group items} $group_items {
  set region [dict get $group_regions $group]
  set area [dict get $areas $region]
  set tops [tree_leaves $items $area clk_core_leaf]
  set tap [tree_node $tops [tree_clamp [tree_centre [tree_node_points $tops]] $area] clk_core_tap_$group]
  dict set tap depth 1
  dict set tap wire 0.0
  dict lappend region_children $region $tap
  dict set balance_units [dict get $tap pin] [lmap item $items {lindex $item 0}]
}

# Clock gates and macro clocks are driven straight from drivers at the
# centres of groups of up to 8 within 300 um (x plus y).
dict for {region items} $others {
  set area [dict get $areas $region]
  foreach cluster [tree_clusters $items 300.0] {
    set point [tree_clamp [tree_centroid [lmap item $cluster {lrange $item 1 2}]] $area]
    set pin [tree_buffer [lmap item $cluster {lindex $item 0}] $point clk_core_gates_$region]
    dict lappend region_children $region [tree_leaf $pin {*}$point]
  }
}

# REGION NODES
# A channel segment's node sits at its column centre on the channel's middle
# line, the west and east nodes at the centre of their drivers.
set channel_nodes {}
dict for {region children} $region_children {
  set area [dict get $areas $region]
  set children [tree_fanout $children $area clk_core_hub_$region]
  if {$region eq "west" || $region eq "east"} {
    if {[llength $children] == 1} {
      set node [lindex $children 0]
    } else {
      set point [tree_clamp [tree_centre [tree_node_points $children]] $area]
      set node [tree_node $children $point clk_core_hub_$region]
    }
    dict set node match 1
    set ${region}_node $node
    continue
  }
  regexp {channel(\d+)_(\d+)} $region -> channel segment
  lassign [lindex $channels $channel] low high
  set point [list [lindex $column_centres $segment] [expr {($low + $high) / 2}]]
  dict lappend channel_nodes $channel [tree_node $children $point clk_core_hub_$region]
}

# CHANNEL SPINES
# Each channel's segments hang on a balanced binary tree along its middle
# line, so every segment node is the same wire and the same stages away from
# the spine's middle. The west block hangs on the middle of the nearest
# spine, with as many stages as the segments.
set west_channel ""
if {[info exists west_node]} {
  set west_channel [regsub {channel(\d+)_.*} [tree_region $span_left [dict get $west_node y] \
    $span_left $span_right $channels $column_centres] {\1}]
}
set spines {}
dict for {channel nodes} $channel_nodes {
  lassign [lindex $channels $channel] low high
  set extra {}
  if {$channel eq $west_channel} {
    lappend extra $west_node
  }
  lappend spines [tree_line $nodes [expr {($low + $high) / 2}] clk_core_spine_$channel $extra]
}

# JUNCTION AND ROOT
# The spines meet at a junction between the channels, just east of the macro
# span. The east node hangs on the junction through a zigzag of as many
# stages and as much wire as a spine, so that both sides track over the
# corners. The root buffer sits at the clk_core pin.
set middles [lmap channel $channels {expr {([lindex $channel 0] + [lindex $channel 1]) / 2}}]
set junction_point [list [expr {$span_right + 2 * $margin}] [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]]
set junction_children $spines
if {[info exists east_node]} {
  lappend junction_children $east_node
}
set junction [tree_node $junction_children $junction_point clk_core_junction tree_corner_parent_x]
set root [tree_node [list $junction] [tree_clamp $root_point $core_area] clk_core_root tree_corner_parent_x]

set loads [get_pins -of_objects [get_nets clk_core] -filter "direction==input"]
if {[llength $loads] != 1} {
  error "clock tree: clk_core still drives [llength $loads] pins after the trunk"
}
puts [format "clock tree: %d trunk stages and %.0f um of trunk wire from the root to a tap driver" \
  [dict get $root depth] [dict get $root wire]]

# BALANCE
# Every register group, clock gate and macro clock is a unit with a pin of
# its own, and a chain of pads ahead of that pin sets its delay. Every chain
# ends in the same driving cell. The first round places that cell alone on
# every unit and takes the latest unit's mean register arrival as the target.
# It then puts one filler ahead of it on each unit that is early, taking the
# listed cells in turn, so that the fillers' delays can be measured. Later
# rounds rework each chain from its head only: up to three fillers come off
# and a composition of the measured delays goes on, whichever comes closest
# to what the unit still needs. The pads further down keep their places,
# since every round starts by legalizing the new cells and a pad that moves
# changes the delay that it was chosen for. A macro clock's target is the
# mean arrival of the registers that capture its read data, so the last round
# reworks macro clock chains alone, once those registers have settled.
foreach item $macros {
  set pin [lindex $item 0]
  set instance [file dirname $pin]
  set captures {}
  foreach end [get_fanout -from [get_pins $instance/* -filter "direction==output"] -endpoints_only -flat] {
    set clock [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
    if {[llength $clock]} {
      lappend captures [get_full_name $clock]
    }
  }
  if {![llength $captures]} {
    error "clock tree: no register captures the read data of $instance"
  }
  dict set macro_captures $pin [lsort -unique $captures]
}

# Routing layers and adjustments as the routing stage sets them. Their file
# also caps the passes of the routing stage's repair when the variable below
# is set, and the repair after the tree must keep its own.
set passes [array get ::env GLOBAL_ROUTE_REPAIR_PASSES]
unset -nocomplain ::env(GLOBAL_ROUTE_REPAIR_PASSES)
source $::env(PROJECT_DIR)/flow/route_layers.tcl
array set ::env $passes

set propagated [get_property [get_clocks clk_core] is_propagated]
set_propagated_clock [get_clocks clk_core]
estimate_parasitics -placement
set means {}
dict for {pin sinks} $balance_units {
  dict set means $pin [tree_mean $sinks]
}
puts [format "clock tree: register means %.3f to %.3f ns before the pads" \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]

set pad_cells $::env(CLOCK_TREE_PAD_CELLS)
set final_cell [lindex $pad_cells 0]
set pads {}
dict for {pin sinks} $balance_units {
  dict set pads $pin [tree_pad $pin [list $final_cell]]
}
dict for {pin captures} $macro_captures {
  dict set pads $pin [tree_pad $pin [list $final_cell]]
}

set tolerance 0.010
set rounds 7
set delays {}
for {set round 1} {$round <= $rounds} {incr round} {
  tree_legalize
  if {$round == 1} {
    set route_offsets [tree_route_offsets $balance_units $macro_captures]
  } else {
    estimate_parasitics -placement
  }
  set figures [tree_figures $balance_units $macro_captures]
  dict for {pin offset} $route_offsets {
    dict set figures $pin [expr {[dict get $figures $pin] + $offset}]
  }
  set needs {}
  dict for {pin sinks} $balance_units {
    dict set needs $pin [dict get $figures $pin]
  }
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $needs]]
  }
  dict for {pin mean} $needs {
    dict set needs $pin [expr {$target - $mean}]
  }
  dict for {pin captures} $macro_captures {
    dict set needs $pin [dict get $figures $pin]
  }
  if {$round >= 2} {
    set samples {}
    dict for {pin chain} $pads {
      foreach pad [lrange $chain 0 end-1] {
        dict lappend samples [get_property [get_cells $pad] ref_name] \
          [expr {[tree_arrival $pad/X] - [tree_arrival $pad/A]}]
      }
    }
    dict for {cell values} $samples {
      dict set delays $cell [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  set changed 0
  set turn 0
  dict for {pin need} $needs {
    if {abs($need) <= $tolerance || ($round == $rounds && ![dict exists $macro_captures $pin])} continue
    set chain [dict get $pads $pin]
    set removed 0
    if {$round == 1} {
      if {$need < 0} continue
      set cells [list [lindex $pad_cells [expr {$turn % [llength $pad_cells]}]]]
      incr turn
    } else {
      set cells [tree_composition $need $delays $tolerance]
      set error [expr {abs($need - [tree_sum $cells $delays])}]
      set wanted $need
      for {set k 1} {$k <= min(3, [llength $chain] - 1)} {incr k} {
        set head [lindex $chain $k-1]
        set wanted [expr {$wanted + [tree_arrival $head/X] - [tree_arrival $head/A]}]
        set trial [tree_composition $wanted $delays $tolerance]
        set trial_error [expr {abs($wanted - [tree_sum $trial $delays])}]
        if {$trial_error < $error - 0.001} {
          set removed $k
          set cells $trial
          set error $trial_error
        }
      }
      if {!$removed && ![llength $cells]} continue
    }
    tree_unpad [lrange $chain 0 $removed-1]
    set chain [lrange $chain $removed end]
    dict set pads $pin [concat [tree_pad [lindex $chain 0]/A $cells] $chain]
    incr changed
  }
  puts "clock tree: balance round $round, $changed pad chains reworked"
}
estimate_parasitics -placement
set figures [tree_figures $balance_units $macro_captures]
set spread {}
dict for {pin sinks} $balance_units {
  lappend spread [expr {[dict get $figures $pin] + [dict get $route_offsets $pin] - $target}]
}
set offsets {}
dict for {pin captures} $macro_captures {
  lappend offsets [expr {-[dict get $figures $pin] - [dict get $route_offsets $pin]}]
}
set count 0
dict for {pin chain} $pads {
  incr count [llength $chain]
}
puts [format "clock tree: %d pads; register means %+.3f to %+.3f ns from %.3f ns, macro clocks %+.3f to %+.3f ns from their capture registers" \
  $count [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $target \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# The routing stage starts from a database without guides.
foreach net [$block getNets] {
  $net clearGuides
}
if {!$propagated} {
  unset_propagated_clock [get_clocks clk_core]
}

# OTHER CLOCKS
# clk_evt and clk_ring keep local trees from the flow's own run of the tree
# builder, which can run once in a session. Their gated nets are listed, since
# a net behind a gate gets a tree only when it is named, and the names go as
# one string with their escapes.
set other_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL" || [[$port getNet] getName] eq "clk_core"} continue
    lappend other_nets [[$port getNet] getName] {*}[lmap net [tree_gated_nets [$port getNet]] {$net getName}]
  }
}
set ::env(CTS_ARGS) [list -clk_nets [join [lsort -unique $other_nets]] -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -repair_clock_nets -dont_use_dummy_load]
