# Writes a bad input for scripts/clock_report.tcl: the database named by ODB
# with every A_DOUT pin of its first SRAM macro disconnected, so that the macro
# has no read-capture flop and the report must fail. The copy goes to OUT.
# Run: ODB=... OUT=... openroad -no_init -no_splash -exit tests/cases/gen_clock_report_case.tcl

read_db $::env(ODB)

set macro ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
if {$macro eq ""} {
  puts "no macro in $::env(ODB)"
  exit 1
}

set count 0
foreach iterm [$macro getITerms] {
  if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
    $iterm disconnect
    incr count
  }
}
if {!$count} {
  puts "[$macro getName] has no connected A_DOUT pin"
  exit 1
}
puts "disconnected $count A_DOUT pins of [$macro getName]"
write_db $::env(OUT)
