# Lyrebird-PT

Lyrebird-PT is the pupil tracker of an event-sensor eye-tracking chip. It takes
address events from the 256x256 readout over an asynchronous FIFO, keeps ON and
OFF time surfaces of the binned 128x128 grid in 16 IHP SG13G2 SRAM macros,
passes events with local support that lie near the predicted pupil ellipse to
a five-lane recursive least-squares fit of the ellipse's conic, and streams six
32-bit words per update. It is one flat block at 120 MHz, implemented with
OpenROAD-flow-scripts and judged by the `signoff` command.

![Routed block](doc/layout.png)

The picture is the routed block of run n1, the base revision's sign-off
layout of the repaired RTL (`make picture` on its final database, filler
cells left out): the 16 SRAM macros in four rows, the ON and OFF slices in
the channels between them, the ingress at the west end of the north channel
(purple), and the east block with the RLS engine, the contour gate
(orange), the ring node (cyan) and the packetizer. Grey dots are cells
without a unit name: the combinational cells that flat synthesis numbers,
among them most of the RLS engine's, and the repair and clock buffers.

## Time base repair

Since commit c0a716c the RTL holds the time base's steps while the newest
event lies behind `now`, allows events up to 2,048 us behind `now`, and lets
the aging scrub rewrite cells at and to an age of 18,432 us, where `now` also
starts after the clear sweep (specification, sections Event ingress and Aging
scrub; design review row S8). The bench's first_pass, behind and drift runs
cover it and fail on the earlier RTL (runs/timebase-1.rst). The change is in
the ingress and the time surface, which both revisions carry, so both are laid
out again.

The base revision of the repaired RTL is signed off on its new layout, run n1
(runs/base-n1.rst): the flow from synthesis at c0a716c, and `signoff run
signoff/lyrebird.toml -j 6 --record` at 272973e, whose flow inputs are the
same. The lost-track revision of the repaired RTL is laid out on n1 by the
ECO of b4759c2, layout eco-n1a (runs/eco-5.rst): `make eco-closure`, and
`signoff run signoff/lyrebird_eco.toml -j 8 --record` with the tree at
b4759c2 (04:17 run). It is not signed off: SIGNOFF OPEN, setup at slow
misses by 0.093 ns on 17 endpoints, on the pending list. runs/signoff.csv
holds both runs' figures.

| target | goal | base revision (n1) | lost-track revision (eco-n1a) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 groups pass | SIGNOFF OPEN: 29 groups pass, slack open (pending) |
| core clock, setup | 8.333 ns at slow, 5 % OCV | +0.042 ns; typical +2.227 ns, fast +3.145 ns | -0.093 ns on 17 of 19,358 endpoints (TNS -0.958 ns), a base path of the frame table that the edit loaded; typical +2.229 ns, fast +3.147 ns |
| hold, both modes | no miss at slow, typical, fast | func +0.081 / +0.063 / +0.042 ns, scan_shift +0.081 / +0.063 / +0.044 ns | func +0.080 / +0.062 / +0.042 ns, scan_shift +0.080 / +0.062 / +0.044 ns |
| cells added or moved | at most 400, by an own count | none (the frozen base) | 386 added, none moved (`make eco-cells`; 6 antenna diodes); signoff's eco_cells_changed 380 |
| frozen base | kept | - | frozen 7 of 7; no base cell moved; 131,890 of 131,890 unchanged nets identical |
| event and update intervals | at most 2.0 and 24.0 cycles | 2.0 and 24.0 | 2.0 and 24.0 |
| size | at most 184,000 cells | 97,550 cells | 97,770 cells |
| bench, coverage, mutants, gate-level simulation | pass | pass, 17 bench items with the three time base cases | pass; 98.7 % of lines, 96.9 % of branches |
| equivalence, RTL match, structure, crossings | clean | pass | pass |
| slew, capacitance, fanout | Liberty limits | no miss (worst slew 0.457 of 0.595 ns, capacitance 56.9 of 64 fF at slow) | no miss; the reset mux `_369478_`, which the edit gives the six new counter registers' resets, at 297.9 of 300 fF |
| power | reported | 102.12 mW on the workload (typical) | 102.34 mW |
| IR drop | 3 % per rail | 0.124 % | 0.124 % |
| DRC, LVS | clean | 0 markers of the kit's 590 main rules, LVS pass; the extra rules, run apart: 0 markers of 862 | the same |
| four-state, scan shift, TopMetal2 | pass | pass | scan shift pass (190 s), TopMetal2 pass |
| cycle-exact comparison | the stream against the golden trace | n1's netlist equals the golden stream, 28,560 words, cycle for cycle | the lost-track RTL first differs at word 26,077, as its model does; eco-n1a's netlist equals that RTL in all 28,638 words (4 of 4 pass) |
| hand-off views | every view, checked, both revisions | all of n1's; Liberty within 0.43 ps of flat timing on 190 arcs a corner | all of eco-n1a's; the same differences; LEF byte for byte n1's |
| clk_core skew | at most 0.30 ns at slow | 0.785 ns, and A_CLK up to 0.130 ns after the midpoint of its capture flops against 0.05: missed, pending rows | 0.780 ns, A_CLK the same: missed as on n1 |

The extra DRC rules ran as `signoff run --only drc` of configuration copies
with `extra_rules = true` (runs/eco-5.rst); the whole runs leave them out as
before. The hand-off views of both are from `make handoff NUM_CORES=4` at
5463b1c (runs/eco-5.rst; integration notes, section Views). The clock skew's cause is read: the reduce stage's registers lie far
east of where their gated branch turns back (signoff/pending, clock_spine).

The table below is release 1.0's, whose RTL is the one before the repair.
Its lost-track revision is the best that has been laid out and judged.

## Targets of both revisions

Release 1.0 is commit a3f2dff (tag v1.0). Its build
inputs are those of 4b9e8c8, and it differs from 50c2e2d only in README.md,
runs/ and doc/. The base revision is signed off; the lost-track revision is
not: it misses setup at slow and the own cell count (release run 3; the
pending list now holds the repaired RTL's rows, with these as earlier
attempts). Unless a row names another run, the
figures come from release run 3 (runs/release-3.rst): `make signoff
NUM_CORES=8 SIGNOFF_CORES=4` from a clean clone of 4b9e8c8, which judged the
base revision's layout h4 and the lost-track revision's layout eco-h4b.

| target | goal | base revision (h4) | lost-track revision (eco-h4b) | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS, 29 groups pass | not signed off: SIGNOFF OPEN, 30 groups pass and slack is open on the pending list. In release run 3 itself SIGNOFF FAIL, on a pending row that the goal's pass (397 of 400) had left with nothing to hold; 50c2e2d removes it | whole run at 50c2e2d; release run 3 |
| core clock, setup | 8.333 ns at slow, 5 % OCV | +0.0497 ns; typical +2.499 ns, fast +3.304 ns | -0.219 ns on 46 of 19,329 endpoints (TNS -2.25 ns); typical +2.497 ns, fast +3.303 ns. eco-h4 (9 closure buffers, 405 cells): -0.166 ns on 14 | release run 3; eco-h4: release run 2 at 98045e7 |
| hold, both modes | no miss at slow, typical, fast | func +0.105 / +0.061 / +0.031 ns, scan_shift +0.207 / +0.113 / +0.055 ns | func +0.105 / +0.061 / +0.031 ns, scan_shift +0.208 / +0.115 / +0.055 ns | release run 3 |
| reset recovery | no miss | +2.659 ns at slow | +2.768 ns at slow | release run 3 |
| cells added or moved | at most 400, by an own count | none (the frozen base) | 404 added, none moved, by `make eco-cells`: missed, 7 of them antenna diodes; signoff's eco_cells_changed, which leaves the diodes out, 397 | release run 3 |
| frozen macros, clock tree, placement | kept | the frozen base | frozen 7 of 7; no base cell moved; 127,872 of 127,872 unchanged nets identical | release run 3; `make eco-closure` (runs/eco-4.rst) |
| event and update intervals | at most 2.0 and 24.0 cycles | 2.0 and 24.0 | 2.0 and 24.0 | release run 3 (bench) |
| size | at most 184,000 cells; plan 31,000 | 96,301 logic cells, 8,492 registers | 97,115 logic cells, 8,499 registers | release run 3 |
| outline | 3.5 to 1, 52 % at freeze; die at most 7,030,579 um2 | core 4,880.16 x 1,391.04 um fixed in flow/config.mk, die 7,030,578.6 um2 | the same | runs/freeze.rst; release run 3 |
| bench, coverage | every run passes; 90 % | 12 of 12 runs and the golden trace; 96.0 % of lines, 91.2 % of branches | the runs with the lost-track cases pass; 98.7 % of lines, 96.9 % of branches | release run 3 |
| mutants | 85 % of 30, 70 % of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | release run 3 |
| gate-level simulation | every run from four starts | 24 of 24 on both netlists | 24 of 24, with the lost-track cases | release run 3 |
| equivalence, RTL match, structure, crossings | clean | pass (rtl: 54 of 30,073 compare points on 20,000 random cycles, the rest proved) | pass (rtl: 54 of 30,094 the same way) | release run 3 |
| placement, macros, grid, routing, antenna | clean | pass | pass | release run 3 |
| slew, capacitance, fanout | Liberty limits | no miss (worst slew 0.411 of 0.595 ns, capacitance 53.5 of 64 fF at slow) | no miss, the same worst pins | release run 3 |
| clock edges | 150 ps at the registers | every clocks item passes | every clocks item passes | release run 3 |
| clk_core skew | at most 0.30 ns at slow | 0.354 ns (3.072 to 3.426 ns); A_CLK from 0.014 ns before to 0.081 ns after the midpoint of its capture flops (goal 0.05): missed, pending rows | 0.354 ns over 7,460 registers (3.072 to 3.426 ns); A_CLK from 0.014 ns before to 0.082 ns after: missed as on h4 | clock report in release run 3 (slow, final SPEF); eco-h4b: the recipe's commands by hand at 50c2e2d |
| power | reported | 97.02 mW on the workload (typical) | 97.19 mW | release run 3 |
| IR drop | 3 % per rail | 0.118 % (1.41 mV, static, feed points of signoff/power_sources.toml) | 0.118 % (1.41 mV) | release run 3 |
| DRC | clean | 0 markers of the kit's 590 main rules (extra rules left out; SRAMs as black boxes, density not checked) | the same | release run 3 |
| LVS | clean | pass (SRAMs as black boxes) | pass | release run 3 |
| TopMetal2 | nothing drawn | no shape | no shape | release run 3; eco-h4b: by hand at 50c2e2d |
| scan shift, four-state | pass | scan shift pass (8 chains, 55 s); four-state pass | scan shift pass (chain 3 with the 7 new flops, 230 s) | release run 3 |
| cycle-exact comparison | the stream, cycle by cycle, against the golden trace | the frozen RTL and h4's netlist equal the golden stream, 28,560 words, cycle for cycle | the lost-track RTL first differs at word 26,077, the update after a run of 63 rejections, as its model does; eco-h4b's netlist equals that RTL in all 28,638 words | release run 3 |
| hand-off views | every view, checked, both revisions | all of h4's; Liberty within 0.67 ps of flat timing on 190 arcs a corner | all of eco-h4b's; Liberty within 0.67 ps; LEF byte for byte h4's | `make do-handoff` on h4 at eff7042 and on eco-h4b at 4b9e8c8 (doc/integration.rst) |

The block is flat, so the sign-off's timing is the flat timing of the block.
The kit's extra DRC rules have run only on gc (0 markers), whose netlist is
h4's.

## Status

- **eco-n1a and eco-n1b** (runs/eco-5.rst): the lost-track revision of the
  repaired RTL on n1's base. eco-n1a (`make eco-closure` at b4759c2, 02:52
  to 04:01): 386 cells, closure -0.129 ns before routing; SIGNOFF OPEN
  (setup -0.093 ns, the rest of 29 groups pass); scan shift, compare (4 of
  4), TopMetal2 and the clock report's own checks pass; the kit's extra DRC
  rules leave 0 markers of 862. eco-n1b shielded the counter's copies on
  one tight base net: setup -0.071 ns, but a capacitance miss at the reset
  mux (300.9 of 300 fF) fails its electrical group, so the tree keeps
  eco-n1a's edit. The extra rules on n1: 0 markers of 862.
- **run n1** (runs/base-n1.rst): the repaired time base from synthesis in a
  clean clone, 20:51 to 23:56 at 8 and then 10 threads; the closure resized
  17 cells and routed 35 nets. Base SIGNOFF PASS (29 groups) at 272973e;
  four-state, scan shift and TopMetal2 pass; the clock report misses its
  goals (0.785 ns). The lost-track plan on it stopped in lane 3 until
  b4759c2.
- **release run 3** (runs/release-3.rst): `make signoff NUM_CORES=8
  SIGNOFF_CORES=4` from a clean clone of 4b9e8c8, 00:33 to 03:18, every
  base stage kept. Base: SIGNOFF PASS, and four-state, scan shift, clock
  report and TopMetal2 pass. Lost-track revision (eco-h4b): its cell count
  fails (404 against 400), its scan shift simulation passes, and its
  sign-off gives SIGNOFF FAIL on goals, because the pending row written for
  eco-h4's count had nothing left to hold (the goal itself passes at 397),
  with setup open; the other 28 groups pass. The cycle-exact comparison on
  h4 and eco-h4b passes 4 of 4. The run ended with 10 steps passed and 2
  failed (the lost-track cell count and the lost-track sign-off).
- **whole lost-track run at 50c2e2d** (runs/release-3.rst): `signoff run
  signoff/lyrebird_eco.toml -j 4` on eco-h4b in a clean clone of 50c2e2d,
  whose pending list drops the row of eco_cells_changed: SIGNOFF OPEN, every
  group but slack passes, and the record check finds the figures of
  runs/signoff.csv from release run 3.
- **eco-h4b** (runs/eco-4.rst): the lost-track closure with the 4 buffers
  that the goal leaves after the layout's 396 cells (`make eco-closure` at
  4b9e8c8, 23:17 to 01:52): -0.2115 ns before routing, routed in nine rounds
  with 0 faults, 98 held nets released and 4 antenna diodes; every other net
  identical. Its hand-off views are written and checked.
- **release run 2** (runs/release-2.rst, at 98045e7): the base SIGNOFF PASS
  with the same figures; the lost-track revision as eco-h4 (9 closure
  buffers): 405 cells by `make eco-cells`, 402 by signoff, setup -0.166 ns
  on 14 endpoints; compare 4 of 4.
- **h4 whole** (runs/signoff-2.rst): the release build closed again with
  `make closure` at f11539c, its netlist byte for byte gc's, and its first
  whole sign-off run (SIGNOFF PASS, 29 groups, 65.5 minutes at four jobs).
  The kit's extra DRC rules are left out (signoff/lyrebird.toml gives the
  reason, signoff's release bar for blocks over 10,000 cells).
- **gc whole** (runs/signoff-1.rst): the first whole run that ended, with
  the extra rules (drc 0 violations in 12,132 s); its rtl check gave no
  answer in that run and passed alone and in every later run.
- **eco-h3** (runs/eco-3.rst, runs/eco-4.rst): the lost-track revision on
  gc's base, 399 cells, setup -0.256 ns; its drc has no verdict.
- The earlier runs (gc, h3, eco-g, eco-h, f, g, k2, k3, eco-f2, d, e, t1, a,
  b, c, k1, e8, e9, i1, r1) are recorded in runs/ and runs/runs.csv.

Coverage reads 95.5 % of lines in every run of the committed RTL since commit
541bc3d, which wrote the seed table as a case statement; the 99.0 % once
given for p3 came from a working tree before it (doc/verification.rst).

Closed:

- The time base repair (c0a716c) with its bench cases, and the base
  revision of the repaired RTL signed off on run n1 (SIGNOFF PASS at
  272973e, runs/base-n1.rst); the kit's extra DRC rules on n1 (0 markers of
  862, runs/eco-5.rst).
- The lost-track revision of the repaired RTL laid out on n1 (eco-n1a,
  runs/eco-5.rst): the plan names lane 3's inputs by bit position
  (b4759c2); own cell count 386 of 400 (met); frozen base, scan shift,
  TopMetal2, cycle-exact comparison (4 of 4) and the extra DRC rules pass.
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
- The clk_core tree of the specification in the flow (flow/clock_tree.tcl).
- Setup, hold, slew and capacitance after routing on the base: the closure
  on the routed layout (flow/closure.tcl, `make closure`).
- The base revision's sign-off: `make signoff` from clean checkouts of
  98045e7 (release run 2) and 4b9e8c8 (release run 3) gives SIGNOFF PASS for
  signoff/lyrebird.toml on h4, and the base's own checks pass in both.
  runs/signoff.csv is committed from release run 3.
- The lost-track revision's RTL, model and bench as a patch (eco/), with its
  sign-off configuration; its bench runs in CI.
- The lost-track revision's functional ECO as make targets on the base's
  final database: plan and edit (eco/lost_track_plan.py,
  eco/lost_track_edit.tcl), proof of each touched register, repair, routing
  of the changed nets with every other wire held (`make eco-layout`), and
  the closure within the cells that the goal leaves (`make eco-closure`,
  b81e73a). On eco-h4b the frozen check passes, no base cell moves, and
  every group of signoff but setup passes.
- signoff's cell goal on the lost-track revision: eco_cells_changed 397 of
  400 on eco-h4b (release run 3).
- `make compare`, the cycle-exact comparison; `make handoff`, with GDS, LEF,
  Liberty at three corners, netlists, SPEF and SDC for both revisions, the
  views of h4 and eco-h4b written and checked.

Open:

- The lost-track revision of the repaired RTL is not signed off: setup at
  slow misses by 0.093 ns on 17 endpoints on eco-n1a (SIGNOFF OPEN), on a
  base path of the frame table where the edit hung three pins of the
  reject counter's copies on a base buf_1. Shielding them (eco-n1b) took
  the miss to -0.071 ns but put the reset mux `_369478_` over its
  capacitance limit (300.9 of 300 fF; 297.9 on eco-n1a), which fails
  sign-off; a split of that reset net is the next step, with the shield
  (signoff/pending, with the attempts on this RTL and on the one before).
- clk_core skew on n1: 0.785 ns against 0.30 (h4: 0.354 ns), and A_CLK up
  to 0.130 ns after the midpoint of its capture flops: the reduce stage's
  registers lie east of where their gated branch turns back, 0.28 to 0.60
  ns after the mean (signoff/pending, clock_spine). The fix changes the
  base layout and so waits for the next layout of both revisions.
- On the RTL before the repair (release 1.0), the lost-track revision
  misses setup at slow: -0.219 ns on 46 endpoints on eco-h4b, the layout within signoff's cell goal; eco-h4 reached -0.166
  ns with 5 cells over it, eco-h3 -0.256 ns on gc's base. The scaling muxes
  sit on base paths with about 0.13 ns to spare, the base cells there have
  no room to grow in place, and the plan's 396 cells leave the closure 4
  (signoff/pending, three attempts).
- The own cell count on the RTL before the repair: 404 against 400 on
  eco-h4b (release 1.0), since the closure's routing placed 4 antenna
  diodes and the limit kept no room for them; eco-n1a meets it (386).
- clk_core skew on h4 (release 1.0): 0.354 ns against 0.30 ns, and A_CLK up
  to 0.081 ns after the midpoint of its capture flops against 0.05 ns
  (h4's clock report at slow on the final SPEF). The tree of c0185b0 is
  balanced on global routes, which still miss the routed arrivals of the
  long trunk wires; the balance on the extracted layout (5b8ddec, run k3:
  0.161 ns in a session of its own) has not been routed and is off in
  flow/config.mk. The A_CLK figures take the midpoint of the capture flops'
  arrivals, where the specification's goal names their mean.
- The kit's extra DRC rules have not run on h4 or eco-h4b (gc: 0 markers);
  on n1 and eco-n1a they ran apart from the whole runs (0 markers).
- `make signoff` runs the clock report and the TopMetal2 check on the base
  revision only; on eco-h4b (at 50c2e2d) and eco-n1a (at 5463b1c) they ran
  by hand, with the commands of their make recipes (both pass; the clock
  report's goals miss as on the base).
- eco-h3's chain list was written by the edit before its fix (ef8c105); its
  scan shift simulation read a list that a one-off script (not committed)
  wrote. eco-h4's and eco-h4b's edit ran with the fix.
- The ECO plan takes a patched net that is constant over its samples as a
  constant without proof; eco/cone_check.py in `make eco-edit` catches a
  wrong one, as it did once.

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
