Run p2: placement of the full RLS engine
========================================

This run took the RTL of commit 8a8dc5a (the same RTL as 126ba55) through
global placement and the placement repair step, with the channel density caps
and the ``test_mode`` bound that followed run p1. The CI flow (``make ci`` on a
clean checkout of 126ba55) reached the same global placement and passed its
constraint, supply, floorplan and scan checks.

After global placement the timer, with no repair yet and ideal clocks, read::

    global place report_wns
    wns max -184.40

After repair (``3_resizer.rpt``)::

    resizer report_tns
    tns max -28085.65
    resizer report_wns
    wns max -19.10

The floorplan check of the globally placed database read::

    utilization now 54.1 % (cells 1258929 um2, macros 2401638 um2, core 4867 x 1391 um)
    crossbar reach 1629 um, west block 200 um, east block 1409 um
    scan chains: 946 946 946 946 946 947 510 529 flops, 6716 of 6716

The worst paths are still those of run p1: the RLS engine's frame decode fans
out to the lanes' operand selects. The clock bound of -0.42 ns is missed by
18.7 ns. An RTL restructuring of the engine (registered, per-lane frame
controls and carry-save lanes) was in progress at the end of this run and is
not part of it. Detailed placement, hold and the scan_shift mode were not
judged in this run.
