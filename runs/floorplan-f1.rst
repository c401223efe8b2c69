Run f1: floorplan stopped on the written SDC
===========================================

The first floorplan swapped the flops for scan flops in the floorplan step
(after the netlist and the SDC had been read) and stopped in the macro step::

    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
    Error: 2_1_floorplan.sdc, 326 STA-0562

The SDC that the floorplan step writes had each crossing bound without its
registers::

    set_max_delay -ignore_clock_latency\
        -from \
        -to [get_clocks {clk_core}] 8.3330

``scan_replace`` builds a new instance for every flop, and the timer's
exceptions still pointed at the old ones, which were gone when the SDC was
written out.

Fix: the swap moved to the step that turns the netlist into a database
(``POST_SYNTH_TCL``), ahead of the power grid as before, and the flow copies
the project's SDC over the one written there, so that the floorplan reads it
against the scan flops. The SDC's own check, that every crossing pattern names
a register, would not have caught this, since the names were unchanged.
