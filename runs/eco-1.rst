Repair after routing on p3
==========================

Run p3 skipped the repair after global routing, which had run 80 minutes
without converging (runs/route-3.rst). Its sign-off then read -5.96 ns of
setup at the slow corner, 1,170 pins over their slew limit and 344 over their
capacitance limit. The worst path showed why: single-drive cells on wires
that the placement estimate had not foreseen::

     8  474.0692    2.4457    1.9161    8.2120 v fanout13687/X (sg13g2_buf_1)
     1   76.6447    1.3923    1.7901   10.0021 ^ _178135_/Y (sg13g2_nor2_1)

We added a repair stage after detailed routing (flow/eco.tcl, ``make eco``).
It extracts the routed layout, repairs against it, legalizes the new and
resized cells with every other cell locked, takes out the wires of each net
whose pins changed, and routes those nets again. Seven runs on the routed p3
database (the base variant's 5_route.odb) found the settings of the repair;
none has yet routed its result.

Runs
----

e1
  Nominal extraction at both corners. Before any repair it read -4.87 ns,
  where sign-off reads -5.96 ns on the same layout. The sign-off corners take
  maximum RC at slow and minimum RC at fast, about 11 % from nominal, and the
  net caps of the worst path were 11 % below sign-off's. Stopped.
e2
  The extraction is scaled by 1.12 at slow and 0.88 at fast
  (flow/scale_spef.py). Before repair it now read -5.95 ns, TNS -6,650 ns,
  1,177 pins over slew and 345 over capacitance, against sign-off's -5.96 ns,
  -6,628 ns, 1,170 and 344. But ``EST-0027 no estimated parasitics. Using
  wire load models`` showed that the repair saw no wire on the nets it
  changed: 207 slew misses were left, and ``repair_timing`` inserted no
  buffer (``RSZ-0075 makeBufferedNet failed``, 1,001 times) while its WNS
  stayed at -3.84 ns. Stopped.
e3
  ``estimate_parasitics -placement`` ahead of reading the extraction, so
  that changed nets are estimated and the rest keep their extracted values.
  Slew misses fell to 3 and capacitance misses to 0 after ``repair_design``,
  and ``repair_timing`` buffered again, but it stopped on the incremental
  global router (``GRT-0703 No segment was found in the routing that
  connects to the pin position``).
e4
  No incremental global routing. After the repair, a full ``global_route``
  routes only the nets without wires (8,758 nets, no overflow), and
  ``detailed_route`` keeps the rest. It spent 17 minutes in ``pin_access``,
  which the router then repeated, and its first routing pass had reached 20 %
  after 23 minutes at four threads when it was stopped to free the cores.
e5
  As e4, with the clock edits below and without the separate ``pin_access``.
  The repair gave the same figures as e4. The router printed 136 errors
  ``DRT-1010 Unsupported non-orthogonal wire`` on nets at the macros' and
  ports' pins, whose first route had reached the off-grid pins with short
  diagonal jogs, and after 24 minutes one of them stopped the run::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(4036.32, 0.84) end=(4035.84, 1.26), layer Metal2 on net res_data[14]
      Error: eco.tcl, 198 DRT-1010

e6
  As e5, and the 4,855 nets on a macro pin or a port lose their wires too
  (13,318 nets in all). No DRT-1010 this time, but the router's first pass
  took 25 minutes from 20 % to 40 % and then counted 294,873 violations: it
  was routing every net again over the old wires. Stopped.
e7
  As e6, and every net that keeps its wires loses the guides of the first
  route (see below). Started at the end of the session; its result was not
  read.

Clock edits
-----------

Two clock items of the p3 sign-off are mended in the same stage, ahead of
the repair so that it times against them:

* The tree builder balanced the SRAM branch with chains of delay buffers and
  overshot, so each SRAM clock arrived 56 to 274 ps after the flops that
  capture its output (design review R9). Delay buffers that only SRAM clock
  pins follow are taken out while each macro stays within half a buffer of
  its flops. On p3 two passes took out 11 and 2 buffers, which left 14 macros
  between 42 ps early and 133 ps late (estimated before the reroute); banks 13
  and 15 stayed 0.21 to 0.23 ns late, since their branches also feed
  registers.
* A few registers hang straight on upper tree nets, whose long wires gave
  them slow edges (0.52 ns at slow on ``filter_cell[48]``). Register clock
  pins over 0.14 ns at slow get a buffer of the branch's own kind halfway
  between the branch's driver and the pins.

Figures
-------

The stage's own figures on p3 (e5; e4 agreed within 0.03 ns), slow corner
for setup and fast for hold unless named, with the extraction scaled as
above. Every figure after "before" is timed before the new wires exist: the
nets that the repair changed are estimated from placement.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - setup TNS
     - hold WNS, slow and fast
     - pins over slew, capacitance
   * - before
     - -5.951 ns
     - -6,650 ns
     - -0.424, -0.272 ns
     - 1,177, 345
   * - clock edits
     - -5.951 ns
     - -6,647 ns
     - -0.208, -0.228 ns
     - 1,177, 345
   * - repair_design
     - -4.997 ns
     - -5,210 ns
     - -0.618, -0.302 ns
     - 3, 0
   * - repair_timing -setup
     - -2.216 ns
     - -2,646 ns
     - -0.618, -0.302 ns
     - 0, 0
   * - repair_timing -hold
     - -2.216 ns
     - -2,642 ns
     - +0.079, +0.050 ns
     - 0, 0

``repair_design`` resized some of the tree's hold buffers at the SRAM inputs
(a ``dlygate4sd3_1`` became a ``buf_2``), so hold got worse before its own
repair added 23 buffers back. ``repair_timing -setup`` (19 minutes) stopped
at -2.216 ns on ``u_rls.u_frame_table.finish_hold[2]``, launched by
``u_rls.engine_enabled``: the enable's clear fans out to every covariance and
theta register, and sizing cannot shorten it.

A new router session on r1
--------------------------

Runs e8 and e9 took the same repair to run r1's routed database (release
r1, 5_route.odb), four and six threads. Before any edit both read -6.13 ns
at slow, 1,039 slew and 325 capacitance misses, against sign-off's -6.10 ns,
1,029 and 322 on the same layout.

e8
  As e7: the nets on macro pins and ports and the repaired nets lose their
  wires (13,279), and every other net loses its guides (103,344). Pin access
  took 13 minutes, and the first pass then counted::

      Completing 30% with 287226 violations.

  where r1's own first pass had 4,315 at 30 %. Stopped.
e9
  The round of the closing notes: ``global_route -start_incremental`` ahead
  of the edits and ``-end_incremental`` after them, so that every untouched
  net keeps the guides of its wires. It stopped three times before the
  router:

  * ``GRT-0703 No segment was found in the routing that connects to the pin
    position`` during the clock edits, which take delay buffers out of the
    SRAM branches. A net that loses a buffer takes pins that its old route
    does not reach. Without the SRAM edits, and with ``repair_timing
    -skip_buffer_removal``, the repair went through (setup -3.39 ns, hold
    +0.068 and +0.050 ns).
  * ``GRT-0183 Net net22413: heap underflow during 3D maze routing`` in
    ``-end_incremental``, after it had taken the non-default rule off a
    dozen clock nets to ease congestion. Taking every rule off ahead of
    ``-start_incremental`` cleared it.
  * ``DRT-1010 Unsupported non-orthogonal wire`` on repair nets at the SRAM
    pins, for example ``begin=(3339.12, 906.63) end=(3339.36, 906.78),
    layer Metal2 on net net2259``: the router reads the first route's patches
    at the off-grid macro pins back as wires. The nets on macro pins and
    ports lose their wires again, as in e6.

  The last e9 reached the router with 13,249 nets touched and 11,108 wires
  taken out, and its first pass counted 268,937 violations at 30 %. Stopped.

The port pins themselves are on the routing tracks (``res_data[14]`` at
x = 4,039.68 um, 8,416 Metal2 pitches; ``ring_in_data[0]`` at y = 441.42 um,
1,051 Metal3 pitches), so the pin script needs no change. The SRAM pins are
0.26 um squares at every offset from the 0.48 um Metal2 grid and cannot be
put on it. The routed r1 database holds 207,623 patch shapes on 78,613 nets
and no diagonal path. A new session reads those patches back as wires, and
the violations of e8 and e9 are of that size. The antenna rounds of the
routing stage, in contrast, route again in the same session and start their
first pass with 1,518 violations (r1, 5_2_route.log), since the router keeps
its own copy of the routed design. The repair therefore moves into the
routing session as its POST_DETAIL_ROUTE hook.

Same session
------------

Run i1 tried the same-session route on r1's globally routed database
(5_1_grt.odb), six threads: a first ``detailed_route`` stopped after two
iterations (7,658 violations left), then ``global_route -start_incremental``,
``repair_design`` with 40 % margins (1,129 buffers on 978 nets),
``detailed_placement`` with no cell locked (largest move 149 um),
``-end_incremental``, and a second ``detailed_route`` of three iterations::

    Completing 100% with 45495 violations.     (iteration 0, 17.8 min)
    Completing 100% with 21180 violations.     (iteration 1, 12.4 min)
    Completing 100% with 20080 violations.     (iteration 2, 12.0 min)

The session kept the first route's wires: nothing was read back as a wire of
its own, unlike e8 and e9. But the second route started from an unfinished
first route and from cells that had all been free to move, and each of its
passes took as long as a pass over the whole block, so i1 does not show
whether the hook converges after a clean first route with the untouched cells
locked, as flow/eco.tcl runs it. A whole run has to show that.

Not done
--------

- No run has routed the repair's result clean yet. The hook (flow/eco.tcl)
  is part of ``make final`` from this record on, and its first whole run is
  still to come. It leaves out the SRAM branch edits, which the tree itself
  must now balance.
- The router's first pass in these runs was far slower than in a whole
  route: r1's first pass took 15 minutes at eight threads for the whole
  block, while e4 and e6 reached 20 % in 7 to 23 minutes at four threads and
  then stalled for most of an hour. Track assignment in e6 handled 820,834
  wires, about every wire of the block, so the router took up the nets that
  kept their wires too: the database holds the first route's guides for
  116,184 of its 116,188 nets. e7 clears them on the nets that keep their
  wires. If that is not enough, the repair can run inside the routing stage,
  between global and detailed routing.
