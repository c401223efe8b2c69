# CLOCK LEAVES AFTER ROUTING
# Sourced by eco.tcl with the extracted parasitics loaded.

# Sinks far out on an upper tree net
# The tree builder hangs a few registers straight on a branch net, whose long
# wire then gives them a slow edge. Such sinks get a buffer of the branch's
# own kind halfway between the branch's driver and their centre.
proc eco_split_slow_sinks { bar } {
  set groups {}
  foreach pin [get_pins */CLK] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if { $slew <= $bar } { continue }
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set block [ord::get_db_block]
  set count 0
  dict for {net_name pins} $groups {
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } {
      error "clock net $net_name has [llength $driver] drivers"
    }
    set master [get_property [get_cells -of_objects $driver] ref_name]
    set xs {}
    set ys {}
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {(([tcl::mathop::+ {*}$xs] / [llength $xs]) + ([$box xMin] + [$box xMax]) / 2) / 2.0 / $dbu}]
    set y [expr {(([tcl::mathop::+ {*}$ys] / [llength $ys]) + ([$box yMin] + [$box yMax]) / 2) / 2.0 / $dbu}]
    incr count
    insert_buffer -buffer_cell $master -net $net -load_pins $pins -location [list $x $y] \
      -buffer_name eco_clkleaf_$count -net_name eco_clkleaf_net_$count
    eco_note [format "clock leaf: %d sinks of %s moved to eco_clkleaf_%d (%s) at %.1f %.1f" \
      [llength $pins] $net_name $count $master $x $y]
  }
  return $count
}


# CLOCK BALANCE ON THE EXTRACTED LAYOUT
# The tree balances its units on estimates, and the routed layout leaves them
# apart (run f: west early, east block late). Every unit keeps the pad chain
# that the tree put ahead of it, so the balance is set again in those chains
# on the extraction. Pads are swapped between the cells of
# CLOCK_TREE_PAD_CELLS, which changes no net, and added only where no swap
# gives the delay. None is removed, because a net that loses a buffer takes
# pins that its old route does not reach (GRT-0703).

# Midway between early and late arrival at slow, as the clock report takes it
proc eco_balance_arrival { pin } {
  get_property $pin arrival_max_rise
  set times {}
  foreach side { min max } {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ slow \S+ clk_core \^ \(clock prop\)} [$path tag]] } {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if { ![llength $times] } {
    error "clock balance: clk_core does not arrive propagated at [get_full_name $pin] at slow"
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

proc eco_balance_mean { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [eco_balance_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc eco_balance_loads { pin } {
  set loads {}
  set pins [$pin connected_pin_iterator]
  while { [$pins has_next] } {
    set other [$pins next]
    if { $other ne $pin && [$other is_load] && ![$other is_hierarchical] } {
      lappend loads $other
    }
  }
  $pins finish
  return $loads
}

proc eco_balance_driver { pin } {
  set driver ""
  set pins [$pin connected_pin_iterator]
  while { [$pins has_next] } {
    set other [$pins next]
    if { [$other is_driver] && ![$other is_hierarchical] } {
      set driver $other
    }
  }
  $pins finish
  return $driver
}

proc eco_balance_pin { instance direction } {
  return [get_pins -of_objects $instance -filter "direction==$direction"]
}

proc eco_balance_is_pad { instance } {
  return [string match clk_core_pad* [get_full_name $instance]]
}

proc eco_balance_is_macro { pin } {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# Register and macro clock pins below a pin, through buffers, inverters and
# clock gates
proc eco_balance_sinks { pin } {
  set sinks {}
  set queue [list $pin]
  while { [llength $queue] } {
    set queue [lassign $queue load]
    if { [get_property $load is_register_clock] } {
      lappend sinks $load
      continue
    }
    set instance [$load instance]
    set outputs [eco_balance_pin $instance output]
    if { ![llength $outputs] } { continue }
    set cell [$instance liberty_cell]
    if { ![$cell is_buffer] && ![$cell is_inverter] && ![string match *lgcp* [get_name $cell]] } {
      error "clock balance: [get_full_name $load] takes clk_core as data"
    }
    foreach output $outputs {
      lappend queue {*}[eco_balance_loads $output]
    }
  }
  return $sinks
}

# Registers that capture a macro's read data
proc eco_balance_captures { pin } {
  set captures {}
  foreach end [get_fanout -from [eco_balance_pin [$pin instance] output] -endpoints_only -flat] {
    foreach other [get_pins -of_objects [$end instance]] {
      if { [get_property $other is_register_clock] } {
        dict set captures $other 1
      }
    }
  }
  return [dict keys $captures]
}

# Pad chains by the pin that they drive, pads from the head on the hub's net
# to the tail next to that pin
proc eco_balance_chains { cells } {
  set chains {}
  foreach pad [get_cells -quiet clk_core_pad*] {
    set master [get_property $pad ref_name]
    if { $master ni $cells } {
      error "clock balance: pad [get_full_name $pad] is $master, which is not in CLOCK_TREE_PAD_CELLS"
    }
    set driver [eco_balance_driver [eco_balance_pin $pad input]]
    if { $driver eq "" } {
      error "clock balance: pad [get_full_name $pad] has no driver"
    }
    if { [eco_balance_is_pad [$driver instance]] } { continue }
    set chain {}
    set current $pad
    while { 1 } {
      lappend chain $current
      set loads [eco_balance_loads [eco_balance_pin $current output]]
      if { [llength $loads] != 1 } {
        error "clock balance: pad [get_full_name $current] drives [llength $loads] pins, not one"
      }
      set load [lindex $loads 0]
      if { ![eco_balance_is_pad [$load instance]] } { break }
      set current [$load instance]
    }
    dict set chains $load $chain
  }
  if { ![dict size $chains] } {
    error "clock balance: no pad chain on clk_core"
  }
  return $chains
}

# The clock pins that each chain balances: a unit's registers, or a macro's
# capture registers
proc eco_balance_units { chains } {
  set units {}
  dict for {pin pads} $chains {
    if { [eco_balance_is_macro $pin] } {
      set sinks [eco_balance_captures $pin]
      if { ![llength $sinks] } {
        error "clock balance: no register captures the read data of [get_full_name [$pin instance]]"
      }
    } else {
      set sinks [eco_balance_sinks $pin]
      if { ![llength $sinks] } {
        error "clock balance: unit [get_full_name $pin] has no registers"
      }
      foreach sink $sinks {
        if { [eco_balance_is_macro $sink] } {
          error "clock balance: unit [get_full_name $pin] reaches the macro clock [get_full_name $sink]"
        }
      }
    }
    dict set units $pin $sinks
  }
  return $units
}

# A unit's figure is its mean register arrival. A macro clock's is its own
# arrival less the midpoint of its capture registers, so that both grow with
# the delay of the chain.
proc eco_balance_figure { pin sinks } {
  if { ![eco_balance_is_macro $pin] } {
    return [eco_balance_mean $sinks]
  }
  set times [lmap sink $sinks { eco_balance_arrival $sink }]
  return [expr {[eco_balance_arrival $pin] - ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc eco_balance_figures { units } {
  return [dict map {pin sinks} $units { eco_balance_figure $pin $sinks }]
}

proc eco_balance_report { tag units figures } {
  set means {}
  set offsets {}
  set times {}
  dict for {pin sinks} $units {
    if { [eco_balance_is_macro $pin] } {
      lappend offsets [dict get $figures $pin]
      lappend times [eco_balance_arrival $pin]
    } else {
      lappend means [dict get $figures $pin]
      lappend times {*}[lmap sink $sinks { eco_balance_arrival $sink }]
    }
  }
  eco_note [format "%-8s clk_core unit means %.3f to %.3f ns, SRAM clocks %+.3f to %+.3f ns from their capture midpoints, skew %.3f ns" \
    $tag [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

# Count vectors of the given length that add up to the given size
proc eco_balance_vectors { length size } {
  if { [info exists ::eco_balance_vectors($length,$size)] } {
    return $::eco_balance_vectors($length,$size)
  }
  if { $length == 1 } {
    set vectors [list [list $size]]
  } else {
    set vectors {}
    for { set first 0 } { $first <= $size } { incr first } {
      foreach rest [eco_balance_vectors [expr {$length - 1}] [expr {$size - $first}]] {
        lappend vectors [concat $first $rest]
      }
    }
  }
  set ::eco_balance_vectors($length,$size) $vectors
  return $vectors
}

# Every way to rework a chain: the cells of its inner pads in any order, with
# up to the given number of pads added, and the cell of its tail. An option
# is {delay adds swaps churn vector tail}, with the delay on the cell table
# and the tail's measured gains, adds and swaps counted against the tree's
# chain and the churn against the present one.
proc eco_balance_options { state cells delays max_adds } {
  set inner [dict get $state inner]
  set original [dict get $state original]
  set present {}
  set kept {}
  foreach cell $cells {
    lappend present [llength [lsearch -all -exact $inner $cell]]
    lappend kept [llength [lsearch -all -exact $original $cell]]
  }
  set tree_pads [tcl::mathop::+ 0 {*}$kept]
  set options {}
  for { set added 0 } { $added <= $max_adds } { incr added } {
    foreach vector [eco_balance_vectors [llength $cells] [expr {[llength $inner] + $added}]] {
      set delay 0.0
      set matches 0
      set same 0
      set usable 1
      foreach count $vector cell $cells old $kept now $present {
        if { !$count } { continue }
        if { ![dict exists $delays $cell] } {
          set usable 0
          break
        }
        set delay [expr {$delay + $count * [dict get $delays $cell]}]
        incr matches [expr {min($count, $old)}]
        incr same [expr {min($count, $now)}]
      }
      if { !$usable } { continue }
      set adds [expr {[dict get $state added] + $added}]
      set swaps [expr {$tree_pads - $matches}]
      set churn [expr {[llength $inner] + $added - $same}]
      dict for {cell gain} [dict get $state tails] {
        lappend options [list [expr {$delay + $gain}] $adds \
          [expr {$swaps + ($cell ne [dict get $state original_tail])}] \
          [expr {$churn + ($cell ne [dict get $state tail])}] $vector $cell]
      }
    }
  }
  return $options
}

proc eco_balance_before { a b } {
  foreach x $a y $b {
    if { $x < $y } { return 1 }
    if { $x > $y } { return 0 }
  }
  return 0
}

proc eco_balance_compare { a b } {
  if { [eco_balance_before $a $b] } { return -1 }
  if { [eco_balance_before $b $a] } { return 1 }
  return 0
}

# Present delay of a chain on the cell table
proc eco_balance_model { state delays } {
  set delay [dict get [dict get $state tails] [dict get $state tail]]
  foreach cell [dict get $state inner] {
    set delay [expr {$delay + [dict get $delays $cell]}]
  }
  return $delay
}

# Gains over the present delay by cost {adds swaps}, sorted for the search
# of the common target
proc eco_balance_levels { options model } {
  set levels {}
  foreach option $options {
    lassign $option delay adds swaps
    dict lappend levels [list $adds $swaps] [expr {$delay - $model}]
  }
  set sorted {}
  foreach level [lsort -command eco_balance_compare [dict keys $levels]] {
    dict set sorted $level [lsort -real -unique [dict get $levels $level]]
  }
  return $sorted
}

# Cost {excess adds swaps} of the cheapest gain within the tolerance of the
# need, or of the closest gain where none is, with the excess in ps
proc eco_balance_cost { levels need tolerance } {
  set closest {}
  dict for {level gains} $levels {
    set index [lsearch -bisect -real $gains [expr {$need + $tolerance}]]
    if { $index >= 0 && [lindex $gains $index] >= $need - $tolerance } {
      return [concat 0 $level]
    }
    foreach i [list $index [expr {$index + 1}]] {
      if { $i < 0 || $i >= [llength $gains] } { continue }
      set excess [expr {round((abs([lindex $gains $i] - $need) - $tolerance) * 1000)}]
      if { $closest eq {} || $excess < [lindex $closest 0] } {
        set closest [concat $excess $level]
      }
    }
  }
  return $closest
}

# Cells of an option for the chain's inner pads, in their order, and for the
# pads to be added. A pad keeps or gets back the tree's cell where the option
# has it, and otherwise keeps its present one where it can.
proc eco_balance_assign { state vector cells } {
  set inner [dict get $state inner]
  set original [dict get $state original]
  set wanted {}
  foreach count $vector cell $cells {
    lappend wanted {*}[lrepeat $count $cell]
  }
  set assigned [lrepeat [llength $inner] ""]
  foreach source [list $original $inner] {
    for { set i 0 } { $i < [llength $inner] } { incr i } {
      set index [lsearch -exact $wanted [lindex $source $i]]
      if { [lindex $assigned $i] eq "" && $index >= 0 } {
        lset assigned $i [lindex $wanted $index]
        set wanted [lreplace $wanted $index $index]
      }
    }
  }
  for { set i 0 } { $i < [llength $inner] } { incr i } {
    if { [lindex $assigned $i] eq "" } {
      set wanted [lassign $wanted cell]
      lset assigned $i $cell
    }
  }
  return [list $assigned $wanted]
}

# Swaps the chain's pads to the given cells and returns what it undid
proc eco_balance_swap { state assigned tail } {
  set changes {}
  foreach pad [dict get $state pads] cell [concat $assigned [list $tail]] {
    set present [get_property $pad ref_name]
    if { $present ne $cell } {
      replace_cell $pad $cell
      lappend changes [list $pad $present]
    }
  }
  return $changes
}

proc eco_balance_undo { changes } {
  foreach change $changes {
    replace_cell {*}$change
  }
}

# Adds a pad right ahead of the tail, placed at the tail's input pin, so
# that the wire from the previous pad or the hub keeps its length and the new
# net is short. The edit is made in the database, because the resizer's
# insert_buffer stops (EST-0104) once swapped cells have left the estimator
# with nets to update outside a repair. The new net is estimated, and the
# wire ahead keeps its extracted values less the moved pin.
proc eco_balance_insert { state cell } {
  set block [ord::get_db_block]
  set pads [dict get $state pads]
  set load [sta::sta_to_db_pin [eco_balance_pin [lindex $pads end] input]]
  while { [$block findInst clk_core_pad_balance$::eco_balance_count] ne "NULL" } {
    incr ::eco_balance_count
  }
  set name clk_core_pad_balance$::eco_balance_count
  set instance [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set old_net [$load getNet]
  $load disconnect
  $load connect $net
  foreach iterm [$instance getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $old_net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  lassign [$load getAvgXY] found x y
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
  $instance setSourceType NETLIST
  est::estimate_parasitic_net [get_nets ${name}_net]
  dict set state pads [linsert $pads end-1 [get_cells $name]]
  dict lappend state inner $cell
  dict lappend state original ""
  dict incr state added
  return $state
}

# Tries cell assignments {inner tail} on a chain in turn and keeps the first
# that brings its figure within the tolerance of the goal. Returns {kept
# assignment error} with the best one tried where none is kept.
proc eco_balance_trials { state sinks goal assignments tolerance } {
  set pin [dict get $state unit]
  set best {}
  set best_error [expr {abs($goal - [eco_balance_figure $pin $sinks])}]
  foreach assignment $assignments {
    set changes [eco_balance_swap $state {*}$assignment]
    set error [expr {abs($goal - [eco_balance_figure $pin $sinks])}]
    if { $error <= $tolerance } {
      return [list 1 $assignment $error]
    }
    if { $error < $best_error } {
      set best $assignment
      set best_error $error
    }
    eco_balance_undo $changes
  }
  return [list 0 $best $best_error]
}

# Gains of single swaps measured on the chain, as {position cell gain}, the
# tail last
proc eco_balance_singles { state sinks cells } {
  set pin [dict get $state unit]
  set pads [dict get $state pads]
  set base [eco_balance_figure $pin $sinks]
  set singles {}
  for { set i 0 } { $i < [llength $pads] - 1 } { incr i } {
    set pad [lindex $pads $i]
    set present [get_property $pad ref_name]
    foreach cell $cells {
      if { $cell eq $present } { continue }
      replace_cell $pad $cell
      lappend singles [list $i $cell [expr {[eco_balance_figure $pin $sinks] - $base}]]
      replace_cell $pad $present
    }
  }
  set tails [dict get $state tails]
  set present [dict get $tails [dict get $state tail]]
  dict for {cell gain} $tails {
    if { $cell ne [dict get $state tail] } {
      lappend singles [list [expr {[llength $pads] - 1}] $cell [expr {$gain - $present}]]
    }
  }
  return $singles
}

# Assignments of up to three measured single swaps, at different pads, whose
# gains add up to the need within the tolerance, fewest swaps against the
# tree first
proc eco_balance_combine { state singles need tolerance } {
  set present [concat [dict get $state inner] [list [dict get $state tail]]]
  set original [concat [dict get $state original] [list [dict get $state original_tail]]]
  set found {}
  set count [llength $singles]
  for { set a 0 } { $a < $count } { incr a } {
    for { set b $a } { $b < $count } { incr b } {
      for { set c $b } { $c < $count } { incr c } {
        set picks [lsort -unique -integer [list $a $b $c]]
        set positions [lmap k $picks { lindex $singles $k 0 }]
        if { [llength [lsort -unique $positions]] != [llength $picks] } { continue }
        set gain 0.0
        set cells $present
        foreach k $picks {
          lassign [lindex $singles $k] position cell value
          set gain [expr {$gain + $value}]
          lset cells $position $cell
        }
        if { abs($gain - $need) > $tolerance } { continue }
        set swaps 0
        foreach cell $cells old $original {
          incr swaps [expr {$old ne "" && $cell ne $old}]
        }
        lappend found [list $swaps [llength $picks] [expr {abs($gain - $need)}] \
          [list [lrange $cells 0 end-1] [lindex $cells end]]]
      }
    }
  }
  return [lmap item [lsort -command eco_balance_compare $found] { lindex $item end }]
}

# Swaps towards the goal: cheapest first on the cell table, then from the
# chain's own measured single swaps, each kept only once the figure is
# measured within the tolerance. Returns {kept assignment error}, with the
# closest assignment tried where none is kept.
proc eco_balance_search { state sinks goal cells delays tolerance } {
  set need [expr {$goal - [eco_balance_figure [dict get $state unit] $sinks]}]
  set model [eco_balance_model $state $delays]
  set candidates {}
  foreach option [eco_balance_options $state $cells $delays 0] {
    lassign $option delay adds swaps churn vector tail
    set error [expr {abs($delay - $model - $need)}]
    if { $churn && $error <= 3 * $tolerance } {
      lappend candidates [list $swaps $churn $error [list [lindex [eco_balance_assign $state $vector $cells] 0] $tail]]
    }
  }
  set assignments [lmap item [lrange [lsort -command eco_balance_compare $candidates] 0 3] { lindex $item end }]
  lassign [eco_balance_trials $state $sinks $goal $assignments $tolerance] kept assignment error
  if { $kept } {
    return [list 1 $assignment $error]
  }
  set singles [eco_balance_singles $state $sinks $cells]
  set combined [lrange [eco_balance_combine $state $singles $need $tolerance] 0 3]
  lassign [eco_balance_trials $state $sinks $goal $combined $tolerance] kept found found_error
  if { $kept || $found_error < $error } {
    return [list $kept $found $found_error]
  }
  return [list 0 $assignment $error]
}

# Reworks one chain towards the goal. Where swaps fall short of a delay that
# the chain needs, pads are added on the cell table, no further than the
# tolerance beyond the need, because nothing takes delay away again, and
# swaps then trim the chain.
proc eco_balance_rework { state sinks goal cells delays tolerance max_adds } {
  set pin [dict get $state unit]
  lassign [eco_balance_search $state $sinks $goal $cells $delays $tolerance] kept assignment error
  set need [expr {$goal - [eco_balance_figure $pin $sinks]}]
  if { !$kept && $need > 0 } {
    set model [eco_balance_model $state $delays]
    set growths {}
    foreach option [eco_balance_options $state $cells $delays $max_adds] {
      lassign $option delay adds swaps churn vector tail
      set gain [expr {$delay - $model}]
      if { $adds > [dict get $state added] && $gain <= $need + $tolerance } {
        set excess [expr {round(max(0.0, $need - $gain - $tolerance) * 1000)}]
        lappend growths [list $excess $adds $swaps $churn $option]
      }
    }
    if { [llength $growths] } {
      lassign [lindex [lsort -command eco_balance_compare $growths] 0 end] delay adds swaps churn vector tail
      lassign [eco_balance_assign $state $vector $cells] assigned new
      eco_balance_swap $state $assigned $tail
      dict set state inner $assigned
      dict set state tail $tail
      foreach cell $new {
        set state [eco_balance_insert $state $cell]
      }
      lassign [eco_balance_search $state $sinks $goal $cells $delays $tolerance] kept assignment error
      if { $assignment eq {} } {
        set assignment [list [dict get $state inner] $tail]
      }
      set kept 1
    }
  }
  if { !$kept && $assignment ne {} } {
    eco_balance_swap $state {*}$assignment
    set kept 1
  }
  dict set state reworked $kept
  if { $kept } {
    lassign $assignment inner tail
    dict set state inner $inner
    dict set state tail $tail
  }
  return $state
}

# Balances clk_core's units and macro clocks on the parasitics loaded at slow.
# The reload script loads the parasitics again, after pads have been added
# and at the end, since the estimator's incremental state does not follow
# the edits.
proc eco_balance_clock { tolerance reload } {
  set cells $::env(CLOCK_TREE_PAD_CELLS)
  foreach cell $cells {
    if { ![llength [get_lib_cells -quiet */$cell]] } {
      error "clock balance: pad cell $cell is in no library"
    }
  }
  set max_adds 2
  set rounds 4
  set ::eco_balance_count 1

  # Units and their chains
  set chains [eco_balance_chains $cells]
  set units [eco_balance_units $chains]
  set states {}
  dict for {pin pads} $chains {
    set inner [lmap pad [lrange $pads 0 end-1] { get_property $pad ref_name }]
    set tail [get_property [lindex $pads end] ref_name]
    dict set states $pin [dict create unit $pin pads $pads inner $inner original $inner \
      tail $tail original_tail $tail added 0]
  }
  set tree_cells {}
  foreach pad [get_cells clk_core_pad*] {
    dict set tree_cells [get_full_name $pad] [get_property $pad ref_name]
  }
  eco_balance_report balance0 $units [eco_balance_figures $units]

  # Tail cells
  # Every pad cell is tried at every tail, and a unit's gain from it is
  # measured, since it follows the unit's wire and load. A cell that slows
  # the edge at the unit is left out. Macro clocks are judged by their own
  # arrival here, because their capture registers move with the trial.
  set gains {}
  set slews {}
  foreach cell $cells {
    dict for {pin state} $states {
      set pad [lindex [dict get $state pads] end]
      if { [get_property $pad ref_name] ne $cell } {
        replace_cell $pad $cell
      }
    }
    dict for {pin sinks} $units {
      dict set gains $pin $cell [expr {[eco_balance_is_macro $pin] ? [eco_balance_arrival $pin] : [eco_balance_mean $sinks]}]
      dict set slews $pin $cell [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  dict for {pin state} $states {
    set tail [dict get $state tail]
    set pad [lindex [dict get $state pads] end]
    if { [get_property $pad ref_name] ne $tail } {
      replace_cell $pad $tail
    }
    set tails {}
    foreach cell $cells {
      if { [dict get $slews $pin $cell] <= [dict get $slews $pin $tail] } {
        dict set tails $cell [expr {[dict get $gains $pin $cell] - [dict get $gains $pin $tail]}]
      }
    }
    dict set states $pin tails $tails
  }

  for { set round 1 } { $round <= $rounds } { incr round } {
    set figures [eco_balance_figures $units]

    # Inner pad delays by cell, measured on the chains
    set samples {}
    dict for {pin state} $states {
      set pads [dict get $state pads]
      for { set i 0 } { $i < [llength $pads] - 1 } { incr i } {
        set pad [lindex $pads $i]
        set next [lindex $pads [expr {$i + 1}]]
        dict lappend samples [get_property $pad ref_name] [expr {[eco_balance_arrival [eco_balance_pin $next input]] \
          - [eco_balance_arrival [eco_balance_pin $pad input]]}]
      }
    }
    set delays [dict map {cell values} $samples { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]

    # Common target
    # The register units meet at the target that the fewest changes reach on
    # the cell table. A target beyond a unit's reach costs its excess first.
    if { $round == 1 } {
      set levels {}
      set means {}
      dict for {pin state} $states {
        if { [eco_balance_is_macro $pin] } { continue }
        dict set levels $pin [eco_balance_levels [eco_balance_options $state $cells $delays $max_adds] \
          [eco_balance_model $state $delays]]
        lappend means [dict get $figures $pin]
      }
      set step [expr {$tolerance / 5.0}]
      set best {}
      for { set target [tcl::mathfunc::min {*}$means] } { $target <= [tcl::mathfunc::max {*}$means] + $step } \
        { set target [expr {$target + $step}] } {
        set total {0 0 0}
        dict for {pin unit_levels} $levels {
          set cost [eco_balance_cost $unit_levels [expr {$target - [dict get $figures $pin]}] $tolerance]
          set total [lmap x $total y $cost { expr {$x + $y} }]
        }
        if { $best eq {} || [eco_balance_before $total [lrange $best 0 2]] } {
          set best [concat $total $target]
        }
      }
      lassign $best excess adds swaps target
      eco_note [format "balance: target %.3f ns, planned %d swaps and %d added pads, %.3f ns beyond the tolerance in all" \
        $target $swaps $adds [expr {$excess / 1000.0}]]
    }

    # Chains
    # Macro clocks follow from the second round, once their capture
    # registers have moved with their units.
    set changed 0
    set added 0
    dict for {pin state} $states {
      set macro [eco_balance_is_macro $pin]
      if { $macro && $round == 1 } { continue }
      set goal [expr {$macro ? 0.0 : $target}]
      if { abs($goal - [dict get $figures $pin]) <= $tolerance } { continue }
      set before [llength [dict get $state pads]]
      set state [eco_balance_rework $state [dict get $units $pin] $goal $cells $delays $tolerance $max_adds]
      if { [dict get $state reworked] } {
        incr changed
        incr added [expr {[llength [dict get $state pads]] - $before}]
      }
      dict set states $pin $state
    }
    eco_note "balance: round $round, $changed chains reworked, $added pads added"
    if { $added } {
      uplevel #0 $reload
    }
    if { !$changed } { break }
  }
  if { !$added } {
    uplevel #0 $reload
  }

  # Changes against the tree
  set swapped 0
  set new 0
  foreach pad [get_cells clk_core_pad*] {
    set name [get_full_name $pad]
    if { ![dict exists $tree_cells $name] } {
      incr new
    } elseif { [dict get $tree_cells $name] ne [get_property $pad ref_name] } {
      incr swapped
    }
  }
  eco_balance_report balance $units [eco_balance_figures $units]
  eco_note "balance: $swapped pads swapped and $new added"
  return [list $swapped $new]
}
