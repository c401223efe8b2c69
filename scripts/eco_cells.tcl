if {[catch {read_db $::env(ODB)} message]} {
  puts "FAIL: $::env(ODB) can't be read: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts "FAIL: $::env(ODB) holds no block"
  exit 1
}

# One line per instance, with the name last
set out [open $::env(OUT) w]
puts $out "units [$block getDefUnits]"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $out "instance [$inst getPlacementStatus] [$inst getOrient] $x $y [$master getType] [$master getName] [$inst getName]"
  incr count
}
puts $out "end $count"
close $out
