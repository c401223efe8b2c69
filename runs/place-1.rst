Run p1: first placement at LANES = 5
====================================

The first run through detailed placement used a snapshot of the RTL taken
while the RLS engine was still being written (84,355 logic cells, 6,716 flops,
1.052 mm2 of cells). The outline came to a core of 4,827.36 x 1,375.92 um and
a die of 4,867.68 x 1,413.72 um. Placement density was 0.60, with no limit on
the channels.

Placement
---------

Global placement ran its routability loop to the end without reaching its
target::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1005] Routability final weighted congestion: 1.1934

Repair then added 13,082 buffers (``RSZ-0038``), and utilization rose from the
floorplan's 52.0 % to 55.8 %. The macro rows, pin sides, halos and the eight
scan chains (946 x 5, 947, 510 and 529 flops) passed the floorplan check.

A global route of this database in a scratch session, with five congestion
iterations, ended with overflow::

    Metal2          397165        161156           40.58%             1 /  3 / 1088
    Metal3          694467        358255           51.59%             4 /  1 / 537
    Metal4          981224        224258           22.85%             1 /  3 / 12463
    Metal5         1179355        396719           33.64%             5 /  1 / 556
    Total          3252211       1140388           35.07%            11 /  8 / 14644

Of the overflow, 12,333 was vertical, and nearly all of it lay over the
middle macro pair (rows 2 and 3, y = 516 to 901 um), spread along their whole
length. The SRAM blocks Metal1 to Metal4 and Metal5 runs across, so a wire
from one channel to the other can only pass through the three 40 um column
gaps or the two end blocks. 594 nets had pins in both channels west of the
east block.

The cause was where the cells went rather than the gaps. Counted by location
after placement, the east block held only 0.62 mm2 of cells in its 1.88 mm2,
while 606 of the RLS engine's flops and all 855 of the contour gate's sat in
the channels. The west block held almost nothing, since the ingress was drawn
into the west end of the north channel. Classifying every gate by the
registers it feeds, the east units need about 0.89 mm2 before repair, so at
a density of 0.60 the east block has no headroom and the engine spills.

Timing
------

At the slow corner with placement parasitics and ideal clocks::

    worst slack max -25.18
    tns max -39951.55
    worst slack min -0.65
    clk_core endpoints violating setup at slow: 3479

The worst path runs from the engine's frame counter ``u_rls.count[3]`` to
``u_rls.g_theta[0].value[19]``: 38 gates and 27 fanout buffers, 32.9 ns. The
counter's decode drives the wide operand selects directly, and IHP's fanout
limit of 8 turns each of those nets into three or four levels of buffers of
0.5 to 1.1 ns each, so the select alone takes 20 ns before the arithmetic.
The other domains met: clk_evt with 1.51 ns, clk_ring with 11.76 ns.

The bound on ``test_mode`` (8.333 ns, like the resets) failed by 3.81 ns: the
pin is on the west edge and the signal reaches every reset bypass in the east
block.

Fixes that followed
-------------------

* A fence for the east units by gate classification was tried first and
  dropped, because the global placer counts all fixed objects of the core
  against each region (``GPL-0019 Utilization: -159.358 %``) and then
  diverges (``GPL-0305``).
* The channels get a placement density cap of 40 %, about three times what
  the time surface needs, and the placement density rises to 0.70.
* ``test_mode`` is bounded by one shift period (40 ns), since it only changes
  with the clocks stopped.
* ``global_connect`` now runs after global placement and after detailed
  placement, since port buffers and repair buffers had no supply connection.
* The worst path is a matter for the RTL: the frame counter's decode must be
  registered and replicated per lane before it fans out.

Not checked in this run: hold (no clock tree yet), routing beyond the scratch
global route, and the scan_shift mode's slack.
