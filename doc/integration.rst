Lyrebird-PT integration notes
=============================

Lyrebird-PT is one flat hard block with 16 SRAM macros inside, a single supply
pair and three asynchronous clocks. It is a strip of about 3.5 to 1 that sits
between the readout and the serializer. Its outline, its macro rows and the
position of every pin are given in the Lyrebird-PT specification, section
Floorplan, clocking and power. The pins are grouped by edge:

- event bus, ``clk_evt`` and ``rst_evt_n`` at the west end of the north edge
- result stream, ``clk_core`` and ``rst_core_n`` on the south edge, towards its
  east end
- ring, ``clk_ring`` and ``rst_ring_n`` on the east edge
- ``test_mode``, ``scan_en`` and the scan ports on the west edge

Signal pins are on Metal2 (north and south) and Metal3 (east and west). The
block routes signals on Metal2 to Metal5 and draws nothing on TopMetal2.

Supply
------

The block's supply pins are its TopMetal1 straps, which run north to south over
the full core height. The chip must feed them from TopMetal2 straps that run
east to west, ``VDD`` and ``VSS`` alternating, at a pitch of at most 150 um per
net, with a TopVia2 array at every crossing of straps of the same net. In
OpenROAD a macro grid over the block that holds only ``add_pdn_connect``
between TopMetal2 and TopMetal1 makes these vias.

The block's IR drop is judged under exactly that assumption, with a source at
each such crossing, so its 3 % per rail counts from the chip's TopMetal2 down.
The drop in the chip's own grid adds to it, and the chip's budget must hold
the sum. scripts/power_sources.tcl writes the feed points for another pitch or
offset (``PITCH``, ``OFFSET``) if the chip's straps lie elsewhere.

Since nothing of the block is on TopMetal2, the chip's TopMetal2 may run
anywhere over it. It must still keep the kit's TM2.bR rule among its own
lines: 5 um between two TopMetal2 lines that run side by side for more than
50 um where either is wider than 5 um.

Port timing
-----------

Every input is driven by an ``sg13g2_buf_4`` and every output carries 10 fF.
Delays count from the mean arrival of the port's clock at the block's own
registers, so the Liberty view's arcs, which start at the clock port, include
the insertion delay.

========================================================  ============  ==========================  ==========================
ports                                                     clock         input delay (ns)            output delay (ns)
========================================================  ============  ==========================  ==========================
``evt_valid``, ``evt_data``, ``evt_ready``                ``clk_evt``   0.0 to 4.5                  0.0 to 4.5
``res_ready``, ``res_valid``, ``res_data``, ``res_last``  ``clk_core``  0.0 to 3.3                  0.0 to 3.3
``ring_in_*``, ``ring_out_*``                             ``clk_ring``  0.0 to 20.0                 0.0 to 20.0
``scan_in[5:0]``, ``scan_out[5:0]``                       ``clk_core``  0.0 to 3.3, 10.0 in shift   0.0 to 3.3, 10.0 in shift
``scan_in[6]``, ``scan_out[6]``                           ``clk_evt``   0.0 to 4.5, 10.0 in shift   0.0 to 4.5, 10.0 in shift
``scan_in[7]``, ``scan_out[7]``                           ``clk_ring``  0.0 to 20.0, 10.0 in shift  0.0 to 20.0, 10.0 in shift
========================================================  ============  ==========================  ==========================

The resets, ``test_mode`` and ``scan_en`` have no clocked budget. Each reset
port must reach the block's registers within 8.333 ns (40 ns in shift),
``test_mode`` within 40 ns and ``scan_en`` within 20 ns, half a shift period.
None of them has a hold check.

Clocks and resets
-----------------

``clk_core`` (120 MHz), ``clk_evt`` (100 MHz) and ``clk_ring`` (25 MHz) are
asynchronous to each other, and the chip need not relate their phases. Every
crossing inside the block is bounded by ``set_max_delay -ignore_clock_latency``
in the block's constraints. A chip that times the block flat must take those
exceptions over as they stand. Clock groups or false paths in their place would
drop the bounds.

Each reset is active low, may be asserted at any time and alone, and is
released inside the block through its own domain's synchronizer. The minimum
low time of each reset, and what the ports do during and after it, are in the
specification, section Resets and modes. Those lengths count clock edges, so
all three clocks must run while any reset is low. The readout must keep its
timestamp running across ``rst_evt_n`` (the interface, section Requests that
meet).

Scan
----

There are eight chains, each on one clock, with no lockup latch. In run p3
they held:

======  ============  ===================
chains  clock         flops
======  ============  ===================
0 to 5  ``clk_core``  1,110 or 1,111 each
6       ``clk_evt``   510
7       ``clk_ring``  529
======  ============  ===================

The flow stitches the chains by location after global placement and writes
them to build/flow/results/ihp-sg13g2/lyrebird/base/scan_chains.txt, one line a
flop: chain, clock, position (0 next to ``scan_in``) and instance. Pattern
generation must take the file of the hand-off run, since every new placement
restitches.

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

Views
-----

``make handoff`` writes the views of the final database to
build/handoff/base, and ``make handoff HANDOFF_VARIANT=NAME`` those of
another finished variant, such as the lost-track revision once its database
exists. The target builds the base revision's database first and ends with scripts/handoff_check.py, so a view
that fails its check fails the target.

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
other cell, the antenna diodes (524 in run r1) among them. lyrebird.v has no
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
  over the registers (``clk_core`` 3.11 to 4.23 ns at slow in run r1).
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
  and the chip bounds them as Port timing states.
- ``evt_data[16]`` and ``evt_data[24]`` have no arc, because the binning drops
  the lowest bit of the row and the column.

Constraints
~~~~~~~~~~~

The SDC files are the block's own. They source the sign-off command's sdc.tcl,
which measures the mean clock arrival on this layout, so they time the block
alone. A chip takes the budgets of Port timing and the crossing bounds of
Clocks and resets instead.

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

On run r1 every check passed. Each corner compared 190 arcs:

======  ================================  ==========================
corner  largest difference, ps            arc
======  ================================  ==========================
slow    0.37                              ``res_data[13]`` early, fall
typ     0.22                              ``res_data[18]`` early, fall
fast    0.12                              ``res_data[22]`` early, rise
======  ================================  ==========================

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
- The views of the ECO revision have not been written, since no ECO database
  is finished yet.
