# LOST-TRACK ECO REPAIR
# Slew, capacitance, setup and hold of the paths through the ECO's cells.
# Every base cell and every net that the edit left alone are held, so the
# repair can only size the new cells and buffer the changed nets. Routed
# nets are estimated from placement like the new ones.

source $::env(PROJECT_DIR)/scripts/open_design.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

proc repair_fail { text } {
  puts "FAIL: $text"
  exit 1
}

set changed [dict create]
set stream [open $::env(CHANGED_NETS)]
foreach name [split [read $stream] "\n"] {
  if { $name ne "" } { dict set changed $name 1 }
}
close $stream

proc new_cell { inst } {
  set name [$inst getName]
  return [expr {[string match "eco_lost*" $name] || [string match "u_rls.reject_run*" $name] ||
                [string match "u_rls.track_lost*" $name]}]
}

# Base cells on a changed net stay free too: the repair may size them, and it
# cannot buffer in front of a held cell.
set touching [dict create]
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if { $net eq "NULL" } { repair_fail "changed net $name is not in the database" }
  foreach iterm [$net getITerms] {
    dict set touching [[$iterm getInst] getName] 1
  }
}
set masters [dict create]
foreach name [dict keys $touching] {
  dict set masters $name [[[$block findInst $name] getMaster] getName]
}
set held {}
set held_names [dict create]
foreach inst [$block getInsts] {
  if { ![new_cell $inst] && ![dict exists $touching [$inst getName]] } {
    $inst setDoNotTouch 1
    lappend held $inst
    dict set held_names [$inst getName] 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { ![dict exists $changed [$net getName]] && ![$net isSpecial] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "repair: [llength $held] cells and [llength $held_nets] nets held, [dict size $changed] nets free"

proc repair_figures { tag } {
  puts [format "repair %-7s setup %7.3f ns (slow)  hold %7.3f ns (fast)  slew %d  capacitance %d" $tag \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

repair_figures before
repair_design -slew_margin 20 -cap_margin 20
repair_figures design
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -max_iterations 500
repair_figures setup
repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_gate_cloning
repair_figures hold

# Only the new cells and the repair's buffers move into free sites.
foreach inst $held {
  $inst setDoNotTouch 0
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
detailed_placement
foreach inst $held {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Every net of a new or resized cell goes to the router.
set routed $changed
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $held_names $name] } { continue }
  if { [dict exists $masters $name] } {
    if { [dict get $masters $name] eq [[$inst getMaster] getName] } { continue }
    incr resized
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } { dict set routed [$net getName] 1 }
  }
}
set out [open $::env(OUT_NETS) w]
foreach name [lsort [dict keys $routed]] {
  puts $out $name
}
close $out
puts "repair: $resized base cells resized, [dict size $routed] nets to route"
write_db $::env(OUT_ODB)
