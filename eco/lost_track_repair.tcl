# LOST-TRACK ECO REPAIR
# Slew, capacitance, setup and hold of the paths through the ECO's cells.
# Every base cell and every net that the edit left alone are held. The edit
# has already placed, buffered and sized the new cells for their loads, so
# this is a last sizing of the new cells, with hold buffers on changed nets
# where needed. Routed nets are estimated from placement like the new ones.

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

# Every base cell is held, so the repair can size the new cells alone. Its
# buffering is left out, because OpenROAD stops the whole repair
# (RSZ-3006) when a buffer would go in front of a held load, as it would on
# every net that a copied cell drives into the base logic.
set masters [dict create]
set held {}
set held_names [dict create]
foreach inst [$block getInsts] {
  if { [new_cell $inst] } {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  } else {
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
if { [catch { repair_design -slew_margin 20 -cap_margin 20 } message] } {
  puts "repair: repair_design stopped: $message"
}
repair_figures design
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_buffer_removal -skip_pin_swap \
  -skip_gate_cloning -max_iterations 500
repair_figures setup
if { [catch { repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_gate_cloning } message] } {
  puts "repair: hold repair stopped: $message"
}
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
  if { [dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName] } {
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
puts "repair: $resized new cells resized, [dict size $routed] nets to route"
write_db $::env(OUT_ODB)
