Lost-track ECO on the release build (eco-h4), and eco-h3's whole run
====================================================================

runs/eco-3.rst left the lost-track revision on gc's base (eco-h3) with its
groups judged in runs of their own, its drc without a verdict, and its chain
list written by the edit before its fix (ef8c105). This record covers a
whole sign-off run of eco-h3 that was stopped, and the revision built again
by the make targets on the release build's closed base (h4,
runs/signoff-2.rst).

eco-h3's whole run
------------------

In the clone of eco-h3's sign-off, brought to f11539c (the lock check
compares), ``signoff run signoff/lyrebird_eco.toml -j 4 --out
build/signoff/lyrebird_eco_whole`` started at 17:22, with the kit's extra
DRC rules. Beside it ran the release build's closure and then the lost-track
plan of eco-h4 with proofs at eight jobs. At 18:04 the machine held 41.9 GB
of 47, and the run was stopped at 18:06 to leave the plan its memory, as
runs/signoff-1.rst had found that a plan with proofs and a sign-off run do
not fit beside each other. By then these groups had ended::

    PASS  lock, design (14 items), size, structure, placement, crossings,
          antenna, bench (17), equiv (6), parasitics, electrical (19),
          corners (12), coverage, grid (7), frozen (7 of 7), clocks (22),
          constrained (19), exceptions, sdc (22), routing (6)
    OPEN  slack        38 of 39 items passed, 559 s
            fail setup/func/slow_1p08V_125C: -0.25551 ns ..., 47 of 19329 endpoints miss, by 3.208 ns in all [open: ...]

as in the runs of eco-h3's groups alone (runs/eco-3.rst). drc, lvs, ir,
power, gatesim, mutants, rtl, goals and record gave no verdict; the rtl
check's first reading of the RTL had ended within a minute (17:23:56 to
17:24:23) and its proof had begun at 17:43, unlike gc's whole run. eco-h3's
drc still has no verdict.

eco-h4: the layout
------------------

In a clean clone of main at f11539c whose build folder is the release build,
``make eco-closure NUM_CORES=8`` ran after the base's closure (17:48 on).
Every stage before it was kept; the lost-track stages ran:

- synthesis of the patched RTL, and the base's arrival times on h4;
- plan: 148 muxes for 290 pins, 19 nets taken over, 137 cells copied, 7
  registers, 29 inputs that need an inverter; 5 scaling muxes become a22oi
  or o21ai gates;
- edit: 390 new cells placed, the farthest 62.8 um from its aim, 710 nets
  changed; the 7 new registers on existing clk_core leaf nets and in chain
  3 ahead of ``u_rls.g_gain[1].value[4]``, written into the chain list by
  the edit with its fix (ef8c105); the edited netlist equals the patched one
  at all 30,379 register, macro and output pins over 16,384 random samples,
  and 167 of 167 registers' next states are proved equal
  (eco/cone_check.py);
- repair on placement parasitics: -1.808 ns before, -0.167 ns after
  repair_design, which stopped on RSZ-3006 (a load pin that is dont_touch),
  and no further gain from repair_timing; hold +0.050 ns at fast; 0 cells
  resized;
- routing of 713 nets: rounds of 713, 913 and 941 nets (200 and 28 held
  nets released), the fourth and fifth at 64 passes with 0 router faults, 3
  antenna diodes; check_drc 0 faults in the window; 127,490 of 127,490
  unchanged nets identical; no base cell moved;
- closure on its own extraction (flow/closure.tcl, in place): -0.9517 ns
  (TNS -38.96 ns) before; five rounds of in-place resizing; two splits for
  the fanout and capacitance limits (eco_lost.fanout79 with 12 loads, the
  reset buffer _364626_ at 8 loads); 7 buffers where no resize fits, which
  took WNS to -0.1818 ns (TNS -0.522 ns), the last four for TNS alone; hold
  +0.028 ns at fast; 79 cells resized, 9 added, 462 nets to route.
- closure routing of 462 nets: 7 rounds (523 to 555 nets; 93 held nets
  released in all), the seventh at 64 passes with 0 router faults; no
  antenna diode; check_drc 0 faults in the window; 127,885 of 127,885
  unchanged nets identical; no base cell moved. The stage ended at 20:49.

The cell count
--------------

scripts/eco_cells.py (the count of ``make eco-cells``) on the layout before
the closure and after it, against h4's final database:

===========================  =====  ======  =====  =======
database                     added  moved   total  goal
===========================  =====  ======  =====  =======
layout (base-lost-track)     396    0       396    met
closed (…-closure)           405    0       405    MISSED
===========================  =====  ======  =====  =======

The layout's 396 are the edit's 390 cells, 3 buffers that the repair's
repair_design inserted before it stopped on RSZ-3006, and 3 antenna diodes
of the routing; the closure added 9 buffers. eco-h3 counted 399 (runs/eco-3.rst):
its plan on gc's base placed 388 cells with its repair, and its closure 9
buffers and 2 diodes. The closure may add up to ECO_CLOSURE_BUFFERS = 10
buffers whatever the layout has already added, so on h4's base it took the
revision over the goal by 5. This is a fault of the flow, found on this
run; the closure's limit must follow the count so far. On eco-h4, the
budget left is 4 cells, of which the two splits for the electrical limits
take 2: the first two buffers for timing took the closure from -0.8149 to
-0.2523 ns before routing, the third to -0.1818 ns, and the last four only
moved TNS.

The closure within the goal (eco-h4b)
-------------------------------------

The same closure with ``CLOSURE_BUFFERS=4``, the cells that the goal leaves
after the layout's 396: the same five resizing rounds and the two splits,
then the first two of eco-h4's buffers (-0.8149 to -0.4302 to -0.2523 ns),
and three more resizing rounds, which took it to -0.2115 ns (TNS -1.294 ns)
before routing, with hold +0.028 ns at fast; 81 cells resized, 4 added, 465
nets to route. It ran twice at eight threads with the same figures at every
step: first by hand in a variant of its own (base-lost-track-budget, whose
routing was stopped in its seventh round and then
taken on from that round), then as ``make eco-closure NUM_CORES=8`` in a
clean clone of 4b9e8c8 (from b81e73a the target sets this limit itself:
"the layout adds or moves 396 cells against a goal of 400; up to 4
buffers"), 23:17 to 01:52, in the release build.

Its routing of 465 nets took nine rounds, where eco-h4's took seven:

- rounds 1 to 5 at 6 passes: 98, 19, 24, 5 and 2 router faults, with 63,
  16, 12, 3 and 2 held nets released;
- rounds 6 and 7 at 64 passes: 1 fault each, a Metal2 spacing fault between
  net63351 (the net of fanout63352, a buffer of the layout's repair, with 8
  loads; one of the closure's nets to route) and a held ECO net: first
  eco_lost.fanout_net77, at the pins B and C of eco_lost_142334__c0
  (nand3_1), then eco_lost.inv_net17, about 25 um away, once the first was
  released; 25 and 39 minutes in ``make eco-closure``;
- round 8 at 64 passes: 0 faults, and 4 gate pins over the antenna limit
  (on eco_lost.drive_net73 and u_rls.issue_entry_select[73], both of the
  closure's own list, and at two gates of net56773, a base net released in
  round 2), each of which got a diode;
- round 9 at 64 passes: 0 faults, 0 antenna violations.

In all 98 held nets were released and routed again; check_drc found 0
faults in the window, 127,872 of 127,872 unchanged nets are identical and no
cell other than fill moved.

scripts/eco_cells.py (``make eco-cells``, in release run 3) against h4's
final database: 404 cells added and none moved, over the goal of 400. They
are the layout's 396 (3 of them diodes), the closure's 4 buffers and the 4
diodes of its routing, so 7 of the 404 are sg13g2_antennanp; 78 cells are
resized. signoff's count leaves the diodes out (runs/release-3.rst). The
limit of b81e73a keeps room only for the diodes that ECO_CLOSURE_DIODES
names (0, since eco-h4's closure routing placed none); the routing of this
closure placed 4.

``make do-handoff HANDOFF_VARIANT=base-lost-track-closure`` in the same
build (01:55 to 02:02) wrote every view of eco-h4b; its check passed, the
Liberty within 0.67 ps of flat timing on 190 arcs a corner (slow 0.67, typ
0.23, fast 0.13 ps at worst), and its LEF is byte for byte h4's.

Sign-off of eco-h4
------------------

The release run (runs/release-2.rst) judged eco-h4 whole: SIGNOFF FAIL on
goals (eco_cells_changed 402 against 400) with slack open (setup -0.166 ns
at slow on 14 of 19,329 endpoints, TNS -0.477 ns; signoff/pending), and 28
groups passing, drc (the kit's main rules), lvs, rtl, equiv, frozen (7 of
7), electrical, hold (+0.031 ns at fast), gatesim, mutants, ir and power
(97.19 mW) among them. The scan shift simulation on its netlist, with the
edit's own chain list, passed (3.9 minutes).

The worst path at slow::

    u_rls.u_frame_table.issue_entry_select[2]$_DFF_PN0_/Q  4.2240  (8 loads, 65 fF)
    place53748/X (sg13g2_buf_8)                            4.4928
    _232082_, _232084_ (nand3_1, 30 fF, 0.44 ns), _232086_  5.3111
    rebuffer62527/X (sg13g2_buf_4)                         5.5957
    rebuffer62526/X (sg13g2_buf_1, 30 fF)                  5.8555
    eco_lost.inv24/Y (sg13g2_inv_1)                        5.9575
    eco_lost.mux_lane0_p7_p5/X (sg13g2_mux2_1)             6.1575
    ... 21 base cells ...
    u_rls.operand_a[0][22]$_DFF_P_/D                      11.3148  slack -0.1664
