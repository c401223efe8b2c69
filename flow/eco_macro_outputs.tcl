# SRAM outputs far from their loads
# A read data pin whose nearest load is far off drives the whole wire alone,
# and the repair does not buffer it at the pin (run e: 66 fF against the
# macro's 64 fF limit on a 218 um wire). Such pins get a buffer at the pin,
# where detailed placement finds it a row.
proc eco_buffer_macro_outputs { distance cell } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
      lassign [$iterm getAvgXY] found px py
      set nearest {}
      foreach load [[$iterm getNet] getITerms] {
        if { $load eq $iterm } { continue }
        lassign [$load getAvgXY] found lx ly
        set length [expr {abs($lx - $px) + abs($ly - $py)}]
        if { $nearest eq {} || $length < $nearest } { set nearest $length }
      }
      if { $nearest eq {} || $nearest <= $distance * $dbu } { continue }
      incr count
      insert_buffer -buffer_cell $cell -net [sta::find_net [[$iterm getNet] getName]] \
        -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
        -buffer_name eco_macro_out_$count -net_name eco_macro_out_net_$count
      eco_note [format "macro output: %s/%s nearest load %.0f um, buffer eco_macro_out_%d" \
        [$inst getName] [[$iterm getMTerm] getName] [expr {double($nearest) / $dbu}] $count]
    }
  }
  return $count
}

