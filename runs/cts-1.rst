Run k1: the clk_core tree built from the placement
==================================================

The stock tree builder gave run r1 1.05 ns of clk_core skew at slow, an
insertion delay of 3.80 to 4.85 ns, SRAM clocks 0.04 to 0.23 ns after their
read-capture flops (design review R9) and 13 register clock pins over 150 ps.
flow/clock_tree.tcl now builds the whole clk_core tree ahead of the builder:
trunk along both channels, taps per channel segment and east-block unit, leaf
trees of at most 8 sinks, and pad chains that balance every unit and every
SRAM clock pin (specification, section Clocks).

Run k1 took r1's placed database (3_place.odb of the frozen RTL) through the
clock-tree stage twice, with the stock builder and with the new script, four
threads, and measured both 4_cts.odb with one corner per session, placement
parasitics and propagated clocks, after the flow's repair (flow/post_cts.tcl).

.. list-table::
   :header-rows: 1

   * - clk_core
     - stock tree (r1)
     - flow/clock_tree.tcl
   * - skew over registers and SRAM pins, slow / typical / fast
     - 1.052 / 0.847 / 0.747 ns
     - 0.220 / 0.140 / 0.183 ns
   * - insertion at the registers, slow
     - 3.797 to 4.848 ns
     - 3.515 to 3.735 ns
   * - A_CLK minus the mean of its capture flops, slow
     - +0.04 to +0.23 ns late
     - within 0.014 ns (single flops -0.098 to +0.030 ns)
   * - register clock-pin slew, slow / typical
     - 491 / 476 ps, 13 / 10 pins over 150 ps
     - 42 / 30 ps, none over
   * - clock cells
     - 2,440 buffers, 422 dummy loads
     - 1,988 buffers, 1,132 pads
   * - setup WNS, TNS after the repair, slow
     - -2.567 ns, -3,483 ns
     - -2.293 ns, -3,065 ns
   * - hold before and after the repair, hold buffers
     - -1.304 to +0.050 ns, 1,692
     - -0.832 to +0.050 ns, 908

The stage took 32.8 minutes at four threads, 9.5 of them in the script,
against 20.7 minutes at eight for the stock builder. The script builds the
leaf trees itself: the tree builder runs once in a session (a second
``clock_tree_synthesis`` stops with CTS-0065), so its leaves could not be
measured and balanced ahead of the flow's own call.

Not done: no routed run has used this tree, so the goals stand on placement
parasitics only. The balance is tuned on the placement's clock wire estimate,
and wire-heavy units will speed up against the pad chains once routed. The
pads are 36 % of the clock cells; hanging the gate drivers higher on the trunk
would save most of them.
