Run p2: placement with the east block held
==========================================

This run placed the committed RTL (the commit after the RLS engine landed) at
``LANES = 5``: 94,878 logic cells, 6,716 flops and 1.119 mm2 of cells. The
outline came to a core of 4,867.20 x 1,391.04 um (6.770 mm2) and a die of
4,907.52 x 1,428.84 um (7.012 mm2), with channels of 304 um and an east block
of 1,409 um.

Changes against p1
------------------

.. list-table::
   :header-rows: 1

   * - setting
     - p1
     - p2
   * - placement density
     - 0.60
     - 0.70
   * - channels during global placement
     - free
     - density capped at 40 %
   * - ``test_mode`` bound
     - 8.333 ns
     - 40 ns
   * - supplies of new cells
     - unconnected
     - ``global_connect`` after global and detailed placement

Two attempts fell on the way. Unit regions stopped global placement
(``GPL-0305``, see p1). With the channel caps left in the database, the
legalizer had not finished after 23 minutes, where it had taken 4 before; with
the caps removed from a copy of the same database it took 4 seconds. The caps
now steer global placement only and are removed right after it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - p1
     - p2
   * - global placement congestion (``GPL-0056``)
     - 1.2110
     - 1.0787
   * - RLS flops in the channels
     - 606
     - 0
   * - contour gate flops in the channels
     - 855
     - 0
   * - cell area in the channels
     - 0.68 mm2
     - 0.40 mm2
   * - utilization after detailed placement
     - 55.8 %
     - 55.7 %
   * - repair buffers (``RSZ-0038``)
     - 13,082
     - 13,320
   * - setup WNS, slow, ideal clocks
     - -25.18 ns
     - -18.67 ns
   * - setup TNS, slow
     - -39,951.55 ns
     - -27,093.96 ns
   * - clk_core endpoints failing setup
     - 3,479
     - 3,441
   * - hold WNS before the tree
     - -0.65 ns
     - -0.64 ns
   * - global route overflow (scratch, 5 iterations)
     - 14,644
     - 17,960

The floorplan check and the flow checks (both modes, full supply check) pass
on the detailed placement: four rows of four macros in R0, MX, R0, MX, all
pins on their edges, no cell in a halo or column gap, and eight chains of 946
(five), 947, 510 and 529 flops.

The east block now holds its units, but the overflow over the middle macro
pair grew::

    Metal2          408557        185990           45.52%             0 /  2 / 2020
    Metal4         1009324        227016           22.49%             0 /  3 / 15935
    Total          3344586       1182006           35.34%             1 /  6 / 17960

All of it is vertical and lies over rows 2 and 3 between x = 250 and 3,500 um.
626 nets have pins in both channels, 278 of them fanout buffers. The netlist
shows why: flat synthesis merged the two slices' identical pipeline registers.
``u_slice_on`` has no ``capture_x``, ``capture_y``, ``capture_time``,
``access_*``, ``read_*``, ``filter_time`` or ``filter_window_first`` of its
own; the copies named ``u_slice_off`` drive both channels. So every event
field and address decode of the ON slice comes from the south channel across
the macro wall, and its fanout trees double.

Timing
------

The ten worst clk_core paths all start at the RLS frame counter
``u_rls.count[2]`` and end in ``u_rls.g_gain[3].value``,
``u_rls.operand_a``, ``u_rls.g_cov[3]``, ``u_rls.g_cov[7]`` and
``u_rls.g_ceiling[3].diagonal``, with 64 or 65 cells of which 33 to 35 are
buffers, and 26.2 to 26.3 ns of arrival. The counter feeds the frame table
(``u_frame_table``), whose decode selects the lane operands and the covariance
write-back in the same cycle; with IHP's fanout limit of 8 each select becomes
three to five levels of weak buffers.

Worst paths into the other core units:

.. list-table::
   :header-rows: 1

   * - unit
     - slack (ns)
     - path
   * - time surface
     - -10.52
     - ``u_slice_off.capture_y[0]`` (shared) to ``u_slice_on.filter_cell[11]``, 27 cells, 20 of them buffers
   * - ingress
     - -7.12
     - ``u_time_surface.sweep_active`` to ``u_ingress.now[15]``
   * - contour gate
     - -4.15
     - ``u_rls.engine_enabled`` to ``u_gate.u_queue.entry[11][11]``
   * - packetizer
     - -1.24
     - ``res_ready`` to ``u_packetizer.buffer[4][26]``

The read-capture path from the macros met (``read_word[11]``, +0.32 ns), and
the write-enable register drives ``A_WEN`` with 5.99 ns to spare. clk_evt met
with 2.39 ns and clk_ring with 11.74 ns. The reset bound met by 0.09 ns.

Next
----

* The slices' registers must be kept apart. Marking their ``always_ff``
  blocks ``(* keep *)`` does it: on a two-instance test the flat netlist kept
  8 flops where it had merged them to 4. The same holds for any per-lane
  register of the RLS engine.
* The frame table's outputs must be registered and replicated per lane.
* Not run: clock tree, routing, the scan_shift mode's slack and hold after
  the tree.
