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

Shallow copies on run e
-----------------------

Run e's edit lost its time in two places: the copied saturation logic of
lanes 3 and 4, which read the adder's ripple carry into bit 25 and added seven
or eight levels after it, and the scaling muxes at the start of the carry
chains. We changed the plan so that the copies read signals that the base
adder computes early, and let it weigh them by the base revision's own
timing.

Plan
~~~~

- eco/lost_track_timing.tcl writes the arrival time, slack and driver place of
  every base net at the slow corner, func mode, propagated clocks and
  global-route parasitics, with wires and guides cleared first
  (``make eco-timing``). The plan reads it with ``--timing``.
- The plan finds each lane's carries and group generates and propagates
  among the base nets, by value: s = 6 with the flag clear and s = 4 with it
  set, so that a net found computes its signal in both states. P[0] to P[3],
  which no mux chain gives, come from P[4]'s selection cone evaluated on each
  bit's covariance registers.
- A copy's late carry is built anew from an earlier carry and the group
  signals above it, in a21oi, a21o or o21ai stages of at most six cells: the
  earliest way by arrival time, or of two within 0.2 ns the one with fewer
  cells. In lane 4 the carry into bit 25 comes from the carry into bit 13 in
  two gates, about 8.9 ns against the ripple carry's 9.73 ns.
- A copy that would still settle later than its base net's arrival plus
  slack, less 0.2 ns, is split on its latest input (Shannon expansion). Both
  cofactors are copied with that input tied, the ties are folded into
  smaller gates by truth table, and a mux selected by the rebuilt carry ends
  the copy, so the carry passes one select arc. A copy that meets the time
  with the rebuilt carry alone reads it instead of the ripple carry and is
  not split.
- Inverted inputs fold into a gate of another master where one fits, and a
  copy that is needed inverted becomes the gate of the complementary
  function.
- Muxes are grouped by the value that their pins hold with the flag clear.
  The sign's pins that take the complement of P[29] could otherwise share a
  mux with pins of the other polarity, whose input came from the first pin.

Edit
~~~~

- The flag register sits halfway between the counter and the middle of the
  muxes. At the counter it made the selects late (-0.740 ns at placement),
  and at the muxes its own input (-1.179 ns).
- A lane buffer drives the selects nearest it where it has room under the
  fanout limit, which saves a group buffer in one lane.
- A gate whose wire needs a buffer gets it beside itself, sized for the
  whole wire, instead of at its loads.
- A base net that gains far loads is not split when the base revision gives
  it more than 0.6 ns of slack.
- Of a net's twins the nearest driver is taken, and the earlier of two as
  near. Taking the earliest by arrival time, with the wire at 1 ps/um or by
  the driver's drive, loaded the unbuffered nor4_1 drivers of P bits that
  the base revision had buffered. One drove 115 fF in 2.42 ns (e10). The
  scaling muxes take their s = 6 input from their pins' own net again, as
  in e9.

Check
~~~~~

``--check`` now stresses half of its samples. In a quarter every covariance
entry lies within 2^26 of the 32-bit limits, and in another quarter every
entry holds one value whose bits differ from those 4 or 6 places above, with
one bit in sixteen flipped, so that carries run over long stretches. We tied
low the carry input of the gate that rebuilds lane 4's carry into bit 21 in
the final edited netlist. The check as it stood passed that netlist with
seeds 1, 2 and 3, and the new one fails it with each, at 8, 3 and 6 pins::

    FAIL: the edited netlist differs from the patched one at 8 of 30379 pins,
    e.g. [('u_rls.operand_a[0][130]$_DFF_P_', 'D'), ...]

With one bit in eight flipped it had failed at 2 pins with seed 1 and
passed with seed 2. It also fails edit e12 below, whose rebuilt carries of
lane 3 took their group inputs in the wrong polarity, at 65 pins (28 with the
samples as they stood).

Results
~~~~~~~

Slow corner for setup, fast for hold, func mode, propagated clocks. "New" is
the worst path through a new cell, TNS the design's. No base cell is moved or
resized.

.. list-table::
   :header-rows: 1

   * - edit
     - cells added
     - new, placement
     - new, global route
     - TNS, global route
     - check
   * - e9, run e's final edit
     - 345
     - -0.832 ns
     - -1.716 ns
     - -100.2 ns
     - equal
   * - e10, split and rebuilt carries, twins by arrival at 1 ps/um
     - 413
     - -1.803 ns
     - not run
     -
     - equal
   * - e11, twins by arrival and drive
     - 406
     - -1.656 ns
     - -1.533 ns
     - -58.6 ns
     - equal
   * - e12, a21o stages, folded inverters
     - 397
     - -1.217 ns
     - -0.718 ns
     - -55.7 ns
     - fails
   * - e13, carry polarity mended, nearest twins, flag at the muxes
     - 383
     - -1.179 ns
     - -0.664 ns
     - -43.9 ns
     - equal
   * - e14, drive buffers beside the gate, lane buffers drive selects
     - 382
     - -0.081 ns
     - -0.577 ns
     - -37.7 ns
     - equal
   * - e15, split only below 0.2 ns, carry ties of 0.2 ns
     - 376
     - -0.081 ns
     - -0.500 ns
     - -26.3 ns
     - equal
   * - e16, the plan run whole, flag halfway (final)
     - 376
     - +0.076 ns
     - -0.538 ns
     - -27.2 ns
     - equal, two seeds
   * - e16 after the repair
     - 378
     - +0.076 ns
     - -0.486 ns
     - -34.5 ns
     - equal

In e16 the plan rebuilds carries in lanes 1 to 4 with 13 cells, splits two
copies of lane 3 and four of lane 4, and lets five copies of lanes 1 to 3
read a rebuilt carry: 146 copied cells against e9's 111. Edits e10 to e15
took the plan's slow part from one run and its last steps again. The whole
plan takes about 12 minutes at two jobs. Global routes of nearly equal
databases differ by up to 0.25 ns on a lane (lane 1 of e16
before and after the repair, which changed four cells). Hold through new
cells is +0.17 ns or more at global route, and the design's hold is the base
revision's (+0.008 ns). Slew and capacitance are clean at both.

Worst new path at global route by lane:

.. list-table::
   :header-rows: 1

   * - lane
     - e9
     - e16
     - e16, what limits it
   * - 0
     - -0.520 ns
     - -0.538 ns
     - scaling mux and its s = 4 inverter on the carry chain
   * - 1
     - -0.282 ns
     - +0.332 ns
     - scaling mux on the carry chain
   * - 2
     - -0.499 ns
     - -0.421 ns
     - scaling mux and its s = 4 inverter on the carry chain
   * - 3
     - -1.251 ns
     - -0.165 ns
     - scaling mux and its s = 4 inverter on the carry chain
   * - 4
     - -1.716 ns
     - -0.425 ns
     - scaling mux on P[9], whose nor4_1 has +0.006 ns in the base

The repair (eco/lost_track_repair.tcl) on e16 resizes two new cells and
buffers one new net over the fanout limit of 8 with two cells, which makes
378 cells added and none moved (``scripts/eco_cells.py`` against run e).
The repaired netlist checks equal as well.

Open
~~~~

- Setup through new cells at global route: -0.538 ns against the +0.10 ns
  goal, which this structure does not reach. In lanes 0, 2, 3 and 4 the
  worst path is a base carry chain with the scaling mux at its start, on P
  bits whose drivers have about zero slack in the base at global route
  (lane 4's P[9], a nor4_1, has +0.006 ns). The mux takes 0.19 to 0.47 ns,
  more behind the nor4_1 drivers' slow edges (1.2 ns), and where the base
  holds the s = 4 bit only inverted, an inverter adds 0.10 to 0.23 ns
  ahead of it. Not tried: an a22oi in place of a mux and its inverter, on
  the complements of both data inputs, with the flag and its complement as
  selects. It needs an inverted flag in each lane and the complement of the
  s = 6 bit among the base nets.
- The estimates that decide a split (0.35 ns for each copied gate, 0.27 ns
  for each carry stage) are coarse, so a copy can come out later than the
  plan expects. They hold at placement in e16, where every new path has
  +0.076 ns or more.
- The frame-table endpoints behind the rejection test read -0.30 to
  -0.34 ns at global route against the base revision's -0.25 ns, as in e9
  (-0.33 ns), since the counter loads the reject net.
- 378 of the 380 cells that this step may use are taken.
- The check is still a simulation of samples. Its stressed samples find the
  dropped carry term at only 3 to 8 pins, so a rarer fault can pass it.
- P[0] to P[3] rest on the covariance registers' names and on registers
  that reset to 1 being kept inverted.
- Routing of the changed nets, hold after routing, the router's diodes and
  sign-off have not run.
