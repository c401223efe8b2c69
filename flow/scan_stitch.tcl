# Scan chains by location: six on clk_core, one on clk_evt and one on clk_ring.
# No chain mixes clocks, so no lockup latch is needed, and no chain ends on a
# synchronizer's first stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_width [expr {round(40.0 * $dbu)}]

# The net's driver, an instance pin or a port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Net that a port drives into the core, past its input buffer if it has one.
proc port_load_net {name} {
  set net [[ord::get_db_block] findBTerm $name]
  set net [$net getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# A scan port that RTL left unread or tied was not buffered with the other
# ports, so it gets its buffer here, at the core edge next to the port.
proc port_buffer {name port input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order: strips of fixed width from west to east, walked north and
# south in turn.
proc serpentine {insts strip_width} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set strip [expr {$x / $strip_width}]
    set along [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc is_first_stage {inst} {
  return [regexp {\.stage1\$} [$inst getName]]
}

# SCAN FLOPS BY CLOCK
set domains [dict create clk_core {} clk_evt {} clk_ring {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL" || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    utl::error FLW 20 "scan flop [$inst getName] has no clock port behind it ($port)"
  }
  dict lappend domains $port $inst
}

# CHAINS
set chains {}
set core_flops [dict get $domains clk_core]
set by_x {}
foreach inst $core_flops {
  lappend by_x [list [lindex [center $inst] 0] $inst]
}
set by_x [lmap item [lsort -integer -index 0 $by_x] {lindex $item 1}]
set count [llength $by_x]
for {set chain 0} {$chain < 6} {incr chain} {
  set first [expr {$chain * $count / 6}]
  set last [expr {($chain + 1) * $count / 6 - 1}]
  lappend chains [list clk_core [serpentine [lrange $by_x $first $last] $strip_width]]
}
lappend chains [list clk_evt [serpentine [dict get $domains clk_evt] $strip_width]]
lappend chains [list clk_ring [serpentine [dict get $domains clk_ring] $strip_width]]

# A synchronizer's first stage at the end of a chain moves ahead of the last
# flop that is none.
set fixed {}
foreach chain $chains {
  lassign $chain clock flops
  set tail {}
  while {[llength $flops] && [is_first_stage [lindex $flops end]]} {
    set tail [linsert $tail 0 [lindex $flops end]]
    set flops [lrange $flops 0 end-1]
  }
  if {![llength $flops]} {
    utl::error FLW 21 "chain on $clock holds only synchronizer stages"
  }
  lappend fixed [list $clock [linsert $flops end-1 {*}$tail]]
}
set chains $fixed

# STITCHING
set enable_net [port_load_net scan_en]
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set previous [port_load_net "scan_in\[$index\]"]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$previous eq [$port getNet]} {
    set buffered [odb::dbNet_create $block "scan_in_buffered$index"]
    port_buffer "scan_in_buffer$index" $port $previous $buffered
    set previous $buffered
  }
  set position 0
  foreach inst $flops {
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_$position"]
      [$inst findITerm Q] connect $previous
    }
    puts $record "$index $clock $position [$inst getName]"
    incr position
  }

  # The scan output was tied low in RTL: drop the tie and hand the port, or
  # the buffer in front of it, to the chain's last flop.
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  set driver [driver_of $port_net]
  if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tie_net $port_net
    $port disconnect
    set buffered [odb::dbNet_create $block "scan_out_buffered$index"]
    $port connect $buffered
    port_buffer "scan_out_buffer$index" $port $previous $buffered
  }
  foreach iterm [$tie_net getITerms] {
    if {[regexp {^sg13g2_tie(lo|hi)$} [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }

  utl::info FLW 22 "scan chain $index on $clock: [llength $flops] flops"
  incr index
}
close $record
