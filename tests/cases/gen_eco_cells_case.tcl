# Writes a changed copy of the database named by ODB to OUT, as input for
# scripts/eco_cells.py, and lists the changes it made in LIST. ADD buffers
# take the place of fill_8 cells, MOVE cells shift by one site, FLIP cells are
# mirrored, RESIZE buf_1 cells become buf_2, and REMOVE cells are deleted.
# Run: ODB=... OUT=... LIST=... ADD=401 openroad -no_init -no_splash -threads 1 -exit tests/cases/gen_eco_cells_case.tcl

proc count {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : 0}]
}

read_db $::env(ODB)
set block [ord::get_db_block]
set list [open $::env(LIST) w]

# CANDIDATES BY NAME
set fillers {}
set buffers {}
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "sg13g2_fill_8"} {
    lappend fillers $name
  } elseif {$master eq "sg13g2_buf_1"} {
    lappend buffers $name
  } elseif {[[$inst getMaster] getType] eq "CORE" && ![string match FILLER_* $name]} {
    lappend cells $name
  }
}
set fillers [lsort $fillers]
set buffers [lsort $buffers]
set cells [lsort $cells]

# ADDED BUFFERS
set buffer [[ord::get_db] findMaster sg13g2_buf_1]
for {set index 0} {$index < [count ADD]} {incr index} {
  set filler [$block findInst [lindex $fillers $index]]
  lassign [$filler getLocation] x y
  set orient [$filler getOrient]
  puts $list "removed filler [$filler getName]"
  odb::dbInst_destroy $filler
  set inst [odb::dbInst_create $block $buffer eco_case_buffer_$index]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts $list "added cell eco_case_buffer_$index"
}

# MOVED, MIRRORED AND REMOVED CELLS
# Picks are spread over the sorted names, and each cell is changed once.
set picks [expr {[count MOVE] + [count FLIP] + [count REMOVE]}]
set stride [expr {$picks ? [llength $cells] / $picks : 0}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set pick 0
for {set index 0} {$index < [count MOVE]} {incr index} {
  set inst [$block findInst [lindex $cells [expr {$pick * $stride}]]]
  incr pick
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site}] $y
  puts $list "moved cell [$inst getName]"
}
set mirror {R0 MY MY R0 MX R180 R180 MX}
for {set index 0} {$index < [count FLIP]} {incr index} {
  set inst [$block findInst [lindex $cells [expr {$pick * $stride}]]]
  incr pick
  $inst setOrient [dict get $mirror [$inst getOrient]]
  puts $list "moved cell [$inst getName]"
}
for {set index 0} {$index < [count REMOVE]} {incr index} {
  set inst [$block findInst [lindex $cells [expr {$pick * $stride}]]]
  incr pick
  puts $list "removed cell [$inst getName]"
  odb::dbInst_destroy $inst
}

# RESIZED BUFFERS
set larger [[ord::get_db] findMaster sg13g2_buf_2]
for {set index 0} {$index < [count RESIZE]} {incr index} {
  set inst [$block findInst [lindex $buffers $index]]
  if {![$inst swapMaster $larger]} {
    puts "[$inst getName] can't take sg13g2_buf_2"
    exit 1
  }
  puts $list "resized cell [$inst getName]"
}

close $list
write_db $::env(OUT)
