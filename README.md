# Lyrebird-PT

Lyrebird-PT is the pupil tracker of an event-sensor eye-tracking chip. It takes
address events from the 256x256 readout over an asynchronous FIFO, keeps ON and
OFF time surfaces of the binned 128x128 grid in 16 IHP SG13G2 SRAM macros,
passes events with local support that lie near the predicted pupil ellipse to
a five-lane recursive least-squares fit of the ellipse's conic, and streams six
32-bit words per update. It is one flat block at 120 MHz, implemented with
OpenROAD-flow-scripts and judged by the `signoff` command.

![Routed block](doc/layout.png)

The picture is the routed block of run h4, the base revision's sign-off
layout (`make picture` on its final database, filler cells left out; the
file is byte for byte the one that run gc gave, since the picture draws cells
and the two differ only in wires): the 16 SRAM macros in four rows, the ON and
OFF slices in the channels between them, the ingress at the west end of the
north channel (purple), and the east block with the RLS engine, the contour
gate (orange), the ring node (cyan) and the packetizer. Grey dots are cells
without a unit name: the combinational cells that flat synthesis numbers,
among them most of the RLS engine's, and the repair and clock buffers.

## Status

The base revision is signed off: `make signoff` from a clean checkout of
98045e7, its build folder linked to the release build's cache (release run
2, runs/release-2.rst), gives SIGNOFF PASS for signoff/lyrebird.toml, and
the base's own checks in it pass. The lost-track revision is not signed off:
in the same run it fails its cell goal (402 by signoff's count, 405 by
`make eco-cells`, against 400) and misses setup at slow by 0.166 ns, so
`make signoff` fails and release 1.0 is not made. The items still open are
listed in signoff/pending with their figures.

- **release run 2** (runs/release-2.rst): `make signoff NUM_CORES=8
  SIGNOFF_CORES=4` from a clean clone of 98045e7, 19:45 to 22:20 for the
  sign-off steps; every flow stage kept. Base: SIGNOFF PASS, 29 groups pass,
  setup +0.0497 ns at slow, hold +0.0311 ns at fast, 97.02 mW, drc clean
  without the kit's extra rules; four-state, scan shift, clock report and
  TopMetal2 pass. Lost-track revision (eco-h4): SIGNOFF FAIL on goals
  (eco_cells_changed 402), slack open (-0.166 ns on 14 endpoints), 28 groups
  pass, drc, lvs, rtl, frozen (7 of 7), equiv and gatesim among them; its
  scan shift simulation passes; its cell count fails (405). The cycle-exact
  comparison passes 4 of 4. The run ended with 10 steps passed and 2 failed.
- **eco-h4** (runs/eco-4.rst): the lost-track revision built by `make
  eco-closure` on h4 at f11539c, with the edit's chain rule fixed (ef8c105):
  390 edit cells, 3 repair buffers and 3 diodes, then 9 closure buffers,
  routed with 0 faults and every other net identical. The closure's limit of
  10 buffers did not follow the layout's count; from b81e73a it does, and
  with the 4 cells left (eco-h4b) the closure read -0.2115 ns before routing.
  That closure has not reached sign-off.
- **h4 whole** (runs/signoff-2.rst): the release build (the build folder of
  a clean checkout of a7fa3e0, stages kept by content) closed again with
  `make closure` at f11539c, its netlist byte for byte gc's, and judged by
  `signoff run signoff/lyrebird.toml -j 4 --record` in a clone of eff7042
  (no flow input changed against f11539c; the lock check compares), 18:07 to
  19:13: SIGNOFF PASS, 29 groups pass, with setup +0.0497 ns at slow, hold
  +0.0311 ns at fast, 97.02 mW and drc clean. The kit's extra DRC rules were
  left out, as at signoff's release bar for blocks of over 10,000 cells
  (signoff/lyrebird.toml gives the reason); they ran with 0 markers in gc's
  whole run, not on h4. runs/signoff.csv comes from this run.
- **gc whole** (runs/signoff-1.rst, third run): the first whole run that
  ended, on gc (run g's database closed at a7fa3e0), with the extra rules:
  28 groups pass, drc among them (0 violations, 12,132 s). It failed on rtl,
  whose first reading of the RTL gave no answer in about 8,100 s; the check
  passed alone (651 s) and in h4's whole run, so its `tool:` row is removed.
- **eco-h3** (runs/eco-3.rst, runs/eco-4.rst): the lost-track revision on
  gc's base, 399 cells added and none moved (`make eco-cells`; goal 400),
  routed with 0 faults and every other net identical. Its groups were judged
  in runs of their own at 9684a5d: slack fails (setup -0.256 ns at slow on 47
  of 19,329 endpoints; a signoff/pending row with three attempts), and the
  other 28 groups but drc pass. Its drc has no verdict: the run of it alone
  was stopped after 84 minutes, and a whole run at f11539c was stopped at
  18:06, when a plan of the ECO beside it took memory, after 19 groups had
  passed. The cycle-exact comparison (4 of 4), the scan shift simulation and
  the hand-off views pass on it.
- **gc** (runs/closure-1.rst): run g's final database closed by resizing 16
  cells on its own extraction and routing their 49 nets with every other
  wire held. Its routed clk_core skew is 0.356 ns by the clock report at
  slow.
- **h3** (runs/closure-1.rst): the release build's first closure at
  3b72017; a sign-off subset of ten groups passed on it.
- **eco-g** and **eco-h** (runs/eco-3.rst): the ECO on gc's base with the
  in-place closure (-0.473 ns, routing unconverged after seven probe
  rounds), and with the first form of the closure's buffers (-0.192 ns; its
  undo left four pins on no net, which sign-off's structure check found).
- **f**, **g** (runs/route-6.rst, runs/route-7.rst), **k2**, **k3**
  (runs/cts-2.rst, runs/clock-eco-1.rst), **eco-f2** (runs/eco-2.rst) and the
  earlier runs **d**, **e**, **t1**, **a**, **b**, **c**, **k1**, **e8**,
  **e9**, **i1** and **r1** are recorded in runs/ and runs/runs.csv.

| target | goal | measured | run |
|---|---|---|---|
| core clock, setup | 8.333 ns at slow, 5 % OCV | h4: +0.0497 ns at slow; typical +2.50 ns, fast +3.30 ns. gc: +0.047 ns. g before the closure: -0.120 ns (1 endpoint); f: -0.009 ns (2 endpoints); r1: -6.10 ns | whole sign-off of h4 at eff7042; gc: whole sign-off at 46f153c |
| placed clk_core WNS | at least -0.42 ns after the tree and its repair | d: +0.002 ns with flow/clock_tree.tcl; c: -0.07 ns with the stock tree | runs d, c |
| hold, both modes | no miss at slow, typical, fast | h4: func +0.105 / +0.061 / +0.031 ns, scan_shift +0.207 / +0.113 / +0.055 ns (gc: the same to 1 ps). f: func +0.012 ns at fast; r1: -0.37 ns | whole sign-off of h4 at eff7042 |
| reset recovery | no miss | h4: +2.659 ns at slow | whole sign-off of h4 at eff7042 |
| event interval | at most 2.0 cycles | 2.0 | bench workload, `make ci` at 164cea9 |
| update interval | at most 24.0 cycles | 24.0 | bench workload, `make ci` at 164cea9 |
| size | at most 184,000 cells; plan 31,000 | 96,301 logic cells, 8,492 flops (r1: 91,333) | synthesis in `make ci` at 164cea9; sign-off of r1 |
| outline | 3.5 to 1, 52 % at freeze; die at most 7,030,579 um2 | core 4,880.16 x 1,391.04 um fixed in flow/config.mk, die 7,030,578.6 um2, 53.05 % at the start | runs/freeze.rst; `make ci` at 164cea9 |
| bench, coverage | every run passes; 90 % | 12 of 12 runs and the golden trace; 96.0 % of lines, 91.2 % of branches | `make ci` at 164cea9 |
| mutants | 85 % of 30, 70 % of 20 | 29 of 30, 17 of 20 | `make ci` at 164cea9 |
| gate-level simulation | every run from four starts | h4: 24 of 24 on both netlists | whole sign-off of h4 at eff7042 |
| equivalence, RTL match, structure, crossings | clean | h4: all four pass (rtl: 54 of 30,073 compare points on 20,000 random cycles, the rest proved). gc: rtl failed in its whole run after a fallback reading, and passed alone (651 s) | whole sign-off of h4 at eff7042; gc at 46f153c |
| placement, macros, grid, routing, antenna | clean | h4: pass. e: routing failed on 19,480 Min_Area misses (fixed in a77552a) | whole sign-off of h4 at eff7042 |
| slew, capacitance | Liberty limits | h4: no miss at any corner (worst slew 0.411 of 0.595 ns, capacitance 53.5 of 64 fF at slow). e: 1 SRAM read pin at 66.4 fF against 64; r1: 1,029 and 322 | whole sign-off of h4 at eff7042 |
| clock edges | 150 ps at the registers | h4: every clocks item passes | whole sign-off of h4 at eff7042 |
| clk_core skew | at most 0.30 ns at slow | h4: 0.354 ns (3.072 to 3.426 ns); A_CLK from 0.014 ns before to 0.081 ns after the midpoint of its capture flops (goal 0.05). gc: 0.356 ns; f: 0.481 ns; e: 0.493 ns | clock report in release run 2 at 98045e7 (slow, final SPEF) |
| power | reported | h4: 97.02 mW on the workload (typical) | whole sign-off of h4 at eff7042 |
| IR drop | 3 % per rail | h4: 0.118 % (1.41 mV, static, feed points of signoff/power_sources.toml) | whole sign-off of h4 at eff7042 |
| DRC | clean | h4: pass, 0 markers of the kit's 590 main rules (extra rules left out; SRAMs as black boxes, density not checked). gc: 0 of 862 rules with the extra ones. e: 100,666 M2.d, 15,767 M3.d, 7,070 M4.d (fixed in a77552a) | whole sign-off of h4 at eff7042; gc at 46f153c (drc 12,132 s) |
| LVS | clean | h4: pass (SRAMs as black boxes) | whole sign-off of h4 at eff7042 |
| TopMetal2 | nothing drawn | h4: no shape | scripts/check_topmetal2.py in release run 2 at 98045e7 |
| scan shift, four-state | pass | scan shift: h4 pass (8 chains, 3.9 min), eco-h4 pass; four-state: pass | release run 2 at 98045e7 |
| hand-off views | every view, checked, both revisions | all views of h4's database (Liberty within 0.67 ps of flat timing on 190 arcs a corner) and of eco-h3's (0.68 ps); the LEFs of h4, gc and eco-h3 identical; none yet of eco-h4 | `make do-handoff` on h4 at eff7042 and on eco-h3 at b70f3e0 (doc/integration.rst) |
| lost-track revision | bench, coverage, mutants; at most 400 cells; then SIGNOFF PASS | 12 runs pass, 98.7 % of lines, 96.9 % of branches. eco-h4 (release run 2): 405 cells added by `make eco-cells` (signoff: 402), none moved, against 400; setup -0.166 ns at slow on 14 of 19,329 endpoints; the other 28 groups pass, drc (main rules), lvs, rtl, frozen, equiv, electrical, hold and gatesim among them; scan shift passes. eco-h4 and eco-h3: cycle-exact comparison passes. eco-h3 on gc's base: 399 cells, setup -0.256 ns, drc without a verdict. eco-f2 on run f: equiv failed, setup -0.682 ns | `make ci` at 164cea9; release run 2 at 98045e7 (runs/release-2.rst); runs/eco-3.rst |

The block is flat, so the sign-off's timing is the flat timing of the block.
Coverage reads 95.5 % of lines in every run of the committed RTL since commit
541bc3d, which wrote the seed table as a case statement; the 99.0 % once
given for p3 came from a working tree before it (doc/verification.rst).

Closed:

- Specification with floorplan, clocking and power, interface, integration
  notes, design review, reference model and test cases; synthesized cells by
  unit (`make unit-cells`).
- Full-size RTL of every unit. The bench passes all twelve runs against the
  golden trace, coverage and mutants meet their bars.
- The outline of RTL freeze, fixed as coordinates in flow/config.mk and held
  by the floorplan check of CI.
- Timing-driven placement, repair after global routing, and global-route
  derating that routes the timing-driven placement without overflow
  (runs/place-4.rst).
- The RLS engine's controls copied per lane and slice, the frame table
  without enable, and asynchronous reset only on control registers in the
  RLS engine, ingress, packetizer and ring node (runs/place-5.rst). The time
  surface forms each bank's write enable and window test at the bank's port
  (design review S7).
- The project's own checks: four-state simulation (in CI), scan shift
  simulation, clock report, TopMetal2 check, hand-off view check, the ECO
  cell count (`make eco-cells`) and the ECO's proof of each touched
  register (eco/cone_check.py, which fails eco-f2's netlist on two operand
  registers), all seen to fail on bad inputs.
- `make handoff`: GDS, LEF, Liberty at three corners, netlists, SPEF and SDC,
  for both revisions.
- The clk_core tree of the specification in the flow (flow/clock_tree.tcl):
  run d met the placed bound after it (+0.002 ns) and routed without
  violations.
- The lost-track revision's functional ECO as a script on the base's final
  database (eco/lost_track_plan.py, eco/lost_track_edit.tcl): 333 cells on
  run d, equal to the patched netlist by simulation (runs/eco-2.rst), and a
  routing step for its changed nets with every other wire held
  (`make eco-route`).
- `make compare`, the cycle-exact comparison, and `make eco-cells`, the ECO's
  cell count. The comparison passes on h4's and eco-h4's routed netlists
  (release run 2) and on gc's and eco-h3's.
- The first whole sign-off run that ended (gc, runs/signoff-1.rst), with
  runs/signoff.csv committed from it.
- The base revision's sign-off: `make signoff` from a clean checkout of
  98045e7 (release run 2) gives SIGNOFF PASS for signoff/lyrebird.toml on the
  release build's closed layout (h4), as h4's own whole run did, with the
  kit's extra DRC rules left out as signoff's release bar does for blocks of
  this size; the base's own checks in that run pass. runs/signoff.csv is
  committed from that run.
- The lost-track revision's closed layout on gc's base (eco-h3): 399 cells
  added and none moved, the frozen check passing, the edit proved register
  by register, equiv, electrical and hold passing at sign-off; its hand-off
  views (`make handoff` now writes both revisions') and its scan shift
  simulation (`make eco-scan-shift`).
- Setup, hold, slew and capacitance after routing: the closure on the routed
  layout (flow/closure.tcl, `make closure`) took run g from -0.120 ns to
  +0.047 ns at sign-off (run gc), and in gc's whole sign-off run every group
  but rtl passes, goals among them (runs/signoff-1.rst).
- The lost-track revision's RTL, model and bench as a patch (eco/), with its
  sign-off configuration; its bench runs in CI.

Open:

- clk_core skew on the routed layout: 0.354 ns against 0.30 ns, and A_CLK up
  to 0.081 ns after the midpoint of its capture flops against 0.05 ns (h4,
  clock report at slow on the final SPEF in release run 2; gc: 0.356 and
  0.082 ns). The tree of c0185b0 is balanced on global routes, which still
  miss the routed arrivals of the long trunk wires. The balance on the
  extracted layout in the repair after routing (5b8ddec, run k3: 0.161 ns in
  a session of its own) has not been routed and is off in flow/config.mk.
  The A_CLK figures take the midpoint of the capture flops' arrivals, where
  the specification's goal names their mean.
- `make signoff` fails on the lost-track revision (release run 2): its cell
  count is 405 (signoff's 402) against 400, because the ECO closure's limit of
  10 buffers did not follow the layout's count. b81e73a makes the limit
  follow it; the closure so limited (eco-h4b, -0.2115 ns before routing) has
  not been routed to sign-off, and the release run has not been repeated.
- The kit's extra DRC rules have not run on h4 or on any lost-track layout
  (gc: 0 markers).
- The lost-track revision misses setup at slow: -0.166 ns on 14 endpoints
  (eco-h4, with 405 cells), -0.256 ns on 47 (eco-h3, 399 cells). The scaling
  muxes sit on base paths with about 0.13 ns to spare, the base cells there
  have no room to grow, and the plan leaves the closure 4 of the 400 cells.
- eco-h3's chain list was written by the edit before its fix (ef8c105) and is
  the base's; the scan shift simulation read a list that a one-off script (not
  committed) wrote from the base list by the fixed rule. eco-h4's edit ran
  with the fix.
- The ECO plan takes a patched net that is constant over its samples as a
  constant without proof; eco/cone_check.py in `make eco-edit` catches a
  wrong one, as it did once.
- Release 1.0, since the lost-track revision is not signed off.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `lyrebird` |
| tb/ | top-level testbench `lyrebird_tb`, the four-state and scan shift benches |
| model/ | bit-accurate reference model |
| tests/cases/ | test cases and their generator (`python3 tests/cases/gen_cases.py`) |
| constraints/ | SDC by mode |
| flow/ | OpenROAD-flow-scripts configuration and hooks |
| scripts/ | flow stage runner, own checks, table generators |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, integration notes, verification, design review |
| runs/ | run records |

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog 13, KLayout, Python 3 with NumPy, the IHP SG13G2 PDK in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off and is
not part of this repository.

## Test command

    make ci

This runs the bench with coverage, the four-state simulation, the mutants,
the lost-track revision's bench, the flow through global placement with the
flow's own constraint, macro, supply, floorplan and scan checks, and the
early sign-off of the placed database. `.ci/run` calls it. Build results go to build/, which may be a link
to a cache folder.

    make signoff

This takes the flow to the GDS and through the closure on the routed layout
(`make closure`, runs/closure-1.rst), runs the scan shift simulation,
the clock report at both corners in both modes, the TopMetal2 check and the
four-state simulation, then `signoff run` on the final database; then the
lost-track revision's layout and its closure, its cell count, its scan shift
simulation, its `signoff run` (signoff/lyrebird_eco.toml) and the cycle-exact
comparison. It fails if any of them fails. Each flow stage reruns only when
the content of its inputs changed, so a clean checkout whose build/ is linked
to a cache folder of an earlier build keeps the stages that still hold. Both
sign-off runs write their main figures to runs/signoff.csv, which the record
check of a run without `--record` compares with; it is committed after a run
that moves them. The release run is `make signoff NUM_CORES=8
SIGNOFF_CORES=4`. At four jobs a whole sign-off run took 65.5 minutes on h4,
with the machine under 24.1 GB in all beside an ECO routing step
(runs/signoff-2.rst); the lost-track revision's stages took about three and
a half hours on eco-h4 (runs/eco-4.rst).

    make handoff

This builds both revisions' closed databases and writes the views of each
into build/handoff/base-closure and build/handoff/base-lost-track-closure
(integration notes, section Views), then checks them.

    make eco-bench

This copies the sources, applies the lost-track revision's patch
(eco/lost_track.patch) and runs the bench, coverage and design checks of
signoff/lyrebird_eco.toml on the copy. CI runs it too.

    make eco-cells

This counts the cells that the ECO revision's final database adds, removes,
moves and resizes against the base revision's, with filler cells apart, writes
build/eco/cells.txt, and fails if cells added plus cells moved exceed 400.
ECO_BASE_ODB and ECO_ODB name other databases.

    make eco-repair

This synthesizes the lost-track revision's RTL alone (variant
base-lost-track), plans the ECO against the base revision's final database
(eco/lost_track_plan.py, which proves each twin that it reads), adds its
cells (eco/lost_track_edit.tcl), checks the edited netlist against the
patched one by simulation and proves each touched register's next state
equal (eco/cone_check.py, with ABC), and repairs the new cells' paths
(eco/lost_track_repair.tcl), each a stage of its own in
build/flow/stamps/base-lost-track. A counterexample of the proof goes to
build/eco/layout/cases.txt; tests/cases/eco_plan_cases.txt holds those that
the plan takes as samples.

    make eco-layout

This continues from the repair: the changed nets, and the nets of every cell
that moved, are routed in scratch sessions with every other wire held
(`make eco-route`, flow/eco_route*), spliced into the database, checked net
by net against the base, and finished with the stock final stage.

    make closure
    make eco-closure

These resize cells on a final database's own extraction (flow/closure.tcl),
route the changed nets with `make eco-route` and finish again, in the
variants base-closure and base-lost-track-closure, which sign-off judges.
The ECO's closure moves no base cell, so that the base placement stays
frozen: a base cell other than a register may change master only where the
new one fits on the spot, and up to 10 new buffers serve the fanout and
capacitance limits and base drivers that have no room to grow. Every signal
net left without wires is routed too, and the step stops if it leaves an
input pin undriven.

    make compare

This runs the workload on the frozen RTL, the base netlist, the lost-track
RTL and the lost-track netlist, compares their result streams cycle by cycle
with the golden trace and with each other, and writes
build/compare/report.txt (Lyrebird-PT verification, section Cycle-exact
comparison). It fails where a stream differs that must not, and on a missing
database.

Figures in this README come from the runs named in the table; the commit of
this README is the one that last changed it.
