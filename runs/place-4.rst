Run t1: timing-driven global placement
======================================

Global placement had run without its timing mode since the first runs, to save
CI time. Run r1 then read -9.26 ns at slow after detailed placement and
-2.57 ns after the tree and its repair, and the review of r1 asked whether
timing-driven placement helps. We placed the RTL of commit e2ad826 in the
outline of RTL freeze twice from one floorplan, four threads each, with
``GPL_TIMING_DRIVEN`` at 0 (variant base) and at 1 (variant td), routability
mode on in both. Timing is scripts/timing_report.tcl on 3_place.odb (ideal
clocks) and 4_cts.odb (propagated clocks), placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - td
   * - global placement, 4 threads
     - 11.1 min
     - 17.6 min
   * - HPWL after legalization
     - 8,365,619 um
     - 9,132,099 um
   * - setup WNS, slow, detailed placement, ideal clocks
     - -12.51 ns
     - -1.12 ns
   * - setup TNS, same
     - -12,957 ns
     - -456 ns
   * - clk_core endpoints failing setup, same
     - 2,940
     - 985
   * - setup WNS, slow, after the stock tree and its repair
     - not run
     - -0.81 ns (TNS -595 ns, 1,475 endpoints)
   * - hold WNS after the tree and its repair
     - not run
     - +0.05 ns

The timing mode's virtual repair sizes the long nets while the cells are still
spread, so the placer keeps their drivers near their loads. It costs 9 % of
wire length and 6.5 minutes of placement. The flow now places with
``GPL_TIMING_DRIVEN = 1``, and CI's flow through global placement uses the same
setting, which adds those minutes to CI.

After the tree, the worst path of td is inside the OFF slice's filter::

    u_time_surface.u_slice_off.pass_valid$_DFF_PN0_/D   11.92   12.73   -0.81 (VIOLATED)

and the next groups start at the frame table's controls, the scrub's bank
register and the reciprocal's product, which the RTL changes after e2ad826
address. The placed bound of the specification (about -0.42 ns after the tree
and its repair) is not yet met by this RTL.

Global routing
--------------

The first global route of td (routing stage's adjustments: 0.65 on Metal2,
0.5 on Metal3, 0.15 above) ended after 60 extra iterations with ten gcells of
overflow, all in the north channel over the ON slice's filter::

    Metal3          717905        464038           64.64%             1 /  0 /  2
    Metal5         1217644        513812           42.20%             1 /  0 /  8
    [ERROR GRT-0116] Global routing finished with congestion.

The router itself suggested less derating above Metal3 (``GRT-0704 Try reduce
the layer adjustment from 15.000001% to 0%``). With 0.1 on Metal4 and Metal5
the same placement routed in 173 s with no overflow (Metal3 63.8 %, Metal5
38.9 %), where the failing run had spent 42 minutes.
