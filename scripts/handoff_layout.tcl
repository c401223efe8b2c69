# VIEWS OF THE LAYOUT
read_db $::env(ODB)
set out $::env(OUT)

# ABSTRACT
# Every routing layer that the block uses is blocked over its whole area, so
# the chip routes nothing over it below TopMetal2.
write_abstract_lef -bloat_occupied_layers $out/lyrebird.lef

# NETLISTS
# Fill cells hold no device and are left out of both netlists. Every other
# cell stays, so that the netlist with supply pins serves LVS at the chip.
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $out/lyrebird.v
write_verilog -include_pwr_gnd -remove_cells $fill $out/lyrebird_pg.v

# PARASITICS
# Extraction with the kit's nominal rules gives the typical corner. The slow
# and fast corners are scaled copies of it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/lyrebird_typ.spef
