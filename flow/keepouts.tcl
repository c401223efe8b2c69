# Keep-outs round the placed banks, made after the macro placer has run, since
# it counts them against the room for cells.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(5.0 * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# HALOS
# A halo round each macro keeps cells clear of its pins and edges.
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# COLUMN GAPS
# The gaps between the macros of a row stay free of cells, so that they carry
# wires between the channels instead of crowding their mouths.
set rows [dict create]
foreach inst $macros {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set bottoms [lsort -integer [dict keys $rows]]
dict for {bottom insts} $rows {
  set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
  foreach left [lrange $insts 0 end-1] right [lrange $insts 1 end] {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]
  }
}

# CHANNEL DENSITY
# The time surface needs about 15 % of the two channels. Capping them at 40 %
# keeps the RLS engine and the contour gate in the east block, where they
# belong, instead of letting them spill along the channels, where their wires
# would have to cross the middle macro rows.
set span_left [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set span_right [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
set row_top [dict create]
foreach bottom $bottoms {
  dict set row_top $bottom [[lindex [dict get $rows $bottom] 0] getBBox]
}
foreach {lower upper} [list [lindex $bottoms 0] [lindex $bottoms 1] [lindex $bottoms 2] [lindex $bottoms 3]] {
  set channel_bottom [expr {[[dict get $row_top $lower] yMax] + $halo}]
  set channel_top [expr {$upper - $halo}]
  set cap [odb::dbBlockage_create $block $span_left $channel_bottom $span_right $channel_top]
  $cap setMaxDensity 40.0
}
