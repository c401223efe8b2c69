RTL freeze
==========

The RTL is frozen at commit 541bc3d (``LANES = 5``). From
here on, an RTL change needs a reason from a report, a review or a failing
test, written in its commit, and must keep the result stream of the golden
trace.

Outline
-------

The outline follows the synthesis of the frozen RTL. Run p3 was synthesized
from the working tree shortly before the commit; run r1 built the committed
RTL from a clean checkout and gives the figures below (written by
flow/outline.py into the outline record of the build). p3 had 207 logic cells
and 2,254 um2 fewer, and a core 3.36 um narrower.

.. list-table::
   :header-rows: 1

   * - figure
     - r1 (frozen RTL)
     - p3
   * - logic cells, buffers and ties aside
     - 91,333
     - 91,126
   * - flops
     - 7,703
     - 7,703
   * - synthesized standard-cell area
     - 1,128,372 um2
     - 1,126,118 um2
   * - macro area, 16 x RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2,401,639 um2
     - 2,401,639 um2
   * - (cells + macros) / 0.52
     - 6,788,483 um2
     - 6,784,148 um2
   * - core, 3.51 to 1
     - 4,880.16 x 1,391.04 um = 6,788,498 um2
     - 4,876.80 x 1,391.04 um = 6,783,824 um2
   * - die
     - 4,920.48 x 1,428.84 um = 7,030,579 um2
     - 4,917.12 x 1,428.84 um = 7,025,778 um2

The core is rounded to whole sites (0.48 um) and rows (3.78 um), and the die
adds 42 sites and 5 rows on each side for the pins and the supply straps'
ends. Every run from a clean checkout builds its floorplan on this outline,
so ``die_area_um2`` can take 7,030,579 um2 as its goal.

Changes after freeze
--------------------

The routed p3 misses clk_core setup (runs/route-3.rst). The worst paths, listed
in runs/place-3.rst, call for register-stage changes inside the RLS engine's
operand and covariance selects and the time surface's filter. Those are the
first changes that the freeze admits, each to be committed with its report
line.
