Lyrebird-PT integration notes
=============================

Lyrebird-PT is one flat hard block with 16 SRAM macros inside, a single supply
pair and three asynchronous clocks. It is a strip of 4,920.48 x 1,428.84 um
that sits between the readout and the serializer, with the event bus at the
west end of its north edge, the result stream on its south edge and the ring on
its east edge. Two revisions are delivered, the base revision and the
lost-track ECO revision. The ECO changes cells inside the block only, so both
have the same outline, ports, pins and supply straps.

The base revision is signed off on run n2, the closed layout of the RTL
with the repaired time base and the clock tree with gate copies
(runs/base-n2.rst). The lost-track revision is not signed off (section Open items). The views in hand are those of run n2 and
of layout eco-n2c, the lost-track revision's closed layout on n2
(runs/eco-7.rst). Release 1.0's views were those of runs h4 and eco-h4b, on
the RTL before the repair; figures below that name run gc (whose netlist is
h4's) come from that RTL and have not been read again on n2. Run n2's clock
report: skew 0.151 ns, register arrivals 3.093 to 3.243 ns, ``A_CLK``
from 0.015 ns before to 0.038 ns after the mean of its capture flops; IR
drop 1.57 mV on ``VDD`` and 1.12 mV on ``VSS``. Pins, outline and straps are fixed and hold for every later run,
while netlists, timing models, parasitics and GDS are written again from each
final run.

Pins
----

Every signal pin is a rectangle on the die edge, centred on a routing track.
Positions are die coordinates in um with the origin at the south-west corner.
Each row below is a stretch of pins at a fixed pitch, in order from west to
east on the north and south edges and from south to north on the east and west
edges, so the n-th pin of a row (counting from 0) is centred at the first
centre plus n pitches. The pin size is given as x by y. The table was written by
``make pin-table`` (scripts/pin_table.tcl) from run c's placement,
3_place.odb, and the same script gives an identical table on the final
database of run r1.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pin (um)
     - ports, in order
     - pins
     - first centre (um)
     - last centre (um)
     - pitch (um)
   * - north
     - Metal2
     - 0.20 x 1.00
     - ``clk_evt``, ``rst_evt_n``, ``evt_valid``, ``evt_ready``, ``evt_data[0:31]``
     - 36
     - x 29.76
     - x 197.76
     - 4.80
   * - south
     - Metal2
     - 0.20 x 1.00
     - ``clk_core``, ``rst_core_n``, ``res_valid``, ``res_ready``, ``res_last``, ``res_data[0:31]``
     - 37
     - x 3,948.48
     - x 4,121.28
     - 4.80
   * - east
     - Metal3
     - 1.00 x 0.20
     - ``ring_in_valid``, ``ring_in_data[0:31]``, ``clk_ring``, ``rst_ring_n``, ``ring_out_valid``, ``ring_out_data[0:31]``
     - 68
     - y 433.02
     - y 995.82
     - 8.40
   * - west
     - Metal3
     - 1.00 x 0.20
     - ``test_mode``, ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``
     - 18
     - y 643.02
     - y 785.82
     - 8.40

Inside the block, signals are routed on Metal2 to Metal5, and Metal1 holds the
cells and their rails. The abstract blocks Metal1 to TopMetal1 over the whole
block and has nothing on TopMetal2. The script stops with an error when the
database is missing, when a signal port has no pin or more than one pin shape,
when a pin is off the die edge, or when a supply port has no strap over the
core.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south.
The table comes from the same run of scripts/pin_table.tcl. The y column is
the stretch that every strap of the row covers.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - width (um)
     - straps
     - x of the centres (um)
     - y, every strap (um)
   * - ``VDD``
     - TopMetal1
     - 2.20
     - 64
     - 71.56 to 4,834.36, pitch 75.60
     - 18.68 to 1,410.16
   * - ``VDD``
     - TopMetal1
     - 2.20
     - 3
     - 1,025.18, 1,839.14, 2,673.62
     - 18.68 to 219.87
   * - ``VDD``
     - TopMetal1
     - 2.20
     - 3
     - 1,025.18, 1,839.14, 2,673.62
     - 513.45 to 915.39
   * - ``VDD``
     - TopMetal1
     - 2.20
     - 3
     - 1,025.18, 1,839.14, 2,673.62
     - 1,208.97 to 1,410.16
   * - ``VSS``
     - TopMetal1
     - 2.20
     - 65
     - 33.76 to 4,872.16, pitch 75.60
     - 18.68 to 1,410.16

The short ``VDD`` pieces lie in the three gaps between the macro columns, over
the macro rows only.

The chip feeds the straps from its own TopMetal2 straps, which must run east
to west across the whole block, ``VDD`` and ``VSS`` alternating, at a pitch of
at most 150 um per net, with a TopVia2 array at every crossing of two straps of
the same net, the short pieces included. In OpenROAD a macro grid over the block
that holds only ``add_pdn_connect`` between TopMetal2 and TopMetal1 makes these
vias. The block's IR drop was judged with the chip's straps at these heights:

.. list-table::
   :header-rows: 1

   * - net
     - chip straps, y of the centres (um)
     - feed points on the block's straps
   * - ``VDD``
     - ten, 40 to 1,390 at 150
     - 658
   * - ``VSS``
     - nine, 115 to 1,315 at 150
     - 585

The feed points are listed in signoff/power_sources.toml, which
scripts/power_sources.tcl writes from the placed grid. If the chip's straps lie
elsewhere, the script takes another pitch and offset (``PITCH``, ``OFFSET``),
and the block's IR check must then be run again with the new points.

Nothing of the block is drawn on TopMetal2 (the TopMetal2 check of run gc
found no shape in its GDS), so the chip's TopMetal2 is free over the whole
block, for straps and signals alike. The chip must still keep the kit's TM2.bR
rule among its own lines, 5 um between two TopMetal2 lines that run side by
side for more than 50 um where either is wider than 5 um.

IR drop
~~~~~~~

The 3 % per rail of the requirements is 36 mV of the typical 1.2 V supply. The
block's drop counts from the feed points down, and the chip's drop from its
supply down to the feed points adds to it. We take 1 % per rail for the block
and leave 2 % to the chip. The block's sign-off judges only the whole 3 %, so
the block's share is held by reading each sign-off figure against it.

.. list-table::
   :header-rows: 1

   * - rail
     - block's share
     - chip's share
     - measured in the block, run n2
   * - ``VDD``
     - 1 %, 12 mV
     - 2 %, 24 mV
     - 0.13 %, 1.57 mV
   * - ``VSS``
     - 1 %, 12 mV
     - 2 %, 24 mV
     - 0.09 %, 1.12 mV

These figures come from the sign-off's static analysis of run n2, the base
revision's closed layout, at the typical corner with the workload's 101.4 mW
and the feed points above.

Clocks
------

The three clocks are asynchronous to each other, and the chip need not relate
their phases. The port registers are clocked on the rising edge.

.. list-table::
   :header-rows: 1

   * - clock
     - period in func
     - period in scan_shift
     - registers, run n2
   * - ``clk_core``
     - 8.333 ns (120 MHz)
     - 40 ns
     - 7,468
   * - ``clk_evt``
     - 10 ns (100 MHz)
     - 40 ns
     - 510
   * - ``clk_ring``
     - 40 ns (25 MHz)
     - 40 ns
     - 529

Each clock runs at the period in this table, within the tolerance of a crystal,
and no other frequency or ratio is supported. The specification's section
Event ingress gives how long a quiet period of events may last for a given
difference between the core's and the readout's microsecond. In func,
``clk_evt`` and ``clk_ring`` may stop while no reset is low, but ``clk_core``
must keep running, because it counts the microsecond time ``now``.

The register counts are those of the clock report on the routed layout. The constraints add a
clock uncertainty of 0.25 ns for setup and 0.05 ns for hold, and derates of
5 % early and late on cells and nets. Every crossing inside the block is bounded
by ``set_max_delay -ignore_clock_latency`` in the block's constraints. A chip
that times the block flat must take those exceptions over as they stand, since
clock groups or false paths in their place would drop the bounds.

The ``clk_core`` tree of flow/clock_tree.tcl is a trunk along both channels
with balanced taps, and it balances each SRAM clock against the flops that
capture its read data. A clock gate whose registers spread over more than
one tile has a copy at each further tile. The other two trees are local.
The tree is balanced on global-route parasitics and again on the extracted
layout in the repair after routing, and the routed layout of both revisions
meets every goal. The clock report judges each goal at its corner (``make
clock-report`` and ``make eco-clock-report``).

.. list-table::
   :header-rows: 1

   * - ``clk_core``, slow corner unless named
     - goal
     - run n2, routed
     - layout eco-n2c, routed
   * - skew over every register and SRAM clock pin
     - 0.30 ns at most
     - 0.151 ns
     - 0.153 ns
   * - insertion delay at the registers
     - 4.0 ns at most
     - 3.093 to 3.243 ns
     - 3.088 to 3.241 ns
   * - ``A_CLK`` against the mean of its read-capture flops
     - within 0.05 ns
     - 0.015 ns early to 0.038 ns late
     - 0.015 ns early to 0.038 ns late
   * - register clock-pin slew at the typical corner
     - 150 ps at most
     - 28 ps
     - 35 ps
   * - loads on one clock net
     - 8 at most
     - 8
     - 8

The figures come from the clock report on the final SPEF of each layout,
arrivals taken midway between early and late latency (runs/base-n2.rst,
runs/eco-7.rst). Sign-off judges the loads with the other electrical
limits as well.

The timing models give the insertion delay that a chip balances against. They
are written on extracted parasitics, and in run n2 they read as follows
(earliest to latest register, ns; layout eco-n2c's ``clk_core`` figures are the same to the hundredth).

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk_core``
     - 3.06 to 3.40
     - 1.97 to 2.17
     - 1.31 to 1.45
   * - ``clk_evt``
     - 0.87 to 1.01
     - 0.56 to 0.65
     - 0.38 to 0.45
   * - ``clk_ring``
     - 0.82 to 1.09
     - 0.55 to 0.74
     - 0.38 to 0.52

Resets
------

Each reset is active low and may be asserted at any time and alone. It is
released inside the block through its own domain's synchronizer. The lengths
below count clock edges of the other domains, so all three clocks must run
while any reset is low. They are set with margin for the nominal clocks. Each
bound is five periods of the clock that stays out of reset less two periods of
the reset's own clock, so a slower clock raises it (Lyrebird-PT specification,
section Minimum reset lengths).

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
     - what it clears
   * - ``rst_core_n``
     - ``clk_core``
     - 320 ns
     - every core control register, the configuration (to its defaults) and the
       core side of every crossing, and with them the event FIFO and the ring
       write FIFO. It starts the clear sweep of the banks.
   * - ``rst_evt_n``
     - ``clk_evt``
     - 80 ns
     - the event FIFO, both sides
   * - ``rst_ring_n``
     - ``clk_ring``
     - 320 ns
     - the ring node, its mirror, the ring write FIFO and the snapshot
       handshake. The core configuration stays.

What the ports do during and after each reset is given in the specification,
section Behaviour at the ports. The readout must keep its timestamp running
across ``rst_evt_n`` (Lyrebird-PT interface, section Requests that meet).

Port timing
-----------

The constraints drive every input with an ``sg13g2_buf_4`` and load every
output with 10 fF. The delays count from the mean arrival of the port's clock at the block's own
registers, so the Liberty view's arcs, which start at the clock port, include
the insertion delay. "0.0 to 4.5" means ``-min 0.0`` and ``-max 4.5``, for
input and output delays alike. The budgets of each mode are those of its SDC.
The sign-off configuration only requires each ``-max`` to be at least its
floor and each ``-min`` to be at most 0.0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func (ns)
     - scan_shift (ns)
     - sign-off floor of ``-max`` (ns)
   * - ``evt_valid``, ``evt_data``, ``evt_ready``
     - ``clk_evt``
     - 0.0 to 4.5
     - 0.0 to 4.5
     - 4.5
   * - ``res_ready``, ``res_valid``, ``res_data``, ``res_last``
     - ``clk_core``
     - 0.0 to 3.3
     - 0.0 to 3.3
     - 3.3
   * - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - 0.0 to 20.0
     - 0.0 to 20.0
     - 20.0
   * - ``scan_in[0:5]``, ``scan_out[0:5]``
     - ``clk_core``
     - 0.0 to 3.3
     - 0.0 to 10.0
     - 3.3
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``clk_evt``
     - 0.0 to 4.5
     - 0.0 to 10.0
     - 3.3
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_ring``
     - 0.0 to 20.0
     - 0.0 to 10.0
     - 3.3

In scan_shift the functional ports keep their func budgets, and the tester
applies and strobes each chain a quarter of the 40 ns period from its clock.

The resets and test controls have no clocked budget and no hold check.

.. list-table::
   :header-rows: 1

   * - ports
     - func
     - scan_shift
   * - ``rst_core_n``, ``rst_evt_n``, ``rst_ring_n``
     - reach the registers within 8.333 ns
     - held high, reach the registers within 40 ns
   * - ``test_mode``
     - 0 in sign-off, bounded to 40 ns in the flow
     - 1
   * - ``scan_en``
     - 0 in sign-off, bounded to 20 ns (half a shift period) in the flow
     - 1

Sign-off holds ``test_mode`` and ``scan_en`` by case analysis in both modes.
The flow leaves them free under the bounds above, so that the reset bypasses and
the shift paths are repaired too.

Scan
----

There are eight chains, each on one clock, with no lockup latch and no
inversion. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops, r1
     - flops, run c
   * - 0 to 5
     - ``clk_core``
     - 1,110 or 1,111 each
     - 1,242 or 1,243 each
   * - 6
     - ``clk_evt``
     - 510
     - 510
   * - 7
     - ``clk_ring``
     - 529
     - 529

The flow stitches the chains by location after global placement and writes
them to build/flow/results/ihp-sg13g2/lyrebird/base/scan_chains.txt, one line a
flop: chain, clock, position (0 next to ``scan_in``) and instance. Every new
placement restitches, so pattern generation must take the file of the run whose
views it uses. The file is not among the views.

- Shift holds ``test_mode`` and ``scan_en`` at 1 and the three resets high,
  with all three clock ports at 25 MHz. Every clock gate is then open and the
  reset synchronizers pass their ports straight through.
- Capture drops ``scan_en`` and keeps ``test_mode`` at 1. Each capture pulses
  one clock only (design review, row R8), and in that pattern every flop that
  receives a crossing is masked. These are the first stages of the
  synchronizers and the receivers of held data in the specification, section
  Crossings.
- ``test_mode`` forces every macro's ``A_MEN`` low, so ``A_DOUT`` is unknown.
  The macros are black boxes, and the read-capture flops behind them are
  masked as well.

On run r1 the scan shift simulation shifted and captured all eight chains of
the final netlist, with 1,165 of its 7,703 flops masked in capture: the 1,024
read-capture flops and 141 flops that receive a crossing. The seven flops of the
ECO revision join existing ``clk_core`` chains, so that revision has chain
lengths and a chain file of its own. In runs eco-h3, eco-h4 and eco-h4b they
sit in chain 3, ahead of ``u_rls.g_gain[1].value[4]``, which grows from 1,242
to 1,249 flops; the
other seven chains keep their lengths (1,242 or 1,243 on clk_core, 510 on
clk_evt, 529 on clk_ring). In runs eco-n1a, eco-n2 and eco-n2c they sit in chain 3 ahead of
``u_rls.u_frame_table.issue_row_select[41]``.

Views
-----

``make handoff`` builds both revisions' final databases and writes the views
of the base revision's closed layout (variant base-closure) to
build/handoff/base-closure and those of the ECO revision's closed layout
(variant base-lost-track-closure) to build/handoff/base-lost-track-closure;
``make do-handoff HANDOFF_VARIANT=...`` writes those of one finished
variant. Each ends with scripts/handoff_check.py, so a view that fails its
check fails the target. Both revisions take the same SDC files.
The ECO revision's sign-off holds its ports, pins, pin order and outline to
those of the base revision's final database, so its abstract and pin table are
those of the base revision.

========  ==============================  =========================================================
view      files                           made by
========  ==============================  =========================================================
GDS       lyrebird.gds                    copy of the finished layout, merged with the macros' GDS
LEF       lyrebird.lef                    ``write_abstract_lef -bloat_occupied_layers``
netlist   lyrebird.v                      ``write_verilog``
\         lyrebird_pg.v                   ``write_verilog -include_pwr_gnd``
Liberty   lyrebird_{slow,typ,fast}.lib    ``write_timing_model``, one openroad session per corner
SPEF      lyrebird_{slow,typ,fast}.spef   OpenRCX with the kit's rules, scaled at slow and fast
SDC       lyrebird_func.sdc               copy of constraints/lyrebird_func.sdc
\         lyrebird_scan_shift.sdc         copy of constraints/lyrebird_scan_shift.sdc
========  ==============================  =========================================================

The views were written in the clone that built the layouts, with ``make
do-handoff NUM_CORES=1``: the lost-track revision's from layout eco-n2c
(``HANDOFF_VARIANT=base-lost-track-closure``), then the base revision's
from run n2's closed database as rebuilt at 8b260b9 (runs/eco-7.rst).
Every check passed, and the LEF files of n2 and eco-n2c are identical.
Earlier views came from runs n1, eco-n1a, eco-n2, gc, h4, eco-h3 and
eco-h4b, whose LEF files were identical too.

Abstract
~~~~~~~~

The LEF has every signal pin of the netlist at the block's edge and the supply
pins ``VDD`` and ``VSS`` on the TopMetal1 straps. Metal1 to Metal5 and
TopMetal1 are blocked over the whole block, so the chip routes across it on
TopMetal2 only and joins the supply pins through TopVia2. The LEF has nothing
on TopMetal2.

Netlists
~~~~~~~~

Both netlists leave out the fill cells, which hold no device, and keep every
other cell, the antenna diodes (475 in run gc) among them. lyrebird.v has no
supply pins and is meant for simulation and timing. lyrebird_pg.v connects
``VDD`` and ``VSS`` to every cell and is meant for LVS at the chip. The kit's
Verilog models have no supply pins, so only lyrebird.v can be simulated.

Parasitics
~~~~~~~~~~

The typical SPEF is an OpenRCX extraction of the final database with the
kit's rules (IHP_rcx_patterns.rules). The slow and fast files scale each of
its resistances and capacitances by 1.12 and 0.88, the maximum and minimum RC
of the sign-off corners, as the repair after routing does (``ECO_RC_SLOW`` and
``ECO_RC_FAST`` in flow/config.mk).

Timing models
~~~~~~~~~~~~~

Each Liberty view is written in an openroad session of its own, with only that
corner's views, the corner's SPEF and the func constraints, clocks propagated.
With several corners loaded, the fast view takes the slow corner's
clock-to-output, which hides hold misses at the chip. On run r1 such a view
gave 4.25 ns on ``res_valid`` against 1.85 ns.

======  ==============================  ===============================================
corner  standard cells                  SRAM
======  ==============================  ===============================================
slow    sg13g2_stdcell_slow_1p08V_125C  RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C
typ     sg13g2_stdcell_typ_1p20V_25C    RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C
fast    sg13g2_stdcell_fast_1p32V_m40C  RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C
======  ==============================  ===============================================

The constraints are a run-time copy of the func SDC without
``set_driving_cell`` and ``set_load``, because ``write_timing_model`` counts
the clock port's driver into every arc and the chip adds its own. On run r1 the
``sg13g2_buf_4`` of the SDC moved the fast view's arcs by 60 to 90 ps.

A chip that reads the models should note the following:

- They hold no derate, clock uncertainty or port delay. The chip applies its
  own.
- Every arc starts at a clock port and includes the block's insertion delay.
  The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give its range
  over the registers (section Clocks).
- Output tables are indexed by the total capacitance on the block's output
  buffer. Each pin's capacitance holds the block's own wire to it, and a timer
  adds it to the chip's load. In run r1 that wire reaches 0.19 pF on
  ``res_data`` and 0.84 pF on ``scan_out``, and 0.40 pF on ``scan_in``. With
  no load outside, ``res_data[15]`` leaves the block with a rising slew of
  1.22 ns at slow.
- The views carry no load limit. The outputs were signed off with 10 fF.
- An output has one clock-to-output delay per edge, the late one. The compared
  outputs are each driven by one register through a buffer, so early and late
  agree within 1 ps there, and the check holds both against the view.
- The models are of the func mode with ``test_mode`` and ``scan_en`` not held
  by case analysis, as in the flow. Shift is not modelled.
- The resets, ``test_mode`` and ``scan_en`` have setup arcs only, taken from
  the paths under their ``set_max_delay`` bounds. They have no cycle budget,
  and the chip bounds them as section Port timing states.
- ``evt_data[16]`` and ``evt_data[24]`` have no arc, because the binning drops
  the lowest bit of the row and the column.

Constraints
~~~~~~~~~~~

The SDC files are the block's own. They source the sign-off command's sdc.tcl,
which measures the mean clock arrival on this layout, so they time the block
alone. A chip takes the budgets of section Port timing and the crossing bounds
of section Clocks instead.

Check
~~~~~

scripts/handoff_check.py fails when any of these holds:

- a view is missing or empty
- the GDS has no GDSII header or no structure ``lyrebird``
- the LEF lacks a port of the netlist, gives a pin another direction, has a
  signal pin that the netlist lacks, has ``VDD`` or ``VSS`` off TopMetal1,
  leaves part of a layer from Metal1 to Metal5 open, or has a shape on
  TopMetal2
- lyrebird_pg.v differs from lyrebird.v in its signal ports, or has supplies
  other than ``VDD`` and ``VSS``
- an SDC copy differs from its source, or the model's copy still sets a driver
  or a load
- a SPEF names another design or another number of nets, or its total
  capacitance is not 1.12 or 0.88 times the typical one within 0.1 %
- a Liberty view is characterized at another voltage or temperature than its
  corner, lacks a port of the netlist, differs from flat timing by more than
  5 ps on a compared arc, or has an arc on a compared port that flat timing
  lacks

The flat figures are taken in each model's own session, after the model is
written, on the flat layout with the same SPEF and with the derates removed,
since the model leaves them out. A listed port without a timed path stops that
session.

==================  ================================================  ====================================================
arcs                ports                                             flat figure
==================  ================================================  ====================================================
setup and hold      ``res_ready``, ``scan_in[0]``, ``scan_in[5]``,    worst over the registers of each clock, for rising
                    ``evt_valid``, ``evt_data[0]``,                   and falling data: path delay less the capture
                    ``evt_data[31]``, ``ring_in_valid``,              latency plus the setup time, or the latency plus
                    ``ring_in_data[0]``                               the hold time less the path delay
clock-to-output     ``res_valid``, ``res_last``, ``res_data``,        late and early arrival after the launching edge,
                    ``evt_ready``, ``ring_out_valid``,                with no load outside; the view's table is read at
                    ``ring_out_data[0]``, ``scan_out[0]``             the pin's own capacitance
insertion           ``clk_core``, ``clk_evt``, ``clk_ring``           earliest and latest arrival at a register
==================  ================================================  ====================================================

On run n2 every check passed. Each corner compared 190 arcs:

======  ================================  ==========================
corner  largest difference, ps            arc
======  ================================  ==========================
slow    0.49                              ``res_data[8]`` early, fall
typ     0.46                              ``scan_out[0]`` early, rise
fast    0.15                              ``res_data[5]`` early, rise
======  ================================  ==========================

On the ECO revision (layout eco-n2c) every check passed as well, with 190
arcs a corner and the largest difference 0.49 ps. Run n1's views gave 0.37, 0.43 and 0.14 ps.

The check fails as it should on a LEF without the pin ``res_last``, on a fast
view written with both corners loaded (152 output arcs and the corner's
conditions) and on a fast view written with the driving cell (188 arcs).

Some things are not checked:

- The GDS is not compared with the LEF or the netlist. DRC and LVS are judged
  by sign-off on the final GDS, and LVS with lyrebird_pg.v at the chip has not
  been run.
- The models are compared with flat timing in the same tool, so a fault that
  both share, such as the delay calculation or the reading of the SPEF, is not
  seen. Only the ports listed above are compared, and not the arcs of the
  resets and test controls.
- No chip has read the views, and no route has been run against the abstract.
- The check does not compare the two revisions' abstracts. That rests on the
  ECO revision's sign-off.

Open items
----------

These come from the sign-off's pending list (signoff/pending), the README and
the sections above.

- The base revision is signed off on run n2 (runs/base-n2.rst; setup
  +0.064 ns at slow, hold +0.036 ns at fast, DRC clean on the main rules
  and, in a run of their own, on the kit's 862 extra rules).
- The views may change with a later run. The pins, outline and supply straps
  will not.
- The ECO revision is not signed off. Its closed layout on n2 (eco-n2c)
  misses setup at slow by 0.060 ns on 11 endpoints, and adds 401 cells by
  the project's own count against the goal of 400 (385 by sign-off's,
  which counts no antenna diode); every other sign-off group passes, and
  every ``clk_core`` goal is met. The views of the ECO revision are
  eco-n2c's.
- The scan chain file is not part of the views, and no pattern set has been
  generated from it.
- LVS with lyrebird_pg.v at the chip, and a chip route against the abstract,
  have not been run.
