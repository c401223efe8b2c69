Lost-track ECO: proofs and the layout on run gc
===============================================

Run eco-f2 (runs/eco-2.rst, section Layout on run f) left two misses on the
lost-track revision's layout of run f: sign-off's equivalence check found
that the next states of ``u_rls.operand_a[0][158]`` and
``u_rls.operand_a[0][28]`` differ from the patched synthesis, and setup
missed by 0.682 ns at slow. This record covers the cause of the first and a
check of our own that finds it, the plan's change that removes it, the
changes for the second, and the ECO on run gc, the base revision's sign-off
layout (runs/closure-1.rst).

The check
---------

eco/cone_check.py traces the D input of each register back to register
outputs, macro outputs and input ports in two flat netlists, pairs
registers by instance name and cut points by their driver's instance and pin,
writes both cones of a register as BLIF with each cell's Liberty function as
its truth table, and hands them to ABC's combinational equivalence check
(``cec``). scan_en and test_mode are held at 0, as in sign-off's check. A
register counts as equal only where ABC answers that the networks are
equivalent; a difference, an ABC failure or an unread answer is a miss, and
the script exits with 1. Each miss's counterexample goes to a file of cases.

It runs in ``make eco-edit`` on the edited database's netlist against the
patched synthesis, for every operand register, the counter and the flag, and
every register whose cone holds a new cell (167 registers on run gc, about six
minutes).

On eco-f2's final netlist (``base-lost-track/6_final.v`` of run f's ECO
against its ``1_2_yosys.v``) it finds the two registers that sign-off named::

    cone_check: 162 registers' cones hold a cell that matches eco_lost*
    differs  u_rls.operand_a[0][158]$_DFF_P_  (563 cut points)
    differs  u_rls.operand_a[0][28]$_DFF_P_  (673 cut points)
    160 of 162 registers' next states proved equal

Both counterexamples (the values of the cut points, with the flag clear) are
the first lines of tests/cases/eco_plan_cases.txt.

The cause
---------

The plan (eco/lost_track_plan.py) decides by simulation which base net
carries the value of a patched net (its twin), on 16,384 samples, half of
them steered into the scaling and near the covariance limits. The edit on run
gc's base, planned with run f's two counterexamples as extra samples, missed
at the same two registers. With the counterexample simulated through both
netlists (a script of the session, not committed), the first base gate whose
output differs from the base netlist is ``_226931_`` (``o21ai``): its A2 input
was taken over by the complement of the copy of patched net ``_143293_``.
That copy reads base net ``_141652_`` where the patched gate reads
``_143251_``: the two are equal on all 16,384 samples and differ on the
counterexample. A second cause showed once twins were proved: a copy's input
was tied high because patched net ``_143251_`` was 1 on every sample.

Adding counterexamples as samples moves the plan to other twins that are
equal only on the samples: with four cases, each set in full (sources outside
the register's cones at 0), the plan's own check by simulation of the edited
netlist failed at three operand pins of lane 0.

Proofs in the plan
------------------

``eco/lost_track_plan.py --prove`` now proves each twin with the same cone
writer and ABC (``Prover`` in eco/cone_check.py) before a copy or a
substitution reads it:

- a copied cell's input: the base twin against the patched net with the flag
  free where the patched net does not depend on the flag, with the flag at 0
  where it does;
- a mux of two twin lists on the flag: the first list with the flag at 0, the
  second at 1;
- a substitution's base nets: against the patched net with the flag at 0.

Of each list it keeps at most three proved twins, which the edit chooses from
by distance; a net with no proved twin is copied. The plan's time went from
4.5 to 22 minutes at four jobs. The counterexamples stay in the samples
(``--cases``), since they make nets such as ``_143251_`` non-constant there.

.. list-table:: Plans on run gc's base (each edit checked by simulation and by eco/cone_check.py)
   :header-rows: 1

   * - plan
     - cases
     - proofs
     - muxes / copied cells / nets taken over
     - new cells
     - proved registers
   * - eco-g1
     - run f's 2
     - no
     - 146 / 147 / 20
     - 377
     - 165 of 167 (operand_a[0][158], [0][28])
   * - eco-g2
     - 4, set in full
     - no
     - 148 / 155 / 21
     - 390
     - simulation check failed at 3 pins
   * - proofs alone
     - none
     - yes
     - 146 / 125 / 18
     - 354
     - 165 of 167 (the same two; a copy input tied high)
   * - eco-g3
     - 4, set in full
     - yes
     - 148 / 137 / 19
     - 372
     - 167 of 167

Setup: the closure may resize base cells in place
-------------------------------------------------

In eco-f2 the worst path ran through base buffer ``place47754``
(``buf_1``), which drove 172 fF after the edit hung two far scaling muxes on
its net, and the ECO's closure, free to resize only new cells, recovered
nothing. The frozen check counts a base cell that changes master but keeps
its place as resized, not moved: ``signoff run signoff/lyrebird_eco.toml
--only frozen`` with run g as start and gc as the revision gave
``cells_resized=16 cells_moved=5`` and failed only on the 5 moved cells.

flow/closure.tcl therefore takes ``CLOSURE_RESIZE_IN_PLACE = 1``, which
``make eco-closure`` sets: base cells other than registers may change master,
and after each round of the repair a base cell whose new outline would
overlap another cell (filler counts as room) or leave its row gets its old
master back and is held in the next round, for up to eight rounds. Base
cells are then locked for legalization, so no base cell moves. On eco-f2's
final database, in a session of its own at three threads (4 rounds, the
count at the time)::

    before  slow  setup WNS  -0.6890 ns  TNS  -31.681 ns  hold WNS   0.0943 ns
    closure: round 1, 45 held cells resized, 25 of them back to their old master for want of room
    closure: round 2, 111 held cells resized, 45 of them back to their old master for want of room
    closure: round 3, 107 held cells resized, 27 of them back to their old master for want of room
    closure: round 4, 96 held cells resized, 6 of them back to their old master for want of room
    setup   slow  setup WNS  -0.3690 ns  TNS   -7.329 ns  hold WNS   0.0943 ns
    closure: 91 cells resized, 0 rewired, 0 added, 246 nets to route

Legalization moved no base cell (largest displacement 5.3 um, a new cell).
The worst path left still runs through ``place47754``, which had no room to
grow: 172 fF, 1.10 ns slew, 1.03 ns delay, then the lane 1 scaling mux.

The edit now shields such nets (eco/lost_track_edit.tcl, section SHIELDS):
where the new data inputs on a base net that lost no pin to the edit come to
20 fF or more of wire and pins, they move behind a buffer placed beside the
net's driver, heaviest first, while the count stays under 390 new cells.

The ECO on run gc
-----------------

Run eco-g takes gc's final database with ``make eco-closure`` at five
threads in a clone at 5f3a9ba, whose build folder reads run g's results
and a copy of gc's closed variant; the base stages were not run. The patched
synthesis and its stamp came from run f's ECO build, whose inputs are the
same. The edit with the shields::

    eco: plan of 7 registers, 137 cells, 148 muxes, 19 nets taken over
    eco: 15 base nets with 20 fF or more of new load, 15 of them shielded
    eco: 387 new cells placed, the farthest 62.8 um from its aim

eco/cone_check.py proves all 167 registers of this edit, and the simulation
check passes. The ECO's repair (eco/lost_track_repair.tcl, placement
parasitics, every base cell held)::

    repair before  setup  -0.167 ns (slow)  hold   0.050 ns (fast)  slew 0  capacitance 1
    repair: repair_design stopped: RSZ-3006
    repair hold    setup  -0.167 ns (slow)  hold   0.050 ns (fast)  slew 0  capacitance 1
    repair: 0 new cells resized, 708 nets to route

repair_design stops where it would put a buffer in front of a held base
load, as the script's comments foresee, and the one capacitance miss stays
for the closure. This figure is on placement parasitics and not comparable
with eco-f2's -0.682 ns, which sign-off read on the extracted layout; the
closure's first figure is this layout's extracted one.

The routing of the changed nets (``make eco-route``, five threads) ended in
its fifth round::

    ECO routing: round 1 of 10, 708 nets to route, 0 of them released by the round before
    ECO routing: round 2 ends with 45 router faults after at most 6 passes, 32 held nets take part, ...
    ECO routing: round 3 ends with 1 router faults after at most 6 passes, 1 held nets take part, ...
    ECO routing: round 4 ends with 4 router faults after at most 6 passes, 2 held nets take part, ...
    ECO routing: round 5 ends with 0 router faults after at most 6 passes, 0 held nets take part, ...
    ECO routing: wiring written on 920 nets, old wires taken off 554
    ECO routing: 0 antenna diodes placed, 0 fill cells under them taken out
    ECO routing: check_drc finds 0 faults in (1408880 59720 4659760 1282180)

Its net-by-net check: all 127,484 unchanged nets identical, 942 changed nets
with the scratch route's wiring, 234 held nets released and routed again,
127,810 cells other than fill in place, no cell added by the routing, 0
faults. The routing took 1 h 45 min (07:08 to 08:53).

The ECO's closure (``make eco-closure``, base cells resized in place, five
threads) read the layout's own extraction::

    before  slow  setup WNS  -0.7226 ns  TNS  -20.569 ns  hold WNS   0.1079 ns
    before  fast  setup WNS   3.2843 ns  TNS    0.000 ns  hold WNS   0.0282 ns
    before  pins over slew 0, over capacitance 1
    closure: round 1, 48 held cells resized, 24 of them back to their old master for want of room
    closure: round 2, 65 held cells resized, 20 of them back to their old master for want of room
    closure: round 3, 62 held cells resized, 10 of them back to their old master for want of room
    closure: round 4, 56 held cells resized, 2 of them back to their old master for want of room
    closure: round 5, 55 held cells resized, 0 of them back to their old master for want of room
    setup   slow  setup WNS  -0.4728 ns  TNS   -2.201 ns  hold WNS   0.1079 ns
    setup   fast  setup WNS   3.2843 ns  TNS    0.000 ns  hold WNS   0.0282 ns
    closure: 57 cells resized, 0 rewired, 0 added, 141 nets to route

The closure's routing of those nets stopped in its finishing session with
``FLW-0813`` (nets without wiring): 143 nets outside its list had lost their
wires. ``global_route -end_incremental`` takes the wiring off every net of a
cell that changed in the session, and the 56 base cells that were resized and
then given their old masters back for want of room look unchanged to the
list of nets to route. flow/closure.tcl now also routes every signal net
with two or more pins and no wire (4ed98c0). The step again, from its
repair, with the same figures::

    closure: 57 cells resized, 0 rewired, 0 added, 143 other nets without wires, 284 nets to route

Shields, second form
~~~~~~~~~~~~~~~~~~~~

The worst path of the closed layout's repair (-0.473 ns at slow, flow's
extraction) runs from ``u_rls.u_frame_table.issue_entry_select[73]``
through base gate ``_225130_`` (``a221oi_1``), which drives 63 fF with a
1.28 ns slew and 0.97 ns of delay, into the lane 4 scaling mux
``eco_lost.mux_lane4_p11_p9_n``. Its net ``_139915_`` had +0.396 ns of slack
in the base at an arrival of 5.68 ns; in the ECO the a221oi's output arrives
at 6.59 ns. The net lost a pin to that mux, so the first form of the shields
left it alone. The second form (4ed98c0) shields every new data input
on a base net but the input by which a scaling gate keeps the base value
with the flag clear (a mux's A0, an a22oi's A1, the A of an o21ai's nand).
Run eco-g5 repeated the edit in this form from eco-g3's plan: 95 base nets
carry 20 fF or more of new load, 18 of them, the heaviest, are shielded
within 390 new cells, eco/cone_check.py proves all 167 registers, and the
ECO's repair reads -0.167 ns at slow on placement parasitics, as eco-g4's.
Its routing was stopped after the repair to leave memory to the other runs
of the session; its stamps keep the stages before it.

The closure's routing, from 09:35 at five threads, released held nets round
by round without converging: 82, 22, 27, 8, 13, 13 and 39 router faults after
the six probe passes of rounds 1 to 7, with 52, 16, 10, 8, 7, 3 and 7 held
nets taking part. Its eighth round was running when this record was
written, so the closed layout, its sign-off and its views do not exist yet.

A round of the full pass count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All faults of the closure's seventh round lay in one window of about 20 by
23 um at (3,685 to 3,705, 618 to 641) um, around the rejection counter's and
the flag's gates, Metal2 and Metal3 shorts and spacing faults between new
nets, the closure's resized cells' nets and a few held nets. Its eighth
round was run alone as the last one (``ECO_ROUTE_ROUNDS=8``, so 64 passes,
with the seven rounds' releases; run eco-g7, five threads, 1,058 s): it
ended with 2 faults, a Metal2 spacing fault between ``_138868_`` and the held
net ``net51607``. The probe rounds had stopped converging after the fourth,
and the full pass count clears what the probes leave, so flow/eco_route.tcl
now gives every round after the fifth (``ECO_ROUTE_PROBE_ROUNDS = 5``) the
full pass count (23938ca). eco-g's own ECO routing ended clean in its fifth
round, so its rounds are the same under this rule.

Buffers where no resize fits (eco-h)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the in-place resizing, the twelve endpoints under 0 ns at slow
(flow's extraction) were operand registers of lane 0's scaling and three
frame-table registers. The paths to the first nine ran through
single-strength base gates whose nets carry far scaling muxes and that had
no room to grow: ``_225130_`` (``a221oi_1``, 63 fF, 1.28 ns edge, every
load 118 to 146 um away), then, once that was buffered, ``_225248_``
(``nor4_1``, 1.08 ns), and ``place47747`` (``buf_1``, 164 fF). In a session
on the closure's database, one ``sg13g2_buf_4`` beside ``_225130_`` that
takes over its five loads took the worst path from -0.473 to +0.240 ns.

flow/closure.tcl therefore adds, in place and with ``CLOSURE_BUFFERS`` above
0 (``make eco-closure`` sets 8, since the edit and the ECO's repair added 388
cells against the goal of 400), a buffer beside the driver of the slowest
edge over 0.5 ns on the worst failing path that has one, and keeps it only
where total negative slack improves and the worst slack does not fall
(flow/closure_buffers.tcl); the sizing rounds then run again. A driver that
was given its old master back is held, and the insertion refused it
(``RSZ-3003`` on ``net47746``) until the step frees it for the insertion
alone. Run eco-h (a clone at 23938ca whose build is a copy of eco-g's;
``make -o closure -o eco-layout-route eco-closure``, five threads), closure
on the layout's own extraction::

    before  slow  setup WNS  -0.7226 ns  TNS  -20.569 ns  hold WNS   0.1079 ns
    closure: round 5, 55 held cells resized, 0 of them back to their old master for want of room
    closure: buffer closure_buffer63353 on _139915_ (sg13g2_a221oi_1, 6 pins, slew 1.283 ns): WNS -0.4728 to -0.3485 ns, TNS -2.201 to -1.603 ns
    closure: buffer closure_buffer63354 on _140033_ (sg13g2_nor4_1, 6 pins, slew 1.082 ns): WNS -0.3485 to -0.1924 ns, TNS -1.603 to -0.992 ns
    closure: buffer closure_buffer63355 on _140092_ (sg13g2_a221oi_1, 5 pins, slew 0.926 ns): WNS -0.1924 to -0.1924 ns, TNS -0.992 to -0.980 ns
    closure: buffer closure_buffer63356 on _140116_ (sg13g2_nor4_1, 6 pins, slew 1.279 ns): WNS -0.1924 to -0.1924 ns, TNS -0.980 to -0.793 ns
    closure: buffer closure_buffer63357 on _139824_ (sg13g2_a221oi_1, 6 pins, slew 1.140 ns): WNS -0.1924 to -0.1924 ns, TNS -0.793 to -0.710 ns
    closure: buffer closure_buffer63358 on net47746 (sg13g2_buf_1, 5 pins, slew 1.041 ns): WNS -0.1924 to -0.1924 ns, TNS -0.710 to -0.634 ns
    closure: buffer closure_buffer63359 on _140007_ (sg13g2_nor4_2, 7 pins, slew 0.949 ns): WNS -0.1924 to -0.1924 ns, TNS -0.634 to -0.615 ns
    closure: buffer taken out again, closure_buffer63360 on _140180_ (sg13g2_nor4_1, 5 pins, slew 0.843 ns): WNS -0.1924 to -0.1924 ns, TNS -0.615 to -0.615 ns
    closure: 7 buffers where no resize fits
    setup   slow  setup WNS  -0.1924 ns  TNS   -0.615 ns  hold WNS   0.1079 ns
    setup   fast  setup WNS   3.2843 ns  TNS    0.000 ns  hold WNS   0.0282 ns
    closure: 57 cells resized, 12 rewired, 7 added, 141 other nets without wires, 332 nets to route

The slew figure of a kept buffer's line is read before the insertion.

The path left at -0.192 ns runs from
``u_rls.u_frame_table.issue_entry_select[2]`` through base buffers ``rebuffer62527`` (``buf_4``) and ``rebuffer62526``
(``buf_1``, 35 fF), the new ``eco_lost.inv24`` and lane 0's
``eco_lost.mux_lane0_p7_p5`` into ``u_rls.operand_a[0][22]``: no edge on it is
over 0.45 ns, and its cells had no room to grow.

The routing of eco-h's first closure, rounds 1 to 5 of six probe passes and
round 6 of the full count::

    ECO routing: round 1 ends with 89 router faults after at most 6 passes, 56 held nets take part, ...
    ECO routing: round 2 ends with 22 router faults after at most 6 passes, 16 held nets take part, ...
    ECO routing: round 3 ends with 31 router faults after at most 6 passes, 8 held nets take part, ...
    ECO routing: round 4 ends with 35 router faults after at most 6 passes, 12 held nets take part, ...
    ECO routing: round 5 ends with 3 router faults after at most 6 passes, 3 held nets take part, ...
    ECO routing: round 6 ends with 0 router faults after at most 64 passes, 0 held nets take part, ...
    ECO routing: wiring written on 432 nets, old wires taken off 136
    ECO routing: 0 antenna diodes placed, 0 fill cells under them taken out

    ECO routing: check_drc finds 0 faults in (3487280 294500 4659760 1062520)

Its net-by-net check: all 128,000 unchanged nets identical, 433 changed nets
with the scratch route's wiring, 101 held nets released and routed again,
127,817 cells other than fill in place, no cell added by the routing, 0
faults. The closure's repair took 11:46 to 12:01 and its routing 12:01 to
12:51; the final stage (report and GDS) ended at 13:00.

``make eco-cells`` on eco-h's closed layout against gc::

    moved            0       0
    cells added plus moved: 395, goal at most 400 (signoff/lyrebird_eco.toml): met

The 395 are the edit's 387, the ECO repair's one and the closure's 7
buffers; 55 base cells changed master in place (the closure's count of 57
resized cells includes new ones), and no base cell was removed.


This first eco-h layout is not the one signed off. Its whole sign-off run
(``signoff run signoff/lyrebird_eco.toml -j 4``, started 13:06 in a clone of
23938ca whose build is eco-h's) failed its structure check after 84 s::

    FAIL  structure    6 of 7 items passed, 84 s
            fail undriven: 4 undriven nets and pins not listed under [[allow]] what = "undriven": _225398_.B, _225400_.B, _226595_.A2, eco_lost.mux_lane4_p6_p4_n.A1

These are the four loads of ``_140180_``, the net whose buffer was taken out
again. ``insert_buffer`` had left the net's name on the buffer's output side,
and the undo moved the loads onto that same net and then destroyed it, so
they were left on no net. The run was stopped. The undo now moves the pins
and ports of whichever side is not the original net back onto it and
destroys the other (3b72017), and flow/closure.tcl lists the cell input
pins that are on no net or on a net that nothing drives before its changes
and stops with ``FLW-0816`` if any is new at the end. On the stopped
closure's database that list holds exactly the four pins, and on its input
(eco-g's ECO layout) none::

    UNDRIVEN 4: _225398_/B _225400_/B _226595_/A2 eco_lost.mux_lane4_p6_p4_n/A1
    UNDRIVEN 0:

The closure ran again from its repair (eco-h2, 13:17), with the same
figures to the digit and 7 cells rewired instead of 12.

Fanout and capacitance
~~~~~~~~~~~~~~~~~~~~~~

Every figure above reads one pin over its capacitance limit, from eco-g's
edit on; the closure's figures do not count fanout. ``report_check_types
-max_capacitance -max_fanout -max_slew -violators`` at slow on eco-h2's
closure database (the flow's extraction) lists two drivers::

    eco_lost.fanout79/X     fanout limit 8, fanout 12
    _364626_/X              capacitance limit 0.30 pF, 0.35 pF

``eco_lost.fanout79`` is a buffer of the edit. ``_364626_`` is a base buffer
of the core reset, whose net the seven new flops' reset pins joined. Both
would fail sign-off's electrical check. In the same session, one buffer
for the farther half of each driver's loads, at their centre, left no pin
over a limit at slow or fast, with setup (-0.1924 ns, TNS -0.615 ns) and
hold (+0.0282 ns at fast) as they were. flow/closure.tcl now does this
first, from the same budget of buffers, which ``make eco-closure`` raises to
10 (b70f3e0). eco-h2 was stopped in its fourth routing round.

Run eco-h3 repeats the closure from its repair in a copy of eco-h2's build
(a clone at b70f3e0, six threads; a first start of it ran twice in the same
build folder and was stopped)::

    closure: eco_lost.fanout79/X over its fanout or capacitance limit, 12 loads, the 6 farthest moved behind a buffer
    closure: _364626_/X over its fanout or capacitance limit, 8 loads, the 4 farthest moved behind a buffer
    closure: after the splits, 0 pins over their fanout or capacitance limit
    closure: buffer closure_buffer63355 on _139915_ (sg13g2_a221oi_1, 6 pins, slew 1.283 ns): WNS -0.4728 to -0.3485 ns, TNS -2.201 to -1.603 ns
    ...
    closure: 7 buffers where no resize fits
    setup   slow  setup WNS  -0.1924 ns  TNS   -0.615 ns  hold WNS   0.1079 ns
    setup   fast  setup WNS   3.2843 ns  TNS    0.000 ns  hold WNS   0.0282 ns
    setup   pins over slew 0, over capacitance 0
    closure: 0 undriven input pins before and no new one after
    closure: 57 cells resized, 17 rewired, 9 added, 142 other nets without wires, 350 nets to route

The seven buffers are those of eco-h, on the same nets.

Its routing (14:02 to 15:07)::

    ECO routing: round 1 ends with 140 router faults after at most 6 passes, 72 held nets take part, ...
    ECO routing: round 2 ends with 42 router faults after at most 6 passes, 15 held nets take part, ...
    ECO routing: round 3 ends with 15 router faults after at most 6 passes, 10 held nets take part, ...
    ECO routing: round 4 ends with 21 router faults after at most 6 passes, 7 held nets take part, ...
    ECO routing: round 5 ends with 1 router faults after at most 6 passes, 1 held nets take part, ...
    ECO routing: round 6 ends with 0 router faults after at most 64 passes, 0 held nets take part, ...
    ECO routing: 2 antenna diodes placed
    ECO routing: round 7 ends with 0 router faults after at most 64 passes, 0 held nets take part, ...
    ECO routing: wiring written on 455 nets, old wires taken off 154
    ECO routing: check_drc finds 0 faults in (2121680 219740 4659760 1062520)

Its net-by-net check: all 127,980 unchanged nets identical, 455 changed nets
with the scratch route's wiring, 105 held nets released and routed again,
127,819 cells other than fill in place, and 2 cells added by the routing,
both ``sg13g2_antennanp``; 0 faults. The final stage ended at 15:18.
``make eco-cells`` against gc::

    added          399     695
    removed          0    1036
    moved            0       0
    resized         55     155
    cells added plus moved: 399, goal at most 400 (signoff/lyrebird_eco.toml): met

The 399 are the edit's 387, the ECO repair's one, the closure's 9 buffers
and the routing's 2 diodes; 55 base cells changed master in place.

The scan chain list
~~~~~~~~~~~~~~~~~~~

``make eco-scan-shift`` (new, 1f1fbbb) on eco-h3's netlist failed::

    FAIL: chain 3 position 361: netlist has u_rls.reject_run[0]$_DFFE_PN0P_ on clk_core, chain list u_rls.g_gain[1].value[4]$_DFF_P_ on clk_core
    scan shift simulation: FAIL in 256 s

The netlist is as the edit meant it (``eco: 7 registers enter chain 3 ahead
of u_rls.g_gain\[1\].value\[4\]$_DFF_P_``), but the chain list that the
edit wrote was the base's, line for line: the scan enable search in
eco/lost_track_edit.tcl counted its loop in the variable that held the chain
position, so no line matched where the new registers go. The loop has its
own variable now (ef8c105). The edit was not run again, since everything
after it would follow; the list that the fixed edit writes (the seven
registers in the plan's order, reject_run[0] to [5] and track_lost, at chain
3 positions 361 to 367, every later position of chain 3 moved by 7) was
written from the base list by a one-off script (not committed), and with it
the simulation passes::

    chain 3: clk_core, 1249 flops, 0 inversions, last u_rls.g_lane[1].u_lane.product_sum[52]$_DFF_P_
    capture masks: 1165 of 8499 flops, listed in build/own/eco_scan_shift/masked_flops.txt
    patterns: flush of 2498 cycles, 8 captures on each clock, 33747 tester cycles
    scan shift simulation: PASS in 69 s

Views and comparison
~~~~~~~~~~~~~~~~~~~~

``make do-handoff HANDOFF_VARIANT=base-lost-track-closure`` (three threads)
wrote every view of eco-h3 and its check passed, with the Liberty views
within 0.68 ps of flat timing on 190 arcs a corner; the LEF is identical to
gc's. ``make compare`` passes all four comparisons (688 s): the lost-track
netlist gives the lost-track RTL's 28,638 words word for word and cycle for
cycle, and gc's netlist the golden trace's 28,560 (Lyrebird-PT
verification, section Cycle-exact comparison). On eco-h's first layout the
same target had failed, as it should, with 19,875 of 22,902 words different.

Sign-off of eco-h3
~~~~~~~~~~~~~~~~~~

In a clone of 9684a5d whose build is eco-h3's, in a folder where the lock
check runs, from 15:19: every group but drc in one run, and drc in a run of
its own beside it::

    signoff run signoff/lyrebird_eco.toml --only lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record -j 4 --out build/signoff/lyrebird_eco
    signoff run signoff/lyrebird_eco.toml --only drc -j 1 --out build/signoff/lyrebird_eco_drc

The groups that had ended when this record was written::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 77 s
    PASS  structure    7 of 7 items passed, 118 s
    PASS  placement    3 of 3 items passed, 399 s
    PASS  crossings    9 of 9 items passed, 470 s
    PASS  equiv        6 of 6 items passed, 567 s
    PASS  coverage     3 of 3 items passed, 617 s
    PASS  antenna      1 of 1 items passed, 763 s
    PASS  bench        17 of 17 items passed, 902 s
    PASS  grid         7 of 7 items passed, 999 s
    PASS  parasitics   3 of 3 items passed, 1042 s
    PASS  electrical   19 of 19 items passed, 1043 s
    FAIL  slack        38 of 39 items passed, 1048 s
            fail setup/func/slow_1p08V_125C: -0.25551 ns (at least 0), u_rls.u_frame_table.issue_entry_select[2]$_DFF_PN0_/Q to u_rls.operand_a[0][22]$_DFF_P_/D; 47 of 19329 endpoints miss, by 3.208 ns in all
    PASS  corners      12 of 12 items passed, 1052 s
    PASS  frozen       7 of 7 items passed, 1062 s
    PASS  macros       7 of 7 items passed, 1400 s
    PASS  power        5 of 5 items passed, 1528 s

After that, by 15:57::

    PASS  constrained  19 of 19 items passed, 1680 s
    PASS  exceptions   3 of 3 items passed, 1680 s
    PASS  sdc          22 of 22 items passed, 1680 s
    PASS  routing      6 of 6 items passed, 2006 s

and then, to the run's end at 16:13::

    PASS  clocks       22 of 22 items passed, 1680 s
    PASS  gatesim      24 of 24 items passed, 2382 s
    PASS  lvs          10 of 10 items passed, 2406 s
    PASS  ir           2 of 2 items passed, 2500 s
    PASS  rtl          7 of 7 items passed, 2722 s
    PASS  mutants      2 of 2 items passed, 2782 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lyrebird_eco: run once with --record, and commit it
    SIGNOFF FAIL lyrebird_eco (not signed off): 28 passed; failed: slack, record; not applicable: rebuilt, levels, faults; not run: drc

Its figures: power 97.16 mW (gc 97.02 mW), hold +0.0311 ns, 40,883 timed
endpoints, 199,080 synthesized cells, and ``eco_cells_changed`` 397, the
goal's cells added plus moved, which leaves out the routing's two antenna
diodes that ``make eco-cells`` counts (399). The record error came from
runs/signoff.csv, which holds the base revision's rows alone since its first
commit (9684a5d). A run of the groups that give the main figures with
``--record`` followed (section Record).

Since the base revision's whole run had failed rtl after a fallback reading
(runs/signoff-1.rst), the rtl check also ran alone on eco-h3
(``--only rtl -j 1 --out build/signoff/eco-rtl-alone``, 15:47)::

    PASS  rtl          7 of 7 items passed, 554 s
            note: not a full proof: 54 of 30094 compare points rest on 20000 random cycles (u_gate.phi_cross[10], u_gate.phi_cross[6], u_gate.phi_cross[7] and 51 more)

so the ECO revision's final netlist is proved equal to the patched RTL but
for the same 54 compare points of the contour gate as the base revision's.

The worst path at slow (func), from sign-off's setup report::

    0.5883    4.2306 v u_rls.u_frame_table.issue_entry_select[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    0.2721    4.5026 v place53748/X (sg13g2_buf_8)
    0.0836    4.5862 ^ _232082_/Y (sg13g2_nand2_2)
    0.4371    5.0233 v _232084_/Y (sg13g2_nand3_1)
    0.2956    5.3189 ^ _232086_/Y (sg13g2_a221oi_1)
    0.2876    5.6064 ^ rebuffer62527/X (sg13g2_buf_4)
    0.2840    5.8905 ^ rebuffer62526/X (sg13g2_buf_1)
    0.1081    5.9986 v eco_lost.inv24/Y (sg13g2_inv_1)
    0.2017    6.2003 v eco_lost.mux_lane0_p7_p5/X (sg13g2_mux2_1)
    ... 24 base gates of lane 0's scaling and carry chain ...
    0.1098   11.3968 v _233771_/Y (sg13g2_o21ai_1)
                       u_rls.operand_a[0][22]$_DFF_P_/D, slack -0.2555

It is the path that the closure left at -0.192 ns on the flow's extraction;
routing the closure's nets took 0.063 ns more from it, and the endpoints
under 0 went from 12 to 47 (TNS -0.615 to -3.208 ns). The miss stands in
signoff/pending with the three attempts behind it: the closure free to
resize only new cells (eco-f2, -0.682 ns at sign-off), base cells resized in
place (eco-g, -0.473 ns on the flow's extraction), and buffers beside base
drivers with no room to grow (eco-h3, -0.256 ns at sign-off). The budget of
400 cells is spent (399).

Record
~~~~~~

``signoff run signoff/lyrebird_eco.toml --only
bench,size,placement,frozen,routing,power,slack,constrained,exceptions,goals,record
--record -j 4`` on eco-h3 (16:16 to 16:40) gave the same verdicts as the run
above (slack fails with -0.25551 ns; the other nine pass) and wrote the
revision's 17 main figures, which runs/signoff.csv now holds beside the base
revision's: setup -0.255506 ns, hold +0.031122 ns, power 97.1572 mW, cell area
1,696,360 um2, wire length 7,858,030 um, 40,883 timed endpoints, 397 cells
changed.

Not done on eco-h3
~~~~~~~~~~~~~~~~~~

- drc: its run (``--only drc -j 1``, started 15:19) reads the kit's deck in a
  single KLayout process, unlike the four parts that the base revision's
  whole run at four jobs ran side by side; it had not ended when it was
  stopped at 16:43, at the end of this work, and has no verdict.
- A single whole run of both parts, and ``make signoff`` from a clean
  checkout: eco-h3 comes from run g's database through gc and eco-g's build.
- The edit with the fixed chain list (ef8c105) has not run; eco-h3's build
  holds the base's chain list.

Cell count
~~~~~~~~~~

``make eco-cells`` on the routed layout before the closure
(``ECO_ODB=.../base-lost-track/6_final.odb``) against gc::

    added          388     545
    removed          0     863
    moved            0       0
    cells added plus moved: 388, goal at most 400 (signoff/lyrebird_eco.toml): met

The 388 are the edit's 387 and one cell of the ECO's repair; filler is
counted apart.

Not done
--------

- eco-g's own closure was not routed to the end (its seventh probe round
  was its last); eco-h3 took its place. Sign-off's equivalence check passes
  on eco-h3, whose edit is eco-g's.
- eco-h3's setup miss and its drc (section Sign-off of eco-h3).
- eco-g5, the shields' second form, stopped in its routing. Shielding more
  base nets in the edit would take cells from the same budget of 400.
- The plan still takes a patched net that is constant over its samples as a
  constant without proof. A variant that proves those too gave a plan of the
  same size on gc's base (148 muxes, 137 copied cells, 167 of 167 registers
  proved) but another structure; it is not committed, since eco-g's layout
  comes from the plan of 5f3a9ba.
- The counterexample cases of tests/cases/eco_plan_cases.txt come from the
  netlists of runs f and gc. On another base they are still valid samples,
  but the proofs, not the cases, keep the plan sound.
