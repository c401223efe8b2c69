Run p3: routing, GDS and the first whole sign-off
==================================================

Run p3 (RTL of commit 541bc3d, the frozen RTL) went on from its clock tree
(runs/place-3.rst) through global and detailed routing, antenna repair, fill
and the GDS, and then through a whole ``signoff run`` in both modes at the
slow, typical and fast corners.

Global route
------------

The first global route ran with the flow's incremental repair. Routing itself
had no overflow::

    Total          3353539       1242548           37.05%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 11144592 um

The setup repair that followed took 2,400 iterations and about 55 minutes and
stopped at -1.99 ns (estimated with global-route parasitics)::

    final | 36 | 1959 | 1074 | 0 | 805 | +0.4% | -1.992 | -982.8 | -2363.0 | 2402 | u_rls.u_frame_table.recip_refine$_DFF_PN0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Hold repair then found 596 endpoints and moved at about 15 iterations a
minute. After 25 minutes it stood at -0.41 ns on
``u_time_surface.u_slice_on.filter_cell[20]``, an endpoint that also misses
setup, so it could not finish in the time left. We stopped the run and routed
again from the tree's database with ``SKIP_INCREMENTAL_REPAIR = 1``, which is
now the flow's setting. The second global route also had no overflow, and
antenna repair before detailed routing inserted 364 diodes in two rounds.

Detailed route
--------------

Detailed routing ran at 12 threads and reached no violations in its fifth
iteration (34,112, 7,576, 6,508, then 0), in 41 minutes. Antenna repair after
it took four rounds (47, 4 and 1 nets, then none), each with a short reroute,
and added 85 diodes. The whole route stage took 104 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - signal wire length
     - 9.01 m (Metal2 1.52, Metal3 3.03, Metal4 1.49, Metal5 2.96)
   * - vias
     - 825,029
   * - wire on TopMetal1 and TopMetal2
     - none
   * - design area, utilization
     - 3,970,519 um2, 59 %
   * - router violations, antenna nets
     - 0, 0

The final stage wrote the GDS in 8 minutes. The TopMetal2 check found no
shape on any TopMetal2 layer of the GDS (19,029 TopMetal1 shapes).

Clocks
------

The clock report (``make clock-report``, parasitics estimated from the
placement, one corner a run) gives at the slow corner:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - insertion (ns)
     - skew (ns)
     - port-register offsets (ns)
     - worst clock slew (ns)
   * - clk_core
     - 6,664 and 16 SRAMs
     - 3.51 to 4.33
     - 0.82
     - -0.19 to +0.49
     - 0.73
   * - clk_evt
     - 510
     - 1.31 to 1.42
     - 0.12
     - -0.08 to +0.04
     - 0.31
   * - clk_ring
     - 529
     - 1.12 to 1.32
     - 0.21
     - -0.12 to +0.09
     - 0.42

No clock pin is over its Liberty limit at either corner in either mode. The
SDC sets no clock-path slew limit. The SRAM clock pins arrive 45 to 199 ps
after their read-capture flops at the slow corner (20 to 104 ps at the fast
one), where design review R9 asks for zero. The tree is the stock builder's,
not the spine along the channels that the plan describes.

Scan
----

The scan shift simulation passed on the final netlist in 230 s: eight chains
of 1,110 or 1,111 (clk_core), 510 (clk_evt) and 529 (clk_ring) flops, shifted
and captured one clock at a time.

Sign-off
--------

``signoff run signoff/lyrebird.toml -j 12`` (what ``make signoff-run`` runs),
with the configuration of commit 42fe69f, on the p3 database. Every check was
run; ``rebuilt`` and ``frozen`` had nothing to judge.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass (12 runs; 99.0 % of lines, 97.6 % of branches; 28 of 30 and 16 of 20 mutants; 24 of 24 gate-level items)
   * - size, equiv, rtl, structure, crossings
     - pass (91,126 logic cells)
   * - placement, macros, grid, routing, antenna
     - pass
   * - power, ir
     - pass (about 101 mW on the workload; 0.14 % drop on VDD, 0.22 % on VSS)
   * - lvs
     - pass, the SRAMs as black boxes
   * - drc
     - not judged: of the deck's seven parts, three ended with 0 errors (1,272 s, 2,045 s and about 3,300 s, one thread each), and four, the kit's main deck among them, were still running when this record was written
   * - sdc, constrained, exceptions, corners, parasitics
     - pass
   * - slack
     - setup -5.96 ns at slow (``u_rls.engine_enabled`` to ``u_rls.u_frame_table.recip_refine``, 3,149 of 17,734 endpoints, TNS -6,628 ns); hold -0.38 ns at slow, -0.35 ns at typical and -0.31 ns at fast in func (bank address registers to ``A_ADDR``, 160 to 426 endpoints), -0.23 to -0.28 ns in scan_shift; recovery -0.62 ns from ``u_core_reset_sync.stage2`` to the ingress (40 endpoints)
   * - electrical
     - 1,170 pins over their slew limit at slow (worst 5.57 ns at ``u_rls.operand_b[50]``), 344 over their capacitance limit (worst 863 fF); 26 and 231 at typical, 1 and 132 at fast
   * - clocks
     - 5 of 7,703 register clock pins over 150 ps of slew at typical (worst 417.7 ps)

The setup miss grew from the -2.76 ns estimated after the tree to -5.96 ns
with extracted parasitics, and the slew and capacitance misses appeared,
because nothing was repaired after global routing. Hold was met after the
tree with placement parasitics and now misses on the SRAM address and scan
paths.

Next
----

* A repair round on the routed database (``repair_design``, then
  ``repair_timing`` for hold and setup with the extracted parasitics), as a
  scripted ECO stage, for the electrical misses and hold.
* RTL changes against the setup paths that add no width (runs/trial-1.rst).
* The planned clock spine, and the SRAM clock balanced against its capture
  flops.

