Run n2: the clock tree with gate copies on the repaired time base
=================================================================

Run n2 lays out the base revision of the RTL of commit c0a716c again from
run n1's placement, with the clock tree that gives a clock gate a copy at
each further tile of its registers (c381f9a), the clk_core balance on the
extracted layout in the repair after routing (60cc255) and, in the closure,
the removal of buffer chains on failing paths (954c154). The clone held
commit 2fca7bf, with build/ linked to a copy of n1's build folder, so that
synthesis, floorplan and placement were kept by their stamps (inputs
unchanged). ``make closure NUM_CORES=10`` ran from the clock tree stage,
09:15 to 12:04. The closure was then run again with the chain removal of
954c154 (17:39 to 17:52, inside ``make eco-plan NUM_CORES=10``), since the
first one left setup failing at sign-off (below).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis, floorplan, placement
     - kept
     - run n1's
   * - clock tree and repair
     - 7.9
     - 96 gate copies; register means before the pads 2.423 to 3.366 ns
       (n1: 2.516 to 5.196 ns); balance target 3.081 ns (n1: 4.543 ns),
       1,067 pads (n1: 2,090); 800 hold buffers; setup 0.000 ns after the
       repair (n1: -0.100 ns)
   * - global route and its repair
     - 15.0
     - no overflow (Metal2 49.97 %, Metal3 56.64 %), 10.36 m; repair to
       -0.099 ns on 11 endpoints; 333 antenna diodes in four rounds
   * - detailed route and the repair after routing
     - 124.8
     - 0 violations; three rounds (below)
   * - fill, final report, GDS
     - 6.1
     -
   * - closure, first (2fca7bf)
     - 16
     - 42 cells resized, 94 nets routed; setup -0.107 ns before routing
   * - closure, second (954c154)
     - 13
     - 82 buffers of six chains taken out, 1 cell resized, 20 nets routed

The gate copies: 38 clock gates drive registers in more than one tile.
u_rls.u_reduce_gate, whose 94 registers spread over 12 tiles, got 11
copies, and u_rls.u_operand_gate (320 registers in 33 tiles) 32. On n1 the
reduce gate's branch ran 2,350 um west and back east because two of its
registers, ``u_rls.reduce_sum_held[45]`` and ``reduce_carry_held[45]``, were
placed at x = 34 um, 4.2 mm from their data. That placement outlier is kept
from n1 (the placement was not run again); with the copies it is served from
a tile of its own and no longer sets the branch's path.

Repair after routing
--------------------

The hook's figures (reports/.../base/5_2_eco.txt), on the layout extracted
in a session of its own:

.. code-block:: text

    before   slow  setup WNS   -0.484 ns  TNS      -11.1 ns  hold WNS   0.068 ns
    before   fast  setup WNS    3.242 ns  TNS        0.0 ns  hold WNS   0.008 ns
    balance0 clk_core unit means 2.989 to 3.358 ns, SRAM clocks -0.088 to +0.080 ns from their capture midpoints, skew 0.381 ns
    balance: target 3.273 ns, planned 375 swaps and 57 added pads, 0.000 ns beyond the tolerance in all
    balance  clk_core unit means 3.262 to 3.289 ns, SRAM clocks -0.009 to +0.008 ns from their capture midpoints, skew 0.076 ns
    balance: 370 pads swapped and 77 added
    after1   slow  setup WNS   -0.247 ns  TNS       -0.7 ns  hold WNS   0.048 ns
    after2   slow  setup WNS   -0.199 ns  TNS       -0.8 ns  hold WNS   0.156 ns
    after3   slow  setup WNS   -0.178 ns  TNS       -1.1 ns  hold WNS   0.156 ns
    after3   fast  setup WNS    3.314 ns  TNS        0.0 ns  hold WNS   0.035 ns

The first round put 158 buffers at SRAM read data pins more than 200 um
from their nearest load.

Closure
-------

The first closure (2fca7bf, build/closure/closure.txt) only resizes:

.. code-block:: text

    before  slow  setup WNS  -0.1777 ns  TNS   -1.114 ns  hold WNS   0.1560 ns
    setup   slow  setup WNS  -0.1068 ns  TNS   -0.276 ns  hold WNS   0.1560 ns
    closure: 42 cells resized, 0 rewired, 0 added, 3 other nets without wires, 94 nets to route

``signoff run signoff/lyrebird.toml -j 6 --record`` on that layout (14:59 to
15:26) gave SIGNOFF FAIL on slack alone: setup -0.174 ns at slow on 27 of
19,440 endpoints (TNS -1.205 ns), from
``u_rls.u_frame_table.finish_gain_last[13]`` to ``u_rls.g_theta[4].value[27]``
and to lane 3's accumulator; the other 27 groups passed. Both worst paths
ran through chains of single-load buf_1 named rebuffer, 23 and 20 in a row,
all within about 30 um of their driver: 2.5 ns of delay at slow. A hold
report at fast on the sign-off's SPEF gave 1.82 ns of hold slack through the
first chain, so the chains served neither hold nor a long wire. The
resizer's own buffer removal (``repair_timing`` without
``-skip_buffer_removal``) crashed in ``Resizer::stitchTrees`` on this
database (signal 11), and a removal inside the closure's incremental global
route stopped with GRT-0703; removing the chains before it works.

The second closure (954c154):

.. code-block:: text

    before  slow  setup WNS  -0.1777 ns  TNS   -1.114 ns  hold WNS   0.1560 ns
    closure: chain taken out, 23 buffers from rebuffer63621 (earliest delay 0.951 ns, hold slack 1.809 ns, span 74.8 um)
    closure: chain taken out, 20 buffers from rebuffer62784 (earliest delay 0.868 ns, hold slack 1.759 ns, span 105.2 um)
    closure: chain taken out, 9 buffers from rebuffer63863 (earliest delay 0.370 ns, hold slack 1.213 ns, span 54.4 um)
    closure: chain taken out, 7 buffers from rebuffer63851 (earliest delay 0.278 ns, hold slack 1.135 ns, span 33.4 um)
    closure: chain taken out, 2 buffers from rebuffer63643 (earliest delay 0.086 ns, hold slack 0.814 ns, span 100.4 um)
    closure: chain taken out, 21 buffers from rebuffer62857 (earliest delay 0.873 ns, hold slack 1.592 ns, span 145.9 um)
    chains1 slow  setup WNS  -0.0651 ns  TNS   -0.242 ns  hold WNS   0.1560 ns
    setup   slow  setup WNS   0.0547 ns  TNS    0.000 ns  hold WNS   0.1560 ns
    closure: 1 cells resized, 6 rewired, 0 added, 246702 removed, 0 other nets without wires, 20 nets to route

The count of removed cells in the last line, 246,702, holds the 82 buffers
and the filler cells (246,620) that the closure takes out before
legalization, since the count does not set filler apart; the routing step
puts the filler back. The 20 nets and one released held net were routed
in two rounds with every other wire held; the region check
(reports/.../base-closure/eco_route_check.txt) found 129,891 of 129,891
unchanged nets identical, all 129,403 cells other than fill in place and 0
faults. The closed database (variant base-closure) is the base revision's
sign-off layout.

Sign-off and own checks
-----------------------

In the clone, with the tree at 954c154 and the plan of 26b0ef5 (which
changes no base stage), ``make signoff-run SIGNOFF_CORES=5`` ran 17:53 to
18:25 (``signoff run signoff/lyrebird.toml -j 5 --record``)::

    SIGNOFF PASS lyrebird: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock group needs the locked limits beside the checkout, which the clone
lacks; ``signoff lock`` in the checkout gives LOCK PASS (0 of 2 locked files
missing or changed).

.. list-table::
   :header-rows: 1

   * - figure
     - n2
     - n1
   * - setup at slow, typical, fast
     - +0.064, +2.414, +3.277 ns
     - +0.042, +2.227, +3.145 ns
   * - hold func at slow, typical, fast
     - +0.151, +0.084, +0.036 ns
     - +0.081, +0.063, +0.042 ns
   * - hold scan_shift at slow, typical, fast
     - +0.254, +0.120, +0.046 ns
     - +0.081, +0.063, +0.044 ns
   * - cells (signoff's size, buffers and ties aside), registers
     - 97,550, 8,507
     - 97,550
   * - cell area, wire length
     - 1,712,278 um2, 8.24 m
     - 1,737,360 um2, 8.24 m
   * - power (workload, typical)
     - 101.39 mW (clock 43.90 mW)
     - 102.12 mW
   * - IR drop
     - 0.131 % (1.57 mV, VDD; VSS 1.12 mV)
     - 0.124 % (1.48 mV)
   * - coverage, mutants
     - 96.0 % of lines, 91.3 % of branches; 29 of 30, 17 of 20
     - the same bench
   * - DRC, LVS
     - 0 markers of the 590 main rules (extra rules left out), LVS pass
     - the same

The kit's extra DRC rules were not run on n2.

The own checks on the closed database, 18:26 to 18:42: ``make
do-clock-report`` passed in all five sessions, ``make topmetal2`` found no
TopMetal2 shape, and ``make scan-shift`` passed in 215 s. ``make do-handoff
HANDOFF_VARIANT=base-closure NUM_CORES=2`` wrote and checked every view;
the Liberty views lie within 0.49 ps (slow), 0.46 ps (typical) and 0.15 ps
(fast) of flat timing on 190 arcs a corner. ``make picture`` drew
doc/layout.png.

Clock report
------------

``make do-clock-report`` at e4ea2f4's script (the goals keyed
``clock_goal_NAME``), on the final SPEF, arrivals midway between early and
late latency:

.. code-block:: text

    clock     period  registers  macros  tree_cells  gates  muxes  insertion_min  mean   max    skew
    clk_core  8.333   7468       16      3172        162    0      3.093          3.150  3.243  0.151
    clk_evt   10.000  510        0       178         16     0      1.067          1.099  1.181  0.113
    clk_ring  40.000  529        0       111         8      0      1.019          1.138  1.220  0.202

    goal       limit       figure     verdict     (slow)
    skew       0.300 ns    0.151 ns   met
    insertion  4.000 ns    3.243 ns   met
    a_clk      +-0.050 ns  +0.038 ns  met
    loads      8           8          met
    slew       0.150 ns    0.028 ns   met         (typical)

Every ``A_CLK`` lies between 0.015 ns before and 0.038 ns after the mean of
its read-capture flops. Against the figures that the pending list held for
h4, the layout before the time base repair (skew 0.354 ns, insertion 3.072
to 3.426 ns, ``A_CLK`` 0.014 ns early to 0.081 ns late against the
midpoint), and for n1 (0.785 ns, 4.251 to 5.036 ns, 0.047 ns early to 0.130
ns late), every goal is met. The pending rows ``sram_clock_skew`` and
``clock_spine`` are gone.

The report's goal check was seen to fail on n1's closed layout at 0918c84,
with no pending row naming the misses: skew 0.785 ns, insertion 5.036 ns
and ``A_CLK`` +0.129 ns MISSED (typical slew 0.029 ns and loads 8 met).

Weaknesses found
----------------

- The placement kept from n1 put ``u_rls.reduce_sum_held[45]`` and
  ``reduce_carry_held[45]`` at x = 34 um, although their data come from x
  = 4,243 um and go to x = 3,492 um. The gate copies serve them from a tile
  of their own; the placement itself was not run again.
- The repair before routing leaves chains of single-load buf_1 (named
  rebuffer) all within a few tens of um that serve neither hold nor a long
  wire; the closure takes out only those on paths that fail setup. Which
  move of the resizer makes them has not been found.
- The resizer's buffer removal crashes on this database (signal 11 in
  ``Resizer::stitchTrees``), so the closure removes the chains itself.
- The closure's count of removed cells includes the filler.

Built again at 8b260b9
----------------------

The lost-track closure's rerun (runs/eco-7.rst) ran n2's closure again,
since flow/closure_buffers.tcl is among its inputs. It took out the same
chains, read the same figures, and ``signoff run signoff/lyrebird.toml -j 5
--record`` on the result (21:58 to 22:40) gave SIGNOFF PASS with every
figure of runs/signoff.csv unchanged; the clock report and the TopMetal2
check gave this record's results again, and the hand-off views passed
their check.

The kit's extra DRC rules, in a ``signoff run`` of a copy of
signoff/lyrebird.toml with ``extra_rules = true``, ``--only drc -j 4``
(23:01 to 01:07): drc 3 of 3 items passed, 862 KLayout rules, 0 markers,
7,566 s. The copy lived in the build folder and is not committed.
