Synthesis per LANES
===================

We synthesized the RTL of the commit that added the RLS engine at each allowed
``LANES`` value, with the flow's synthesis settings (area-oriented ABC script,
Booth multipliers, Yosys's own ABC pass skipped). The counts leave out the
buffers that ABC inserts, which the floorplan step removes, and the two tie
cells. Area is standard-cell area from the cells' LEF sizes, without the
macros.

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - logic cells
     - flops
     - cell area (um2)
     - core at 52 % (um)
   * - s2-l3
     - 3
     - 72,599
     - 6,364
     - 958,005
     - 4,761.12 x 1,357.02
   * - s2-l4
     - 4
     - 84,258
     - 6,540
     - 1,018,069
     - 4,792.80 x 1,372.14
   * - s2-l5
     - 5
     - 93,700
     - 6,716
     - 1,112,481
     - 4,858.08 x 1,391.04
   * - s2-l6
     - 6
     - 101,316
     - 6,876
     - 1,189,263
     - 4,910.88 x 1,406.16

Each lane costs 8,000 to 12,000 cells, about twice the plan's 4,000, and the
design without lanes already holds some 42,000. Every value is therefore far
above the 31,000 to 37,000 cells that the requirements estimate, and the
choice of ``LANES`` alone cannot bring the block near that figure. The lane
count only moves the core by about 50 um in width per lane, so the floorplan
takes any of them.

An earlier snapshot of the RLS engine (s1) gave 72,445, 82,413, 84,355 and
94,413 logic cells at ``LANES`` 3 to 6. The jump between the snapshots comes
from the engine's frame table, which changed in between.

Synthesis takes 3 to 4.5 minutes a run on one thread. With Yosys's own ABC pass
left in, the first attempt had not finished that pass after 36 minutes, so it
was stopped and the pass dropped (``SYNTH_ARGS = -booth -noabc``); the mapping
ABC run with the kit's Liberty follows in either case.
