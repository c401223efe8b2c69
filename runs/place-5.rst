Run a: the RLS engine's control copies through the tree
=======================================================

Run a took commit a8efe6a through ``make cts`` from a clean clone, six
threads: the RLS engine with registered copies of its frame-table controls
and no enable on the table (8f4bf06), timing-driven placement, the freeze
outline. It measures the RTL change of 8f4bf06 against run t1, which placed
e2ad826 with the same settings.

Synthesis gave 92,091 logic cells and 7,913 flops, 52.23 % of the fixed core
at the start (t1: 91,175, 7,748, 52.01 %). Timing is scripts/timing_report.tcl
on 3_place.odb (ideal clocks) and 4_cts.odb (the stock tree, propagated
clocks), slow corner, placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - t1 (e2ad826)
     - a (a8efe6a)
   * - setup WNS, detailed placement
     - -1.12 ns
     - -0.89 ns
   * - setup TNS, same
     - -456 ns
     - -82 ns
   * - setup WNS after the tree and its repair
     - -0.81 ns
     - -0.35 ns
   * - setup TNS, same
     - -595 ns
     - -5.0 ns
   * - clk_core endpoints failing, same
     - 1,475
     - 80
   * - hold WNS after the tree, fast
     - +0.05 ns
     - -0.06 ns

The placed bound of the specification, clk_core within about 0.42 ns of the
period after the tree and its repair, is met by this RTL (-0.35 ns). The
worst path now runs from a copy of the frame table's ``finish_theta`` into
lane 0's operand register::

    Startpoint: u_rls.u_frame_table.finish_theta[14]$_DFF_PN0_
    u_rls.operand_a[0][111]$_DFF_P_/D (sg13g2_sdfrbpq_1)   11.18   11.53   -0.35 (VIOLATED)

Recovery into the RLS engine, which r1 missed by 1.34 ns, passes here by
2.61 ns. The run has no time-surface change yet, and stopped after the tree.
The hold figure is the tree stage's estimate, before the repairs at global
routing and after detailed routing.

Run b
-----

Run b took the RTL of commit a3b08b9, which adds the other units' changes
(data registers without reset in the ingress, packetizer and ring node,
one-hot FIFO read selects, copies of the contour gate's valid bits), through
the same steps at seven threads, on its way to routing. Synthesis gave 91,589
logic cells and 7,953 flops (52.19 %). After the tree and its repair it reads
-0.59 ns (TNS -16.6 ns, 173 endpoints, hold +0.03 ns), so the bound is missed
again by 0.17 ns. The worst paths are a frame-table copy into lane 0's
accumulator and the OFF slice's filter::

    Startpoint: u_rls.u_frame_table.finish_gain_add[0]$_DFF_PN0_
    u_rls.g_lane[0].u_lane.accumulator[56]$_DFF_P_/D (sg13g2_sdfrbpq_1)   11.63   12.23   -0.59 (VIOLATED)
    Startpoint: u_time_surface.u_slice_off.filter_time[15]$_DFF_P_

Neither path runs through logic that the change between a and b touched, so
the 0.24 ns between the runs is the placement's own spread on a different
netlist; the bound has no margin yet.

Run c
-----

Run c took commit b589331, which adds the time surface's port-side write
enables and window tests (5419971) and the repair after routing in the
routing session, through ``make final`` at seven threads from a clean clone,
with the stock tree. Synthesis gave 96,301 logic cells and 8,492 flops,
53.05 % of the fixed core.

.. list-table::
   :header-rows: 1

   * - figure
     - a
     - b
     - c
   * - setup WNS, detailed placement, ideal clocks
     - -0.89 ns
     - not run
     - -0.56 ns
   * - setup WNS after the tree and its repair
     - -0.35 ns
     - -0.59 ns
     - -0.07 ns
   * - setup TNS, same
     - -5.0 ns
     - -16.6 ns
     - -0.71 ns
   * - clk_core endpoints failing, same
     - 80
     - 173
     - 37
   * - hold WNS, same
     - -0.06 ns
     - +0.03 ns
     - +0.05 ns

The placed bound is met with 0.35 ns to spare. The worst path now starts at
the reciprocal's product register::

    Startpoint: u_rls.u_reciprocal.product[0]$_DFF_P_

Run c went on into global routing. Its first global route had no overflow
(Metal2 to Metal5 at 31 % in all, 173 s), repair_design added 183 buffers,
and repair_timing on the global routes then stood at -0.753 ns (global-route
parasitics, 1,206 endpoints, from the reciprocal's product and into
``u_rls.g_theta[4]``) from its first iterations to iteration 4,690, 45 minutes
in at seven threads, while its TNS fell from -118.9 to -96.5 ns. The run was
still in that repair when this record was written, and has no routed result.
