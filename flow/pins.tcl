# Pins by edge: the event bus at the west end of the north edge, the result
# stream and the core clock on the south edge of the east block, the ring on the
# east edge and the test ports on the west edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set east_block 1000.0
set vertical_pitch 4.8       ;# ten Metal2 tracks
set horizontal_pitch 8.4     ;# twenty Metal3 tracks

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Pins go on track centres; a name that no port has stops the floorplan.
proc place_row {names edge start pitch} {
  upvar 1 block block die_width die_width die_height die_height
  set position $start
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 10 "no port $name"
    }
    switch $edge {
      north { place_pin -pin_name $name -layer Metal2 -location [list $position $die_height] -pin_size {0.2 1.0} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer Metal2 -location [list $position 0] -pin_size {0.2 1.0} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer Metal3 -location [list $die_width $position] -pin_size {1.0 0.2} -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer Metal3 -location [list 0 $position] -pin_size {1.0 0.2} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

# EVENT BUS
set names [concat clk_evt rst_evt_n evt_valid evt_ready [bus evt_data 32]]
place_row $names north [expr {$core_left + 9.6}] $vertical_pitch

# RESULT STREAM AND CORE CLOCK
set east_left [expr {$core_right - $east_block}]
set names [concat clk_core rst_core_n res_valid res_ready res_last [bus res_data 32]]
place_row $names south [expr {round(($east_left + 48.0) / 0.48) * 0.48}] $vertical_pitch

# RING
set names [concat ring_in_valid [bus ring_in_data 32] clk_ring rst_ring_n ring_out_valid [bus ring_out_data 32]]
set span [expr {([llength $names] - 1) * $horizontal_pitch}]
set start [expr {round((($core_bottom + $core_top - $span) / 2) / 0.42) * 0.42}]
place_row $names east $start $horizontal_pitch

# TEST
set names [concat test_mode scan_en [bus scan_in 8] [bus scan_out 8]]
set span [expr {([llength $names] - 1) * $horizontal_pitch}]
set start [expr {round((($core_bottom + $core_top - $span) / 2) / 0.42) * 0.42}]
place_row $names west $start $horizontal_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 11 "ports without a place: $unplaced"
}
