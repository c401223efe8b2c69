set odb $::env(ODB)
if {![file isfile $odb]} {
  puts "ERROR: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc um {value} {
  return [format %.2f [expr {$value / $::dbu}]]
}

# Thousands separated by commas, as in the documents
proc figure {value} {
  regexp {^(-?)(\d+)(\.\d+)?$} $value -> sign whole fraction
  while {[regsub {^(\d+)(\d{3})} $whole {\1,\2} whole]} {}
  return "$sign$whole$fraction"
}

proc bus_name {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name {}]
}

# Consecutive bits of one bus become base[first:last].
proc compress {names} {
  set words {}
  set run {}
  foreach name [concat $names {{}}] {
    lassign [bus_name $name] base bit
    if {[llength $run] && $bit ne "" && $base eq [lindex $run 0] && $bit == [lindex $run 2] + 1} {
      lset run 2 $bit
      continue
    }
    if {[llength $run]} {
      lassign $run last_base first last
      if {$first eq ""} {
        lappend words "``$last_base``"
      } elseif {$first == $last} {
        lappend words "``$last_base\[$first\]``"
      } else {
        lappend words "``$last_base\[$first:$last\]``"
      }
    }
    set run [expr {$name eq "" ? {} : [list $base $bit $bit]}]
  }
  return [join $words ", "]
}

# SIGNAL PINS
set edges {north {} south {} east {} west {}}
set misses 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    puts "ERROR: port $name has [llength $boxes] pin shapes"
    incr misses
    continue
  }
  set box [lindex $boxes 0]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } else {
    puts "ERROR: port $name is not on the die edge"
    incr misses
    continue
  }
  if {$edge in {north south}} {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set size "[um [$box getDX]] x [um [$box getDY]]"
  dict lappend edges $edge [list $centre $name [[$box getTechLayer] getName] $size]
}
if {$misses} {
  exit 1
}

# One row for each stretch of an edge with one layer, pin size and pitch.
# Positions run west to east on the north and south edges and south to north
# on the east and west edges.
set rows {}
dict for {edge pins} $edges {
  set pins [lsort -integer -index 0 $pins]
  set stretch {}
  foreach pin [concat $pins {{}}] {
    if {[llength $stretch]} {
      lassign [lindex $stretch end] last_centre last_name last_layer last_size
      set pitch [expr {[llength $stretch] > 1 ? $last_centre - [lindex $stretch end-1 0] : ""}]
      lassign $pin centre name layer size
      if {$pin ne {} && $layer eq $last_layer && $size eq $last_size
          && ($pitch eq "" || $centre - $last_centre == $pitch)} {
        lappend stretch $pin
        continue
      }
      set names [lmap item $stretch {lindex $item 1}]
      set first [lindex $stretch 0 0]
      set axis [expr {$edge in {north south} ? "x" : "y"}]
      lappend rows [list $edge $last_layer $last_size [compress $names] [llength $stretch] \
        "$axis [figure [um $first]]" "$axis [figure [um $last_centre]]" [if {$pitch eq ""} {list} {um $pitch}]]
    }
    set stretch [expr {$pin eq {} ? {} : [list $pin]}]
  }
}

# SUPPLY PINS
# Straps that span most of the core give one row a net, with the height that
# every one of them covers. Shorter pieces are grouped by their extent.
proc centres_text {centres} {
  set steps [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {expr {$b - $a}}]]
  if {[llength $centres] > 2 && [llength $steps] == 1} {
    return "[figure [um [lindex $centres 0]]] to [figure [um [lindex $centres end]]], pitch [um $steps]"
  }
  return [join [lmap centre $centres {figure [um $centre]}] ", "]
}

set core_height [[$block getCoreArea] dy]
set straps {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    puts "ERROR: no supply port $net"
    exit 1
  }
  set full {}
  set pieces {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set width [um [$box getDX]]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box getDY] >= 0.9 * $core_height} {
        dict lappend full [list $layer $width] [list $centre [$box yMin] [$box yMax]]
      } else {
        dict lappend pieces [list $layer $width [$box yMin] [$box yMax]] $centre
      }
    }
  }
  if {![llength $full]} {
    puts "ERROR: supply port $net has no strap over the core"
    exit 1
  }
  dict for {key items} $full {
    lassign $key layer width
    set centres [lsort -integer [lmap item $items {lindex $item 0}]]
    set bottom [tcl::mathfunc::max {*}[lmap item $items {lindex $item 1}]]
    set top [tcl::mathfunc::min {*}[lmap item $items {lindex $item 2}]]
    lappend straps [list ``$net`` $layer $width [llength $centres] [centres_text $centres] \
      "[figure [um $bottom]] to [figure [um $top]]"]
  }
  foreach key [lsort -integer -index 2 [dict keys $pieces]] {
    lassign $key layer width bottom top
    set centres [lsort -integer [dict get $pieces $key]]
    lappend straps [list ``$net`` $layer $width [llength $centres] [centres_text $centres] \
      "[figure [um $bottom]] to [figure [um $top]]"]
  }
}

# TABLES
proc table {out header rows} {
  puts $out ".. list-table::\n   :header-rows: 1\n"
  foreach row [concat [list $header] $rows] {
    set mark "*"
    foreach cell $row {
      puts $out "   $mark - $cell"
      set mark " "
    }
  }
  puts $out ""
}

set out [expr {[info exists ::env(OUT)] ? [open $::env(OUT) w] : "stdout"}]
puts $out ".. Written by scripts/pin_table.tcl from [file tail $odb]\n"
table $out {edge layer {pin (um)} {ports, in order} pins {first centre (um)} {last centre (um)} {pitch (um)}} $rows
table $out {net layer {width (um)} straps {x of the centres (um)} {y, every strap (um)}} $straps
if {$out ne "stdout"} {
  close $out
}
puts "[llength $rows] pin rows, [llength $straps] strap rows"
