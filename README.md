# Lyrebird-PT

Lyrebird-PT is the pupil tracker of an event-sensor eye-tracking chip. It takes
address events from the 256x256 readout over an asynchronous FIFO, keeps ON and
OFF time surfaces of the binned 128x128 grid in 16 IHP SG13G2 SRAM macros,
passes events with local support that lie near the predicted pupil ellipse to
a five-lane recursive least-squares fit of the ellipse's conic, and streams six
32-bit words per update. It is one flat block at 120 MHz, implemented with
OpenROAD-flow-scripts and judged by the `signoff` command.

![Routed block](doc/layout.png)

The picture is the routed block of run r1 (`make picture` on the final
database, filler cells left out): the 16 SRAM macros in four rows, the ON and
OFF slices in the channels between them, the ingress at the west end of the
north channel (purple), and the east block with the contour gate (orange),
the ring node (cyan) and the packetizer (pink). Grey dots are cells without a
unit name: the combinational cells that flat synthesis numbers, among them
most of the RLS engine's, and the repair and clock buffers.

## Status

The design is **not signed off**. It misses the core clock, and the items
that fail are listed in signoff/pending with their figures. The last whole
sign-off is that of run r1; the RTL and the flow have changed since, and no
run of the present RTL has been routed yet.

- **r1**, `make signoff` from a clean checkout of commit 814684c, the frozen
  RTL, with its sign-off step at dc7439b (runs/release-1.rst). Every
  sign-off check but drc printed its result; drc and the checks after it
  were still running when that session ended, so r1 has no verdict line and
  runs/signoff.csv is not yet committed.
- **t1**, timing-driven global placement against the stock placement on the
  RTL of e2ad826 (runs/place-4.rst).
- **a** and **b**, `make cts` from clean clones of a8efe6a (the RLS engine's
  control copies and datapath without reset) and of a3b08b9 (the other
  units' changes on top), runs/place-5.rst, and **c**, `make final` from a
  clean clone of b589331 with the time surface's change, of which the
  figures up to the tree are recorded there.
- **k1**, the clock-tree stage on r1's placed database with the stock
  builder and with flow/clock_tree.tcl (runs/cts-1.rst).
- **e8** and **e9**, the repair after routing in a new router session on
  r1's routed database (runs/eco-1.rst). Both were stopped in the router.

| target | goal | measured | run |
|---|---|---|---|
| core clock, setup | 8.333 ns at slow, 5 % OCV | r1 routed: WNS -6.10 ns, TNS -5,992 ns, 2,941 endpoints; -0.12 ns at typical. Present RTL after the stock tree and its repair: -0.07 ns, TNS -0.71 ns, 37 endpoints (placement parasitics) | sign-off of r1; run c |
| placed clk_core WNS | at least -0.42 ns after the tree and its repair | c: -0.07 ns (37 endpoints); a: -0.35 ns; b: -0.59 ns; r1: -2.57 ns | runs c, a, b, r1 |
| hold, both modes | no miss at slow, typical, fast | r1: -0.37 ns at slow, -0.21 ns typical, -0.16 ns fast, the same in scan_shift | sign-off of r1 |
| reset recovery | no miss | r1: -1.34 ns into the RLS engine. a: +2.61 ns after the tree (placement parasitics) | sign-off of r1; run a |
| event interval | at most 2.0 cycles | 2.0 | bench workload, `make ci` at 164cea9 |
| update interval | at most 24.0 cycles | 24.0 | bench workload, `make ci` at 164cea9 |
| size | at most 184,000 cells; plan 31,000 | 96,301 logic cells, 8,492 flops (r1: 91,333) | synthesis in `make ci` at 164cea9; sign-off of r1 |
| outline | 3.5 to 1, 52 % at freeze; die at most 7,030,579 um2 | core 4,880.16 x 1,391.04 um fixed in flow/config.mk, die 7,030,578.6 um2, 53.05 % at the start | runs/freeze.rst; `make ci` at 164cea9 |
| bench, coverage | every run passes; 90 % | 12 of 12 runs and the golden trace; 96.0 % of lines, 91.2 % of branches | `make ci` at 164cea9 |
| mutants | 85 % of 30, 70 % of 20 | 29 of 30, 17 of 20 | `make ci` at 164cea9 |
| gate-level simulation | every run from four starts | 24 of 24 on both netlists | sign-off of r1 |
| equivalence, RTL match, structure, crossings | clean | pass | sign-off of r1 |
| placement, macros, grid, routing, antenna | clean | pass; 0 router violations, 0 antenna nets | sign-off of r1 |
| slew, capacitance | Liberty limits | r1: 1,029 pins over slew, 322 over capacitance at slow (no repair after the tree or after global routing in r1) | sign-off of r1 |
| clock edges | 150 ps at the registers | r1: 4 of 7,703 pins over at typical (worst 490 ps). k1: 30 ps worst at typical (placement parasitics) | sign-off of r1; run k1 |
| clk_core skew | at most 0.30 ns at slow | r1: 1.05 ns. k1: 0.22 ns (placement parasitics) | clock report of r1; run k1 |
| power | reported | 102 mW on the workload | sign-off of r1 |
| IR drop | 3 % per rail | 0.15 % VDD, 0.15 % VSS | sign-off of r1 |
| DRC | clean | p3: 0 violations (SRAMs as black boxes); r1 not finished | drc of p3 |
| LVS | clean | pass | sign-off of r1 |
| TopMetal2 | nothing drawn | no shape | `make topmetal2` in r1 |
| scan shift, four-state | pass | scan shift: r1 pass; four-state: pass | r1; `make ci` at 164cea9 |
| hand-off views | every view, checked | all views of r1's database; Liberty within 0.37 ps of flat timing on 190 arcs a corner | `make do-handoff` on r1 (doc/integration.rst) |
| lost-track revision | bench, coverage, mutants; then SIGNOFF PASS | patch applies, 12 runs pass, coverage 98.7 % of lines, 96.9 % of branches; no layout yet | `make ci` at 164cea9 |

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
  simulation, clock report, TopMetal2 check, hand-off view check and the ECO
  cell count (`make eco-cells`), all seen to fail on bad inputs.
- `make handoff`: GDS, LEF, Liberty at three corners, netlists, SPEF and SDC.
- The lost-track revision's RTL, model and bench as a patch (eco/), with its
  sign-off configuration; its bench runs in CI.

Open:

- Timing. No run of the present RTL is routed. After the stock tree and its
  repair it reads -0.07 ns with placement parasitics (run c), which meets the
  placed bound; global routing, detailed routing with the repair after it,
  and sign-off are still to run, with the new clk_core tree as well.
- The repair after routing. A new router session cannot take up the routed
  database (runs e8 and e9: 269,000 violations at 30 % of the first pass),
  so the repair now runs in the routing session as its POST_DETAIL_ROUTE
  hook (flow/eco.tcl). No whole route has run with it yet.
- Hold, slew and capacitance after routing, in both modes at every corner:
  last measured in r1, before the repairs came back.
- Clocks. flow/clock_tree.tcl builds the planned clk_core trunk and balances
  the SRAM clocks (run k1 on r1's placement: skew 1.05 to 0.22 ns at slow,
  A_CLK within 0.014 ns of its capture flops), but no routed run has used it
  yet; r1, with the stock tree, has 1.05 ns of skew. The clock report now
  reads the final layout's SPEF.
- r1's sign-off has no verdict line (its drc did not finish), so
  runs/signoff.csv is not committed and the record check has nothing to
  compare.
- The lost-track revision's layout: the script that adds its cells to the
  routed base database, the 400-cell count on its result, its views and its
  sign-off.
- The cycle-exact comparison of the routed netlists. `make compare` matches
  the golden stream on the frozen RTL and on the placed and post-tree
  netlists of run c, and the lost-track RTL leaves it where it must (word
  26,077, after 63 rejections). Neither routed database exists yet, so the
  target fails.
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

This takes the flow to the GDS (`make final`), runs the scan shift simulation,
the clock report at both corners in both modes, the TopMetal2 check and the
four-state simulation, then `signoff run` on the final database, and fails if
any of them fails. Each flow stage reruns only when the content of its inputs
changed. The sign-off run writes its main figures to runs/signoff.csv, which
the record check of the next run compares with; it is committed after a run
that moves them.

    make handoff

This builds the final database and writes its views into build/handoff/base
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

    make compare

This runs the workload on the frozen RTL, the base netlist, the lost-track
RTL and the lost-track netlist, compares their result streams cycle by cycle
with the golden trace and with each other, and writes
build/compare/report.txt (Lyrebird-PT verification, section Cycle-exact
comparison). It fails where a stream differs that must not, and on a missing
database.

Figures in this README come from the runs named in the table; the commit of
this README is the one that last changed it.
