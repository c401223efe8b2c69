# Lyrebird-PT

Lyrebird-PT is the pupil tracker of an event-sensor eye-tracking chip. It takes
address events from the 256x256 readout over an asynchronous FIFO, keeps ON and
OFF time surfaces of the binned 128x128 grid in 16 IHP SG13G2 SRAM macros,
passes events with local support that lie near the predicted pupil ellipse to
a five-lane recursive least-squares fit of the ellipse's conic, and streams six
32-bit words per update. It is one flat block at 120 MHz, implemented with
OpenROAD-flow-scripts and judged by the `signoff` command.

![Routed block](doc/layout.png)

The picture is the routed block of run p3 (`make picture` on the final
database, filler cells left out): the 16 SRAM macros in four rows, the ON and
OFF slices in the channels between them, the ingress at the west end of the
north channel (purple), and the east block with the contour gate (orange),
the ring node (cyan) and the packetizer (pink). Grey dots are cells without a
unit name: the combinational cells that flat synthesis numbers, among them
most of the RLS engine's, and the repair and clock buffers.

## Status

The design is **not signed off**. Run p3 took the frozen RTL (commit 541bc3d)
through scan, clock tree, routing and GDS, and a whole `signoff run` was made
on it (runs/route-3.rst). It misses the core clock, and the items that fail are
listed in signoff/pending with their figures. Figures name their run; "sign-off
of p3" is `signoff run signoff/lyrebird.toml -j 12` (what `make signoff-run`
runs) with the configuration of commit 42fe69f on the p3 database.

| target | goal | measured | run |
|---|---|---|---|
| core clock, setup | 8.333 ns at slow, 5 % OCV | WNS -5.96 ns, TNS -6,628 ns, 3,149 endpoints | sign-off of p3 (runs/route-3.rst) |
| hold, both modes | no miss at slow, typical, fast | -0.38 ns func slow, -0.31 ns func fast, -0.28 ns scan_shift fast | sign-off of p3 |
| placed clk_core WNS | at least -0.42 ns | -10.22 ns placed (ideal clocks), -2.76 ns after the tree | runs/place-3.rst |
| event interval | at most 2.0 cycles | 2.0 | sign-off of p3, bench workload |
| update interval | at most 24.0 cycles | 24.0 | sign-off of p3, bench workload |
| size | at most 93,000 cells (1.5 x the locked 62,000); plan 31,000 | 91,126 logic cells | sign-off of p3, size |
| outline | 3.5 to 1, 52 % at start | core 4,876.80 x 1,391.04 um (3.51 to 1), die 7,025,778 um2 | runs/freeze.rst |
| bench, coverage | every run passes; 90 % | 12 of 12 runs; 99.0 % of lines, 97.6 % of branches | sign-off of p3 |
| mutants | 85 % of 30, 70 % of 20 | 28 of 30, 16 of 20 | sign-off of p3 |
| gate-level simulation | every run from four starts | 24 of 24 on both netlists | sign-off of p3 |
| equivalence, RTL match, structure, crossings | clean | pass | sign-off of p3 |
| placement, macros, grid, routing, antenna | clean | pass, 0 router violations | sign-off of p3 |
| slew, capacitance | Liberty limits | 1,170 pins over slew, 344 over capacitance at slow | sign-off of p3 |
| clock edges | 150 ps at the registers | 5 of 7,703 pins over at typical | sign-off of p3 |
| power | reported | about 101 mW on the workload | sign-off of p3 |
| IR drop | 3 % per rail | 0.14 % VDD, 0.22 % VSS | sign-off of p3 |
| DRC, LVS | clean | DRC not finished: 3 of the deck's 7 parts ended with 0 errors, 4 still ran at hand-off; LVS passes | sign-off of p3 |
| TopMetal2 | nothing drawn | no shape | `make topmetal2` on p3 |
| scan shift, four-state | pass | pass | `make scan-shift`, `make four-state` on p3 |

The block is flat, so the sign-off's timing is the flat timing of the block;
there is no hierarchy to time across.

Closed:

- Specification with floorplan, clocking and power, interface, integration
  notes, design review, reference model and test cases.
- Full-size RTL of every unit, frozen at commit 541bc3d with its outline
  (runs/freeze.rst). The bench passes all twelve runs, coverage is 99.0 % of
  lines and 97.6 % of branches, and mutants meet both bars.
- Constraints for `func` and `scan_shift`, the flow to the GDS with eight scan
  chains stitched by location, and the CI checks.
- The project's own checks: four-state simulation (in CI), scan shift
  simulation, clock report with clock-path slew, TopMetal2 check, all seen to
  fail on bad inputs (doc/verification.rst).
- Crossing entries for every clock-domain crossing; crossings, equivalence,
  RTL match, structure and gate-level simulation pass.

Open:

- Timing. The routed p3 misses clk_core setup by 5.96 ns at the slow corner
  (3,149 endpoints), against a goal of 0; hold misses by up to 0.38 ns in
  func and 0.28 ns in scan_shift, and the core reset's recovery into the
  ingress by 0.62 ns. The worst paths are the RLS engine's operand and
  covariance selects and the time surface's filter (runs/place-3.rst). A
  first trial of register-stage changes gained too little and grew past the
  size bar, so it was not taken (runs/trial-1.rst). Repair after global
  routing was skipped because it did not converge in 80 minutes.
- Electrical. 1,170 pins are over their slew limit and 344 over their
  capacitance limit at the slow corner, from the same missing repair.
- Clocks. The clk_core tree is the stock builder's, not the planned spine
  along the channels; 5 register clock pins are over the 150 ps slew bar at
  the typical corner, and the SRAM clock pins arrive 45 to 199 ps after their
  read-capture flops where the plan asks for zero skew (design review R9).
- Size. 91,126 logic cells pass the bar of 93,000, but they are three times
  the plan's 31,000.
- DRC. The kit's deck ran on the p3 GDS in seven parts. Three ended with no
  error after 21 to 55 minutes; the other four, the kit's main deck among
  them, had no result yet when these figures were taken, so DRC stands
  unjudged
  (signoff/pending).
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
changed.
