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

# The driver pins over their fanout or capacitance limit at either corner,
# as report_check_types lists them.
proc closure_electrical_violators {} {
  set pins [dict create]
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -max_fanout -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] } {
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
    if { [get_property $load direction] ne "input" || [$load instance] eq "NULL" } { continue }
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
  insert_buffer -buffer_cell [closure_env CLOSURE_BUFFER_CELL sg13g2_buf_4] -load_pins $moved \
    -location [list [expr {$sx / $count / 1000.0}] [expr {$sy / $count / 1000.0}]] \
    -buffer_name closure_split -net_name closure_split_net
  return "[llength $loads] loads, the $count farthest moved behind a buffer"
}
