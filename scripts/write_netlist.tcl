read_db $::env(ODB)

# Fill and decap masters have no signal pin and no simulation model.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}

# Written without supply pins, since the kit's cell models have none.
write_verilog -remove_cells $physical_only $::env(OUT)
