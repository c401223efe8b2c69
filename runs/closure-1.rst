Run gc: closure on the routed layout
====================================

The repair after routing prices the nets that it changes on the placement's
estimate, and routing them took back 0.15 to 0.23 ns a round in run g
(runs/route-7.rst). Run g's sign-off read -0.120 ns on one endpoint, run f's
-0.009 ns on two, both on paths of the RLS engine's covariance update. The
worst path of run f ends in a ``sg13g2_nand3_1`` that drives 28.7 fF with a
slew of 0.42 ns, a miss that resizing alone removes.

The step
--------

flow/closure.tcl works on the final database after the flow's final stage.

- It extracts the layout in a session of its own with flow/extract_spef.tcl,
  scales the RC by 1.12 and 0.88 for the slow and fast corners as the repair
  after routing does, and reads both.
- ``repair_timing -setup`` resizes cells only, to a margin of 0.03 ns at slow
  (``CLOSURE_SETUP_MARGIN``). Buffering, buffer removal, gate cloning and pin
  swaps are left out, so every net keeps its pins and its extracted wire, and
  each move is priced on the layout.
- Hold buffers go in only where the resizing broke hold.
- Filler is taken out, every cell that kept its master is locked, and the
  resized cells are legalized.
- The nets of every new, resized or rewired cell are listed, and the ECO
  routing step (``make eco-route``) routes them with every other wire held,
  puts the filler back and checks the result net by net. The stock final stage
  then writes the GDS.

The stages are ``closure-repair``, ``closure-route`` and ``closure``, in the
variant base-closure, whose final database is the base revision's sign-off
layout (signoff/lyrebird.toml). The lost-track ECO, the hand-off views, the
clock report, the scan shift simulation and the picture start from it.

Two tool traps shaped the script. A resize or pin swap in a session that has
read a routed database crashed in the global router's database callbacks
(signal 11 in ``GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``), so
the repair runs between ``global_route -start_incremental`` and
``-end_incremental``. Pin swaps crashed there as well and are skipped. The
platform's routing layers come from flow/route_layers.tcl, whose repair-pass
cap must not be loaded in a session that has no flow helpers.

Run
---

Run gc takes run g's final database (0840cbb, runs/route-7.rst) through the
step, in a clone of the working tree at five threads for the repair and eight
for routing. The clone's build folder reads run g's results; only the
base-closure variant was written.

.. code-block:: text

    before  slow  setup WNS  -0.1183 ns  TNS   -0.118 ns  hold WNS   0.1079 ns
    before  fast  setup WNS   3.2861 ns  TNS    0.000 ns  hold WNS   0.0282 ns
    setup   slow  setup WNS   0.0517 ns  TNS    0.000 ns  hold WNS   0.1079 ns
    setup   fast  setup WNS   3.2861 ns  TNS    0.000 ns  hold WNS   0.0282 ns
    closure: 16 cells resized, 0 rewired, 0 added, 37 nets to route

The repair took 18 iterations and sized 16 cells up. Legalization moved them
by 13.4 um at most. No hold buffer was needed. The ECO routing step routed
the 37 nets and 12 held nets that it released, in three rounds of 18, 2 and
0 router faults, and its check reads:

.. code-block:: text

    unchanged nets identical: 127989 of 127989 (127987 with wiring), 0 differ
    changed nets with the scratch route's wiring: 49 of 49
    held nets released and routed again: 12
    cells other than fill kept in place: 127422 of 127422, cells added: 0 (0 not of sg13g2_antennanp)
    faults: 0

The base database held 245,253 filler cells and the closed one 245,250. The
repair took about 9 minutes, the routing 15 and the final stage 10.

The same step on run f's final database (-0.0128 ns by the flow's
extraction) stopped at +0.0093 ns after 10 resizes, short of its margin, and
was not routed.

Sign-off without drc
--------------------

``signoff run signoff/lyrebird.toml`` without drc and the project's checks,
on gc's final database at five threads (1,971 s), passes every group it ran:

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 513 s
    PASS  slack        39 of 39 items passed, 528 s
    PASS  routing      6 of 6 items passed, 1216 s
    PASS  rtl          7 of 7 items passed, 1608 s
    PASS  ir           2 of 2 items passed, 1682 s
    PASS  lvs          10 of 10 items passed, 1971 s
    SIGNOFF PARTIAL lyrebird (not signed off): 21 passed; not run: lock, design, bench, coverage, mutants, gatesim, frozen, drc, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off
     - run g
     - run gc
   * - setup, func, slow
     - -0.120 ns, 1 endpoint
     - +0.047 ns
   * - setup, func, typical / fast
     - +2.499 / +3.304 ns
     - +2.499 / +3.304 ns
   * - hold, func, slow / typical / fast
     - +0.105 / +0.061 / +0.031 ns
     - +0.105 / +0.061 / +0.031 ns
   * - hold, scan_shift, slow / typical / fast
     - +0.207 / +0.113 / +0.055 ns
     - +0.207 / +0.113 / +0.055 ns
   * - power, IR drop
     - 97.0 mW, 0.12 %
     - 97.0 mW, 0.12 % (1.41 mV)
   * - cell area
     - 1,690,349 um2
     - 1,690,418 um2

The flow's extraction had promised +0.052 ns, 5 ps above sign-off's figure.
The worst path now ends at ``u_rls.g_cov[10].value[8]`` with +0.047 ns,
next to four more between +0.051 and +0.060 ns. Its tail, from the sign-off's
setup report (func, slow; clock tree cells left out):

.. code-block:: text

    Startpoint: u_rls.u_frame_table.finish_gain_add[2]$_DFF_PN0_
    Endpoint: u_rls.g_cov[10].value[8]$_DFF_PN0_
    Fanout       Cap      Slew     Delay      Time   Description
         2   17.6402    0.1173    0.3901    4.0616 v u_rls.u_frame_table.finish_gain_add[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         ...
         2   86.1027    0.0872    0.1797    9.9217 ^ place41077/X (sg13g2_buf_8)
         3   15.4007    0.0660    0.1953   10.1169 ^ place41076/X (sg13g2_buf_2)
         1   53.9231    0.7748    0.6413   10.7582 v _224352_/Y (sg13g2_nand3_1)
         1    3.9723    0.1730    0.3103   11.0686 ^ _224356_/Y (sg13g2_a21oi_1)
                                           11.0689   data arrival time
                                           11.1160   data required time
                                            0.0472   slack (MET)

Its last NAND still drives 54 fF at a slew of 0.77 ns. The step stops at its
margin, so paths above 0.03 ns keep such cells; a larger margin would take
them up at the cost of more nets to route.

The clock report at slow on the final SPEF reads a clk_core skew of 0.356 ns
(3.072 to 3.429 ns), and each ``A_CLK`` lies between 0.014 ns before and
0.082 ns after the midpoint of its capture flops. Run g's routed layout
before its repair after routing read 0.406 ns. Both still miss the goals of
0.30 and 0.05 ns (signoff/pending).

Project checks
--------------

``signoff run signoff/lyrebird.toml --only`` the function and project groups
(lock, design, bench, coverage, mutants, gatesim, frozen, rebuilt, levels,
goals, faults, record) on the same layout at three threads:

.. code-block:: text

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        17 of 17 items passed, 402 s
    PASS  coverage     3 of 3 items passed, 428 s
    PASS  gatesim      24 of 24 items passed, 680 s
    PASS  mutants      2 of 2 items passed, 1208 s
    ERROR goals        2 of 3 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lyrebird: run once with --record, and commit it

Coverage read 95.95 % of lines and 91.2 % of branches, mutants 96.7 % of all
and 85.0 % of control. The goals group needs the die area, which only the
layout groups measure, so it cannot pass in a run without them. The record
group has no runs/signoff.csv to compare with, which the first whole run
with ``--record`` writes. The lock group found no locked limits beside the
clone it ran in and was not applicable there. The same run's scan shift simulation of gc's
final netlist (scripts/scan_shift_sim.py) passed all eight chains in 248 s,
and the TopMetal2 check found no shape.

The step again
--------------

The stages were written again as ``closure-stages``, which the base's
``closure`` and the ECO's ``eco-closure`` call with their own input, variant
and free cells. Run on gc's final database into a scratch variant, the step
found nothing under its margin (+0.0478 ns by the flow's extraction), routed
nothing, passed the filled database to the final stage, and kept all three
stamps when called again.

With ``CLOSURE_FREE_CELLS`` naming the lost-track ECO's cells, the step held
every other cell of the ECO's layout on run f's base (made by the ECO's own
scripts in a separate clone, runs/eco-2.rst) and read -0.689 ns at slow
(TNS -27.8 ns) on its extraction. Resizing the ECO's own cells recovered
nothing: 2 cells resized, WNS unchanged. The ECO's misses lie on base cells,
which its frozen placement may not move, and have to be met by the ECO's plan.

drc
---

``signoff run signoff/lyrebird.toml --only drc`` on gc's GDS, at four threads
beside the other runs, passed in 11,776 s:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 11776 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The release build (run h3)
--------------------------

Run h's build folder (a clean checkout of a7fa3e0, its stages kept by
content) went on in a checkout of f2ba4fd and then of 3b72017. Its routed
database equals run g's: the netlist byte for byte, and the DEF in every
line but the header. ``make closure`` then ran at six threads (h2) and again
at eight from the repair (h3): both resized the same 16 cells and routed the
same 37 nets and 12 released held nets in three rounds of 18, 2 and 0 router
faults, as gc did, and their netlist and SDC equal gc's. The wiring of 28 of
those 49 nets differs from gc's in both, although gc's routing also ran at
eight threads; why was not found. So gc's sign-off does not stand for h3's
layout byte for byte. ``signoff run signoff/lyrebird.toml --only
equiv,structure,placement,routing,antenna,parasitics,corners,slack,electrical,clocks
-j 4`` on h3 passes all ten groups: setup +0.0497 ns at slow (gc +0.0472),
hold +0.0311 ns at fast, 0 router violations, clk_core skew 0.394 ns by
sign-off's clock figure.

Open
----

- gc's whole sign-off run (runs/signoff-1.rst) failed on rtl alone, which
  passes when run by itself.
- gc's layout comes from run g's database, made from a clone at 0840cbb.
  The release build's closed layout (h3) differs from it in 28 nets' wiring,
  and its whole sign-off has not run.
