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
that fail are listed in signoff/pending with their figures. Three runs stand
behind the figures below:

- **r1**, `make signoff` from a clean checkout of commit 814684c, the frozen
  RTL, with its sign-off step at dc7439b (runs/release-1.rst). At hand-off its
  flow, its own checks and every sign-off check but drc had printed their
  results; drc and the project checks that follow it (levels, goals, faults,
  record) were still running, so its verdict line and runs/signoff.csv were
  not yet written. slack, electrical and clocks read OPEN, since the pending
  list names them.
- **p3**, the earlier routed run, synthesized from the working tree just
  before the freeze commit (207 logic cells fewer), taken through a whole
  `signoff run` with the configuration of commit 42fe69f ("sign-off of p3",
  runs/route-3.rst). Its drc check, run again on its own, has since finished
  with 0 violations (10,803 s).
- **p3-eco**, the repair stage after routing (`make eco`, flow/eco.tcl) run
  on p3's routed database (run e5, runs/eco-1.rst). Its figures are the
  stage's own extraction with the sign-off corners' RC scaling, not a
  sign-off run. The stage has not yet routed its result: run e5 stopped in
  the router (runs/eco-1.rst).

| target | goal | measured | run |
|---|---|---|---|
| core clock, setup | 8.333 ns at slow, 5 % OCV | r1: WNS -6.10 ns, TNS -5,992 ns, 2,941 endpoints; -0.12 ns at typical. p3-eco before its reroute: -2.22 ns, TNS -2,642 ns | sign-off of r1; run e5 |
| hold, both modes | no miss at slow, typical, fast | r1: -0.37 ns at slow (98 endpoints), -0.21 ns typical, -0.16 ns fast, the same in scan_shift. p3-eco before its reroute: +0.08 ns slow, +0.05 ns fast | sign-off of r1; run e5 |
| reset recovery | no miss | r1: -1.34 ns, core reset synchronizer to the RLS engine, 190 endpoints | sign-off of r1 |
| placed clk_core WNS | at least -0.42 ns | r1: -9.26 ns placed (ideal clocks, before repair), -2.57 ns after the tree and its repair | runs/release-1.rst |
| event interval | at most 2.0 cycles | 2.0 | sign-off of r1, bench workload |
| update interval | at most 24.0 cycles | 24.0 | sign-off of r1, bench workload |
| size | at most 93,000 cells (1.5 x the locked 62,000); plan 31,000 | 91,333 logic cells | sign-off of r1, size |
| outline | 3.5 to 1, 52 % at start | core 4,880.16 x 1,391.04 um (3.51 to 1), die 7,030,579 um2 | runs/freeze.rst (r1) |
| bench, coverage | every run passes; 90 % | 12 of 12 runs; 95.5 % of lines, 90.7 % of branches | `make ci` at f870737 |
| mutants | 85 % of 30, 70 % of 20 | 28 of 30, 16 of 20 | `make ci` at f870737; sign-off of r1 |
| gate-level simulation | every run from four starts | 24 of 24 on both netlists | sign-off of r1 |
| equivalence, RTL match, structure, crossings | clean | pass | sign-off of r1 |
| placement, macros, grid, routing, antenna | clean | pass; 0 router violations, 0 antenna nets | sign-off of r1 |
| slew, capacitance | Liberty limits | r1: 1,029 pins over slew (worst 9.95 ns), 322 over capacitance at slow. p3-eco before its reroute: 0 and 0 | sign-off of r1; run e5 |
| clock edges | 150 ps at the registers | r1: 4 of 7,703 pins over at typical (worst 490 ps) | sign-off of r1 |
| power | reported | 102 mW on the workload | sign-off of r1 |
| IR drop | 3 % per rail | 0.15 % VDD, 0.15 % VSS | sign-off of r1 |
| DRC | clean | p3: 0 violations (SRAMs as black boxes, density not checked); r1 still running at hand-off | drc of p3 |
| LVS | clean | pass | sign-off of r1 |
| TopMetal2 | nothing drawn | no shape | `make topmetal2` in r1 |
| scan shift, four-state | pass | pass | `make scan-shift`, `make four-state` in r1 |

The block is flat, so the sign-off's timing is the flat timing of the block;
there is no hierarchy to time across. Coverage and mutant figures come from
`make ci` on a clean checkout of commit f870737 with signoff 1.6d. On the same
RTL and bench the sign-off of p3 had read 99.0 % of lines and 97.6 % of
branches; the cause of the difference has not been looked into.

Closed:

- Specification with floorplan, clocking and power, interface, integration
  notes, design review, reference model and test cases.
- Full-size RTL of every unit, frozen at commit 541bc3d with its outline
  (runs/freeze.rst). The bench passes all twelve runs, coverage is above
  90 % of lines and branches, and mutants meet both bars.
- Constraints for `func` and `scan_shift`, the flow to the GDS with eight scan
  chains stitched by location, and the CI checks.
- DRC of the routed p3 GDS: 0 violations (the SRAMs are checked as black
  boxes, and density is not checked).
- The project's own checks: four-state simulation (in CI), scan shift
  simulation, clock report with clock-path slew, TopMetal2 check, all seen to
  fail on bad inputs (doc/verification.rst).
- Crossing entries for every clock-domain crossing; crossings, equivalence,
  RTL match, structure and gate-level simulation pass.

Open:

- Timing. r1 misses clk_core setup by 6.10 ns at the slow corner (2,941
  endpoints), hold by up to 0.37 ns in both modes, and the core reset's
  recovery into the RLS engine by 1.34 ns. The repair after the tree ends at
  -2.57 ns, and the placed bound of -0.42 ns is missed by 8.84 ns before
  repair (signoff/pending). Routing without a repair after it adds slew and
  capacitance misses on top.
- The repair after routing. On p3 it reaches -2.22 ns with hold, slew and
  capacitance clean before routing, but no run has rerouted its result yet:
  e5 stopped on wires of the first route that a new router session cannot
  read (DRT-1010), and e6, which routes those nets again, went on to route
  every net again over the old wires (294,873 violations at 40 % of the
  first pass), because the database keeps the first route's guides. Run e7, which clears them, started at the end of
  the session. The stage stays outside `make final` until it routes clean.
- RTL. The repair stops on paths launched by `u_rls.engine_enabled` and on the
  frame table's `take_next`, which fan out to about a thousand flops. Commit
  e2ad826 copies `engine_enabled` and the scrub's bank register (bench, four-state
  run and mutants pass; 91,175 logic cells); it has not been through the
  flow, and the figures above come from the RTL before it.
- Electrical. r1 has 1,029 pins over their slew limit and 322 over their
  capacitance limit at slow.
- Clocks. The clk_core tree is the stock builder's, not the planned spine;
  r1 has 1.05 ns of skew at slow, 4 register clock pins over 150 ps at
  typical, and each SRAM clock 47 to 242 ps after its read-capture flops
  (design review R9). On p3 the repair stage buffers the slow clock pins and
  takes 13 delay buffers out of the SRAM branches, which leaves two banks
  still about 0.2 ns late; neither edit is routed yet.
- Size. 91,333 logic cells pass the bar of 93,000, but they are three times
  the plan's 31,000.
- The sign-off run of r1 was still in its drc step at hand-off, so r1 has
  no verdict line and runs/signoff.csv is not committed.
- The clock report estimates parasitics from the placement rather than
  reading the extracted ones.
- Hand-off views. The flow writes the GDS, the netlist, the SPEF and the SDC
  of the final database; LEF and Liberty views have no make target yet.
- The ECO revision (lost-track recovery) is not started.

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

This runs the bench with coverage, the four-state simulation and the mutants,
the flow through global placement with the flow's own constraint, macro,
supply, floorplan and scan checks, and the early sign-off of the placed
database. `.ci/run` calls it. Build results go to build/, which may be a link
to a cache folder.

    make signoff

This takes the flow to the GDS (`make final`), runs the scan shift simulation,
the clock report at both corners in both modes, the TopMetal2 check and the
four-state simulation, then `signoff run` on the final database, and fails if
any of them fails. Each flow stage reruns only when the content of its inputs
changed. The sign-off run writes its main figures to runs/signoff.csv, which
the record check of the next run compares with; it is committed after a run
that moves them.

    make eco

This runs the repair after detailed routing (flow/eco.tcl) on the routed
database and finishes its result in the variant base-eco, which
`signoff run signoff/lyrebird.toml -D variant=base-eco` judges. It is not part
of `make final` yet, because no run of it has routed clean (runs/eco-1.rst).
