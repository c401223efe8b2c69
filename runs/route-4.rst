Run d: the present RTL with the clk_core tree, routed
=====================================================

Run d took commit 3a9a101 through ``make final`` at ten threads: the RTL of
run c, flow/clock_tree.tcl for clk_core, the repair at global routing with
its pass cap, and the repair after routing as the router's POST hook. The
stages up to placement were run c's, whose inputs had the same content; the
stamps were written again once scripts/stage.sh hashed the inputs' paths
below the project (3a9a101), so a clone elsewhere keeps them.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - clock tree and repair
     - 13.7
     - register means -0.040 to +0.060 ns around 3.742 ns after seven
       balancing rounds, 1,088 pad cells, SRAM clocks -0.031 to +0.004 ns
       from their capture registers; setup +0.002 ns after 82 buffers and
       273 resized cells, 717 hold buffers (placement parasitics, slow)
   * - global route
     - 36.6
     - no overflow, 9.92 m of wire in 127 s; the repair started at -0.889 ns
       and ended on its own at -0.219 ns, TNS -12.8 ns, 42 endpoints
       (global-route parasitics) after 25 minutes, 533 buffers, 1,417
       resized cells and 74 hold buffers
   * - detailed route
     - 44.2
     - 0 violations; one antenna round for two nets
   * - repair after routing
     - stopped
     - see below
   * - fill, final report, GDS
     - 20
     - 246,029 filler cells, 60 % utilization

Against run c, the tree and its repair took the placed bound from -0.07 ns
to +0.002 ns, and the repair at global routing ended at -0.219 ns against
run c's -0.753 ns after 45 minutes. The worst global-route endpoint is now
the rejection counter ``u_rls.rejects[0]``.

The repair after routing timed the routed layout first (extraction, RC
raised 12 % at slow and lowered 12 % at fast):

.. code-block:: text

    before   slow  setup WNS   -0.428 ns  TNS      -16.1 ns  hold WNS  -0.073 ns
    before   fast  setup WNS    3.251 ns  TNS        0.0 ns  hold WNS  -0.068 ns
    before   pins over slew 4, over capacitance 13

It then stopped on ``source $::env(PRE_GLOBAL_ROUTE_TCL)``: the routing
session had erased that global-route variable. The hook now sources
flow/route_layers.tcl by its own path (3b21a27). The routed database that the
hook wrote before its edits (5_2_route_unrepaired.odb) was finished by hand
with the stock fill, final and GDS steps, so that sign-off and the ECO had a
whole layout of the present RTL; these figures are that database's.

Names
-----

The tree script gave each buffer and its output net the same prefix, and the
two take separate numbers, so 1,500 tree nets are named like some other
tree instance (net ``clk_core_pad58932`` beside instance
``clk_core_pad58932``). SPEF readers take such a net's nodes for the
instance's pins (STA-1652, "pin clk_core_pad58932:14 not found", in the
hook's timing and in the final report), so those nets lost their
parasitics there, and Yosys refuses the netlist ("Cannot add cell
``clk_core_gated56785`` because a signal with the same name was already
created"). Since 3b21a27 the nets end in ``_net``. Run e repeats run d from
the tree on with both fixes.
