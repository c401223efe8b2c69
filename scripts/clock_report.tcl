# Clock trees of a routed database with its extracted parasitics, at one corner and in one mode.
# Environment: ODB, SDC, CORNER (slow, typ or fast), REPORT, and SPEF, by default the SPEF beside the database.
# With GOALS set to the pending list's path, the report also judges the
# clk_core goals of the specification (Clocking, the table of goals for the
# routed layout) that fall on its corner, and fails on a miss that the list
# does not name with the figure of this run.

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc stop {message} {
  puts "FAIL: $message"
  puts "clock report: failed"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

# VIEWS OF ONE CORNER
# Only one corner is loaded, because a session with several mixes their clock
# latencies. The kit's fast standard-cell view is characterized at -40 C and
# the SRAM's at -55 C.
set corner [setting CORNER]
set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref
set sram $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
switch -- $corner {
  slow {
    set views [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib]
  }
  typ {
    set views [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib ${sram}_typ_1p20V_25C.lib]
  }
  fast {
    set views [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]
  }
  default {
    stop "CORNER must be slow, typ or fast, not $corner"
  }
}
set odb [setting ODB]
set sdc [setting SDC]
set spef [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? $::env(SPEF) : "[file rootname $odb].spef"}]
set report_path [setting REPORT]
if {![file writable [file dirname $report_path]]} {
  stop "the folder of $report_path can't be written"
}
set setrc [setting FLOW_HOME]/platforms/ihp-sg13g2/setRC.tcl
foreach path [list {*}$views $odb $sdc $spef $setrc] {
  if {![file readable $path]} {
    stop "$path can't be read"
  }
}

foreach view $views {
  if {[catch {read_liberty $view} message]} {
    stop "$view: $message"
  }
}
if {[catch {read_db $odb} message]} {
  stop "$odb: $message"
}
source $setrc

# PARASITICS
# The extraction of the routed layout, never an estimate. It is loaded ahead
# of the SDC, since the port budgets are measured from the tree while the SDC
# is read, and a warning while it is read means a net of another layout.
utl::teeStringBegin
set spef_error [catch {read_spef $spef} message]
set log [utl::teeStringEnd]
if {$spef_error} {
  stop "$spef: $message"
}
foreach line [split $log "\n"] {
  if {[regexp {\[(WARNING|ERROR) (STA|ORD|ODB)-\d+\]} $line]} {
    fail "SPEF: $line"
  }
}
set parasitics "SPEF $spef"

# SDC
# OpenSTA's slew check leaves out the limit that set_max_transition
# -clock_path puts on a clock, so the limits are recorded while the SDC is
# read. A limit on the design or on a port also holds on clock paths.
set ::sdc_slew_limits {}
proc record_slew_limit {key value} {
  if {![dict exists $::sdc_slew_limits $key] || $value < [dict get $::sdc_slew_limits $key]} {
    dict set ::sdc_slew_limits $key $value
  }
}

rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set flags [lsearch -all -inline -regexp $args {^-}]
  set positional [lsearch -all -inline -regexp -not $args {^-}]
  if {[llength $positional] == 2} {
    lassign $positional value objects
    sta::parse_clk_cell_port_args $objects clocks cells ports
    if {"-clock_path" in $flags || "-data_path" ni $flags} {
      foreach clock $clocks {
        record_slew_limit clock:[get_name $clock] $value
      }
    }
    foreach cell $cells {
      record_slew_limit design $value
    }
    foreach port $ports {
      record_slew_limit port:[get_full_name $port] $value
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# A warning while the SDC is read means an object that matches nothing or a
# command that was dropped.
set ::clock_tree_built 1
utl::teeStringBegin
set sdc_error [catch {source $sdc} message]
set log [utl::teeStringEnd]
rename set_max_transition ""
rename sdc_set_max_transition set_max_transition
if {$sdc_error} {
  stop "$sdc: $message"
}
foreach line [split $log "\n"] {
  if {[regexp {\[(WARNING|ERROR) (STA|ORD|ODB)-\d+\]} $line]} {
    fail "SDC: $line"
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
# Every search between the asynchronous clocks repeats this warning.
suppress_message STA 1010
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# LIBERTY SLEW LIMITS
# {cell {pin seconds}} from each view's pin max_transition, and each cell's
# library default_max_transition for pins without one.
set liberty_limits {}
set default_limits {}
foreach view $views {
  set file [open $view]
  set scale ""
  set library_default ""
  set limits {}
  set cells {}
  set groups {}
  set cell ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*time_unit\s*:\s*"?1(ps|ns)"?} $line -> unit]} {
      set scale [expr {$unit eq "ns" ? 1e-9 : 1e-12}]
    }
    set opening [regexp -all {\{} $line]
    if {$opening} {
      if {$opening > 1 || ![regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$} $line -> group name]} {
        stop "$view: a group that can't be parsed, at: $line"
      }
      set name [string trim $name " \""]
      lappend groups [list $group $name]
      if {$group eq "cell"} {
        set cell $name
        lappend cells $cell
      }
    }
    if {[regexp {^\s*(default_max_transition|max_transition)\s*:\s*"?([0-9.eE+-]+)"?} $line -> attribute value]} {
      set innermost [lindex $groups end]
      if {$attribute eq "default_max_transition"} {
        set library_default $value
      } elseif {[lindex $innermost 0] in {pin bus bundle} && $cell ne ""} {
        dict set limits $cell [lindex $innermost 1] $value
      }
    }
    set closing [regexp -all {\}} $line]
    if {$closing > [llength $groups]} {
      stop "$view: a group closes that was never opened, at: $line"
    }
    if {$closing} {
      set groups [lrange $groups 0 end-$closing]
    }
  }
  close $file
  if {[llength $groups]} {
    stop "$view: [llength $groups] groups are not closed"
  }
  if {$scale eq ""} {
    stop "$view: no time_unit of 1ns or 1ps"
  }
  if {![llength $cells]} {
    stop "$view: no cell found"
  }
  dict for {cell pins} $limits {
    dict for {pin value} $pins {
      dict set liberty_limits $cell $pin [expr {$value * $scale}]
    }
  }
  foreach cell $cells {
    dict set default_limits $cell [expr {$library_default eq "" ? "" : $library_default * $scale}]
  }
}

proc liberty_limit {pin} {
  global liberty_limits default_limits
  set port [$pin liberty_port]
  if {$port eq "NULL" || $port eq ""} {
    return ""
  }
  set cell [get_name [$port cell]]
  set name [get_name $port]
  regsub {\[\d+\]$} $name "" bus
  foreach key [list $name $bus] {
    if {[dict exists $liberty_limits $cell $key]} {
      return [sta::time_sta_ui [dict get $liberty_limits $cell $key]]
    }
  }
  if {[dict exists $default_limits $cell] && [dict get $default_limits $cell] ne ""} {
    return [sta::time_sta_ui [dict get $default_limits $cell]]
  }
  return ""
}

# CLOCK NETWORKS
# Walks each clock from its sources through every cell that passes it on.
# Each pin that receives the clock and drives nothing clocked is a sink.
proc connected_loads {pin} {
  set loads {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
      lappend loads $other
    }
  }
  $pins finish
  return $loads
}

proc clock_outputs {instance} {
  set outputs {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver] && [sta::is_clock $pin]} {
      lappend outputs $pin
    }
  }
  $pins finish
  return $outputs
}

proc cell_kind {instance} {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} {
    return other
  }
  set name [get_name $cell]
  if {[$cell is_buffer]} {
    return buffer
  }
  if {[$cell is_inverter]} {
    return inverter
  }
  if {[string match *lgcp* $name]} {
    return gate
  }
  if {[string match *mux* $name]} {
    return mux
  }
  return other
}

# The edge at which a sink acts, from its clock-to-output arcs; empty for a
# pin that only takes the clock as data.
proc active_edge {pin} {
  set edge ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set arc_set [$edges next]
    if {[$arc_set role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $edge
}

# Midway between the early and late latency of the clock's own edge at the
# pin, so that the derates do not widen the skew. Empty if the clock does not
# arrive propagated.
proc arrival {pin clock edge} {
  set name [get_name $clock]
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> tag_clock mark]} continue
      if {$tag_clock ne $name} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      lappend times [expr {[$path arrival] - [$clock time $source_edge]}]
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  return [sta::time_sta_ui [expr {($early + $late) / 2}]]
}

set db [ord::get_db]
set networks {}
set notes {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[$clock is_virtual]} {
    lappend notes "$name is virtual and has no tree"
    continue
  }
  set network {}
  set kinds {buffer 0 inverter 0 gate 0 mux 0 other 0}
  set sinks {}
  set seen {}
  set queue [$clock sources]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    if {[dict exists $seen $driver]} continue
    dict set seen $driver 1
    lappend network $driver
    foreach load [connected_loads $driver] {
      if {[dict exists $seen $load]} continue
      dict set seen $load 1
      lappend network $load
      if {[$load is_top_level_port]} continue
      set instance [$load instance]
      set outputs [clock_outputs $instance]
      if {[llength $outputs]} {
        dict incr kinds [cell_kind $instance]
        lappend queue {*}$outputs
        continue
      }
      set edge [active_edge $load]
      set master [$db findMaster [get_name [$instance cell]]]
      if {$edge eq ""} {
        set kind data
      } elseif {$master ne "NULL" && [$master isBlock]} {
        set kind macro
      } else {
        set kind register
      }
      set time [expr {$edge eq "" ? "" : [arrival $load $clock $edge]}]
      dict set sinks $load [list $kind $time]
    }
  }
  dict set networks $name [dict create clock $clock pins $network kinds $kinds sinks $sinks]
}
if {![dict size $networks]} {
  stop "the SDC creates no clock with a source"
}

# Every net of a clock network carries parasitics from the SPEF. The report
# lists each driver of a net without them on a line of its own, including
# outputs that drive nothing, which have no wire and are left out here.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set log [utl::redirectStringEnd]
set unannotated {}
foreach line [split $log "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    dict set unannotated $name 1
  }
}
dict for {name network} $networks {
  set missing {}
  foreach pin [dict get $network pins] {
    if {[$pin is_driver] && [dict exists $unannotated [get_full_name $pin]] && [llength [connected_loads $pin]]} {
      lappend missing [get_full_name $pin]
    }
  }
  if {[llength $missing]} {
    fail "$name: [llength $missing] clock nets have no parasitics in $spef, such as the one driven by [lindex $missing 0]"
  }
}

# Every sink's clock and arrival by instance, for the port and SRAM sections.
set sink_of {}
dict for {name network} $networks {
  dict for {pin entry} [dict get $network sinks] {
    lassign $entry kind time
    if {$kind eq "data"} continue
    dict set sink_of [get_full_name [$pin instance]] [list $name $pin $kind $time]
  }
}

proc statistics {values} {
  set count [llength $values]
  if {!$count} {
    return {0 "" "" "" ""}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $low [expr {[tcl::mathop::+ {*}$values] / $count}] $high [expr {$high - $low}]]
}

proc is_data_pin {pin} {
  set found 0
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "setup"} {
      set found 1
      break
    }
  }
  $edges finish
  return $found
}

# PORT REGISTERS
# A port counts when it has a budget against a clock, that is a setup or
# output check that no set_max_delay replaces. Inputs name the registers that
# they reach, outputs the registers in their fan-in.
set port_registers {}
foreach port [all_inputs -no_clocks] {
  foreach end [find_timing_paths -from $port -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_path_delay] || ![$end is_check] || [$end check_role] ne "setup"} continue
    set instance [get_full_name [[$end pin] instance]]
    if {[dict exists $sink_of $instance]} {
      dict set port_registers $instance 1
    }
  }
}
foreach port [all_outputs] {
  set budgeted 0
  foreach end [find_timing_paths -to $port -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_output_delay] && ![$end is_path_delay]} {
      set budgeted 1
    }
  }
  if {!$budgeted} continue
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    if {[$start is_top_level_port]} continue
    set instance [get_full_name [$start instance]]
    if {[dict exists $sink_of $instance]} {
      dict set port_registers $instance 1
    }
  }
}

# SUMMARY PER CLOCK
# The summary goes to the terminal and the report, the lists of port
# registers to the report only.
set lines {}
set details {}
set late_details {}
set late_count 40
proc output {text} {
  global lines
  puts $text
  lappend lines $text
}

proc table {header rows} {
  set widths {}
  foreach row [list $header {*}$rows] {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {$column >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  foreach row [list $header {*}$rows] {
    set text ""
    set column 0
    foreach cell $row {
      append text [format "%-*s  " [lindex $widths $column] $cell]
      incr column
    }
    output [string trimright $text]
  }
}

proc ns {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.3f $value]
}

proc signed {value} {
  if {$value eq ""} {
    return -
  }
  return [format %+.3f $value]
}

output "clock report"
output "database: $odb"
output "constraints: $sdc"
output "corner: $corner ([join [lmap view $views {file tail $view}] {, }])"
output "parasitics: $parasitics"
output "arrivals in ns, midway between early and late latency"
output ""

set summary {}
set port_rows {}
set sram_rows {}
set slew_rows {}
set offenders {}
set goal_figures {}
set a_clk_offsets {}
dict for {name network} $networks {
  set clock [dict get $network clock]
  set kinds [dict get $network kinds]
  set registers {}
  set macros {}
  set data_sinks {}
  set register_pins {}
  set unpropagated 0
  dict for {pin entry} [dict get $network sinks] {
    lassign $entry kind time
    if {$kind eq "data"} {
      lappend data_sinks [get_full_name $pin]
      continue
    }
    if {$time eq ""} {
      incr unpropagated
      continue
    }
    if {$kind eq "macro"} {
      lappend macros $pin
    } else {
      lappend registers $time
      lappend register_pins [list $time $pin]
    }
  }

  # Tree checks
  if {![llength $registers] && ![llength $macros]} {
    fail "$name reaches no register or macro"
  }
  if {[dict get $kinds buffer] + [dict get $kinds inverter] == 0} {
    fail "$name has no clock tree (no buffer or inverter between its source and its sinks)"
  }
  if {$unpropagated} {
    fail "$name arrives at $unpropagated sinks without a propagated latency"
  }

  lassign [statistics $registers] count low mean high skew
  # The latest registers and the clock cell that drives each, for the file.
  set late {}
  foreach item [lrange [lsort -real -decreasing -index 0 $register_pins] 0 [expr {$late_count - 1}]] {
    lassign $item time pin
    set leaf -
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set leaf [get_full_name $driver]
    }
    lappend late [list [get_full_name [$pin instance]] $leaf [ns $time] [signed [expr {$time - $mean}]]]
  }
  lappend late_details [list $name $late]
  set tree [expr {[dict get $kinds buffer] + [dict get $kinds inverter]}]
  lappend summary [list $name [ns [get_property $clock period]] $count [llength $macros] $tree \
    [dict get $kinds gate] [dict get $kinds mux] [ns $low] [ns $mean] [ns $high] [ns $skew]]

  if {[llength $data_sinks]} {
    lappend notes "$name reaches [llength $data_sinks] pins that take it as data: [lrange $data_sinks 0 4]"
  }

  # Port registers
  set times {}
  set listed {}
  dict for {instance entry} $port_registers {
    lassign [dict get $sink_of $instance] sink_clock pin kind time
    if {$sink_clock ne $name || $time eq ""} continue
    lappend times $time
    if {$count} {
      lappend listed [list $instance $kind [ns $time] [signed [expr {$time - $mean}]]]
    }
  }
  lassign [statistics $times] port_count port_low port_mean port_high port_skew
  if {[llength $listed]} {
    lappend details [list $name [lsort -real -index 3 $listed]]
  }
  if {$port_count && $count} {
    lappend port_rows [list $name $port_count [ns $port_low] [ns $port_high] [ns $port_skew] \
      [signed [expr {$port_low - $mean}]] [signed [expr {$port_high - $mean}]]]
  } else {
    lappend port_rows [list $name $port_count [ns $port_low] [ns $port_high] [ns $port_skew] - -]
  }

  # SRAM clock against its read-capture flops
  foreach macro $macros {
    set instance [$macro instance]
    set macro_time [lindex [dict get [dict get $network sinks] $macro] 1]
    set outputs {}
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_driver]} {
        lappend outputs $pin
      }
    }
    $pins finish
    set captures {}
    if {[llength $outputs]} {
      foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        if {[$end is_top_level_port] || ![is_data_pin $end]} continue
        set capture [get_full_name [$end instance]]
        if {![dict exists $sink_of $capture]} continue
        lassign [dict get $sink_of $capture] capture_clock capture_pin kind time
        if {$kind eq "register" && $time ne ""} {
          dict set captures $capture $time
        }
      }
    }
    set macro_name [get_full_name $instance]
    if {![dict size $captures]} {
      fail "$macro_name: no read-capture flop found on its outputs"
      lappend sram_rows [list $macro_name [ns $macro_time] 0 - - -]
      continue
    }
    lassign [statistics [dict values $captures]] capture_count capture_low capture_mean capture_high
    set worst [expr {$capture_low - $macro_time}]
    if {abs($capture_high - $macro_time) > abs($worst)} {
      set worst [expr {$capture_high - $macro_time}]
    }
    set offset [expr {$macro_time - $capture_mean}]
    lappend sram_rows [list $macro_name [ns $macro_time] $capture_count [ns $capture_low] [ns $capture_high] \
      [signed $worst] [signed $offset]]
    dict lappend a_clk_offsets $name $offset
  }
  dict set goal_figures $name arrivals [concat $registers [lmap macro $macros {
    lindex [dict get [dict get $network sinks] $macro] 1}]]
  dict set goal_figures $name insertion $high

  # Loads on each net of the clock network, and the slew at register clock
  # pins
  set most_loads 0
  foreach pin [dict get $network pins] {
    if {[$pin is_driver]} {
      set most_loads [expr {max($most_loads, [llength [connected_loads $pin]])}]
    }
  }
  dict set goal_figures $name loads $most_loads
  set register_slew 0.0
  dict for {pin entry} [dict get $network sinks] {
    if {[lindex $entry 0] eq "register"} {
      set register_slew [expr {max($register_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  dict set goal_figures $name slew $register_slew

  # Slew on the clock network
  set clock_limit ""
  foreach key [list clock:$name design] {
    if {[dict exists $::sdc_slew_limits $key]} {
      set value [dict get $::sdc_slew_limits $key]
      set clock_limit [expr {$clock_limit eq "" ? $value : min($clock_limit, $value)}]
    }
  }
  set judged 0
  set over 0
  set worst_margin ""
  set worst_row {}
  set highest ""
  foreach pin [dict get $network pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set limit $clock_limit
    if {[$pin is_top_level_port]} {
      set port_key port:[get_full_name $pin]
      if {[dict exists $::sdc_slew_limits $port_key]} {
        set value [dict get $::sdc_slew_limits $port_key]
        set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
      }
      # A clock port has no Liberty limit. Its loads, whose slew is never
      # lower, are judged in its place.
      if {$limit eq ""} continue
    } else {
      set cell_limit [liberty_limit $pin]
      if {$cell_limit eq "" && $limit eq ""} {
        fail "[get_full_name $pin]: no slew limit in the SDC or the Liberty"
        continue
      }
      if {$cell_limit ne ""} {
        set limit [expr {$limit eq "" ? $cell_limit : min($limit, $cell_limit)}]
      }
    }
    incr judged
    if {$highest eq "" || $slew > $highest} {
      set highest $slew
    }
    set margin [expr {$limit - $slew}]
    if {$worst_margin eq "" || $margin < $worst_margin} {
      set worst_margin $margin
      set worst_row [list [get_full_name $pin] $slew $limit]
    }
    if {$margin < 0} {
      incr over
      lappend offenders [list $margin $name [get_full_name $pin] $slew $limit]
    }
  }
  if {$over} {
    fail "$name: $over clock-network pins over their slew limit"
  }
  lassign $worst_row worst_pin worst_slew worst_limit
  set sdc_limit [ns $clock_limit]
  if {$clock_limit eq ""} {
    set sdc_limit none
  }
  lappend slew_rows [list $name $sdc_limit $judged [ns $highest] $worst_pin [ns $worst_slew] [ns $worst_limit] $over]
}

table {clock period registers macros tree_cells gates muxes insertion_min mean max skew} $summary
output ""
output "port registers (offsets from the clock's mean register arrival)"
table {clock count arrival_min arrival_max skew offset_min offset_max} $port_rows
output ""
output "SRAM clock against the read-capture flops (difference = flop - A_CLK, offset = A_CLK - flop mean)"
if {[llength $sram_rows]} {
  table {macro a_clk flops flop_min flop_max worst_difference offset} [lsort -dictionary -index 0 $sram_rows]
} else {
  output "no macro on any clock"
}
output ""
output "slew on the clock network (limit: SDC clock path, or each pin's Liberty limit)"
table {clock sdc_limit pins max_slew tightest_pin slew limit over} $slew_rows
if {[llength $offenders]} {
  output ""
  output "worst offenders"
  set rows {}
  foreach offender [lrange [lsort -real -index 0 $offenders] 0 19] {
    lassign $offender margin name pin slew limit
    lappend rows [list $name $pin [ns $slew] [ns $limit] [signed $margin]]
  }
  table {clock pin slew limit margin} $rows
}

# GOALS
# The specification's goals for clk_core on the routed layout, each judged at
# its corner. A miss passes only where the pending list has a row keyed
# clock_goal_NAME whose text holds this run's figure as printed here.
if {[info exists ::env(GOALS)] && $::env(GOALS) ne ""} {
  set pending_rows {}
  if {[catch {open $::env(GOALS)} pending_file]} {
    stop "GOALS: $pending_file"
  }
  while {[gets $pending_file line] >= 0} {
    if {[regexp {^(\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending_rows $key $reason
    }
  }
  close $pending_file
  if {![dict exists $goal_figures clk_core]} {
    stop "GOALS: no clk_core network to judge"
  }
  set figures [dict get $goal_figures clk_core]
  if {![dict exists $a_clk_offsets clk_core]} {
    stop "GOALS: no SRAM clock of clk_core has read-capture flops"
  }
  set goal_rows {}
  set arrivals [dict get $figures arrivals]
  set offsets [dict get $a_clk_offsets clk_core]
  set worst_offset [lindex [lsort -real -command {apply {{a b} {
    expr {abs($a) < abs($b) ? 1 : abs($a) > abs($b) ? -1 : 0}}}} $offsets] 0]
  # name corner figure limit printed-figure
  set goals [list \
    [list skew slow [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] 0.30 ns] \
    [list insertion slow [dict get $figures insertion] 4.0 ns] \
    [list a_clk slow [expr {abs($worst_offset)}] 0.05 signed:$worst_offset] \
    [list slew typ [dict get $figures slew] 0.150 ns] \
    [list loads slow [dict get $figures loads] 8 count]]
  foreach goal $goals {
    lassign $goal goal_name goal_corner value limit printing
    if {$goal_corner ne $corner} continue
    switch -glob -- $printing {
      ns { set printed "[ns $value] ns" ; set shown_limit "[ns $limit] ns" }
      count { set printed $value ; set shown_limit $limit }
      signed:* { set printed "[signed [string range $printing 7 end]] ns" ; set shown_limit "+-[ns $limit] ns" }
    }
    set key clock_goal_$goal_name
    if {$value <= $limit + 1e-9} {
      set verdict met
      if {[dict exists $pending_rows $key]} {
        set verdict "met, pending row $key names a miss"
      }
    } elseif {[dict exists $pending_rows $key] && [string first $printed [dict get $pending_rows $key]] >= 0} {
      set verdict "missed, pending"
    } else {
      set verdict MISSED
      if {[dict exists $pending_rows $key]} {
        fail "goal $goal_name: $printed against $shown_limit; the pending row $key does not give $printed"
      } else {
        fail "goal $goal_name: $printed against $shown_limit, and no pending row $key"
      }
    }
    lappend goal_rows [list $goal_name $shown_limit $printed $verdict]
  }
  output ""
  output "clk_core goals at this corner (skew over registers and SRAM clock pins; insertion: latest register; a_clk: worst A_CLK - flop mean; slew: register clock pins; loads: most on one net)"
  if {[llength $goal_rows]} {
    table {goal limit figure verdict} $goal_rows
  } else {
    output "no goal falls on the $corner corner"
  }
}

if {[llength $notes]} {
  output ""
}
foreach note $notes {
  output "note: $note"
}

output ""
if {[llength $failures]} {
  output "clock report: [llength $failures] failures"
} else {
  output "clock report: passed"
}
set file [open $report_path w]
puts $file [join $lines "\n"]
foreach message $failures {
  puts $file "FAIL: $message"
}
proc write_listing {file title format header entries} {
  foreach entry $entries {
    lassign $entry name listed
    puts $file "\n$title $name"
    puts $file [format $format {*}$header]
    foreach row $listed {
      puts $file [format $format {*}$row]
    }
  }
}
write_listing $file "latest $late_count registers of" "%-60s  %-40s  %8s  %8s" \
  {instance clock_driver arrival offset} $late_details
write_listing $file "port registers of" "%-60s  %-8s  %8s  %8s" {instance kind arrival offset} $details
close $file
if {[llength $failures]} {
  exit 1
}
