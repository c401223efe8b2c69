Lost-track ECO: plan and edit on run d
======================================

The lost-track revision (eco/lost_track.patch) changes the scaling step's
shift inside each lane's adder, ``P + (P >>> s)``, and adds a six-bit counter
and a flag. No tool computes a functional patch, so eco/lost_track_plan.py
finds one by simulation. The patched RTL is synthesized alone (variant
base-lost-track), and both netlists are simulated on the same random register
and input values, with the flag clear and set. With the flag clear the two
agree at every register, macro and output pin; with it set the operand
registers' inputs differ, and nothing else.

Method
------

- Each lane's shifted input bit is found as a mux of the patched netlist whose
  two halves are base nets, P[k + 6] with the flag clear and P[k + 4] with it
  set. Followed from P[31], these muxes form two chains (P[30] down to P[4],
  P[29] down to P[5]), which gives every P[k] of the lane in one polarity.
- Every base pin that reads a P[k] is tried: a pin whose lowest reachable
  operand bit lies below k reads P >>> 6 and takes P[k - 2] instead. Pins of
  the sign may take P[29], its complement, P[30] or stay. Single changes are
  kept while they lower the misses against the patched netlist.
- Where synthesis shared gates between the sign extension and the
  saturation, no pin change suffices. Base nets with a patched twin (equal
  with the flag clear) then hand their loads to a copy of the patched logic,
  all candidates first and then dropped one at a time while no miss comes
  back. Ten attempts a lane, in different orders and on two sample sets, are
  planned side by side, and the cheapest is kept.
- The counter is copied from the patched netlist down to nets that the base
  already has. Copies stop at base nets equal in both flag states, at muxes
  of two base nets, and through buffers; inverted inputs are folded into
  dual gates where the library has one.
- The samples hold each covariance entry near the 32-bit limits in half of
  them, and in the other half keep the diagonal below the ceiling and hold
  the frame-table registers that route the scaling into the operands (about
  one sample in five is active then, against one in a hundred at random).

eco/lost_track_edit.tcl adds the cells to the final database in the room of
filler cells, with every other cell locked: muxes at the middle of the pins
they drive, the rest where their neighbours settle. The new registers are
scan flops on the nearest clk_core leaves with room under the fanout limit
of 8, in the clk_core chain of the nearest scan register, and track_lost
drives the muxes through a tree of buffers with eight loads each. The edited
netlist is then simulated against the patched one once more.

Results
-------

On run d's final database (the routed layout without its repair after
routing, runs/route-4.rst), at commit dadeca4's scripts:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - pins rewired
     - 287, through 146 muxes (five lanes)
   * - nets taken over
     - 20 (lanes 0 to 4: 3, 3, 3, 5, 6, from the cheapest attempts)
   * - cells copied
     - 111 (the counter and the top bits' logic)
   * - new registers
     - 7 scan flops, in chain 3 ahead of ``u_rls.operand_b[0][43]``
   * - new cells in all (``make eco-cells`` against run d)
     - 333 added, 0 moved, 0 resized: 155 mux2, 44 inverters, 24 flag
       buffers, 7 flops, 103 other gates; 246,029 filler cells removed
   * - check of the edited netlist
     - equal to the patched netlist at all 30,379 register, macro and output
       pins over 16,384 samples
   * - changed nets
     - 647

The checks failed on the way, as they should: an early plan closed a
combinational loop of 411 cells (a copy read a net behind the loads it
took over), and the next one differed at two operand pins in 2 of 16,384
samples of each of three seeds, which the steered samples then resolved.
On run d's tree database, the same plan checked equal over three seeds.

Timing
------

Placement parasitics at slow, the base being near closed there:

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS
     - note
   * - run d after the tree
     - -0.04 ns
     - 12 endpoints
   * - edited, tree database
     - -6.04 ns
     - 192 endpoints; the copied counter logic on the rejection path
   * - edited, final database
     - -6.00 ns
     -
   * - after eco/lost_track_repair.tcl
     - -1.65 ns
     - 489 added, 176 moved, 58 resized: over the 400 goal
   * - edited again, base nets weighted three times and resets left out
       of the placement's averaging (8f9353e)
     - -4.94 ns
     - 333 added; 172 endpoints
   * - edited again, sources compared as lists and the counter clustered at
       the mean of its base inputs (a10789a)
     - -2.38 ns
     - 333 added; 175 endpoints
   * - that edit after eco/lost_track_repair.tcl
     - -0.117 ns
     - 417 added (84 of them the repair's), 87 moved and 35 resized: 504
       against the 400 goal
   * - the same repair with every base cell held
     - -2.38 ns
     - OpenROAD stops both repairs with RSZ-3006 (it cannot buffer in front
       of a held load)

Until a10789a the placement of copied cells never saw each other: the plan's
sources come as braced Tcl words, and as dictionary keys they missed every
producer, so each copied cell settled by its base inputs alone. The worst path
of the first edits runs from the contour gate's partial sum through the
rejection test into the copied counter logic, whose cells sit between
distant base nets with long unbuffered wires (a nand4_1 driving 73 fF took
1.14 ns). The repair holds every base cell except those on changed nets,
since OpenROAD cannot buffer in front of a held cell (RSZ-3006); freeing
those let it size 58 base cells and the legalization move 176.

Open
----

- The 400-cell goal with timing met: the best result so far is -0.117 ns
  with placement parasitics at 504 cells added or moved, or 333 cells at
  -2.38 ns. The moves are base cells that the repair resized and the
  legalization then shifted; holding them instead stops the repair.
- Routing of the changed nets on the routed base, the ECO's final database
  and its sign-off; none has run.

Routing step
------------

A new router session cannot take up a routed database of this size (runs e8
and e9 in runs/eco-1.rst), so flow/eco_route.tcl routes the changed nets in
scratch sessions read from the DEF, with every other wire held as special
wiring inside a window around the changed nets' guides, and
flow/eco_route_def.py splices the routed nets back and compares every other
net's wiring with the input (``make eco-route``, ``make eco-final``). It has
run only on a synthetic change to r1's routed database (about 150 muxes
inserted by a scratch script), never on the lost-track edit. There the
rounds ended with 308, 18 and 5 router faults, each releasing the held nets
that took part, and the sixth ended with none; its antenna rounds and the
net-by-net comparison were still running when this record was written, so
the step is not yet joined to ``make eco-layout``.
