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

The lines up to ``hold`` estimate the changed nets' wires from placement.
The router then routed the changed nets in the same session: its passes
went 591, 60, 42, 4, 4 and 0 violations, with no antenna violation after, and
the whole routing stage took 114 minutes. The hook's extraction of the
result:

.. code-block:: text

    after    slow  setup WNS   -0.233 ns  TNS       -0.9 ns  hold WNS   0.091 ns
    after    fast  setup WNS    3.250 ns  TNS        0.0 ns  hold WNS   0.037 ns
    after    pins over slew 0, over capacitance 1
    after: 0 register clock pins over 0.140 ns at slow

So the repair after routing converges inside the routing session, which the
test i1 (runs/eco-1.rst) had left unproven. Setup gave back 0.19 ns when the
changed nets were routed; hold and slew hold.

.. list-table::
   :header-rows: 1

   * - figure, routed and extracted, slow unless named
     - run d (no repair after routing, sign-off)
     - run e (after the hook, hook's extraction)
   * - setup WNS
     - -0.422 ns
     - -0.233 ns
   * - setup TNS
     - -14.8 ns
     - -0.9 ns
   * - hold WNS, slow / fast
     - -0.072 / -0.069 ns
     - +0.091 / +0.037 ns
   * - pins over slew / capacitance
     - 4 / 13
     - 0 / 1

Run d's figures come from sign-off with 1,831 tree nets missing their
parasitics, run e's from the flow's own extraction with RC scaled as the
sign-off corners define it; the two are not the same measurement. ``make final``
ended with fill, the final report and the GDS (exit 0); run e has had no
sign-off yet.

Sign-off of run e
-----------------

``signoff run signoff/lyrebird.toml`` without drc, at six cores, judged run
e's final database (log in the run's build folder, 2,077 s). Eighteen groups
ran:

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - size, structure, antenna, crossings, equiv, grid, placement, macros, parasitics, corners, constrained, exceptions, sdc, power, ir, rtl, lvs
     - pass
   * - slack
     - setup -0.227 ns at slow in func (11 of 19,314 endpoints, 0.86 ns in all), u_rls.operand_a[0][5] to u_rls.g_lane[0].u_lane.product_sum[12]; hold +0.037 ns; every other mode and corner passes
   * - electrical
     - 1 pin over its capacitance limit at slow (u_time_surface.u_slice_off.u_bank[11].u_macro/A_DOUT[33], 66.4 fF against 64); scan_in[1] and scan_out[6] meet logic without a buffer
   * - routing
     - 15,832 Min_Area on Metal2, 2,532 on Metal3, 1,116 on Metal4, 18 Metal2 spacing and 2 NS_Metal
   * - clocks
     - fail on the pending list only: the clone carried a row for clocks that nothing failed under
   * - drc
     - started separately, not ended at this record

Equivalence, the RTL match, structure, crossings, power and IR ran for the
first time since r1 and pass; power reads 97.2 mW on the workload and IR
passes both rails.

The Min_Area misses have one cause. The hook ran extract_parasitics in the
routing session, and that command drops the router's patches from the
database it runs on; signoff notes that no wire has a patch. Commit a77552a
extracts a written copy in a session of its own (flow/extract_spef.tcl),
which reproduced the hook's figures exactly on run e's database (setup
-0.233 ns, hold +0.091 / +0.037 ns, one capacitance pin).

The capacitance pin is an SRAM read data pin whose route detoured: 56 fF of
wire to a buffer 218 um off. 107 read data pins of run e lie more than
200 um from their nearest load, and a77552a gives those a buffer at the pin
before the repair. The setup miss is the hook's own repair: it took the path
from -1.009 ns to -0.046 ns on estimated wires, and routing the changed nets
cost 0.19 ns. a77552a aims the first round at +0.15 ns and adds a second
round on the extracted layout. The two scan ports are buffered at stitching
since 6bac0f7, which run e predates. Run f takes all of these.

drc of run e
------------

``signoff run signoff/lyrebird.toml --only drc`` on run e's GDS, at four
cores, took 16,600 s and failed 5 of its 8 items:

.. code-block:: text

    fail rule/M2.a: 4 of '5.17. M2.a: Min. Metal2 width: 0.2 um.' at (1929.65, 518.35) ...
    fail rule/M2.b: 7 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (685.54, 308.93) ...
    fail rule/M2.d: 100666 of 'Min. Metal2 area (um2) = 0.144' ...
    fail rule/M3.d: 15767 of 'Min. Metal3 area (um2) = 0.144' ...
    fail rule/M4.d: 7070 of 'Min. Metal4 area (um2) = 0.144' ...
    note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    note: density was not checked

The minimum-area markers follow from the patches that the hook's extraction
dropped (a77552a). The M2.a and M2.b markers sit where sign-off's routing
check found NS_Metal and Metal2 spacing faults, next to SRAM pins at y 518 um
and in the east block, from the router.

The deck's wells report also holds 2,064 NW.b1 markers, which the verdict
leaves out since they lie inside the SRAMs, which sign-off takes as black
boxes. They sit between the NWell columns of the eight inner macros' arrays,
which face each other across the 2 um gap between the inner rows: the
checked copy keeps those array-edge shapes without the taps that tie them.
The kit deck's NWell table finds no marker in the macro's own GDS or in the
flow's GDS of run e. ba24424 had put the inner rows 5 um apart for them and
was reverted once the verdict showed that they do not count.
