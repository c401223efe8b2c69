Run gc: closure on the routed layout
====================================

The repair after routing prices the nets that it changes on the placement's
estimate, and routing them took back 0.15 to 0.23 ns a round in run g
(runs/route-7.rst). Run g's sign-off read -0.120 ns on one endpoint, run f's
-0.009 ns on two, both on paths of the RLS engine's covariance update. The
worst path of run f ends in a ``sg13g2_nand3_1`` that drives 28.7 fF with a
slew of 0.42 ns, a miss that resizing alone removes.

The step
--------

flow/closure.tcl works on the final database after the flow's final stage.

- It extracts the layout in a session of its own with flow/extract_spef.tcl,
  scales the RC by 1.12 and 0.88 for the slow and fast corners as the repair
  after routing does, and reads both.
- ``repair_timing -setup`` resizes cells only, to a margin of 0.03 ns at slow
  (``CLOSURE_SETUP_MARGIN``). Buffering, buffer removal, gate cloning and pin
  swaps are left out, so every net keeps its pins and its extracted wire, and
  each move is priced on the layout.
- Hold buffers go in only where the resizing broke hold.
- Filler is taken out, every cell that kept its master is locked, and the
  resized cells are legalized.
- The nets of every new, resized or rewired cell are listed, and the ECO
  routing step (``make eco-route``) routes them with every other wire held,
  puts the filler back and checks the result net by net. The stock final stage
  then writes the GDS.

The stages are ``closure-repair``, ``closure-route`` and ``closure``, in the
variant base-closure, whose final database is the base revision's sign-off
layout (signoff/lyrebird.toml). The lost-track ECO, the hand-off views, the
clock report, the scan shift simulation and the picture start from it.

Two tool traps shaped the script. A resize or pin swap in a session that has
read a routed database crashed in the global router's database callbacks
(signal 11 in ``GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``), so
the repair runs between ``global_route -start_incremental`` and
``-end_incremental``. Pin swaps crashed there as well and are skipped. The
platform's routing layers come from flow/route_layers.tcl, whose repair-pass
cap must not be loaded in a session that has no flow helpers.

Run
---

Run gc takes run g's final database (0840cbb, runs/route-7.rst) through the
step, in a clone of the working tree at five threads for the repair and eight
for routing. The clone's build folder reads run g's results; only the
base-closure variant was written.

.. code-block:: text

    before  slow  setup WNS  -0.1183 ns  TNS   -0.118 ns  hold WNS   0.1079 ns
    before  fast  setup WNS   3.2861 ns  TNS    0.000 ns  hold WNS   0.0282 ns
    setup   slow  setup WNS   0.0517 ns  TNS    0.000 ns  hold WNS   0.1079 ns
    setup   fast  setup WNS   3.2861 ns  TNS    0.000 ns  hold WNS   0.0282 ns
    closure: 16 cells resized, 0 rewired, 0 added, 37 nets to route

The repair took 18 iterations and sized 16 cells up. Legalization moved them
by 13.4 um at most. No hold buffer was needed. The ECO routing step routed
the 37 nets and 12 held nets that it released, in three rounds of 18, 2 and
0 router faults, and its check reads:

.. code-block:: text

    unchanged nets identical: 127989 of 127989 (127987 with wiring), 0 differ
    changed nets with the scratch route's wiring: 49 of 49
    held nets released and routed again: 12
    cells other than fill kept in place: 127422 of 127422, cells added: 0 (0 not of sg13g2_antennanp)
    faults: 0

The base database held 245,253 filler cells and the closed one 245,250. The
repair took about 9 minutes, the routing 15 and the final stage 10.

The same step on run f's final database (-0.0128 ns by the flow's
extraction) stopped at +0.0093 ns after 10 resizes, short of its margin, and
was not routed.
