# Lyrebird-PT

Lyrebird-PT is the pupil tracker of an event-sensor eye-tracking chip. It takes
address events from the 256x256 readout over an asynchronous FIFO, keeps ON and
OFF time surfaces of the binned 128x128 grid in 16 IHP SG13G2 SRAM macros,
passes events with local support that lie near the predicted pupil ellipse to
a five-lane recursive least-squares fit of the ellipse's conic, and streams six
32-bit words per update. It is one flat block at 120 MHz, implemented with
OpenROAD-flow-scripts and judged by the `signoff` command.

![Global placement](doc/layout.png)

The picture is the globally placed block of commit 126ba55 (`make ci-flow`,
then `make picture`): the 16 SRAM macros in four rows, the ON and OFF channels
between them with their density limits (pink), the ingress at the west end of
the north channel, and the east block with the RLS engine, the ring node (cyan)
and the packetizer (yellow). Grey dots are cells that synthesis left without a
unit name.

## Status

The bench and mutant figures come from `signoff run --only lock,design,bench,mutants`
on a clean checkout of commit 4b7433a, and the early sign-off from `make ci` on a
clean checkout of commit 126ba55 (the RTL is the same). Other rows name their run. The
design is **not signed off**: it has been taken through placement, and no
clock tree, routing or whole `signoff run` has been made yet.

| target | goal | measured | run |
|---|---|---|---|
| core clock | 8.333 ns at slow, 5% OCV | slow-corner WNS -18.67 ns, TNS -27,094 ns after detailed placement (ideal clocks); bound -0.42 ns | runs/place-2.rst (RTL of 5eeb2ca) |
| event interval | at most 2.0 cycles | 2.0 | `signoff run --only bench`, workload |
| update interval | at most 24.0 cycles | 24.0 | `signoff run --only bench`, workload |
| size | about 31,000 cells (plan); at most 93,000 (1.5 x the locked 62,000) | 93,700 logic cells at LANES = 5 | runs/synth-lanes.rst, run s2-l5 |
| outline | 3.5 to 1, 52 % at start | core 4,858.08 x 1,391.04 um (3.49 to 1) | runs/synth-lanes.rst, run s2-l5 |
| bench | every run passes | 12 of 12 runs pass | `signoff run --only bench` |
| mutants | 85 % of 30, 70 % of 20 | 26 of 30, 15 of 20 | `signoff run --only mutants` |
| early sign-off | constraints and exceptions clean | lock, sdc, constrained, exceptions pass | `signoff run --early` on 3_3_place_gp.odb |
| uncertainty, port budgets, derates | as the specification | in constraints/, held by the early run | as above |
| IR drop | 3 % per rail | not measured yet | |
| setup and hold at slow and fast, DRC, LVS | clean | not run yet | |

Closed:

- Specification, interface, design review, reference model and test cases.
- Full-size RTL of every unit. The bench passes all twelve runs, and mutants
  meet both bars.
- Constraints for `func` and `scan_shift`, the flow through detailed placement,
  eight scan chains stitched by location, and the CI checks.

Open:

- Timing. The placed design misses the core clock by 18.25 ns beyond the
  bound of -0.42 ns. The worst paths start at the RLS engine's frame counter,
  whose decode drives the wide operand selects through three to four levels
  of fanout buffers (runs/place-1.rst, runs/place-2.rst). The decode must be
  registered and replicated per lane, keeping the golden cycle trace.
- Size. At LANES = 5 the synthesized netlist holds 93,700 logic cells, just
  over 1.5 times the locked 62,000, and three times the plan's 31,000. Each
  lane costs 8,000 to 12,000 cells and the rest of the design about 42,000.
- Clock tree, routing, GDS, power and IR drop, the whole `signoff run`, and
  RTL freeze.
- The own scripts for scan shift, four-state simulation, clock-path slew and
  TopMetal2 are not written yet.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `lyrebird` |
| tb/ | top-level testbench `lyrebird_tb` |
| model/ | bit-accurate reference model |
| tests/cases/ | test cases and their generator (`python3 tests/cases/gen_cases.py`) |
| constraints/ | SDC by mode |
| flow/ | OpenROAD-flow-scripts configuration and hooks |
| scripts/ | flow stage runner, own checks, table generators |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, verification, design review |
| runs/ | run records |

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, KLayout, Python 3 with NumPy, the IHP SG13G2 PDK in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off and is
not part of this repository.

## Test command

    make ci

This runs the bench and the mutants through `signoff`, the flow through global
placement with the flow's own constraint, macro, supply, floorplan and scan
checks, and the early sign-off of the placed database. `.ci/run` calls it.
`make final` runs the flow to the end. Build results go to build/, which may
be a link to a cache folder.
