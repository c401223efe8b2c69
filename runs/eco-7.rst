Lost-track ECO on run n2, closed (eco-n2c)
==========================================

The lost-track revision of eco-n2 (runs/eco-6.rst) laid out again on run
n2's closed database and closed, in the clone that built n2, with the tree at
86c9b5f (the closure's split of 8b260b9). ``make eco-closure NUM_CORES=10``
ran 21:38 to 23:42 and stopped in the closure's routing; the rest of that
routing and the final stage ran as described below, to 01:00.

Base closure again
------------------

A change to flow/closure_buffers.tcl reruns the base closure. At 8b260b9 it
took out the same six chains of 82 buffers as on n2, read +0.0547 ns before
routing and routed 20 nets with 0 faults. ``make signoff-run SIGNOFF_CORES=5``
(21:58 to 22:40): SIGNOFF PASS, 28 groups, with every figure that the run
writes to runs/signoff.csv equal to n2's (the file did not change). The
clock report (``make clock-report``) gave n2's figures again (skew 0.151 ns,
insertion 3.093 to 3.243 ns, every goal met), and the TopMetal2 check
passed.

Edit and layout
---------------

Plan, edit, proof and repair gave eco-n2's figures: 7 registers, 50 copied
cells, 158 muxes, 10 nets taken over; 383 new cells placed; the edited
netlist equal to the patched one at all 30,424 register, macro and output
pins; the proof of every touched register. The routing of the 637 changed
nets differs from eco-n2's, whose stage ran with 9 threads against 10 here:
nine rounds (five probe rounds, then full rounds with 1, 0, 0 and 0
faults), 10 and then 4 antenna diodes, and no gate pin left over the
antenna ratio, where eco-n2's last round had left one. Its check: 129,454
of 129,454 unchanged nets identical, 129,786 cells in place, 14 added, all
antenna diodes, 0 faults. 397 cells added, none moved.

Closure
-------

.. code-block:: text

    eco-closure: the layout adds or moves 397 cells against a goal of 400; up to 3 buffers
    before  slow  setup WNS  -0.6834 ns  TNS  -17.937 ns  hold WNS   0.1560 ns
    before  pins over slew 0, over capacitance 1
    closure: round 1, 39 held cells resized, 16 of them back to their old master for want of room
    ...
    closure: round 6, 47 held cells resized, 0 of them back to their old master for want of room
    closure: fanout63846/X over its fanout or capacitance limit, 10 loads, the 5 farthest moved behind a buffer
    closure: _369478_/X over its fanout or capacitance limit, 6 loads, the 3 farthest moved behind a buffer
    closure: after the splits, 0 pins over their fanout or capacitance limit
    setup   slow  setup WNS   0.0350 ns  TNS    0.000 ns  hold WNS   0.1560 ns
    closure: 53 cells resized, 8 rewired, 2 added, 246312 removed, 84 other nets without wires, 241 nets to route

The split of 8b260b9 moved the held clock gate copies' enable pins behind
the new buffer of ``fanout63846``, where eco-n2's closure had stopped
(RSZ-3006).

The closure's routing of 317 nets (241 and 76 held nets released) ended
round 7 with 0 faults and two gate pins over the antenna ratio, on
``net63797`` at ``clk_core_gate_copy78`` and on ``u_rls.g_cov[11].value[3]``
at ``_228568_``. Round 8 then stopped at ``invalid command name "NULL"``:
its diodes were named ``eco_route_antenna_7_1`` and ``7_2``, names that the
lost-track layout's own routing had given its diodes. a736e7c skipped the
names that the round's window holds; the routing was run again from round 1
with it (``make eco-route`` with the closure's arguments, 00:02 to 00:43),
gave the same rounds 1 to 7, and stopped in round 8 with FLW-0805, since it
had named a diode ``7_8``, which lies outside the window. 1c2c50d checks
the names against every diode of the layout. Rounds 8 to 10 of the loop,
the splice, the finish and the check then ran by the commands of ``make
eco-route`` (00:44 to 00:52), after round 7's diode list had been written
with the names that 1c2c50d gives (``7_11`` and ``7_12``) in place of the
ones the first form wrote; ``make eco-final`` followed (to 01:00). Round 8
ended with 0 faults and no pin over the antenna ratio. Check of the
routing: 129,980 of 129,980 unchanged nets identical, 129,802 of 129,802
cells in place, 2 cells added, both antenna diodes, 0 faults.

These two routing stages ran outside ``scripts/stage.sh``, so their stamps
were not written. ``make eco-closure`` at 1c2c50d reruns the chain from the
base closure's routing, whose inputs flow/eco_route.tcl is among; that run
has not been made.

Cell count
----------

``make eco-cells`` on the closed database (01:01)::

    added          401     853
    removed          0    1222
    moved            0       0
    resized         47     171
    cells added plus moved: 401, goal at most 400 (signoff/lyrebird_eco.toml): MISSED

The 401 are the layout's 397, the closure's two split buffers and the
closure routing's two antenna diodes (16 diodes in all). The closure's
budget (``ECO_CLOSURE_DIODES`` = 0) kept no cell for diodes of its own
routing. One of the two splits, at ``fanout63846/X`` (a buf_2 that drives
the enables of three clock gate copies, three lane product gates and a
buffer), is one that sign-off did not ask for: on eco-n2, signoff's
electrical group read its fanout as 6 of 8 and its capacitance within the
limit, where the closure's check listed it over its fanout or capacitance
limit with 10 loads. Why the two differ has not been found.

Sign-off and own checks
-----------------------

``make eco-signoff-run SIGNOFF_CORES=10`` (01:01 to 01:31), signoff/lyrebird_eco.toml
on the closed database: SIGNOFF FAIL. 26 groups passed; slack is open
under its pending row; antenna and electrical failed only because their
pending rows of eco-n2 no longer name a miss ("nothing fails under the
pending row ...: remove the row"), and the rows are gone from
signoff/pending since.

- slack: setup -0.0599 ns at slow on 11 of 19,454 endpoints (TNS -0.309
  ns), worst from ``u_rls.u_frame_table.issue_entry_select[64]`` to
  ``u_rls.operand_a[0][158]``; typical +2.414 ns, fast +3.278 ns; hold func
  +0.151 / +0.084 / +0.036 ns, scan_shift +0.257 / +0.122 / +0.047 ns.
- electrical: no pin over its slew, capacitance or fanout limit; the reset
  mux ``_369478_``, 369.5 fF on eco-n2, is within its limit after the
  split.
- antenna: 0 nets over a ratio.
- goals: eco_cells_changed 385 of 400 (signoff counts no antenna diode);
  frozen 7 of 7 with 0 changes of ports, pins, pin order, outline, clock
  tree and placement.
- drc 590 rules, 0 markers; LVS, routing, gatesim (24 of 24), equiv, rtl,
  mutants, crossings, coverage, grid, macros, parasitics, corners, clocks,
  constrained, exceptions and sdc pass; power 101.63 mW; IR drop 0.131 %
  on VDD (1.57 mV) and 0.093 % on VSS (1.12 mV).

The run wrote its figures to runs/signoff.csv.

Own checks on the closed database, from the clone, each with its make
recipe's command:

- ``make eco-cells``: 401 cells added, none moved: MISSED (above).
- Clock report, five sessions: passed. clk_core at slow: 7,475 registers,
  skew 0.153 ns, insertion 3.088 to 3.241 ns, ``A_CLK`` -0.015 to +0.038 ns
  against its capture flops' mean, 8 loads; register clock slew 35 ps at
  typical. Every goal met.
- Scan shift simulation with the edit's chain list: PASS in 267 s.
- TopMetal2 check: passed.
- ``make do-handoff HANDOFF_VARIANT=base-lost-track-closure``: every view
  written, hand-off check passed, Liberty within 0.49 ps of flat timing on
  190 arcs a corner, clk_core insertion in the views 3.157 / 1.999 / 1.329
  ns at slow, typical and fast; the LEF equals n2's byte for byte. n2's
  views were written again from the rebuilt base and passed as well.
- ``make compare COMPARE_CORES=2`` with COMPARE_ECO on the closed
  database, after the sign-off run (01:31 to 01:39): COMPARE PASS, 4 of 4.
  n2's netlist equals the golden stream, 28,560 words; the lost-track RTL
  first differs at word 26,077, as its model does; eco-n2c's netlist
  equals that RTL in all 28,638 words.

The kit's extra DRC rules on eco-n2c's GDS, in a ``signoff run`` of a copy
of signoff/lyrebird_eco.toml with ``extra_rules = true``, ``--only drc -j
4`` (01:09 to 02:50): drc 3 of 3 items passed, 862 KLayout rules, 0
markers, 6,031 s. The copy lived in the build folder and is not committed.

Trial of e32f7c8's closure
--------------------------

``make closure-stages`` with the ECO closure's arguments, CLOSURE_BUFFERS=1
(the goal's 400 less the layout's 397 and 2 kept for diodes) and
CLOSURE_SETUP_MARGIN=0.12, from eco-n2c's layout into a variant of its own
(base-lost-track-closure-x), from 01:25, with the tree of e32f7c8:

.. code-block:: text

    before  slow  setup WNS  -0.6834 ns  TNS  -17.937 ns  hold WNS   0.1560 ns
    closure: round 1, 81 held cells resized, 35 of them back to their old master for want of room
    ...
    closure: round 7, 108 held cells resized, 0 of them back to their old master for want of room
    closure: after the splits, 0 pins over their fanout or capacitance limit
    setup   slow  setup WNS   0.1031 ns  TNS    0.000 ns  hold WNS   0.1560 ns
    closure: 115 cells resized, 0 rewired, 0 added, 246312 removed, 205 other nets without wires, 500 nets to route

The resizing left no pin over a limit (the reset mux ``_369478_`` became a
mux2_2, whose limit holds its 351 fF), so no split was made, and the two
buffers that the closure tried where no resize fits were taken out again.
Its routing of 500 nets ended in four rounds with 0 faults and no antenna
diode, and the final stage followed (to 01:58). ``make eco-cells`` with
ECO_ODB on the trial: 397 cells added, none moved, 108 resized: met.

``signoff run`` of a copy of signoff/lyrebird_eco.toml whose variant is
the trial's, ``-j 7``, 01:59 to 02:26, without ``--record``: SIGNOFF FAIL on
slack, and on record, which has no row for the copy's name; the other 28
groups passed, electrical and antenna among them (power 101.64 mW,
signoff's cells_added 383). Setup at slow -0.0362 ns on 5 of 19,454
endpoints (TNS -0.125 ns), worst from ``u_rls.u_reciprocal.product[0]`` to
``u_rls.u_frame_table.finish_hold[12]``, a base path with no ECO cell,
which the closure had read at +0.103 ns or more; typical +2.412 ns, fast
+3.277 ns; hold func +0.151 / +0.084 / +0.036 ns, scan_shift +0.253 /
+0.119 / +0.045 ns. The routing of the 500 nets cost at least 0.139 ns against the
closure's reading, more than the margin of 0.12 ns.

The trial is no make stage's result: the delivered lost-track layout stays
eco-n2c until ``make eco-closure`` has run with e32f7c8. A resize-only
pass on the routed layout, judged on its own extraction after routing, is
the step that neither closure has.

Weaknesses found
----------------

- The closure keeps a buffer only where total negative slack improves; with
  no endpoint failing, a buffer that raises the worst slack (in the trial,
  from +0.028 to +0.087 ns) is taken out again.
- The closure judges setup before its changed nets are routed, and the
  routing of eco-n2c's 317 nets cost 0.095 ns; the margin of e32f7c8 is set
  from that one run.
- The own cell count and signoff's count differ by the antenna diodes
  (401 and 385 here); the goal is held by the own count.
