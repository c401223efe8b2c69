Run k2: the clk_core balance on global-route parasitics
=======================================================

Run e's routed layout missed the skew goal by 0.19 ns. The clock report at
slow on its final database and SPEF:

.. code-block:: text

    clock     period  registers  macros  tree_cells  gates  muxes  insertion_min  mean   max    skew
    clk_core  8.333   7453       16      3091        66     0      2.993          3.262  3.486  0.493

The spread runs west to east: the ingress came out at 3.08 ns on average, the
ON slice at 3.13, the OFF slice at 3.24 and the east block at 3.26 to 3.48,
with the frame table last. After the tree, on placement parasitics, run d's
unit means had been within -0.040 and +0.060 ns of each other.

Cause
-----

We timed run e's final database at slow twice, with its SPEF and with the
placement's estimate. Against the estimate, the routed arrivals were earlier
everywhere, and by up to 0.3 ns more in the west than in the east. Almost all
of the difference lies above the pad chains, in the root, trunk and hubs.

.. list-table::
   :header-rows: 1

   * - unit, run e
     - routed minus placement estimate
     - of it above the pads
     - in the pads and below
   * - ingress
     - -0.473 ns
     - -0.439 ns
     - -0.033 ns
   * - ON slice
     - -0.437 ns
     - -0.437 ns
     - -0.001 ns
   * - OFF slice
     - -0.329 ns
     - -0.320 ns
     - -0.009 ns
   * - packetizer
     - -0.320 ns
     - -0.317 ns
     - -0.004 ns
   * - RLS lanes
     - -0.236 ns
     - -0.237 ns
     - +0.001 ns
   * - RLS frame table
     - -0.174 ns
     - -0.212 ns
     - +0.039 ns

The wires explain it. We read the layers of run e's 3,227 routed clock nets
from its DEF and their resistance and capacitance from its SPEF. The
extraction gives 0.44 ohm/um on each of Metal2 to Metal5 and 20 ohm a via (a
fit over all these nets, within 0.4 %). The placement's estimate takes every
clock wire at 2.486 ohm/um and 0.145 fF/um (the platform's set_wire_rc
-clock).

.. list-table::
   :header-rows: 1

   * - clock nets, run e
     - nets
     - mean length
     - layers
     - ohm/um with vias
     - fF/um
   * - channel spines
     - 6
     - 832 um
     - Metal5 97 %
     - 0.77
     - 0.15
   * - trunk repeaters
     - 25
     - 395 um
     - Metal5 69 %, Metal4 21 %
     - 0.85
     - 0.18
   * - hubs
     - 23
     - 456 um
     - Metal4 and Metal5 68 %
     - 1.40
     - 0.17
   * - leaf nets
     - 1,565
     - 89 um
     - Metal2 44 %, Metal3 51 %
     - 3.42
     - 0.15
   * - every clock net, three clocks
     - 3,227
     - 100 um
     - Metal2 to Metal5
     - 2.45
     - 0.16

A 500 um spine stage took 0.20 ns on the estimate and 0.14 ns routed. Over
all clock wire the routed resistance is close to the platform's figure, so
no single ``set_wire_rc -clock`` can mend the balance: the estimate makes long
wires three times too resistive and short ones, with their vias, too fast.
The spines and the west branch carry the most long wire, so they came out
early. The east block's units hang deeper, on shorter hub wires, and came out
late. We also looked at the other suspects:

- Leaf levels. Registers whose leaf buffer's parent drove only one or two
  nodes ran up to 0.114 ns ahead of the rest of their tile, because the
  grouping left a remainder group of one or two. The spread inside a
  balancing unit was -0.114 to +0.033 ns.
- The clock leaf buffers of the repair after routing. None was inserted in
  run e (no register clock pin over 0.14 ns at slow).
- Gated branches. They are balanced as units of their own. Inside a unit,
  gated or not, the registers spread by 0.011 ns (median). The RLS engine's
  spread (lanes 3.19 to 3.43 ns, operand_a 3.27 to 3.45 ns) lies between
  units and comes from the trunk.

A global route with the routing stage's layers and adjustments predicts the
routed figures better, but not exactly. On run e's 4_cts.odb it put every
unit 0.04 to 0.21 ns ahead of its routed arrival. Each trunk stage ran 0.02
to 0.03 ns slower routed than on the global route, more in the south channel
than in the north, since a Metal5 wire takes about 0.17 fF/um with its
neighbours where the platform's layer figure is 0.086. Pad stages ran 0.002
to 0.007 ns faster routed than on the global route, and there the
placement's estimate agrees with routing. A balance that were exact on
global routes would have left about 0.33 ns of routed skew on run e's tree,
against 0.44 ns for one exact on the placement's estimate. Layer figures
fitted to the extraction did no better (0.35 ns).

Fix
---

flow/clock_tree.tcl now judges the balance on global-route parasitics, with
the routing stage's layers and adjustments. The design is routed globally
once, after the first round has been legalized, and every unit (and every
SRAM clock against its capture registers) keeps the difference between its
global-route and placement figures as an offset. The later rounds run on the
placement's estimate plus that offset. Their edits add and remove pads next
to the hubs, on short wires. The guides are removed again at the end, so the
routing stage starts as before.

A route in every round did not work. A second ``global_route`` in one
session left nets without routes (over 1,000 EST-0026 warnings on signal
nets), and a first run of k2 with incremental routing stopped in its fourth
round:

.. code-block:: text

    [ERROR GRT-0267] Net clk_core_repeater_net58752 has disconnected segments.

The grouping of the leaf levels and of the clock gate and macro drivers now
shares the nodes out evenly when a level needs more than one group (5 and 4
for 9 nodes, where it was 8 and 1).

Run k2
------

Run k2 took run f's placed database (3_place.odb and its SDC, commit a77552a,
whose flow files equal those of this change's base) through the flow's
clock-tree stage (``do-cts`` with flow/config.mk) in a build folder of its
own, three times: the committed script (two threads), the global-route
offsets alone (k2-grt) and the offsets with the even grouping (k2-grt2),
three threads. The committed script gave run f's own tree figures to the
digit. Each 4_cts.odb was then routed globally in a session of its own with
the routing stage's layer settings and timed at slow with the committed SDC,
arrivals taken midway between early and late as the clock report takes them.

.. list-table::
   :header-rows: 1

   * - clk_core, slow, global-route parasitics
     - committed
     - offsets
     - offsets, even groups
   * - register arrivals
     - 2.915 to 3.388 ns
     - 2.967 to 3.328 ns
     - 3.082 to 3.354 ns
   * - skew over registers and SRAM clock pins
     - 0.473 ns
     - 0.361 ns
     - 0.273 ns
   * - mean of ingress, ON slice, OFF slice
     - 3.063, 3.035, 3.142 ns
     - 3.145, 3.176, 3.158 ns
     - 3.235, 3.235, 3.212 ns
   * - mean of gate, RLS engine, packetizer, ring node, registers
     - 3.265, 3.247, 3.165, 3.260, 3.276 ns
     - 3.229, 3.188, 3.166, 3.197, 3.219 ns
     - 3.239, 3.247, 3.170, 3.258, 3.241 ns
   * - spread of those unit means
     - 0.241 ns
     - 0.084 ns
     - 0.088 ns
   * - RLS engine registers
     - 3.069 to 3.365 ns
     - 3.052 to 3.328 ns
     - 3.126 to 3.337 ns
   * - spread inside a balancing unit
     - -0.127 to +0.044 ns
     - -0.127 to +0.040 ns
     - -0.050 to +0.029 ns
   * - ``A_CLK`` minus the mean of its capture registers
     - -0.041 to +0.060 ns
     - -0.024 to +0.144 ns
     - -0.021 to +0.068 ns
   * - clock cells (buffers, pads, gates)
     - 1,999, 1,103, 66
     - 1,999, 1,066, 66
     - 1,999, 1,117, 66
   * - script's own figures, unit means from its target
     - -0.040 to +0.076 ns of 3.750 (placement)
     - -0.041 to +0.061 ns of 3.268
     - -0.039 to +0.054 ns of 3.336
   * - setup WNS at the end of the stage's setup repair (placement parasitics)
     - -0.001 ns
     - -0.014 ns
     - 0.000 ns
   * - buffers, resized cells, hold buffers of that repair
     - 120, 238, 705
     - 126, 220, 781
     - 127, 214, 815
   * - tree script, whole stage
     - 13.5, 24.6 minutes
     - 15.9, 26.2 minutes
     - 17.0, 27.1 minutes

The offsets bring the unit means together (0.24 to 0.09 ns), and the even
grouping halves the spread inside the units. On global routes the tree now
meets the skew goal, with 0.027 ns to spare, and the insertion delay stays
below 3.4 ns.

Open
----

- No routed figure. k2-grt2 has not been routed. Run e's per-stage errors,
  added to k2-grt2's global-route arrivals, give about 0.25 ns of routed
  skew. The same model reads 0.38 ns on run e, whose routed skew was
  0.49 ns, because it takes only the mean error of each kind of stage. The
  goal therefore rests on the next routed run.
- The script's view and the separate global route disagree by up to
  0.15 ns for a unit. Global routes of one tree differ with the routing
  conditions: with the placer's uniform adjustment of 0.3 in place of the
  routing stage's, the units of k2-grt moved by 0.05 to 0.23 ns. The pads
  added after the script's route are priced on the placement's estimate,
  which the separate global route prices up to 0.007 ns higher each.
- One ``A_CLK`` misses 0.05 ns on the global route: bank 11 of the OFF slice
  is 0.068 ns later than the mean of its capture registers. Its chain has
  nine pads, which by the pad figures above should come out about 0.03 ns
  earlier routed, but that is not measured.
- The repair after the tree still times on the placement's estimate, on
  which the tree now reads 0.382 ns of skew (0.218 ns for the committed
  tree), and it added 815 hold buffers where the committed tree needed 705.
- A session of our own on the stage's output, with the committed SDC, the
  slow corner and placement parasitics, reads -1.40 ns (committed) and
  -1.32 ns (k2-grt2) at ``u_rls.g_lane[3].u_lane.accumulator[3]``, behind a
  string of 50 ``rebuffer`` cells from
  ``u_rls.u_frame_table.finish_update[12]``.
  The stage's log reports only the setup repair's last figure, ahead of the
  hold repair. This is the same in both trees and was not followed further.
- A balance on the extracted layout, in the repair after routing, would
  remove the dependence on any estimate.
