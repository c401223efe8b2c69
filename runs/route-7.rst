Run g: the clock tree balanced on global routes, routed
=======================================================

Run g takes run f's placed database through the clock tree of c0185b0 and a
repair after routing in up to three rounds (0840cbb), with ``make final`` at
eight threads from a clone of 0840cbb whose build folder was a copy of run
f's. Synthesis, the floorplan and both placement stages were kept (same
content). Two or three other jobs ran beside it.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - run g
     - run f
   * - clock tree and its repair
     - 21.2 min, 0.000 ns, 815 hold buffers
     - 20.4 min, -0.001 ns, 705 hold buffers
   * - repair at global routing
     - -0.273 ns, 38 endpoints (45.0 min)
     - -0.058 ns, 9 endpoints (55.7 min)
   * - first detailed route
     - 96 min with its two antenna rounds, 0 violations
     - 86 min to 0 violations, then two antenna rounds
   * - before the repair after routing, slow
     - setup -0.478 ns (TNS -12.6 ns), hold +0.013 ns
     - setup -0.406 ns (TNS -13.6 ns), hold +0.027 ns

The tree stage gave run k2-grt2's figures to the digit (runs/cts-2.rst):
1,117 pads, unit means -0.039 to +0.054 ns from 3.336 ns on the script's
view, 127 setup buffers and 815 hold buffers. Global routing had no
overflow. Its repair ended 0.215 ns short of run f's, at
``u_rls.rejects[0]``.

Routed clock
------------

The clock report at slow on the routed layout before the repair after
routing (5_2_route_unrepaired.odb, extracted in a session of its own with
flow/extract_spef.tcl at nominal RC, as the final SPEF is):

.. code-block:: text

    clock     period  registers  macros  tree_cells  gates  muxes  insertion_min  mean   max    skew
    clk_core  8.333   7453       16      3116        66     0      3.184          3.401  3.590  0.406

.. list-table::
   :header-rows: 1

   * - clk_core, slow, routed
     - run f, final
     - run g, before the repair after routing
   * - register arrivals
     - 2.983 to 3.464 ns
     - 3.184 to 3.590 ns
   * - skew
     - 0.481 ns
     - 0.406 ns
   * - ``A_CLK`` minus the midpoint of its capture flops
     - -0.031 to +0.090 ns
     - -0.027 to +0.077 ns

The balance on global routes took 0.075 ns off the routed skew, where run
k2 had promised 0.20 ns on global routes; the goal of 0.30 ns is still
missed by 0.106 ns. The repair after routing of 0840cbb splits slow leaves
only, so the final figures will differ little. Since 5b8ddec its first round
balances the tree again on the extracted layout (runs/clock-eco-1.rst).

The repair after routing
------------------------

The hook's figures (reports/.../5_2_eco.txt), on the layout extracted in a
session of its own and, after each step, on estimated wires for the nets
that the step changed:

.. code-block:: text

    before   slow  setup WNS   -0.478 ns  TNS      -12.6 ns  hold WNS   0.013 ns
    before   fast  setup WNS    3.281 ns  TNS        0.0 ns  hold WNS  -0.039 ns
    setup1   slow  setup WNS    0.029 ns  TNS        0.0 ns  hold WNS  -0.242 ns
    hold1    fast  setup WNS    3.281 ns  TNS        0.0 ns  hold WNS   0.050 ns
    after1   slow  setup WNS   -0.201 ns  TNS       -0.5 ns  hold WNS   0.108 ns
    after1   fast  setup WNS    3.285 ns  TNS        0.0 ns  hold WNS   0.001 ns
    setup2   slow  setup WNS    0.051 ns  TNS        0.0 ns  hold WNS  -0.006 ns
    hold2    slow  setup WNS    0.051 ns  TNS        0.0 ns  hold WNS   0.152 ns
    hold2    fast  setup WNS    3.285 ns  TNS        0.0 ns  hold WNS   0.050 ns
    after2   slow  setup WNS   -0.100 ns  TNS       -0.1 ns  hold WNS   0.108 ns
    after2   fast  setup WNS    3.286 ns  TNS        0.0 ns  hold WNS   0.028 ns
    setup3   slow  setup WNS    0.054 ns  TNS        0.0 ns  hold WNS   0.108 ns
    hold3    fast  setup WNS    3.286 ns  TNS        0.0 ns  hold WNS   0.050 ns
    after3   slow  setup WNS   -0.118 ns  TNS       -0.1 ns  hold WNS   0.108 ns
    after3   fast  setup WNS    3.286 ns  TNS        0.0 ns  hold WNS   0.028 ns
    after3   pins over slew 0, over capacitance 0

The first round fell short of its 0.15 ns aim (+0.029 ns) and lost 0.230 ns
from its estimate to its route, more than run f's 0.17 ns. The second lost
0.151 ns (run f: 0.029 ns) and the third 0.172 ns, so the third round ended
0.018 ns worse than the second. No pin missed its slew or capacitance limit
after any round, and hold held at both corners.

The rounds do not converge: each repairs to about +0.05 ns on estimated
wires, and routing the changed nets takes 0.15 to 0.23 ns back. The changed
nets are priced on the placement's estimate, whose loss here is several
times the margin the repair reaches. Two changes follow from this run and
are not yet made: price the changed nets on global-route parasitics after
the incremental global route, and end with a round that only resizes cells,
whose nets keep their routes. The final stage and sign-off of run g had not
ended when this record was written. The changed nets
are priced on the placement's estimate, so a repair on global-route
parasitics of the changed nets is the next thing to try there.
