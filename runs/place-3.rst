Run p3: kept slice registers, restructured RLS engine, clock tree
==================================================================

This run took the RTL with four changes against p2 through placement and the
clock tree, at ``LANES = 5``:

* The RLS engine registers its frame table one row ahead, per lane, and its
  lanes keep their Booth partial products in carry-save form until the
  accumulator (``rls_compress``).
* The registers of ``ts_slice``, ``ts_scrub`` and the frame table carry
  ``(* keep *)``, so that flat synthesis keeps one copy per slice and per lane.
* The packetizer and the candidate queue write every offered word into the
  free slot at the write index, and only the index waits for the handshake.
* The ingress keeps its own copy of the clear-sweep counter, and selects
  ``now + 1`` and the event time plus one from registers.

Every change keeps the result stream of the golden trace; the bench passed all
twelve runs on this RTL.

Synthesis gave 91,126 logic cells and 7,703 flops (p2: 93,700 and 6,716). The
987 extra flops are the slice, scrub and frame-table copies that p2 had merged.
The outline came to a core of 4,876.80 x 1,391.04 um.

Placement
---------

The east block and channels were set up as in p2. Global placement again
stopped its routability loop short of the target, but lower::

    [INFO GPL-1005] Routability final weighted congestion: 1.0519

A scratch global route of the detailed placement, with the routing stage's
layer adjustments, had no overflow at all, where p2 had 17,960::

    Metal2          409936        189075           46.12%             0 /  0 /  0
    Metal3          716289        403485           56.33%             0 /  0 /  0
    Metal4         1012476        185083           18.28%             0 /  0 /  0
    Metal5         1214838        372129           30.63%             0 /  0 /  0
    Total          3353539       1149772           34.29%             0 /  0 /  0

With each slice driving its own banks, no net needs to cross the middle macro
pair, which was the whole of p2's overflow.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - p2
     - p3
   * - setup WNS, slow, detailed placement, ideal clocks
     - -18.67 ns
     - -10.22 ns
   * - setup TNS, same
     - -27,093.96 ns
     - -11,309.83 ns
   * - setup WNS, slow, after the tree and its repair
     - not run
     - -2.76 ns
   * - setup TNS, same
     - not run
     - -4,036.68 ns
   * - clk_core endpoints failing setup, same
     - not run
     - 2,568
   * - hold WNS, fast, after the tree
     - not run
     - +0.03 ns
   * - standard-cell area, utilization
     - 55.7 % after placement
     - 1,524,020 um2, 58 % after the tree (1,280,778 um2, 54 % placed)

The placed figures come before any setup repair: there, weak single-drive
cells still drove long wires (an ``sg13g2_inv_1`` with 0.27 pF and a slew of
2.2 ns took 4.2 ns on the worst path, from the time surface's event register
to a bank's port register). After the tree, repair (``repair_timing``, 686 s)
resized 1,389 cells, added 826 buffers and 1,581 hold buffers, and stopped::

    final |  50 | 1389 | 826 | 0 | 484 | +0.4% | -2.764 | -1448.7 | -3986.0 | 2570 | u_rls.operand_a\[156\]$_DFF_PN0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The remaining worst paths, all near -2.7 ns:

* RLS engine, ``u_rls.u_reciprocal.seed`` to ``u_rls.operand_b``: 29 cells of
  logic, a seed compare and the operand select in one cycle. The last three
  single-drive gates take 3.2 ns, an ``sg13g2_nand4_1`` driving 0.095 pF alone
  1.45 ns.
* RLS engine, ``u_rls.u_frame_table.issue_entry_select`` to
  ``u_rls.operand_a`` and ``u_rls.g_cov``: the covariance entry multiplexers.
* Time surface, capture to ``filter_cell`` and ``pass_valid`` in both slices.

The clock tree puts 3.5 to 4.0 ns of insertion delay before the registers,
and launch and capture differ by up to 0.5 ns on these paths. Each of the
slow paths needs a register stage split or a wider drive in the RTL, which is
the next RTL change; p3 itself goes on to routing unchanged.

Scan and checks
---------------

The eight chains hold 1,110 or 1,111 flops (chains 0 to 5), 510 (clk_evt)
and 529 (clk_ring). Sign-off's crossings check, run on this database's
netlist with the new ``[[crossing]]`` entries, passed 10 of 10 items.
