# Lyrebird-PT

Lyrebird-PT is the pupil tracker of an event-sensor eye-tracking chip. It takes
address events from the 256x256 readout over an asynchronous FIFO, keeps ON and
OFF time surfaces of the binned 128x128 grid in 16 IHP SG13G2 SRAM macros,
passes events with local support that lie near the predicted pupil ellipse to
a five-lane recursive least-squares fit of the ellipse's conic, and streams six
32-bit words per update. It is one flat block at 120 MHz, implemented with
OpenROAD-flow-scripts and judged by the `signoff` command.

![Routed block](doc/layout.png)

The picture is the routed block of run gc (`make picture` on its final
database, filler cells left out): the 16 SRAM macros in four rows, the ON and
OFF slices in the channels between them, the ingress at the west end of the
north channel (purple), and the east block with the RLS engine, the contour
gate (orange), the ring node (cyan) and the packetizer. Grey dots are cells
without a unit name: the combinational cells that flat synthesis numbers,
among them most of the RLS engine's, and the repair and clock buffers.

## Status

The design is **not signed off**. The items still open are listed in
signoff/pending with their figures.

- **gc whole** (runs/signoff-1.rst): a whole `signoff run --record` of run
  gc's layout, from a checkout of f2ba4fd in which the lock check runs. The
  first, started at 05:27, passed 21 groups (lock, design, size, structure,
  crossings, bench, placement, equivalence, grid, coverage, antenna,
  electrical, parasitics, slack, corners, constrained, clocks, exceptions,
  sdc, macros, LVS) before the kernel's out-of-memory killer ended it at
  06:23, while a plan of the ECO with proofs ran beside it; its drc deck's
  longest part went on alone and found 0 errors. The run again started at
  09:25 and had passed 21 groups (power among them) and no group had failed
  when this commit was made; its drc takes about 3.4 hours, so
  runs/signoff.csv is still not committed.
- **eco-g** (runs/eco-3.rst): the lost-track ECO on gc's base, `make
  eco-closure` at 5f3a9ba and 4ed98c0. The plan's twins are proved, and
  eco/cone_check.py proves the edit for all 167 registers that it reaches
  (it fails eco-f2's edit on the two operand registers that sign-off's
  equivalence check named). 387 new cells, 15 base nets shielded from far new
  loads; routed in five rounds with 0 faults and every other net identical.
  Setup at slow on the layout's own extraction: -0.723 ns, and -0.473 ns
  after the resizing of the closure, which now resizes base cells where the
  new master fits on the spot; `make eco-cells` counts 388 cells added and
  none moved. The closure's routing had not converged after seven rounds
  at this commit, so the ECO has no closed layout and no sign-off yet.
- **h** (release run): `make signoff` in a checkout of f2ba4fd in which the
  lock check runs, whose build folder holds run h's synthesis, placement and
  tree (from a clean checkout of a7fa3e0, byte for byte run g's); each stage
  reran only where its inputs' content changed. It was in the route
  stage's repair after routing at this commit.
- **gc**, the base revision's sign-off layout (runs/closure-1.rst): run g's
  final database closed by resizing 16 cells on its own extraction and
  routing their 49 nets with every other wire held (`make closure`,
  a7fa3e0). `signoff run` without drc and the project's checks passes all
  21 groups: setup +0.047 ns at slow, hold +0.031 ns at fast (func) and
  +0.055 ns (scan_shift), routing, electrical, equivalence, RTL match, LVS,
  IR (0.12 %) and power (97.0 mW). Its drc passes (11,776 s), and so do the
  bench, coverage, gate-level simulation and mutants, the scan shift
  simulation and the TopMetal2 check on the same layout. Its routed clk_core
  skew is 0.356 ns by the clock report at slow.
- **f**, 84b2fe1 from global placement on, routed at a77552a
  (runs/route-6.rst): the scan port buffers, extraction in a session of its
  own, buffers at 120 far SRAM read pins and a repair after routing in two
  rounds. Judged by `signoff run` without drc and the project's checks:
  setup -0.009 ns at slow on 2 of 19,314 endpoints (TNS -0.016 ns), hold met
  in both modes at every corner (+0.012 ns at fast), and every other group
  passes, routing, electrical, LVS, IR (0.14 %) and power (97.1 mW) among
  them. drc passes (12,703 s). Its routed clk_core skew is 0.481 ns. `make
  do-handoff` wrote and checked every view of it (Liberty within 0.43 ps of
  flat timing).
- **g**, run f's placement through the tree of c0185b0 and a repair after
  routing in three rounds (0840cbb, runs/route-7.rst): the tree stage gave
  the figures of run k2 to the digit, the repair at global routing ended at
  -0.273 ns (38 endpoints), and the first detailed route at 0 violations.
  Routed, before the repair after routing, clk_core skew reads 0.406 ns
  (run f 0.481 ns). The repair after routing read -0.201, -0.100 and
  -0.118 ns after its three rounds (flow's extraction): each round repairs to
  about +0.05 ns on estimated wires and loses 0.15 to 0.23 ns to routing.
  Sign-off without drc: setup -0.120 ns on 1 endpoint, every other group
  passes. Run gc closes it.
- **k3** (runs/clock-eco-1.rst): a balance of clk_core on the extracted
  layout in the first round of the repair after routing (5b8ddec), tried on
  run f's routed layout in a session of its own: skew 0.518 to 0.161 ns at
  slow with RC raised 12 %, 399 pads swapped and 83 added. Not yet routed.
- **r1**, the last whole sign-off (commit 814684c, runs/release-1.rst), whose
  drc did not finish; runs/signoff.csv is not yet committed.
- **eco-f2** (runs/eco-2.rst, section Layout on run f): the lost-track ECO
  end to end on run f's base, 389 cells, routed clean, netlist equal to its
  RTL cycle for cycle; setup -0.682 ns and an equivalence miss on two
  operand registers.
- The lost-track revision's plan and edit on run e's final database
  (runs/eco-2.rst, sections Edit on run e and Shallow copies on run e): 376
  cells added, none moved, the edited netlist equal to the patched one by
  simulation. Every path through a new cell has +0.076 ns or more with
  placement parasitics; on global routes the worst is -0.538 ns, where a
  scaling mux sits at the head of a base carry chain with no slack to give
  (lane 4's P[9] has +0.006 ns in the base). Its routing and sign-off have
  not run.
- **k2** (runs/cts-2.rst): the clock tree balanced on global-route
  parasitics, on run f's placement: clk_core skew 0.273 ns at slow on global
  routes, against 0.473 ns with the tree of run f (c0185b0, not yet routed).
- Earlier runs: **d** (runs/route-4.rst), **e** (runs/route-5.rst), **t1** (runs/place-4.rst), **a**, **b**, **c**
  (runs/place-5.rst), **k1** (runs/cts-1.rst), **e8**, **e9**, **i1**
  (runs/eco-1.rst).

| target | goal | measured | run |
|---|---|---|---|
| core clock, setup | 8.333 ns at slow, 5 % OCV | gc: +0.047 ns at slow; typical +2.50 ns, fast +3.30 ns. g before the closure: -0.120 ns (1 endpoint); f: -0.009 ns (2 endpoints); r1: -6.10 ns | sign-off of gc without drc, a7fa3e0 |
| placed clk_core WNS | at least -0.42 ns after the tree and its repair | d: +0.002 ns with flow/clock_tree.tcl; c: -0.07 ns with the stock tree | runs d, c |
| hold, both modes | no miss at slow, typical, fast | gc: func +0.105 / +0.061 / +0.031 ns, scan_shift +0.207 / +0.113 / +0.055 ns. f: func +0.012 ns at fast; r1: -0.37 ns | sign-off of gc without drc |
| reset recovery | no miss | gc: passes | sign-off of gc without drc |
| event interval | at most 2.0 cycles | 2.0 | bench workload, `make ci` at 164cea9 |
| update interval | at most 24.0 cycles | 24.0 | bench workload, `make ci` at 164cea9 |
| size | at most 184,000 cells; plan 31,000 | 96,301 logic cells, 8,492 flops (r1: 91,333) | synthesis in `make ci` at 164cea9; sign-off of r1 |
| outline | 3.5 to 1, 52 % at freeze; die at most 7,030,579 um2 | core 4,880.16 x 1,391.04 um fixed in flow/config.mk, die 7,030,578.6 um2, 53.05 % at the start | runs/freeze.rst; `make ci` at 164cea9 |
| bench, coverage | every run passes; 90 % | 12 of 12 runs and the golden trace; 96.0 % of lines, 91.2 % of branches | `make ci` at 164cea9 |
| mutants | 85 % of 30, 70 % of 20 | 29 of 30, 17 of 20 | `make ci` at 164cea9 |
| gate-level simulation | every run from four starts | gc: 24 of 24 on both netlists | sign-off of gc, project checks |
| equivalence, RTL match, structure, crossings | clean | gc: pass | sign-off of gc without drc |
| placement, macros, grid, routing, antenna | clean | gc: pass, 0 router violations. e: routing failed on 19,480 Min_Area misses (fixed in a77552a) | sign-off of gc without drc |
| slew, capacitance | Liberty limits | gc: no miss at any corner. e: 1 SRAM read pin at 66.4 fF against 64; r1: 1,029 and 322 | sign-off of gc without drc |
| clock edges | 150 ps at the registers | gc: every clocks item passes | sign-off of gc without drc |
| clk_core skew | at most 0.30 ns at slow | gc: 0.356 ns (3.072 to 3.429 ns); A_CLK from 0.014 ns before to 0.082 ns after the midpoint of its capture flops (goal 0.05). f: 0.481 ns; e: 0.493 ns | clock report on gc (slow, final SPEF) |
| power | reported | gc: 97.0 mW on the workload | sign-off of gc without drc |
| IR drop | 3 % per rail | gc: 0.12 % (1.41 mV, static, feed points of signoff/power_sources.toml) | sign-off of gc without drc |
| DRC | clean | gc: pass (SRAMs as black boxes, density not checked). f: pass; e: 100,666 M2.d, 15,767 M3.d, 7,070 M4.d (fixed in a77552a) | drc of gc (11,776 s) |
| LVS | clean | gc: pass (SRAMs as black boxes) | sign-off of gc without drc |
| TopMetal2 | nothing drawn | gc: no shape | scripts/check_topmetal2.py on gc's GDS |
| scan shift, four-state | pass | scan shift: gc pass (8 chains, 248 s); four-state: pass | scripts/scan_shift_sim.py on gc's netlist; `make ci` at 164cea9 |
| hand-off views | every view, checked | all views of gc's database; Liberty within 0.68 ps of flat timing on 190 arcs a corner | `make do-handoff` on gc at a7fa3e0 (doc/integration.rst) |
| lost-track revision | bench, coverage, mutants; at most 400 cells; then SIGNOFF PASS | 12 runs pass, 98.7 % of lines, 96.9 % of branches. Layout on gc's base (eco-g): 388 cells added, none moved (`make eco-cells` before the closure); routed with 0 faults and every other net identical; edit proved for all 167 registers it reaches (eco/cone_check.py); setup -0.473 ns at slow after the closure (flow's extraction). eco-f2 on run f: equiv failed on 2 operand registers, setup -0.682 ns | `make ci` at 164cea9; runs/eco-3.rst (eco-g, 5f3a9ba and 4ed98c0) |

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
- `make handoff`: GDS, LEF, Liberty at three corners, netlists, SPEF and SDC.
- The clk_core tree of the specification in the flow (flow/clock_tree.tcl):
  run d met the placed bound after it (+0.002 ns) and routed without
  violations.
- The lost-track revision's functional ECO as a script on the base's final
  database (eco/lost_track_plan.py, eco/lost_track_edit.tcl): 333 cells on
  run d, equal to the patched netlist by simulation (runs/eco-2.rst), and a
  routing step for its changed nets with every other wire held
  (`make eco-route`).
- `make compare`, the cycle-exact comparison, and `make eco-cells`, the ECO's
  cell count.
- Setup, hold, slew and capacitance after routing: the closure on the routed
  layout (flow/closure.tcl, `make closure`) took run g from -0.120 ns to
  +0.047 ns at sign-off (run gc), and every sign-off group passes on gc in
  one of its three runs but goals and record, which need a whole run.
- The lost-track revision's RTL, model and bench as a patch (eco/), with its
  sign-off configuration; its bench runs in CI.

Open:

- clk_core skew on the routed layout: 0.356 ns against 0.30 ns, and A_CLK up
  to 0.082 ns after the midpoint of its capture flops against 0.05 ns (gc,
  clock report at slow on the final SPEF). The tree of c0185b0 is balanced on
  global routes, which still miss the routed arrivals of the long trunk
  wires. The balance on the extracted layout in the repair after routing
  (5b8ddec, run k3: 0.161 ns in a session of its own) has not been routed
  and is off in flow/config.mk. The A_CLK figures take the midpoint of the
  capture flops' arrivals, where the specification's goal names their mean.
  The tree stage's hold repair leaves setup at about -1.4 ns with placement
  parasitics on paths through chains of rebuffer cells (run k2), which the
  repair at global routing takes back; the chains themselves stay.
- No whole sign-off run has ended: gc is judged in three runs on one layout
  (without drc, drc alone, the project's checks alone), and the layout was
  made from run g's database rather than by `make signoff` from a clean
  checkout. runs/signoff.csv is therefore not committed, and the record check
  has nothing to compare.
- The lost-track revision on the base revision's sign-off layout (run
  eco-g, runs/eco-3.rst): its edit is proved equal to the patched synthesis
  for every register that it reaches, and it routes clean within 388 cells,
  but setup misses at slow (-0.723 ns on its own extraction, -0.473 ns after
  the closure, which may resize base cells only where the new master fits on
  the spot). The worst paths run through base gates whose nets took new
  loads; the shields' second form (eco-g5) has not been routed. The
  counterexample cases stand in as samples for a plan on another base, and
  the plan takes a net that is constant over its samples as a constant
  without proof; eco/cone_check.py in `make eco-edit` catches a wrong one, as
  it did once. Its views, its cycle-exact comparison on that layout and its
  whole sign-off are open.
- Release 1.0.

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
lost-track revision's layout and its closure, its cell count, its `signoff run`
(signoff/lyrebird_eco.toml) and the cycle-exact comparison. It fails if any
of them fails. Each flow stage reruns only when the content of its inputs
changed. The sign-off run writes its main figures to runs/signoff.csv, which
the record check of the next run compares with; it is committed after a run
that moves them.

    make handoff

This builds the closed database and writes its views into
build/handoff/base-closure (integration notes, section Views), then checks
them.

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
new one fits on the spot. Every signal net left without wires is routed too.

    make compare

This runs the workload on the frozen RTL, the base netlist, the lost-track
RTL and the lost-track netlist, compares their result streams cycle by cycle
with the golden trace and with each other, and writes
build/compare/report.txt (Lyrebird-PT verification, section Cycle-exact
comparison). It fails where a stream differs that must not, and on a missing
database.

Figures in this README come from the runs named in the table; the commit of
this README is the one that last changed it.
