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

Edit on run e
-------------

Run e's final database keeps run d's placement, and the scripts as they
stood gave the same edit there: 333 cells added and setup -2.38 ns with
placement parasitics. The functional check failed on it, though, at the
clock pins of the seven new registers::

    FAIL: the edited netlist differs from the patched one at 7 of 30379 pins,
    e.g. [('u_rls.reject_run[0]$_DFFE_PN0P_', 'CLK'), ...]

Run e's clock tree (flow/clock_tree.tcl) names gated and free leaves alike,
and the nearest leaves with room lay below the clock gate of
``u_rls.g_theta[4]``. The edit took any buffered clock net with a register
sink as a leaf.

The worst paths of that edit showed where the rest of the 2.4 ns went:

- ``track_lost``, an ``sdfrbpq_1``, drove 0.25 pF across 1,140 um in 1.33 ns,
  and the flag tree cut its groups by x across the lanes, so ``buf_4`` stages
  drove 800 um nets in 0.97 ns. The flag reached the mux selects 3.1 ns after
  the clock.
- A copied cell that takes a base net over took the loads of every twin of
  that net, the base's own buffered copies included. ``eco_lost_220734_``, a
  ``nand3_1``, drove 35 pins and 0.146 pF in 1.80 ns.
- The counter sat 250 to 450 um from ``u_rls.compare`` and the reject net,
  and their frame-table endpoints went from -0.01 to -1.61 ns at placement.
- The counter's copies pass through the patched netlist's buffers, so one
  ``nand2_1`` drove 12 pins.

We changed the edit (eco/lost_track_edit.tcl) as follows:

- New registers join only leaves that reach ``clk_core`` through buffers and
  delay cells and drive registers alone.
- The flag tree is built by lane. A buffer beside ``track_lost`` drives one
  buffer in the middle of each lane, and that buffer drives groups of up to
  eight selects through a buffer each. Every buffer is sized for its pins and
  wire as placed.
- A copy takes over only the twins that are not behind another twin's
  buffer, so the base revision's buffering of the net stays.
- The counter cluster sits at the driver of the latest base net it reads,
  by logic level (the reject net, level 37), which the plan now lists.
- A base net that gains loads more than 50 um outside its own pins is split
  by a buffer beside its driver. The scaling muxes' data inputs, and reset and
  scan pins, are left out, since a buffer there only adds delay.
- Copied gates take the drive of their kind for their pins and wire, or a
  buffer where none suffices. A net over the fanout limit of 8 gets a copy of
  its driver on the same inputs, or a buffer. Base twins with room under the
  limit come first, and the scan enable comes from a net of its tree with
  room.
- The counter's seven select muxes on one pair of sources became one.

The plan (eco/lost_track_plan.py) now counts logic levels. Each attempt
reports how many levels its copies add to the nets they take over, and a lane
takes the shallowest attempt among those within 20 cells of the fewest. It
also writes the levels of the base nets that copies read (``eco_level``). The
plan takes about 8 minutes instead of 4 at three jobs.

The repair (eco/lost_track_repair.tcl) now holds every base cell and only
sizes the new cells. OpenROAD stops a whole repair command when a buffer
would go in front of a held load (RSZ-3006), which every net of a copy into
the base logic has, so buffering is left to the edit. ``repair_design`` still
stops at once on RSZ-3006, and the script goes on.

Global-route figures come from a scratch session that clears every net's
detailed wires and guides first. With the final database's wires left in
place, ``global_route`` routed only the 352 nets without them, and the rest
read no wire parasitics, about 1 ns too optimistic. The base revision reads
-0.250 ns (TNS -23.1 ns) and hold +0.008 ns at global route that way, and
-0.012 ns at placement.

Results
~~~~~~~

Slow corner for setup, fast for hold, func mode, propagated clocks. "New"
is the worst path through a new cell.

.. list-table::
   :header-rows: 1

   * - edit
     - cells added
     - new, placement
     - TNS, placement
     - new, global route
     - TNS, global route
     - check
   * - scripts as they stood
     - 333
     - -2.382 ns
     - -250.3 ns
     - -3.246 ns
     - -334.6 ns
     - fails (clock leaf)
   * - flag tree by lane, root-only takeover
     - 329
     - -1.514 ns
     - -166.6 ns
     -
     -
     - equal
   * - as above, free clock leaves, split base nets, drives
     - 351
     - -0.853 ns
     - -23.7 ns
     - -1.731 ns
     - -106.8 ns
     - equal
   * - as above, counter at the reject net, no split on mux data
     - 341
     - -0.853 ns
     - -24.3 ns
     - -1.772 ns
     - -104.8 ns
     - equal
   * - as above, fanout limit and scan enable (final)
     - 345
     - -0.832 ns
     - -24.5 ns
     - -1.716 ns
     - -100.2 ns
     - equal
   * - final edit after the repair
     - 345
     - -0.832 ns
     - -23.3 ns
     - -1.718 ns
     - -102.4 ns
     - not run

No base cell is moved or resized in any of them. Hold through new cells is
+0.17 ns or more at global route, and the design's hold is the base's
(+0.008 ns). Slew and capacitance are clean at placement; the nine nets over
the fanout limit there are the base revision's own.

Worst new path at global route by lane, against the base's worst endpoint of
the same lane:

.. list-table::
   :header-rows: 1

   * - lane
     - base
     - final edit
     - levels the copies add
   * - 0
     - -0.224 ns
     - -0.520 ns
     - 0
   * - 1
     - -0.160 ns
     - -0.282 ns
     - 4
   * - 2
     - -0.114 ns
     - -0.499 ns
     - 4
   * - 3
     - -0.182 ns
     - -1.251 ns
     - 7
   * - 4
     - -0.052 ns
     - -1.716 ns
     - 8

Open
~~~~

- Setup on the new paths at global route: -1.72 ns against the +0.10 ns
  goal. The flag tree and the counter are no longer the cause (the flag
  reaches the selects 1.5 ns after the clock, and the counter's worst is
  -0.11 ns against the reject net's own -0.25 ns). What remains is the data
  path. Every mux sits on a carry chain that has about zero slack in the base
  at global route, and adds 0.2 to 0.4 ns with the inverter of its s = 4
  input (lanes 0 to 2). In lanes 3 and 4 the copied saturation logic reads a
  late carry: in lane 4, ``_141703_`` (level 25) is replaced by a copy at
  level 33 that reads ``_141928_`` (level 28), and its worst path runs eight
  carry stages further than the base's path through the same bit, which has
  +0.995 ns. Every attempt of those lanes adds 7 or 8 levels, so the choice
  of attempt cannot mend it. A saturation test for s = 4 built from the carry
  into bit 27 and the bits above it, or the copied cones mapped again with
  their inputs' arrival times, would be the next step.
- Routing of the changed nets (``make eco-route``), hold after routing, the
  router's diodes, and sign-off have not run. The repaired database was not
  checked by simulation again; the repair only resizes new cells.
