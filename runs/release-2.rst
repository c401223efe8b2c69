Release run 2: make signoff from a clean checkout of 98045e7
============================================================

Setup
-----

A clean clone of main at 98045e7, in a folder where the lock check compares
the locked limits, with build/ linked by hand to the release build: the
build folder of a clean checkout of a7fa3e0 (run h), whose stages are kept
by the content of their inputs. Before this run, that folder had been brought
to f11539c with ``make closure`` (run h4, runs/signoff-2.rst) and ``make
eco-closure`` (run eco-h4, runs/eco-4.rst), both at eight threads. No flow
input changed between f11539c and 98045e7 (they differ in the sign-off
configurations, scripts/ci_steps.py, the Makefile's sign-off recipes, README
and runs/). The command, from 19:45:27::

    make signoff NUM_CORES=8 SIGNOFF_CORES=4

The lost-track closure was still running in the same build folder when the
run reached its base sign-off step, so the step runner was held (SIGSTOP)
from 19:57:44 to 20:49:35, between the base sign-off step, which went on,
and the next step; it went on 10 s after the closure ended.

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
     - passed
   * - scan shift simulation
     - 3.9
     - passed
   * - clock report
     - 8.0
     - passed (the report; its goals are judged in signoff/pending)
   * - TopMetal2 check
     - 0.2
     - passed
   * - sign-off (``make signoff-run``)
     - 65.3
     - SIGNOFF PASS, 29 groups pass
   * - lost-track layout
     - 0.0
     - passed; every stage kept
   * - lost-track closure
     - 0.0
     - passed; every stage kept
   * - lost-track cell count (``make eco-cells``)
     - 0.4
     - FAILED: 405 cells added plus moved, over the goal of 400
   * - lost-track scan shift simulation
     - 3.9
     - passed
   * - lost-track sign-off (``make eco-signoff-run``)
     - 72.5
     - SIGNOFF FAIL: goals (eco_cells_changed 402, at most 400); slack open (pending row); 28 groups pass
   * - cycle-exact comparison
     - 19.7
     - COMPARE PASS: 4 of 4 comparisons pass

The base revision's sign-off
----------------------------

``signoff run signoff/lyrebird.toml -j 4 --record`` on h4's final database,
19:57 to 21:03::

    PASS  lock, design (14 items), size, structure, placement, grid (7),
          bench (17), coverage, crossings, antenna, equiv (6), macros (7),
          parasitics, electrical (19), slack (39), corners (12),
          constrained (19), clocks (22), exceptions, sdc (22)     by 1,860 s
    PASS  power        5 of 5 items passed, 2776 s
    PASS  routing      6 of 6 items passed, 3026 s
    PASS  gatesim      24 of 24 items passed, 3330 s
    PASS  lvs          10 of 10 items passed, 3336 s
    PASS  ir           2 of 2 items passed, 3634 s
    PASS  drc          3 of 3 items passed, 3782 s
    PASS  mutants      2 of 2 items passed, 3888 s
    PASS  rtl          7 of 7 items passed, 3896 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lyrebird: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are those of h4's run (setup +0.049658 ns, hold +0.031122 ns,
97.021 mW and the rest), so runs/signoff.csv did not change. As in h4's run,
the kit's extra DRC rules were left out (``[decks] extra_rules = false``),
density was not checked, and the SRAMs were black boxes. The clock report
of this run gives clk_core a skew of 0.354 ns over 7,453 registers (3.072 to
3.426 ns at slow), against the goal of 0.30 ns (signoff/pending).

The lost-track revision's sign-off
----------------------------------

``signoff run signoff/lyrebird_eco.toml -j 4 --record`` on eco-h4's final
database, 21:07 to 22:20, beside a closure routing of eight threads and CI::

    PASS  lock, design (14 items), size, structure, crossings, bench (17),
          placement, equiv (6), antenna, coverage, frozen (7 of 7), grid (7),
          macros (7), parasitics, electrical (19), corners (12)   by 1,556 s
    OPEN  slack        38 of 39 items passed, 1512 s
            fail setup/func/slow_1p08V_125C: -0.1664 ns (at least 0), u_rls.u_frame_table.issue_entry_select[2]$_DFF_PN0_/Q to u_rls.operand_a[0][22]$_DFF_P_/D; 14 of 19329 endpoints miss, by 0.4767 ns in all [open: ...]
    PASS  routing, constrained (19), clocks (22), exceptions, sdc (22)   by 2,673 s
    PASS  power        5 of 5 items passed, 3620 s
    PASS  lvs          10 of 10 items passed, 3690 s
    PASS  gatesim      24 of 24 items passed, 3874 s
    PASS  drc          3 of 3 items passed, 3941 s
    PASS  ir           2 of 2 items passed, 4195 s
    PASS  rtl          7 of 7 items passed, 4278 s
    PASS  mutants      2 of 2 items passed, 4328 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail eco_cells_changed: 402 (at most 400)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lyrebird_eco (not signed off): 28 passed; failed: goals; open: slack; not applicable: rebuilt, levels, faults, record

It is the first lost-track run whose drc ended: the kit's main rules leave no
marker on eco-h4 (extra rules left out, as for the base). Its figures went
into runs/signoff.csv: setup -0.166401 ns, hold +0.031121 ns, 97.1878 mW,
eco_cells_changed 402. signoff's count leaves out the 3 antenna diodes that
``make eco-cells`` counts (405).

The cycle-exact comparison (``make compare`` on h4's and eco-h4's final
databases) passed 4 of 4: the frozen RTL and h4's netlist give the golden
stream word for word and cycle for cycle (28,560 words, last at cycle
136,965); the lost-track RTL equals the golden trace up to word 26,076 and
first differs at word 26,077, the first update after a run of 63
rejections, where its model gives the same word; eco-h4's netlist equals the
lost-track RTL in all 28,638 words. The run ended at 22:39:25 with ``10
passed, 2 failed`` (lost-track cell count, lost-track sign-off) and exit 2.

Verdict
-------

``make signoff`` ran to its base sign-off and through the lost-track
sign-off: the base revision passes every step (SIGNOFF PASS, and the
four-state, scan shift, clock report and TopMetal2 steps pass); the
lost-track revision fails its cell count (own count 405, signoff's 402,
against 400) and its setup at slow (-0.166 ns, pending). The closure's
buffer limit, which caused the count's miss, follows the layout's count
from b81e73a on (runs/eco-4.rst); that closure has not reached sign-off.
