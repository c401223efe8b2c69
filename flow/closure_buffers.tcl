# Buffers for the closure on the routed layout (flow/closure.tcl, section
# BUFFERS WHERE NO RESIZE FITS). Sourced by flow/closure.tcl, whose
# closure_note and block these procedures use.

# The output pin with the slowest edge over the floor (ns) on a path, among
# the pins not tried yet; "" if none.
proc closure_slowest_pin { path_end tried floor } {
  set best ""
  set best_slew $floor
  foreach pin [[$path_end path] pins] {
    if { [$pin instance] eq "NULL" || [get_property $pin direction] ne "output" } { continue }
    set name [get_full_name $pin]
    if { $name in $tried } { continue }
    set slew [get_property $pin slew_max]
    if { $slew > $best_slew } {
      set best $pin
      set best_slew $slew
    }
  }
  return $best
}

# Takes a buffer out again and leaves the net that it was inserted on as it
# was. insert_buffer may leave that net on either side of the buffer, so the
# pins and ports of the other side move back onto it.
proc closure_unbuffer { buffer net } {
  set in_net [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm X] getNet]
  set other [expr {[$in_net getName] eq [$net getName] ? $out_net : $in_net}]
  odb::dbInst_destroy $buffer
  foreach iterm [$other getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm [$other getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  odb::dbNet_destroy $other
}

# The input pins of cells that are on no net, or on a signal net that
# nothing drives (no output pin of a cell and no input port).
# flow/closure.tcl compares the list before and after its changes.
proc closure_undriven_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] eq "NULL" && [$iterm isInputSignal] } {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach net [$::block getNets] {
    if { [$net getSigType] ne "SIGNAL" } { continue }
    set driven 0
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driven 1
        break
      }
      if { [$iterm isInputSignal] } {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if { !$driven } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "INPUT" } {
          set driven 1
          break
        }
      }
    }
    if { !$driven } {
      lappend pins {*}$loads
    }
  }
  return [lsort $pins]
}

# Up to limit buffers on the worst failing paths (slack under margin at
# slow), each kept only where it helps; returns the names of those kept.
proc closure_buffers { limit floor margin } {
  set tried {}
  set added {}
  while { [llength $added] < $limit } {
    set worst [sta::worst_slack -corner slow -max]
    set tns [sta::total_negative_slack -corner slow -max]
    if { $worst >= $margin } { break }
    # the slowest untried edge on the worst failing path that has one
    set pin ""
    foreach path_end [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 50 \
                        -endpoint_path_count 1 -slack_max $margin] {
      set pin [closure_slowest_pin $path_end $tried $floor]
      if { $pin ne "" } { break }
    }
    if { $pin eq "" } { break }
    lappend tried [get_full_name $pin]
    set slew [get_property $pin slew_max]
    set driver [sta::sta_to_db_inst [$pin instance]]
    set net [[$driver findITerm [get_property $pin lib_pin_name]] getNet]
    set count [llength [$net getITerms]]
    lassign [$driver getLocation] x y
    set before_insts [dict create]
    foreach iterm [$net getITerms] { dict set before_insts [[$iterm getInst] getName] 1 }
    # A driver given its old master back is held (dont_touch), which the
    # insertion refuses although the driver itself does not change.
    set held_driver [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    set failed [catch { insert_buffer -buffer_cell [closure_env CLOSURE_BUFFER_CELL sg13g2_buf_4] \
      -net [$pin net] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name closure_buffer -net_name closure_buffer_net } message]
    $driver setDoNotTouch $held_driver
    if { $failed } {
      closure_note "closure: no buffer on [$net getName]: $message"
      continue
    }
    set buffer NULL
    foreach iterm [$net getITerms] {
      if { ![dict exists $before_insts [[$iterm getInst] getName]] } { set buffer [$iterm getInst] }
    }
    if { $buffer eq "NULL" } {
      closure_note "closure: no buffer came in on [$net getName]"
      continue
    }
    set after [sta::worst_slack -corner slow -max]
    set after_tns [sta::total_negative_slack -corner slow -max]
    set text [format "%s on %s (%s, %d pins, slew %.3f ns): WNS %.4f to %.4f ns, TNS %.3f to %.3f ns" \
      [$buffer getName] [$net getName] [[$driver getMaster] getName] $count $slew $worst $after $tns $after_tns]
    if { $after >= $worst && $after_tns > $tns } {
      lappend added [$buffer getName]
      closure_note "closure: buffer $text"
    } else {
      closure_unbuffer $buffer $net
      closure_note "closure: buffer taken out again, $text"
    }
  }
  return $added
}

# An antenna diode's pin is no load for the fanout limit, as sign-off counts
# it: OpenSTA counts it, and on eco-n2c the closure split fanout63846/X for 10
# loads, four of them diodes, where sign-off reads a fanout of 6 of 8.
proc closure_is_diode { pin } {
  set inst [$pin instance]
  if { $inst eq "NULL" } { return 0 }
  return [expr {[[[sta::sta_to_db_inst $inst] getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc closure_fanout { pin } {
  set count 0
  foreach load [get_pins -of_objects [$pin net]] {
    if { [get_property $load direction] eq "input" && ![closure_is_diode $load] } {
      incr count
    }
  }
  return $count
}

# The driver pins over their capacitance limit at either corner, as
# report_check_types lists them, and those over their fanout limit with
# diodes left out of the count.
proc closure_electrical_violators {} {
  set pins [dict create]
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] } {
        dict set pins $pin 1
      }
    }
    # The slack column of a fanout line can be empty.
    sta::redirect_string_begin
    report_check_types -max_fanout -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if { [regexp {^(\S+)\s+(\d+)\s+\d+\s.*\(VIOLATED\)} $line -> pin limit]
           && [closure_fanout [get_pins $pin]] > $limit } {
        dict set pins $pin 1
      }
    }
  }
  return [dict keys $pins]
}

# Moves the farther half of a driver pin's loads behind a buffer at their
# centre; returns a note of the loads moved.
proc closure_split_loads { pin_name } {
  set pin [get_pins $pin_name]
  set driver [sta::sta_to_db_inst [$pin instance]]
  lassign [$driver getLocation] dx dy
  set loads {}
  foreach load [get_pins -of_objects [$pin net]] {
    # A diode stays on the driver's net.
    if { [get_property $load direction] ne "input" || [$load instance] eq "NULL" || [closure_is_diode $load] } {
      continue
    }
    lassign [[sta::sta_to_db_inst [$load instance]] getLocation] x y
    lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $load $x $y]
  }
  set far [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
  set sx 0
  set sy 0
  set moved {}
  foreach load $far {
    lassign $load - load_pin x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend moved $load_pin
  }
  set count [llength $far]
  # A held load (a base cell of a frozen placement) keeps its place and
  # master; only its pin moves onto the buffer's net, which the insertion
  # refuses while the cell is held (RSZ-3006 on eco-n2, at a clock gate
  # copy's enable).
  set held_loads {}
  foreach load_pin $moved {
    set inst [sta::sta_to_db_inst [$load_pin instance]]
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend held_loads $inst
    }
  }
  insert_buffer -buffer_cell [closure_env CLOSURE_BUFFER_CELL sg13g2_buf_4] -load_pins $moved \
    -location [list [expr {$sx / $count / 1000.0}] [expr {$sy / $count / 1000.0}]] \
    -buffer_name closure_split -net_name closure_split_net
  foreach inst $held_loads {
    $inst setDoNotTouch 1
  }
  return "[llength $loads] loads, the $count farthest moved behind a buffer"
}

# BUFFER CHAINS
# A chain is two or more buffers in a row on a timing path, each driving
# nothing but the next one or the chain's one load. The chains of a failing
# path at slow (slack under margin) come out where the hold slack through the
# chain's end, less the chain's own earliest delay, keeps hold_guard, and
# where the chain's cells, its driver and its load lie within span um
# (half-perimeter), so that no long wire is left unbuffered. Returns the
# names of the buffers taken out.
proc closure_chain_buffer { inst } {
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch] } { return 0 }
  set net [[$inst findITerm X] getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } { return 0 }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { incr loads }
  }
  return [expr {$loads == 1}]
}

proc closure_earliest { pin } {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

# The chains on a path, each a list of buffer instances in path order.
proc closure_path_chains { path_end } {
  set chains {}
  set chain {}
  foreach pin [[$path_end path] pins] {
    if { [$pin instance] eq "NULL" || [get_property $pin direction] ne "output" } { continue }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [closure_chain_buffer $inst] } {
      lappend chain $inst
      continue
    }
    if { [llength $chain] >= 2 } { lappend chains $chain }
    set chain {}
  }
  if { [llength $chain] >= 2 } { lappend chains $chain }
  # in signal order: each buffer drives the next
  set ordered {}
  foreach chain $chains {
    if { [[[lindex $chain 0] findITerm X] getNet] ne [[[lindex $chain 1] findITerm A] getNet] } {
      set chain [lreverse $chain]
    }
    lappend ordered [lmap inst $chain { $inst getName }]
  }
  return $ordered
}

proc closure_chain_span { names } {
  set chain [lmap name $names { $::block findInst $name }]
  set first [[lindex $chain 0] findITerm A]
  set last_net [[[lindex $chain end] findITerm X] getNet]
  set insts $chain
  foreach iterm [[$first getNet] getITerms] {
    if { [$iterm isOutputSignal] } { lappend insts [$iterm getInst] }
  }
  foreach iterm [$last_net getITerms] {
    if { [$iterm isInputSignal] } { lappend insts [$iterm getInst] }
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {($width + $height) / double([$::block getDbUnitsPerMicron])}]
}

proc closure_remove_chains { margin hold_guard span rounds } {
  set removed {}
  set tried [dict create]
  for { set round 1 } { $round <= $rounds } { incr round } {
    set worst [sta::worst_slack -corner slow -max]
    if { $worst >= $margin } { break }
    # the chains first, since reading arrivals updates the timing that the
    # path ends point into
    set chains {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 200 \
                        -endpoint_path_count 1 -slack_max $margin] {
      foreach names [closure_path_chains $path_end] {
        if { [dict exists $tried [lindex $names 0]] } { continue }
        dict set tried [lindex $names 0] 1
        lappend chains $names
      }
    }
    set taken {}
    foreach names $chains {
      set start [get_pins [lindex $names 0]/A]
      set end [get_pins [lindex $names end]/X]
      set delay [expr {[closure_earliest $end] - [closure_earliest $start]}]
      set hold [get_property $end slack_min]
      set extent [closure_chain_span $names]
      set text [format "%d buffers from %s (earliest delay %.3f ns, hold slack %.3f ns, span %.1f um)" \
        [llength $names] [lindex $names 0] $delay $hold $extent]
      if { $hold - $delay < $hold_guard || $extent > $span } {
        closure_note "closure: chain kept, $text"
        continue
      }
      closure_note "closure: chain taken out, $text"
      lappend taken {*}$names
    }
    if { ![llength $taken] } { break }
    set taken [lsort -unique $taken]
    # the chains' nets lose their routed wires, which the routing step of
    # the closure draws again
    foreach name $taken {
      foreach iterm [[$::block findInst $name] getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    remove_buffers {*}$taken
    lappend removed {*}$taken
    closure_figures chains$round
  }
  return $removed
}
