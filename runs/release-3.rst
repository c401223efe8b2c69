Release run 3: make signoff from a clean checkout of 4b9e8c8
============================================================

Setup
-----

A clean clone of main at 4b9e8c8, in a folder where the lock check compares
the locked limits, with build/ linked by hand to the release build (the
build folder of a clean checkout of a7fa3e0, whose stages are kept by the
content of their inputs, runs/release-2.rst). 4b9e8c8 differs from the
commit of release run 2 (98045e7) in the Makefile's ECO closure recipe
(b81e73a: the closure's buffer limit follows the cells that the layout
added) and in records. So the lost-track closure had to run again; every
other flow stage was kept.

Before the run, ``make eco-closure NUM_CORES=8`` ran in another clean clone
of 4b9e8c8 on the same build folder, 23:17 to 01:52 (eco-h4b,
runs/eco-4.rst). The command of the run, from 00:33:44::

    make signoff NUM_CORES=8 SIGNOFF_CORES=4

Its step runner was held (SIGSTOP) from 01:03:05 to 01:52:15, while the
base sign-off step went on, so that its lost-track closure step came after
that closure had ended; it then found the closure's stages kept.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - flow to the GDS (``make closure``)
     - 0.0
     - passed; every stage kept (inputs unchanged)
   * - four-state simulation
     - 0.1
     - passed (1,490 clock edges, 24 events, 36 result words, 6 updates, 4
       ring answers)
   * - scan shift simulation
     - 0.9
     - passed (55 s)
   * - clock report
     - 5.6
     - passed (the report; its goals are judged in signoff/pending)
   * - TopMetal2 check
     - 0.2
     - passed
   * - sign-off (``make signoff-run``)
     - 71.8
     - SIGNOFF PASS, 29 groups pass (the run itself 00:40 to 01:45; the
       rest is the hold)
   * - lost-track layout
     - 0.0
     - passed; every stage kept
   * - lost-track closure
     - 0.5
     - passed; every stage kept (the cell count before it: "the layout adds
       or moves 396 cells against a goal of 400; up to 4 buffers")
   * - lost-track cell count (``make eco-cells``)
     - 0.4
     - FAILED: "cells added plus moved 404, over the goal of 400"
   * - lost-track scan shift simulation
     - 4.3
     - passed (230 s)
   * - lost-track sign-off (``make eco-signoff-run``)
     - 69.5
     - SIGNOFF FAIL: goals (the pending row of eco_cells_changed had
       nothing left to hold); slack open (pending row); 28 groups pass
   * - cycle-exact comparison
     - 11.6
     - COMPARE PASS: 4 of 4 comparisons pass

The base revision's sign-off
----------------------------

``signoff run signoff/lyrebird.toml -j 4 --record`` on h4's final database,
00:40 to 01:45, beside the lost-track closure's routing at eight threads::

    PASS  lock, design (14 items), size, structure, placement, antenna,
          bench (17), grid (7), crossings, equiv (6), macros (7), coverage,
          parasitics, electrical (19), slack (39), corners (12),
          exceptions, constrained (19), clocks (22), sdc (22)  by 1,684 s
    PASS  power        5 of 5 items passed, 2633 s
    PASS  routing      6 of 6 items passed, 2904 s
    PASS  drc          3 of 3 items passed, 3059 s
    PASS  gatesim      24 of 24 items passed, 3206 s
    PASS  ir           2 of 2 items passed, 3504 s
    PASS  rtl          7 of 7 items passed, 3693 s
    PASS  mutants      2 of 2 items passed, 3890 s
    PASS  lvs          10 of 10 items passed, 3912 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lyrebird: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are those of release run 2 and of h4's own run: setup +0.049658
ns at slow, hold +0.031122 ns at fast, 97.021 mW, IR drop 0.118 % (1.41
mV), drc 0 markers of the kit's 590 main rules (extra rules left out, as in
both earlier runs), 0 router violations, mutants 29 of 30 and 17 of 20. The
clock report gives the figures of release run 2: clk_core 0.354 ns of skew
over 7,453 registers (3.072 to 3.426 ns at slow), and the same SRAM clock
offsets, judged in signoff/pending.

The lost-track revision's sign-off
----------------------------------

``signoff run signoff/lyrebird_eco.toml -j 4 --record`` on eco-h4b's final
database, 01:57 to 03:07::

    PASS  lock, design (14 items), size, structure, placement, antenna,
          crossings, equiv (6), grid (7), bench (17), macros (7),
          parasitics, electrical (19)                          by 754 s
    OPEN  slack        38 of 39 items passed, 758 s
            fail setup/func/slow_1p08V_125C: -0.21935 ns (at least 0), u_rls.u_frame_table.issue_entry_select[20]$_DFF_PN0_/Q to u_rls.operand_a[0][51]$_DFF_P_/D; 46 of 19329 endpoints miss, by 2.248 ns in all [open: ...]
    PASS  corners, frozen (7 of 7), coverage, clocks (22), constrained (19),
          exceptions, sdc (22), routing (6)                    by 1,403 s
    PASS  lvs          10 of 10 items passed, 2831 s
    PASS  power        5 of 5 items passed, 2861 s
    PASS  gatesim      24 of 24 items passed, 3570 s
    PASS  drc          3 of 3 items passed, 3611 s
    PASS  ir, mutants (2 of 2), rtl (7 of 7)                   by 4,143 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail pending/eco_cells_changed: nothing fails under the pending row lyrebird_eco:goals:eco_cells_changed: remove the row
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lyrebird_eco (not signed off): 28 passed; failed: goals; open: slack; not applicable: rebuilt, levels, faults, record

The goal itself passes: eco_cells_changed is 397 (at most 400), since
signoff leaves the 7 antenna diodes out of the 404 that ``make eco-cells``
counts. The pending row written for eco-h4's 402 had nothing left to hold,
and signoff fails a row like that; 50c2e2d removes it and lists the own
count's miss under its own key (eco_cell_count).

Its figures went into runs/signoff.csv: setup -0.21935 ns, hold +0.031122
ns, 97.1854 mW, eco_cells_changed 397, cell area 1,696,672 um2. The other
figures of the report: hold at slow, typical and fast +0.105, +0.061 and
+0.031 ns in func and +0.208, +0.115 and +0.055 ns in scan_shift; recovery
+2.768 ns at slow; typical setup +2.497 ns and fast +3.303 ns; IR drop 0.118
% (1.41 mV); 0 router violations; 78 cells resized, 1,295 nets routed
again; mutants 29 of 30 and 17 of 20; coverage 98.7 % of lines and 96.9 %
of branches.

The worst path at slow::

    u_rls.u_frame_table.issue_entry_select[20]$_DFF_PN0_/Q  4.3381  (7 loads, 86 fF)
    _236899_ (inv_1), place51471 (buf_1)                    5.0345
    _237141_/Y (o21ai_1), _237143_/Y (nor4_2)               5.8229
    place47747/X (sg13g2_buf_1, 174 fF, slew 0.90 ns)      6.5764
    eco_lost.mux_lane1_p6_p4/X (sg13g2_mux2_1)              7.1588
    ... 22 base cells ...
    u_rls.operand_a[0][51]$_DFF_P_/D                      11.2940  slack -0.2193

place47747 is a base buffer of the smallest drive whose loads now include
lane 1's scaling mux.

The cycle-exact comparison
--------------------------

``make compare`` on h4's and eco-h4b's final databases (Verilator, 2
threads, 693 s of simulation) passed 4 of 4: the frozen RTL and h4's netlist
give the golden stream word for word and cycle for cycle (28,560 words, last
at cycle 136,965); the lost-track RTL equals the golden trace up to word
26,076 and first differs at word 26,077, the first update after a run of 63
rejections, where its model gives the same word; eco-h4b's netlist equals the
lost-track RTL in all 28,638 words. The figures are those of release run 2 on
eco-h4. The run ended at 03:18:30 with ``10 passed, 2 failed`` (lost-track
cell count, lost-track sign-off) and exit 2.

The clock report and TopMetal2 check on eco-h4b
-----------------------------------------------

``make signoff`` runs these two own checks on the base revision only. On
eco-h4b they ran after the release run, in a clean clone of 50c2e2d, with
the commands of their make recipes (scripts/clock_report.tcl for each mode
and corner at four threads, scripts/check_topmetal2.py on the final GDS),
03:21 to 03:32. Both pass. At slow in func, clk_core reaches 7,460 registers
(7 more than on h4) between 3.072 and 3.426 ns, a skew of 0.354 ns as on h4,
and each A_CLK lies between 0.014 ns before and 0.082 ns after the midpoint
of its capture flops' arrivals (h4: 0.081); so the revision misses these
goals as the base does (signoff/pending). No TopMetal2 shape is drawn.

A whole run on the records commit
---------------------------------

50c2e2d drops the pending row of eco_cells_changed and adds the own row
eco_cell_count, and commits runs/signoff.csv from this run. Since the pending
list is an input of signoff's verdict, ``signoff run signoff/lyrebird_eco.toml
-j 4 --out build/signoff/lyrebird_eco_x`` judged eco-h4b again, whole and
without ``--record``, in a clean clone of 50c2e2d on the same build folder,
from 03:16:03::

    PASS  lock, design (14 items), size, structure, bench (17), crossings,
          antenna, parasitics, electrical (19)                 by 1,122 s
    OPEN  slack        38 of 39 items passed, 1129 s
            fail setup/func/slow_1p08V_125C: -0.21935 ns (at least 0), u_rls.u_frame_table.issue_entry_select[20]$_DFF_PN0_/Q to u_rls.operand_a[0][51]$_DFF_P_/D; 46 of 19329 endpoints miss, by 2.248 ns in all [open: ...]
    PASS  corners, placement, equiv (6), coverage, frozen (7 of 7), grid (7),
          constrained (19), clocks (22), exceptions, sdc (22)  by 2,142 s
    PASS  lvs          10 of 10 items passed, 2944 s
    PASS  macros       7 of 7 items passed, 3275 s
    PASS  routing      6 of 6 items passed, 3551 s
    PASS  power        5 of 5 items passed, 3698 s
    PASS  gatesim      24 of 24 items passed, 3889 s
    PASS  drc          3 of 3 items passed, 4012 s
    PASS  ir           2 of 2 items passed, 4266 s
    PASS  rtl          7 of 7 items passed, 4374 s
    PASS  mutants      2 of 2 items passed, 4436 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN lyrebird_eco (not signed off): 30 passed; open: slack; not applicable: rebuilt, levels, faults

It ended at 04:30:20 with exit 0; the clock report and TopMetal2 check
above ran beside its minutes 5 to 16.

The record check compared the run's figures with runs/signoff.csv as
committed from the release run. The base revision's verdict does not read
the rows that changed (its pending rows are the project's own, under keys
without a colon), so it was not run again.

Verdict
-------

``make signoff`` at 4b9e8c8 passes every step of the base revision (SIGNOFF
PASS and its four own checks) and the lost-track revision's scan shift
simulation and cycle-exact comparison; it fails the lost-track cell count
(404 by the own count, against 400) and the lost-track sign-off, on a
pending row that the goal's pass had left empty. With that row removed, the
lost-track revision's whole run gives SIGNOFF OPEN: every group passes but
slack, whose one miss (setup -0.219 ns at slow) is on the pending list. So
the base revision is signed off and the lost-track revision is not; its two
misses, setup and the own cell count, stand in signoff/pending with their
attempts.
