# Writes the die, the macros, the placement blockages and every cell's box,
# labelled by unit, for scripts/layout_picture.py.
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set die [$block getDieArea]
puts $out "die [$die xMax] [$die yMax]"

set units {u_rls rls u_time_surface.u_slice_on on u_time_surface.u_slice_off off u_time_surface surface
  u_gate gate u_ingress ingress u_ring ring u_regs regs u_packetizer packetizer}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  set name [$inst getName]
  set unit other
  foreach {prefix label} $units {
    if {[string first $prefix $name] == 0} {
      set unit $label
      break
    }
  }
  puts $out "$kind $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage none [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
