Run r1: make signoff from a clean checkout
=========================================

Run r1 is the first build of the frozen RTL from a clean checkout. It cloned
commit 814684c into an empty folder, with build/ a link to an empty folder,
and ran::

    make signoff NUM_CORES=8 SIGNOFF_CORES=8

which takes the flow to the GDS, runs the four-state and scan shift
simulations, the clock report and the TopMetal2 check, and then the signoff
command. Before its last step the checkout was moved to commit dc7439b, whose
only change is ``--record`` on the sign-off step; no stage input changed, so
no stage ran again.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 3.3
     - 91,333 logic cells, 7,703 flops, 1,128,372 um2
   * - floorplan
     - 0.7
     - core 4,880.16 x 1,391.04 um, die 7,030,579 um2
   * - global placement
     - 8.6
     -
   * - resize and detailed placement
     - 5.0
     - placed clk_core WNS -9.26 ns, TNS -12,611 ns, 2,904 endpoints (ideal clocks, before repair)
   * - clock tree and repair
     - 20.7
     - WNS -2.57 ns, TNS -3,483 ns, 2,635 endpoints; hold +0.05 ns
   * - global route
     - 13.3
     - no overflow, 11.24 m of wire
   * - detailed route
     - 171
     - 0 violations; antenna nets 60, 14, 3, 0 over three repair rounds
   * - fill, final report, GDS
     - 9.5
     - design area 3,980,057 um2, 59 %; 9.10 m of wire, 829,719 vias

p3 had been synthesized from the working tree shortly before commit 541bc3d
and had 207 logic cells fewer (runs/freeze.rst). The tree's repair ended at
-2.57 ns against p3's -2.76 ns. The placed figures come from
scripts/timing_report.tcl on 3_place.odb, as for p3 (runs/place-3.rst), and
the worst placed paths are the same families: the time surface's bank write
enables from the scrub (-9.26 ns) and the RLS engine's ``operand_a`` and
theta registers.

The first detailed routing pass took 97 minutes at eight threads and the
three antenna rounds 74 more; ``make final`` took 233 minutes in all.

Own checks
----------

All four passed on the final database of r1:

* four-state simulation: every control output known after reset;
* scan shift simulation: all eight chains shifted and captured, 206 s;
* clock report, func and scan_shift at slow and fast: clk_core insertion
  3.80 to 4.85 ns at slow with 1.05 ns of skew (p3: 3.51 to 4.33 ns, 0.82 ns),
  clk_evt 0.18 ns and clk_ring 0.20 ns of skew; no clock pin over its slew
  limit. Each SRAM clock arrives 47 to 242 ps after its read-capture flops at
  slow, against the zero of design review R9;
* TopMetal2 check: no shape in the GDS.

Sign-off
--------

The signoff command (``make signoff-run``, ``-j 8``) started 242 minutes
into the run. These are the lines it had printed when this record was
written; drc was still running, and the project checks that come after it
(levels, goals, faults, record), so the run has no verdict line yet. frozen
and rebuilt are not applicable.

Passed: lock, design, bench, coverage, mutants (28 of 30, 16 of 20), size
(91,333 logic cells), structure, crossings, equiv, gatesim (24 of 24),
placement, macros, grid, routing, antenna, parasitics, corners, power
(102 mW on the workload), ir (0.15 % on each rail), lvs, rtl, sdc,
constrained and exceptions.

Open, under the rows of the pending list (slack, electrical, clocks)::

    fail setup/func/slow_1p08V_125C: -6.1046 ns (at least 0), u_rls.u_frame_table.finish_reduce[1]$_DFF_PN0_/Q to u_rls.reduce_carry_held[15]$_DFF_PN0_/D; 2941 of 17734 endpoints miss, by 5992 ns in all
    fail setup/func/typ_1p20V_25C: -0.11708 ns (at least 0), ... 2 of 17734 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.36527 ns (at least 0), u_rls.g_gain[2].value[12]$_DFF_PN0_/Q to u_rls.error_held[11]$_DFF_PN0_/SCD; 98 of 17707 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.16451 ns (at least 0), u_rls.operand_b[92]$_DFF_PN0_/Q to u_rls.g_lane[2].u_lane.accumulator[55]$_DFF_PN0_/SCD; 267 of 17707 endpoints miss
    fail recovery/func/slow_1p08V_125C: -1.3413 ns (at least 0), u_core_reset_sync.stage2$_DFF_PN0_/Q to u_rls.operand_a[31]$_DFF_PN0_/RESET_B; 190 of 4098 endpoints miss
    fail slew/func/slow_1p08V_125C: 1029 pins over; worst _203008_/B 9.954 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 322 pins over; worst _229829_/Y 592.6 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 490.36 ps (at most 150), u_time_surface.u_slice_off.u_bank[12].data_q[11]$_SDFF_PP0_/CLK; 4 of 7703 pins over

scan_shift reads the same hold figures (-0.365 ns at slow, -0.165 ns at
fast) and the same electrical ones. Against p3, setup is 0.14 ns worse with
208 fewer failing endpoints, the worst path has moved into the frame table's
reduce step, slew misses fell from 1,170 to 1,029 but the worst one grew to
9.95 ns, and the reset recovery miss grew from 0.62 to 1.34 ns, now into the
RLS engine rather than the ingress. Every one of these is what the repair
after routing is for (runs/eco-1.rst).

Not checked here
----------------

- drc had not ended at hand-off (on p3, on the same floorplan, it took
  10,803 s and found 0 violations), nor the checks after it.
- runs/signoff.csv is written only at the end of the run, so the record check
  has no committed figures yet.
