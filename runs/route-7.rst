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
whose nets keep their routes. The second of them is the closure step of
runs/closure-1.rst.

Sign-off without drc
--------------------

``signoff run signoff/lyrebird.toml`` without drc and the project's own
checks, on run g's final database, at four threads (1,937 s). Every group
but slack passes. Routing and electrical report only that the clone's
pending list, older than f8ef388, still held rows for them.

.. code-block:: text

    OPEN  slack        38 of 39 items passed, 537 s
            fail setup/func/slow_1p08V_125C: -0.12022 ns (at least 0), u_rls.u_frame_table.finish_update[2]$_DFF_PN0_/Q to u_rls.g_cov[10].value[8]$_DFF_PN0_/D; 1 of 19315 endpoints miss, by 0.1202 ns in all

.. list-table::
   :header-rows: 1

   * - sign-off without drc
     - run g
     - run f
   * - setup, func, slow
     - -0.120 ns, 1 endpoint
     - -0.009 ns, 2 endpoints
   * - hold, func, slow / typical / fast
     - +0.105 / +0.061 / +0.031 ns
     - +0.094 / +0.045 / +0.012 ns
   * - hold, scan_shift, slow / typical / fast
     - +0.207 / +0.113 / +0.055 ns
     - +0.159 / +0.105 / +0.053 ns
   * - clock skew (sign-off's figure)
     - 0.394 ns
     - not recorded
   * - power, IR drop
     - 97.0 mW, 0.12 % (1.41 mV)
     - 97.1 mW, 0.14 % (1.71 mV)
   * - cell area, wire
     - 1,690,349 um2, 7.82 m
     - 1,688,617 um2, 7.82 m

The flow's extraction read -0.118 ns after the third round, 2 ps from
sign-off's figure. drc was not run on run g.
