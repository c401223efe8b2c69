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

Sign-off
--------

``signoff run signoff/lyrebird.toml`` on that database, without drc and the
function checks that CI runs (``--only``, six jobs, 35 minutes, lvs the
longest at 2,100 s). Passed: size, placement, macros, grid, routing (0
violations), antenna, lvs (10 of 10), corners, sdc,
constrained, exceptions, and 35 of 39 slack items (typical setup, recovery,
removal, both modes' scan_shift timing). The clocks items all passed, and
the check failed only on its pending row, which is removed. Failed:

.. code-block:: text

    fail setup/func/slow_1p08V_125C: -0.42207 ns (at least 0), u_rls.g_lane[2].u_lane.product_carry[19]$_DFF_P_/Q to u_rls.operand_a[0][72]$_DFF_P_/D; 144 of 19314 endpoints miss, by 14.81 ns in all
    fail hold/func/slow_1p08V_125C: -0.072296 ns (at least 0), u_time_surface.u_slice_off.u_bank[10].data_q[2]$_SDFF_PP0_/Q to u_time_surface.u_slice_off.u_bank[10].u_macro/A_DIN[2]; 21 of 19286 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.069083 ns (at least 0), same path; 80 of 19286 endpoints miss
    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_time_surface.u_slice_off.access_refractory_first[2]$_DFF_P_/D 3.171 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 13 pins over; worst place50507/X 337.4 fF (at most 300)
    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[1], scan_in[6], scan_out[6]
    fail slow_1p08V_125C: 1831 of 127143 loaded nets have no or partial parasitics (unrouted or open?): clk_core_leaf57430, ...

Equivalence, RTL match, structure, crossings, power and IR stopped on the
names (Yosys: "Cannot add cell ``\clk_core_gated56785`` because a signal
with the same name was already created"). The worst setup path starts at a
product register whose Q drives 138 fF with a size-1 flop (0.92 ns from the
clock), which is the repair after routing's work:

.. code-block:: text

     3  137.7935  0.8728  0.9180  3.8905 ^ u_rls.g_lane[2].u_lane.product_carry[19]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     3   16.6053  0.3441  0.5663  4.4568 ^ _190076_/X (sg13g2_xor2_1)
     ...
     2   63.6990  0.5994  0.5390 10.4213 v _215648_/Y (sg13g2_nand2_1)
     1    3.9300  0.1911  0.2757 10.6970 ^ _215650_/Y (sg13g2_a22oi_1)
                          0.0003 10.6973 ^ u_rls.operand_a[0][72]$_DFF_P_/D
                                 -0.4221   slack (VIOLATED)

The final report of the flow (vectorless power of 0.54 W at slow, every
strap a source) reads a worst IR drop of 110 mV on VDD against an average
of 1 mV; sign-off's IR check, which did not run here, judges the drop with
the workload's power and the chip straps' feed points.

The goals check found no bench figures, as the bench was left out. The
verdict line::

    SIGNOFF FAIL lyrebird (not signed off): 11 passed; failed: equiv, rtl, structure, crossings, power, ir, parasitics, clocks, goals; open: slack, electrical; not applicable: lock; not run: design, bench, coverage, mutants, gatesim, frozen, drc, rebuilt

Not run: drc, bench, coverage, mutants, gatesim (CI and r1 cover the RTL
checks; the netlist's names stopped gatesim), the own clock report and scan
shift simulation, and the cycle-exact comparison, whose simulator refuses
the same names.
