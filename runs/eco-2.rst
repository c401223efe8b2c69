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

Layout on run f
---------------

We took the lost-track layout through ``make eco-layout`` on run f's routed
base database. The build folder held a copy of run f's results, whose stamps
for synthesis to the final stage had been rewritten with ``make final
ORFS=true``, so no base stage ran again. This is an experiment on run f's
database, not a release: the base revision's sign-off layout is now gc
(runs/closure-1.rst), on which the ECO has not run. Every
step ran at four threads.

Edit
~~~~

The edit (e17) is e16's plan with one change to the scaling muxes. A mux
that would make its pins late becomes an ``a22oi`` on the complements of both
data inputs, with the flag on B1 and its complement on A2, where the base
holds both complements (4 muxes). Where the base holds the s = 4 input only
inverted, an ``o21ai`` on it replaces the mux and its inverter, with a
``nand2`` of the s = 6 input and the flag's complement on B1 (2 muxes). Each
lane with such a gate gets an inverter on its flag buffer (5). The check
passed as before, at all 30,379 pins over 16,384 samples, half of them
stressed. The repair buffered two nets with 4 cells and resized nothing,
which leaves 382 cells and -0.098 ns through new cells with placement
parasitics.

The gain is small. In a scratch session on global routes, with every wire
cleared first, the worst new path went from -0.652 ns with muxes alone to
-0.636 ns, and the worst gate is now the ``o21ai`` of lane 2's P[6].

Routing
~~~~~~~

flow/eco_route.tcl changed in three ways before this run:

- Held nets become special wiring before global routing, so that the global
  router counts their wires as obstructions. With them still regular, the
  counter's nets got guides of about 600 um for 50 um (100 um after).
- Diodes are placed by the step itself. ``repair_antennas`` crashed in the
  scratch session on this edit (signal 11 in ``RepairAntennas::setDiodeLoc``).
  A clean round that leaves gate pins over the antenna rule lists a diode for
  each, and the next round places them beside their gates in the whole block,
  before the window is cut, and routes again with 64 passes.
- Only held signal nets are released (round 2 had named VDD), and
  ``global_route`` runs with ``-allow_congestion`` (GRT-0116 in the first
  run). A round of 64 passes whose faults name held nets now releases them
  instead of stopping the step.

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - released before
     - window
     - faults after each pass
     - held nets in the faults
     - diodes
   * - 1
     - 706
     - 0
     - 0.554 mm2
     - 3368, 1996, 1906, 880, 712, 610, 597
     - 192
     - 0
   * - 2
     - 898
     - 192
     - 0.822 mm2
     - 3580, 1586, 1451, 190, 38, 32, 32
     - 23
     - 0
   * - 3
     - 921
     - 23
     - 0.956 mm2
     - 3511, 1475, 1331, 114, 13, 6, 6
     - 4
     - 0
   * - 4
     - 925
     - 4
     - 0.956 mm2
     - 3496, 1504, 1362, 138, 20, 1, 1
     - 1
     - 0
   * - 5
     - 926
     - 1
     - 0.956 mm2
     - 3519, 1446, 1428, 149, 21, 0
     - 0
     - 0, then 6 gate pins over the rule
   * - 6
     - 926
     - 0
     - 0.956 mm2
     - 3497, 1465, 1357, 144, 11, 6, 3, 3, 1, 1, 1, 0
     - 0
     - 6, then 1 gate pin over the rule
   * - 7
     - 926
     - 0
     - 0.956 mm2
     - 3494, 1471, 1386, 141, 25, 20, 20, 3, 0
     - 0
     - 7, no pin over the rule

Each round took 12 to 18 minutes, and the step about 1 h 55 min. The diode
rounds reroute every net, so a pin that was well under the rule can go over
it: the buffer input ``fanout56659/A`` went from 0.09 of the limit in round 5 to 1.58
in round 6. The finishing session and the comparison::

    ECO routing: wiring written on 902 nets, old wires taken off 544
    ECO routing: 7 antenna diodes placed, 0 fill cells under them taken out
    [INFO ANT-0002] Found 0 net violations.
    ECO routing: check_drc finds 0 faults in (1416560 55940 4677040 1282180)

    unchanged nets identical: 127336 of 127336 (127332 with wiring), 0 differ
    changed nets with the scratch route's wiring: 926 of 926
    held nets released and routed again: 220
    cells other than fill kept in place: 127682 of 127682, cells added: 7 (0 not of sg13g2_antennanp)

Names
~~~~~

The first final database of e17 could not be simulated or read by Yosys. The
plan names a split or rebuilt copy and its output alike, and the edit gave
both names to the database, so 50 nets shared their names with their
drivers::

    %Error: .../6_final.v:425204:17: Unsupported in C: Instance has the same name as variable: 'eco_lostcarry3_21_n'
    ERROR: Cannot add cell `\eco_lost_136019__n' because a signal with the same name was already created

``make compare`` failed on it, and so did the sign-off's rtl, structure and
crossings. The stock final report's SPEF reader took those nets' nodes for
pins (STA-1652, past its limit of 1,000 messages), so their parasitics were
not read. The edit now appends ``_net`` to such an output and stops on any new
net or instance that would take the other's name. We ran the layout again
from the edit. Every step gave the same figures, the router the same faults
in every pass of every round, and no name is shared.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - first final database
     - after the rename
   * - cells added / moved / resized (``make eco-cells``)
     - 389 / 0 / 0
     - 389 / 0 / 0
   * - router faults, ``check_drc`` over the new wiring
     - 0, 0
     - 0, 0
   * - gate pins over the antenna rule
     - 0
     - 0
   * - other nets' wiring identical to the input
     - 127,336 of 127,336
     - 127,336 of 127,336
   * - nets named like an instance
     - 50
     - 0
   * - ``make compare``, lost-track netlist against its RTL
     - fails (Verilator build)
     - passes, all 28,638 words in cycle
   * - worst setup / hold through the whole design, extracted
     - not read
     - -0.682 ns (131 endpoints, TNS -30.95 ns) / +0.012 ns at fast

The 389 cells are e17's 382 and the 7 diodes, against the goal of 400.

``make compare`` passes all four comparisons on the renamed database. The
lost-track netlist gives the lost-track RTL's 28,638 words, word for word and
cycle for cycle, and the base netlist the golden trace's 28,560.

We ran ``signoff run signoff/lyrebird_eco.toml`` with ``--only
frozen,size,placement,structure,equiv,antenna,parasitics,corners,slack,electrical,goals``
at four jobs (9 min)::

    FAIL  frozen       6 of 7 items passed, 291 s
            fail listed: 1 frozen.except names that match no change: FILLER_*
            note: clock_tree: frozen.except allows 7 changes
    FAIL  equiv        5 of 6 items passed, 388 s
            fail registers: 2 of 8499 registers' next states differ from the synthesised netlist: u_rls.operand_a[0][158], u_rls.operand_a[0][28]
    FAIL  slack        38 of 39 items passed, 518 s
            fail setup/func/slow_1p08V_125C: -0.68172 ns (at least 0), u_rls.u_frame_table.issue_entry_select[20]$_DFF_PN0_/Q to u_rls.operand_a[0][46]$_DFF_P_/D; 131 of 19328 endpoints miss, by 30.95 ns in all

Size, placement, structure, antenna, parasitics, corners and electrical pass.
The frozen check's placement, ports and pins items pass, and its clock tree
takes the seven new flops under ``except``. Its one failure is the entry
``FILLER_*`` of that list, which matches no change that the check counts. goals errors on the bench's two
figures, since the bench was not in the run, and reads 382 changed cells
(the diodes apart).

equiv finds a counterexample at two operand registers, which the plan's
check by simulation passed over 16,384 samples and the workload's stream does
not show. Whether the difference needs a register state that the
design can reach has not been decided.

The worst setup path at slow (func) runs through no new cell. In the base,
``place47754`` (``buf_1``) behind a ``nor4_1`` drove four nearby gates of
lane 1. The edit moved one of them to a scaling mux and hung the data inputs
of two muxes, of lanes 0 and 1, on that net, which now takes 170 fF and 1.03
ns with a 1.08 ns slew. The scaling gates load base nets this way in every
lane, and the a22oi and o21ai leave that as it is. The closure step with only the ECO's cells free
(runs/closure-1.rst, section The step again) resized 2 of them on this layout
and left -0.689 ns by the flow's extraction, so these base nets must be
relieved by the plan, or the closure must be allowed to resize base cells in
place where the frozen placement allows it. Its starting figures are setup -0.682 ns at slow (131 of
19,328 endpoints, TNS -30.95 ns) and hold +0.012 ns at fast (func), both
extracted.

Not done
~~~~~~~~

- Setup at slow: -0.682 ns on 131 endpoints. The base revision's figure on
  this database has not been read by the same run.
- equiv: the counterexample at ``u_rls.operand_a[0][158]`` and
  ``u_rls.operand_a[0][28]``.
- frozen: the ``FILLER_*`` entry of ``[frozen]`` ``except`` in
  signoff/lyrebird_eco.toml matches nothing and must go.
- Not run on this layout: gatesim, rtl, crossings, macros, grid, routing,
  power, ir, lvs, clocks, sdc, constrained, exceptions, levels, faults and
  drc. The bench, coverage, mutants and lock belong to ``make eco-bench`` and
  ``make eco-mutants``. A first sign-off run on the database before the
  rename was stopped after rtl, structure and crossings had stopped on the
  names.
- 12 of the 220 released held nets are clock nets (gated, leaf, east hub and
  delay pad nets of clk_core). Their new wiring has been timed only as part
  of the whole design.
- The plan's check is a simulation of samples and missed the equiv
  difference. A check by proof of the edited netlist against the patched one
  would catch it before routing.
