# Bank rows of the time surface. Rows 1 and 2 hold the ON banks and face the
# north channel, rows 3 and 4 the OFF banks and the south channel. A bank's
# column follows y[1:0] of its map entry and its row within the pair follows
# wx[0], so every column holds the two banks of one grid row parity.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set west_block 200.0
set column_gap 40.0
set site_width 0.48

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# BANKS BY QUERY
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {u_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    utl::error FLW 1 "macro [$inst getName] is not a time-surface bank"
  }
  dict set banks $bank $inst
}
if {[dict size $banks] != 16} {
  utl::error FLW 2 "found [dict size $banks] banks, expected 16"
}

set master [[dict get $banks 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# ROW HEIGHTS
# Rows 2 and 3 sit back to back in the middle, with the two channels equal.
set middle_gap 2.0
set pair_height [expr {2 * $macro_height + $middle_gap}]
set channel [expr {(($core_top - $core_bottom) - 2 * $macro_height - $pair_height) / 2}]
set row_y [dict create \
  1 [expr {$core_top - $macro_height}] \
  2 [expr {$core_bottom + $macro_height + $channel + $macro_height + $middle_gap}] \
  3 [expr {$core_bottom + $macro_height + $channel}] \
  4 $core_bottom]
set row_orient [dict create 1 R0 2 MX 3 R0 4 MX]
utl::info FLW 3 [format "channels %.2f um, macro columns from x %.2f" $channel [expr {$core_left + $west_block}]]

# PLACEMENT
set row_banks [dict create]
dict for {bank inst} $banks {
  set local [expr {$bank % 8}]
  set column [expr {$local >> 1}]
  set inner [expr {$local & 1}]
  if {$bank < 8} {
    set row [expr {$inner ? 2 : 1}]
  } else {
    set row [expr {$inner ? 3 : 4}]
  }
  set x [snap [expr {$core_left + $west_block + $column * ($macro_width + $column_gap)}] $site_width]
  set y [snap [dict get $row_y $row] 0.005]
  $inst setOrient [dict get $row_orient $row]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  dict lappend row_banks $row $inst
  utl::info FLW 4 [format "bank %2d row %d column %d at (%.2f, %.2f) %s" $bank $row $column $x $y [dict get $row_orient $row]]
}
