ECO routing on r1's routed database
===================================

The lost-track ECO adds its cells to the frozen, routed base database, and
only the nets that it changes may be routed again. ``make eco-route`` does
that on a database in which the new cells are placed and connected and the
changed nets have lost their wires (``ECO_ROUTE_ODB``, with the nets one a
line in ``ECO_ROUTE_NETS``). It writes 6_1_fill.odb and .sdc into the ECO's
variant, which ``make eco-final`` finishes with the stock final stage.

A new OpenROAD session that reads a routed .odb and runs the router reads
the first route's patches at pins back as wires (runs e8 and e9,
runs/eco-1.rst). We therefore route in scratch sessions read from the DEF,
in which every other wired net is special and keeps its shapes as special
wires:

- flow/eco_route_export.tcl writes the input as DEF, and
  ``flow/eco_route_def.py patches`` lists every net's patch boxes.
- Each round of flow/eco_route.tcl reads LEF and DEF, makes the wired nets
  special, routes the nets to route globally, keeps only the cells and
  shapes within 20 um of their guides, turns the held wires and patches
  inside that window into special wires, and runs the detailed router.
- ``flow/eco_route_def.py splice`` turns the last round's wiring into
  wire-encoder steps, and flow/eco_route_finish.tcl writes them into the
  input database, puts fill back and checks the result with
  ``design_is_routed``, ``drt::check_drc`` and ``check_antennas``.
- ``flow/eco_route_def.py compare`` holds the DEF of the result to the DEF
  of the input, net by net.

The input database itself is never written back through a DEF, so nothing
but the routed nets' wiring and the fill can change in it.

Test change
-----------

We copied r1's 6_final.odb, and a script outside the repository made a
synthetic change in a 100 x 100 um window of the RLS engine centred on
(4,073, 533) um:

- 552 fill cells taken out of the window.
- 140 ``sg13g2_mux2_1`` placed in the freed sites next to 140 input pins
  (A, B, C, D, A1, A2, B1, B2 or A0 of cells in the window, on nets with at
  most five pins and no clock pin). Each pin is moved to its mux's output,
  A0 takes the pin's old net and A1 the next pin's net.
- A select tree from the register ``u_rls.operand_a[64]``: one
  ``sg13g2_buf_4``, five ``sg13g2_buf_4`` and 20 ``sg13g2_buf_2``, each
  leaf driving seven muxes.

That is 166 new cells and 307 changed nets: 141 existing nets, whose wires
were taken out with ``odb::dbWire_destroy``, and 166 new ones. Every run
used two threads.

Runs
----

er1
  One scratch session with the whole block, every other net held. Turning
  116,549 nets and 1,597,282 shapes into special wiring took 21 s, pin
  access 12 min 37 s. The router then stalled on Metal2::

      [INFO DRT-0199]   Number of violations = 1225.   (pass 0)
      ...
      [INFO DRT-0199]   Number of violations = 315.    (pass 7)
      Viol/Layer      Metal2 Metal3
      Metal Spacing       73      0
      Short              241      1

  Of the 325 faults after pass 5 (er2's report, whose passes were the
  same), 283 lay between a changed and a held net, 77 held nets in all,
  most of them at the new cells' pins: a held Metal2 wire over a pin leaves
  it no access point, and the router cannot move a special net. Stopped
  after 23 minutes.
er2
  As er1, with only the cells and shapes inside the changed nets' bounding
  box plus 20 um (331,257 cells out). Pin access took 2 min 15 s, and the
  faults were the same, pass for pass.
er3
  The held nets that take part in the faults are released and routed with
  the changed nets. A second ``global_route`` in the same session gave
  guides that miss the released nets' pins (``DRT-0218 Guide is not
  connected to design`` on 40 nets), so every round is now a session of its
  own.
er4
  Rounds in sessions of their own. Round 2 (384 nets) ended with 15 faults,
  but ``drt::check_drc`` on the spliced database found 68 around the new
  wiring, all spacing faults and shorts between a routed and a held net. The
  path iterator that turns wires into shapes leaves out the 207,268 patches
  (RECT), so the router had not seen them. They now come from the DEF.
er5
  Patches included; the global router runs before the held wires become
  special wires, so that it counts them as used tracks; the window follows
  the guides of each net. Rounds ended with 308 faults (77 held nets), 18
  (17) and, in the last round of three, 4 from the eighth pass on, with no
  round left to release them. Stopped.
er6
  Rounds continue while held nets take part, six at most, six passes each;
  a round after which none does gets 64 passes. Faults against a held net
  after the antenna repair release it too, except in the last round, which
  keeps the route from before the repair. Clean, figures below.
er7
  er6 again in a clean variant with the scripts as committed, through
  ``make eco-route`` and ``make eco-final``. Every pass of every round gave
  the same faults as in er6, the same 101 nets were released, and the final
  DEF is the same file.

We tried releasing by geometry once, outside the step: the held Metal2, Via1
and Metal1 shapes within 0.1 um of the pins of cells that sit only on changed
nets named 83 nets, of which 56 were among the 75 that the router reported
after eight passes (er3). The router's faults name the blocking nets
exactly.

Run er6
-------

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - released before
     - window
     - pin access
     - faults after each pass
     - held nets in the faults
     - session
   * - 1
     - 307
     - 0
     - 0.207 mm2
     - 1:13
     - 896, 494, 489, 366, 331, 308, 308
     - 77
     - 7.3 min
   * - 2
     - 384
     - 77
     - 0.450 mm2
     - 3:50
     - 1061, 222, 255, 39, 19, 18, 18
     - 17
     - 11.6 min
   * - 3
     - 401
     - 17
     - 0.458 mm2
     - 4:24
     - 916, 278, 182, 28, 6, 5, 5
     - 3
     - 11.8 min
   * - 4
     - 404
     - 3
     - 0.456 mm2
     - 4:16
     - 895, 254, 182, 26, 4, 4, 3
     - 3
     - 16.2 min
   * - 5
     - 407
     - 3
     - 0.474 mm2
     - 3:42
     - 1006, 268, 173, 10, 2, 2, 1
     - 1
     - 13.1 min
   * - 6
     - 408
     - 1
     - 0.482 mm2
     - 5:13
     - 1026, 203, 203, 25, 1, 1, 0
     - 0
     - 25.5 min

Round 6 (up to 64 passes) reached 0 faults in its seventh pass. Its antenna
check found 2 nets, and ``repair_antennas`` inserted 3 diodes, but the route
after them stalled at 2 faults against a held net (128, 31, 15, 4, 4, 2, 2),
so the route without diodes was kept::

    [WARNING FLW-0803] Antenna repair leaves 2 router faults; the route before it is kept.

Round 6 ran twice: its first session was stopped when it was seen to spend
64 passes on the stalled antenna route, and the step was changed to give
that route the short pass count. The second session used the release lists
of rounds 1 to 5.

The finishing session and the comparison::

    ECO routing: wiring written on 408 nets, old wires taken off 101
    [INFO DPL-0001] Placed 343 filler instances.
    ECO routing: check_drc finds 0 faults in (3609200 55940 4478320 1107880)
    [INFO ANT-0002] Found 2 net violations.

    unchanged nets identical: 116450 of 116450 (116448 with wiring), 0 differ
    changed nets with the scratch route's wiring: 408 of 408
    held nets released and routed again: 101
    cells other than fill kept in place: 116806 of 116806, cells added: 0 (0 not of sg13g2_antennanp)
    fill cells: 249688 before, 250031 after
    faults: 0

The comparison reads each net's entry of the DEF written from the input and
from the result (connections and every path, via and patch), so "identical"
means the same wire shapes. The 101 released nets are the price of the new
cells' pin access: their wiring differs, their connections do not. Eight
of them are clock nets, of the gated clocks of ``u_rls.g_cov[4]``,
``u_rls.g_cov[6]`` and ``u_rls.g_gain[2]`` and of ``u_rls.operand_clock``,
two of them with the tree's non-default rule, which the scratch session and
the encoder both apply. The tree's cells, places and sinks stay as they
were.

Opens on the routed nets are caught by the router itself, whose connectivity
check stops it with ``DRT-0206 checkConnectivity error`` when a pin is not
reached; it did not fire in any round. On the finished database
``design_is_routed -verbose`` names no unrouted net, and ``drt::check_drc``
over the new wiring plus 10 um finds no fault, which also covers the window
edges of the scratch sessions. On r1 itself, ``drt::check_drc`` over most
of that area (3,609 to 4,336 um by 90 to 1,108 um) found none either.

The step took 92 minutes in er6: under 1 for the DEF and the patch list,
85.5 for the six rounds (10.5 of them on the antenna repair of round 6), 1
for the splice, 4.3 for the finishing session (3.9 of them in
``check_drc``) and 0.3 for the comparison. In er7, ``make eco-route`` took
112 minutes, with rounds of 10, 12, 15, 20, 18 and 30 minutes (15 of the
last on the antenna repair). Other runs loaded the machine to between 2 and
18 on its 15 cores.

``make eco-final`` (``do-6_report do-gds``) finished er6's variant in 10
minutes and er7's in 9, and wrote 6_final.odb, .def, .v, .spef and .gds.
Its extraction gave no ``RCX-0114`` (a net whose wiring starts from no pin),
and the GDS merge reported no orphan cell.

The diode path (a new cell from the scratch session, its pin, and the fill
under it) was tried once by hand on er6's result with one diode added to the
scratch DEF: one fill cell went, 344 were placed, and the comparison passed.
No run has yet kept a real diode.

Not done
--------

- Two rerouted nets break the antenna rule in the result (3 pins), the
  changed net ``u_rls.g_cov[10].value[28]`` and the released net
  ``net12488``. The repair's diodes left faults against a held net in the
  last round; a seventh round would have released it. The ECO's sign-off
  will see them.
- Nothing was timed. The released nets, the clock nets among them, have new
  wiring whose delay nobody has compared with the old.
- Each round routes every net again from scratch, so a round costs 7 to 16
  minutes even when one net was released.
- The real ECO, whose cells lie across the RLS engine, has not run through
  the step; its window and its number of rounds will differ.
