# Lyrebird-PT

Lyrebird-PT is the pupil tracker of an event-sensor eye-tracking chip. It takes
address events from the 256x256 readout over an asynchronous FIFO, keeps ON and
OFF time surfaces of the binned 128x128 grid in 16 IHP SG13G2 SRAM macros,
passes events with local support that lie near the predicted pupil ellipse to
a five-lane recursive least-squares fit of the ellipse's conic, and streams six
32-bit words per update. It is one flat block at 120 MHz, implemented with
OpenROAD-flow-scripts and judged by the `signoff` command.

![Routed block](doc/layout.png)

The picture is the routed block of run n2, the base revision's sign-off
layout (`make picture` on its final database, filler cells left out): the 16
SRAM macros in four rows, the ON and OFF slices in the channels between
them, the ingress at the west end of the north channel (purple), and the
east block with the RLS engine, the contour gate (orange), the ring node
(cyan) and the packetizer. Grey dots are cells without a unit name: the
combinational cells that flat synthesis numbers, among them most of the RLS
engine's, and the repair and clock buffers.

## Targets and results

The delivered design is the RTL of commit c0a716c in two revisions. The
base revision is run n2 (runs/base-n2.rst): run n1's placement with the
clock tree, routing and closure of commit 954c154, judged with `signoff run
signoff/lyrebird.toml -j 5 --record` in the clone that built it, and signed
off; its closure was built again at 8b260b9 with the same figures
(runs/eco-7.rst). The lost-track revision is layout eco-n2c
(runs/eco-7.rst), the ECO of 26b0ef5 on n2's closed database, closed at
8b260b9 with the ECO routing of 1c2c50d, and judged with `make
eco-signoff-run`. It is not signed off: setup misses by 0.060 ns, and the
own cell count reads 401 of 400. The figures below come from those runs,
from the project's own checks on the same databases, and from
runs/signoff.csv.

| target | goal | base revision (n2) | lost-track revision (eco-n2c) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 groups pass; the lock group needs the locked limits beside the checkout, and `signoff lock` in the checkout gives LOCK PASS | SIGNOFF FAIL: slack open (pending), and antenna and electrical failed only on their stale pending rows, since removed; the other 26 groups pass |
| core clock, setup | 8.333 ns at slow, 5 % OCV | +0.064 ns; typical +2.414 ns, fast +3.277 ns | -0.060 ns on 11 of 19,454 endpoints (TNS -0.309 ns), worst from u_rls.u_frame_table.issue_entry_select[64] to u_rls.operand_a[0][158]: missed (pending); typical +2.414 ns, fast +3.278 ns |
| hold, both modes | no miss at slow, typical, fast | func +0.151 / +0.084 / +0.036 ns, scan_shift +0.254 / +0.120 / +0.046 ns | func +0.151 / +0.084 / +0.036 ns, scan_shift +0.257 / +0.122 / +0.047 ns |
| slew, capacitance, fanout | Liberty limits | no miss | no miss |
| clk_core skew | at most 0.30 ns at slow, over every register and SRAM clock pin | 0.151 ns | 0.153 ns |
| clk_core insertion delay | at most 4.0 ns at slow | 3.093 to 3.243 ns | 3.088 to 3.241 ns |
| A_CLK against its capture flops' mean | within 0.05 ns at slow | -0.015 to +0.038 ns | -0.015 to +0.038 ns |
| register clock slew, loads per clock net | 150 ps at typical, 8 | 28 ps, 8 | 35 ps, 8 |
| size | at most 184,000 cells | 97,550 logic cells, 8,507 registers | 97,770 logic cells, 8,514 registers |
| event and update intervals | at most 2.0 and 24.0 cycles | 2.0 and 24.0 | 2.0 and 24.0 |
| bench, coverage, mutants, gate-level simulation | pass; 90 % of lines; 85 % of 30 and 70 % of 20 mutants | pass; 96.0 % of lines, 91.3 % of branches; 29 of 30 and 17 of 20 mutants; 24 of 24 gate-level runs | bench 17 of 17 and gate-level 24 of 24 pass; mutants pass; the lost-track bench also in CI |
| equivalence, RTL match, structure, crossings, placement, routing | clean | pass | pass |
| power | reported | 101.39 mW on the workload (typical) | 101.63 mW |
| IR drop | 3 % per rail | 0.131 % (1.57 mV) | 0.131 % (1.57 mV) |
| DRC, LVS | clean | 0 markers of the kit's 590 main rules, LVS pass | 0 markers of the 590 main rules, LVS pass |
| four-state, scan shift, TopMetal2 | pass | pass; scan shift 215 s | scan shift pass (267 s), TopMetal2 pass |
| cells added or moved | at most 400, by an own count | none (the frozen base) | 401 added, none moved (`make eco-cells`): missed by one; 16 of them antenna diodes, 2 of them the closure routing's; signoff's eco_cells_changed, which counts no diode, 385 of 400 |
| frozen base | kept | not applicable | frozen 7 of 7; no base cell moved; 129,980 of 129,980 unchanged nets identical after the closure's routing |
| cycle-exact comparison | the stream against the golden trace | n2's netlist equals the golden stream, 28,560 words, cycle for cycle | the lost-track RTL first differs at word 26,077, as its model does; eco-n2c's netlist equals that RTL in all 28,638 words (4 of 4 pass) |
| hand-off views | every view, checked, both revisions | all of n2's; Liberty within 0.49 ps of flat timing on 190 arcs a corner | all of eco-n2c's; Liberty within 0.49 ps; LEF byte for byte n2's |

The block is flat, so the sign-off's timing is the flat timing of the block.
The whole sign-off runs leave out the kit's extra DRC rules, for the reason
given in signoff/lyrebird.toml (signoff's release bar for blocks over 10,000
cells). On n2's GDS a run of them alone (`signoff run` of a copy of the
configuration with `extra_rules = true`, `--only drc -j 4`) passed: 862
rules, 0 markers, 7,566 s (runs/eco-7.rst).
On eco-n2c's GDS the same run (a copy of signoff/lyrebird_eco.toml, `-j 4`)
passed too: 862 rules, 0 markers, 6,031 s.

Release 1.0 is tagged v1.0 (commit a3f2dff) and holds the RTL before the
time base repair; its figures are in runs/release-3.rst. Every run is listed
in runs/runs.csv, with its record in runs/. No ECO or metal-change script
outside the build is kept for an earlier layout: every script in eco/ and
flow/ builds the delivered layouts.

## Status

Closed:

- The time base repair (c0a716c) with its bench cases (runs/timebase-1.rst).
- The base revision signed off on run n2 (SIGNOFF PASS, runs/base-n2.rst),
  with its scan shift, TopMetal2 and clock report checks passing on the
  same database, and its hand-off views written and checked.
- The clk_core tree of the specification (flow/clock_tree.tcl), with a copy
  of a clock gate at each further tile of its registers, balanced on global
  routes and again on the extracted layout. On n2 it meets every goal of
  the specification's clock table: skew 0.151 ns, insertion 3.093 to 3.243
  ns, A_CLK within -0.015 to +0.038 ns of its capture flops' mean.
- The clock report judges each clk_core goal at its corner in both
  revisions and fails `make signoff` on a miss that signoff/pending does
  not name with its figure, under a key `clock_goal_NAME`; it failed on
  run n1's layout (runs/base-n2.rst).
- The lost-track ECO on n2's base, closed (eco-n2c, runs/eco-7.rst): the
  plan with the clock gate copies (26b0ef5), the edit with its simulation
  against the patched netlist and the proof of each touched register, the
  routing of the changed nets with 0 faults, and the closure, which took
  setup from -0.683 ns to +0.035 ns before its routing and split the reset
  mux `_369478_` under its capacitance limit. On it sign-off passes every
  group but setup; the frozen base is kept, every clk_core goal is met, and
  the comparison, scan shift and hand-off views pass.
- Specification with floorplan, clocking and power, interface, integration
  notes, design review, reference model and test cases, and the synthesized
  cells by unit (`make unit-cells`).
- Full-size RTL of every unit. The bench passes against the golden trace,
  and coverage and mutants meet their bars.
- The outline of RTL freeze, fixed as coordinates in flow/config.mk and held
  by the floorplan check of CI.
- Timing-driven placement, repair after global routing, and global-route
  derating that routes the timing-driven placement without overflow
  (runs/place-4.rst).
- The closure of setup, hold, slew and capacitance on the routed layout
  (flow/closure.tcl, `make closure`), which takes out buffer chains on
  failing paths where hold has room and then resizes.
- The project's own checks, each seen to fail on bad inputs: four-state
  simulation (in CI), scan shift simulation, clock report, TopMetal2 check,
  hand-off view check, the ECO cell count (`make eco-cells`) and the ECO's
  proof of each touched register (eco/cone_check.py).
- The lost-track revision's RTL, model and bench as a patch (eco/), with its
  own sign-off configuration. Its bench runs in CI.
- `make compare`, the cycle-exact comparison, and `make handoff`, which
  writes and checks GDS, LEF, Liberty at three corners, netlists, SPEF and
  SDC for both revisions.

Open:

- The lost-track revision is not signed off. On eco-n2c (runs/eco-7.rst)
  setup misses by 0.060 ns on 11 endpoints at slow (signoff/pending): the
  closure resizes at a margin of 0.03 ns before its changed nets are
  routed, and their routing cost 0.095 ns. The own cell count reads 401 of
  400: the closure's budget kept no cell for the two antenna diodes of its
  own routing, and one of its two splits (`fanout63846`) answered a fanout
  that counted four diodes as loads, which sign-off does not count.
  e32f7c8 leaves diodes out of the closure's fanout, keeps 2 cells of the
  goal for the routing's diodes and resizes at a margin of 0.12 ns. A
  trial of it on eco-n2c's layout, outside the make flow (runs/eco-7.rst),
  read +0.103 ns before routing with no cell added, kept the count at 397,
  and passed every sign-off group but setup, which its routing took to
  -0.036 ns on 5 endpoints of a base path, and record, which has no row
  for the copy of the configuration that judged it. `make eco-closure` has not run
  it. The closure judges setup only before its routing; a resize-only pass
  on the routed layout is not written.
- eco-n2c's last two routing stages ran by their make recipes' commands
  outside the stage runner, after a736e7c and 1c2c50d had mended the
  diodes' names (runs/eco-7.rst); `make eco-closure` at 1c2c50d or later
  reruns them, and the base closure's routing before them, since
  flow/eco_route.tcl is among its inputs.
- No `make signoff` run has covered n2: it was built with the flow's make
  targets and judged with `signoff run` and the own checks' make targets in
  the clone that built it (runs/base-n2.rst).
- `make signoff` runs the TopMetal2 check on the base revision only; on
  eco-n2c it ran with the command of its make recipe (no shape).
- The placement kept from n1 puts two of the reduce stage's registers at
  x = 34 um, 4.2 mm from their data; the gate copies serve them, but the
  placement has not been run again.
- The repair before routing leaves chains of single-load buf_1 that serve
  neither hold nor a long wire; the closure takes out only those on failing
  paths, and which resizer move makes them is not known. The resizer's own
  buffer removal crashes on n2's database.
- The closure's count of removed cells includes the filler it takes out.
- The ECO plan takes a patched net that is constant over its samples as a
  constant without proof. eco/cone_check.py in `make eco-edit` catches a
  wrong one.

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
(`make closure`), runs the scan shift simulation, the clock report (func at
slow, typical and fast, scan_shift at slow and fast, with the clk_core goals
judged in func), the TopMetal2 check and the four-state simulation, then
`signoff run` on the final database; then the lost-track revision's layout
and its closure, its cell count, its scan shift simulation, its clock
report, its `signoff run` (signoff/lyrebird_eco.toml) and the cycle-exact
comparison. It fails if any of them fails. Each flow stage reruns only when
the content of its inputs changed, so a clean checkout whose build/ is linked
to a cache folder of an earlier build keeps the stages that still hold. Both
sign-off runs write their main figures to runs/signoff.csv, which the record
check of a run without `--record` compares with; it is committed after a run
that moves them. The release run is `make signoff NUM_CORES=8
SIGNOFF_CORES=4`. At four jobs a whole sign-off run took 65.5 minutes on h4,
with the machine under 24.1 GB in all beside an ECO routing step
(runs/signoff-2.rst); the lost-track closure alone took 2.6 hours on
eco-h4b, nine routing rounds (runs/eco-4.rst).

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
On the base, chains of single-load buffers on the paths that fail setup come
out first where hold has room for it (flow/closure_buffers.tcl).
The ECO's closure moves no base cell, so that the base placement stays
frozen: a base cell other than a register may change master only where the
new one fits on the spot, and new buffers serve the fanout and capacitance
limits and base drivers that have no room to grow: up to 10, and no more
than the cell goal leaves after the cells that the layout added
(ECO_CLOSURE_DIODES of them kept for antenna diodes, 0 by default). Every signal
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
