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

Hand-off views
--------------

=======  ==================================================================  =================
view     source                                                              Makefile target
=======  ==================================================================  =================
GDS      finished layout, merged with the macros' GDS                        to be built
LEF      abstract of the finished layout                                     to be built
Liberty  timing model at the slow, typical and fast corners                  to be built
netlist  Verilog written by the finishing stage of ``make final``            to be built
SPEF     extraction in the finishing stage of ``make final``                 to be built
SDC      constraints/lyrebird_func.sdc, constraints/lyrebird_scan_shift.sdc  in the repository
=======  ==================================================================  =================

Each timing view must be written in a session of its own with one corner
loaded. With several corners loaded, the fast view takes the slow corner's
clock-to-output, which hides hold misses at the chip.
