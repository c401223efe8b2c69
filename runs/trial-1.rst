Trial t1: restructured selects against the worst paths of p3
=============================================================

After the tree of p3 the worst clk_core paths were the RLS engine's reciprocal
seed into ``operand_b``, the covariance entry selects into ``operand_a`` and
``g_cov``, the ceiling diagonals, and the time surface's filter
(runs/place-3.rst). This trial restructured all of them on the branch
``rtl-timing-trial`` (commit bae911e), keeping the golden trace:

* the reciprocal's refine adds Y0 as a row of its multiplier, and its
  normalizing shift uses a one-hot leading-one encoder;
* each covariance entry computes its own scaled value, so the lane select
  picks a finished value;
* the frame table adds four copies per lane of the accumulate-stage selects;
* the time surface registers one-hot crossbar selects one stage earlier, moves
  the last-write window test one stage earlier and counts support in a
  balanced tree;
* the candidate queue, contour gate and packetizer take their handshakes off
  the wide paths.

The bench passed all twelve runs and mutants passed (27 of 30, 15 of 20).

Placed and then repaired in a scratch session (``repair_timing -setup`` on
the detailed placement, ideal clocks), the same procedure gave:

.. list-table::
   :header-rows: 1

   * - RTL
     - logic cells
     - WNS placed
     - WNS repaired
     - TNS repaired
   * - p3 (commit 541bc3d)
     - 91,126
     - -10.22 ns
     - -2.39 ns
     - -3,114 ns
   * - t1, first variant
     - not recorded
     - -11.96 ns
     - -2.25 ns
     - -2,008 ns
   * - t1, final variant
     - 95,315
     - -11.35 ns
     - -3.49 ns
     - -3,270 ns

Before repair the queue's failing endpoints fell from 116 to 0, the filter's
from 256 to 162 and ``operand_b``'s from 112 to 37. After repair the final
variant was worse than the first, because one path (ceiling diagonal to
``operand_a``) was left on single-drive cells driving long wires. One repair
run per variant is too noisy to rank them.

The trial was not taken: it gains at most 0.14 ns after repair, and its 95,315
logic cells break the size bar of 93,000 (1.5 times the planned 62,000). The
per-entry scaling adders and the 64-bit base registers account for most of the
growth. The next attempt must cut logic depth without widening, and be judged
after the tree with propagated clocks rather than by a scratch repair.
