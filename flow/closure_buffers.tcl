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

# Puts a buffer's loads back on the net that it was inserted on, and takes
# the buffer and its output net out.
proc closure_unbuffer { buffer driver_net } {
  set out_net [[$buffer findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if { [$iterm getInst] eq $buffer } { continue }
    $iterm disconnect
    $iterm connect $driver_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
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
    set driver [$::block findInst [get_full_name [$pin instance]]]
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
      -net [get_nets [$net getName]] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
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
