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

- The closure's routing (above), and with it the closed layout, its
  sign-off (setup stood at -0.473 ns on the flow's extraction after the
  resizing), its hand-off views and the cycle-exact comparison on it.
  Sign-off's own equivalence check has not judged any eco-g database; the
  proof of eco/cone_check.py on the edited netlist stands for it until then.
- eco-g5, the shields' second form, stopped in its routing.
- The plan still takes a patched net that is constant over its samples as a
  constant without proof. A variant that proves those too gave a plan of the
  same size on gc's base (148 muxes, 137 copied cells, 167 of 167 registers
  proved) but another structure; it is not committed, since eco-g's layout
  comes from the plan of 5f3a9ba.
- The counterexample cases of tests/cases/eco_plan_cases.txt come from the
  netlists of runs f and gc. On another base they are still valid samples,
  but the proofs, not the cases, keep the plan sound.
