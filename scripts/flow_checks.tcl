# Constraint, macro and supply checks on a placed database, for one mode.
# Environment: ODB, SDC, optionally GRID_CHECK. Exits 1 on the first class of failure it finds,
# after printing all of them.

source [file join [file dirname [info script]] open_design.tcl]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# CONSTRAINTS
# A warning while the SDC is read means an object that matches nothing or a
# command that was dropped.
utl::teeStringBegin
set read_error [catch {read_sdc $::env(SDC)} message]
set log [utl::teeStringEnd]
if {$read_error} {
  fail "SDC does not read: $message"
}
foreach line [split $log "\n"] {
  if {[regexp {\[(WARNING|ERROR) (STA|ORD|ODB)-\d+\]} $line]} {
    fail "SDC: $line"
  }
}

estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if {[regexp {^Warning: (.*)} $line -> what]} {
    fail "check_setup: $what"
  }
}

# Every path between two clocks must carry a crossing bound, so it is reported
# under the path delay group and never under a clock's own group.
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} continue
    utl::teeStringBegin
    report_checks -from [get_clocks $from] -to [get_clocks $to] -format end -group_path_count 1
    set log [utl::teeStringEnd]
    if {[regexp {group (clk_\w+)} $log -> group]} {
      fail "path from $from to $to without a crossing bound (group $group)"
    }
  }
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [$first getName] > [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Before legalization cells sit off the rows, so only the grid and the macros
# are judged then (GRID_CHECK=floorplan).
set grid_args {}
if {[info exists ::env(GRID_CHECK)] && $::env(GRID_CHECK) eq "floorplan"} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    fail "supply $net: $message"
  }
}

if {[llength $failures]} {
  puts "flow checks: [llength $failures] failures"
  exit 1
}
puts "flow checks: passed"
