Run e: run d again with the repair after routing
================================================

Run e took commit 3b21a27 through ``make final`` at ten threads from a clone
whose build folder was a copy of run d's: synthesis to placement were kept
(same content), and the tree, global and detailed routing ran again with the
tree's nets named apart from its instances and the repair after routing
sourcing the layer settings by path. The tree and global routing gave run d's
figures again (+0.002 ns after the tree, -0.219 ns after the repair at
global routing, no overflow); detailed routing took 38 minutes to 0
violations, and one antenna round inserted 71 diodes.

The repair after routing then ran in the routing session. Its timing of the
extracted layout (RC raised 12 % at slow, lowered 12 % at fast), from
reports/.../5_2_eco.txt, before the changed nets were routed again:

.. code-block:: text

    before   slow  setup WNS   -0.296 ns  TNS      -10.1 ns  hold WNS   0.048 ns
    before   fast  setup WNS    3.243 ns  TNS        0.0 ns  hold WNS  -0.018 ns
    before   pins over slew 4, over capacitance 13
    design   slow  setup WNS   -1.009 ns  TNS      -18.5 ns  hold WNS  -0.254 ns
    design   pins over slew 0, over capacitance 1
    setup    slow  setup WNS   -0.046 ns  TNS       -0.1 ns  hold WNS  -0.254 ns
    hold     slow  setup WNS   -0.046 ns  TNS       -0.1 ns  hold WNS   0.093 ns
    hold     fast  setup WNS    3.245 ns  TNS        0.0 ns  hold WNS   0.050 ns
    hold     pins over slew 0, over capacitance 1

With every tree net's parasitics read, the routed layout reads -0.296 ns
where run d's hook read -0.428 ns. repair_design cleared the slew misses and
twelve of the thirteen capacitance misses at the cost of 0.7 ns of setup,
which repair_timing then took back to -0.046 ns; the hold repair left every
hold path above its margin.

These are estimates on the repaired netlist with the changed nets' wires
estimated from placement. The second detailed route of the changed nets was
running when this record was written (7,626 violations at 20 % of its first
pass), so whether it converges, and the final figures and sign-off, are
still open.
