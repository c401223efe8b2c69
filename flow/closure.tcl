# CLOSURE ON THE ROUTED LAYOUT
# A last repair of the final database against its own extraction. The repair
# after routing prices the nets that it changes on placement estimates, and
# routing them took back up to 0.03 ns in run f, so this step only resizes.
# A resized cell keeps its nets, whose extracted wires stay
# annotated, so each move is priced on the layout. The changed cells' nets
# are then routed by the ECO routing step with every other wire held.

source $::env(PROJECT_DIR)/scripts/open_design.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(LYREBIRD_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc closure_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } { return $::env($name) }
  return $default
}

set summary [open $::env(CLOSURE_REPORT) w]
proc closure_note { text } {
  puts $text
  puts $::summary $text
  flush $::summary
}

proc closure_figures { tag } {
  foreach corner {slow fast} {
    closure_note [format "%-7s %-5s setup WNS %8.4f ns  TNS %8.3f ns  hold WNS %8.4f ns" $tag $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
  closure_note [format "%-7s pins over slew %d, over capacitance %d" $tag \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# EXTRACTION
# Extracted in a session of its own, as in the repair after routing, and
# scaled to the sign-off corners' maximum and minimum RC.
set spef $::env(CLOSURE_WORK)/closure.spef
set ::env(EXTRACT_ODB) $::env(ODB)
set ::env(EXTRACT_SPEF) $spef
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
  $::env(PROJECT_DIR)/flow/extract_spef.tcl > $::env(CLOSURE_WORK)/extract.log 2>@1
estimate_parasitics -placement
foreach corner {slow fast} {
  set factor [closure_env ECO_RC_[string toupper $corner] 1.0]
  set scaled $::env(CLOSURE_WORK)/closure_$corner.spef
  exec python3 $::env(PROJECT_DIR)/flow/scale_spef.py $spef $scaled $factor
  read_spef -corner $corner $scaled
}
file delete $spef
closure_figures before

# CELLS BEFORE
# Input pins that nothing drives are listed too: the changes below must add
# none (a first version of the buffer step's undo left four, which sign-off's
# structure check found on eco-h's layout).
source $::env(PROJECT_DIR)/flow/closure_buffers.tcl
set undriven_before [closure_undriven_pins]
set before [dict create]
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] $pins]
}

# BUFFER CHAINS ON FAILING PATHS
# Where no cell is held, chains of buffers on the failing paths come out
# first where hold has room for it (flow/closure_buffers.tcl). On run n2's
# final database the worst setup paths ran through chains of up to 24 buf_1
# within 30 um, 2.5 ns at slow, where hold had 1.8 ns to spare at fast; the
# resizer's own buffer removal stops with a crash on this database. The
# merged nets are priced on the placement estimate until the routing step
# routes them, and the hold repair below mends any hold that a removal
# breaks. The incremental global route below cannot merge routed nets
# (GRT-0703), so this comes before it.
if { [closure_env CLOSURE_FREE_CELLS ""] eq "" } {
  set chain_buffers [closure_remove_chains [closure_env CLOSURE_SETUP_MARGIN 0.03] \
    [closure_env CLOSURE_CHAIN_HOLD_GUARD 0.10] [closure_env CLOSURE_CHAIN_SPAN 200] \
    [closure_env CLOSURE_CHAIN_ROUNDS 5]]
  closure_note "closure: [llength $chain_buffers] buffers of chains taken out"
}

# REPAIR
# The router's callbacks on the database are live once it is read, and a
# resize outside an incremental global route crashes in them.
unset -nocomplain ::env(GLOBAL_ROUTE_REPAIR_PASSES)
source $::env(PROJECT_DIR)/flow/route_layers.tcl
global_route -start_incremental

# Cells held for a frozen base
# With CLOSURE_FREE_CELLS set, only cells whose names match one of its
# patterns may change, as in an ECO that must leave the base placement alone.
set held {}
set free_patterns [closure_env CLOSURE_FREE_CELLS ""]
set in_place [expr {$free_patterns ne "" && [closure_env CLOSURE_RESIZE_IN_PLACE 0]}]
proc closure_filler { inst } {
  set master [[$inst getMaster] getName]
  foreach pattern $::env(FILL_CELLS) {
    if { [string match $pattern $master] } { return 1 }
  }
  return 0
}
if { $free_patterns ne "" } {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    # filler goes before legalization, and the routing step puts it back
    if { [closure_filler $inst] } { continue }
    set free 0
    foreach pattern $free_patterns {
      if { [string match $pattern $name] } { set free 1 ; break }
    }
    if { !$free } {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  closure_note "closure: [llength $held] cells held"
}

# With CLOSURE_RESIZE_IN_PLACE = 1 as well, the held cells may still change
# master where the new one fits on the spot: after each round of the repair,
# a held cell whose new outline would overlap another cell or leave its row
# gets its old master back and is held for the next round. Filler counts as
# room, since the routing step puts it back around the result. Registers
# stay as they are, so that the clock tree's sinks keep their masters.
if { $in_place } {
  foreach inst $held {
    if { ![[$inst getMaster] isSequential] } {
      $inst setDoNotTouch 0
    }
  }
}

proc closure_rows {} {
  set rows [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $rows
}

# Cells that a held cell's new outline overlaps, or the row it leaves.
proc closure_misfits { candidates } {
  set rows [closure_rows]
  set by_row [dict create]
  foreach inst [$::block getInsts] {
    if { ![[$inst getMaster] isCore] || [closure_filler $inst] } { continue }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set misfits {}
  foreach inst $candidates {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    set fits [dict exists $rows $y]
    if { $fits } {
      lassign [dict get $rows $y] row0 row1
      set fits [expr {$x0 >= $row0 && $x1 <= $row1}]
    }
    if { $fits && [dict exists $by_row $y] } {
      foreach other [dict get $by_row $y] {
        lassign $other o0 o1 name
        if { $name ne [$inst getName] && $o0 < $x1 && $o1 > $x0 } {
          set fits 0
          break
        }
      }
    }
    if { !$fits } { lappend misfits $inst }
  }
  return $misfits
}

set margin [closure_env CLOSURE_SETUP_MARGIN 0.03]
set reverted 0
proc closure_resize_rounds { rounds } {
  for { set round 1 } { $round <= $rounds } { incr round } {
    repair_timing -setup -setup_margin $::margin -skip_buffering -skip_buffer_removal -skip_gate_cloning \
      -skip_pin_swap -max_iterations [closure_env CLOSURE_ITERATIONS 500] -verbose
    if { !$::in_place } { break }
    set changed_held {}
    foreach inst $::held {
      if { [lindex [dict get $::before [$inst getName]] 0] ne [[$inst getMaster] getName] } {
        lappend changed_held $inst
      }
    }
    set misfits [closure_misfits $changed_held]
    foreach inst $misfits {
      replace_cell [$inst getName] [lindex [dict get $::before [$inst getName]] 0]
      $inst setDoNotTouch 1
    }
    incr ::reverted [llength $misfits]
    closure_note "closure: round $round, [llength $changed_held] held cells resized, [llength $misfits] of them back to their old master for want of room"
    if { ![llength $misfits] } { break }
  }
}
closure_resize_rounds [expr {$in_place ? 8 : 1}]

# BUFFERS WHERE NO RESIZE FITS
# In place, a held base cell with no room to grow can be left driving far
# loads with a slow edge: on eco-g's layout the worst paths ran through
# single-strength base gates (a221oi_1, nor4_1, buf_1) whose nets the edit
# had given far scaling muxes, with edges of 0.9 to 1.3 ns. With
# CLOSURE_BUFFERS above 0, the slowest edge over CLOSURE_BUFFER_SLEW on the
# worst failing path that has one gets a buffer beside its driver, which
# takes over all of the net's loads; the buffer stays only where total
# negative slack improves and the worst slack does not fall, up to
# CLOSURE_BUFFERS buffers (the ECO's cell count holds them to its goal).
# The buffers are new cells, so the legalization below places them on free
# sites and the routing step routes their nets.
set buffer_limit [closure_env CLOSURE_BUFFERS 0]

# The same buffers serve the fanout and capacitance limits first: a driver
# over either at slow or fast gets a buffer that takes the farther half of
# its loads (eco-h: eco_lost.fanout79 with 12 loads against 8, and the reset
# buffer _364626_ at 0.35 pF against 0.30 after the new flops joined it).
if { $in_place && $buffer_limit > 0 } {
  foreach pin [closure_electrical_violators] {
    if { $buffer_limit == 0 } {
      closure_note "closure: no buffer left for $pin"
      continue
    }
    closure_note "closure: $pin over its fanout or capacitance limit, [closure_split_loads $pin]"
    incr buffer_limit -1
  }
  closure_note "closure: after the splits, [llength [closure_electrical_violators]] pins over their fanout or capacitance limit"
}
if { $in_place && $buffer_limit > 0 } {
  set buffers [closure_buffers $buffer_limit [closure_env CLOSURE_BUFFER_SLEW 0.5] $margin]
  closure_note "closure: [llength $buffers] buffers where no resize fits"
  if { [llength $buffers] > 0 } {
    closure_figures buffers
    closure_resize_rounds 8
  }
}
closure_figures setup
if { $in_place } {
  # the held cells that kept their new master stay where they are, like the rest
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# Hold buffers go in only where the sizing broke hold.
# A held load in front of which a buffer would go stops the whole repair
# (RSZ-3006), so the hold repair may end early where cells are held.
if { [sta::worst_slack -corner fast -min] < 0 || [sta::worst_slack -corner slow -min] < 0 } {
  if { [catch { repair_timing -hold -hold_margin [closure_env ECO_HOLD_MARGIN 0.05] -skip_pin_swap \
                  -skip_gate_cloning -verbose } message] } {
    closure_note "closure: hold repair stopped: $message"
  }
  closure_figures hold
}
foreach inst $held {
  $inst setDoNotTouch 0
}

# LEGALIZATION
# Filler goes back in the routing step. Every cell that kept its master stays
# where it is, and so does every held cell.
remove_fillers
set held_names [dict create]
foreach inst $held {
  dict set held_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED" } { continue }
  if { [dict exists $held_names $name] || [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

set undriven_new {}
foreach pin [closure_undriven_pins] {
  if { [lsearch -exact -sorted $undriven_before $pin] < 0 } { lappend undriven_new $pin }
}
if { [llength $undriven_new] > 0 } {
  utl::error FLW 816 "The closure leaves [llength $undriven_new] input pins undriven: [lrange $undriven_new 0 9]"
}
closure_note "closure: [llength $undriven_before] undriven input pins before and no new one after"

# NETS TO ROUTE
# Every net of a cell that is new, resized or rewired.
set routed [dict create]
set resized 0
set rewired 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [string match "sg13g2_fill_*" $master] } { continue }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  if { ![dict exists $before $name] } {
    incr added
  } elseif { [lindex [dict get $before $name] 0] ne $master } {
    incr resized
  } elseif { [lindex [dict get $before $name] 1] ne $pins } {
    incr rewired
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } { dict set routed [$net getName] 1 }
  }
}
# The incremental global route takes the wiring off every net of a cell that
# changed, so a cell resized and given its old master back leaves nets
# without wires whose cells look unchanged: every signal net with two or more
# pins and no wire is routed too.
set unwired 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL" } { continue }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } { continue }
  if { ![dict exists $routed [$net getName]] } {
    dict set routed [$net getName] 1
    incr unwired
  }
}
set out [open $::env(OUT_NETS) w]
foreach name [lsort [dict keys $routed]] {
  puts $out $name
}
close $out
set removed 0
foreach name [dict keys $before] {
  if { [$block findInst $name] eq "NULL" } { incr removed }
}
closure_note "closure: $resized cells resized, $rewired rewired, $added added, $removed removed, $unwired other nets without wires, [dict size $routed] nets to route"
close $summary
write_db $::env(OUT_ODB)
