Lost-track ECO on run n2 (eco-n2)
=================================

The lost-track revision laid out on run n2's closed database
(runs/base-n2.rst), in the clone that built n2, with the tree at 954c154
and the plan of 26b0ef5. ``make eco-plan NUM_CORES=10`` (with the base
closure before it) and then ``make eco-closure NUM_CORES=9`` ran 17:39 to
19:22, when the closure stopped.

The plan and the gate copies
----------------------------

With the tree at 2fca7bf the plan stopped at once on n2's netlist::

    FAIL: 96 base sources have no patched twin, e.g. [('clk_core_gate_copy0', 'GCLK'), ...]

The clock tree's gate copies are clock gates of their own in the base
netlist and have no twin in the patched synthesis. A first repair matched
each copy to the gate with the same enable nets; it failed where the repair
had buffered a copy's test enable apart (``clk_core_gate_copy10``), and once
the nets were followed through their buffers, on gates that share an enable
(lane product gates): the netlists then differed at 597 clock pins with the
flag clear. The plan of 26b0ef5 takes, for each copy, the gate that clocks
the copy's registers in the patched netlist. With it the plan found lane 3's
chains of 14 and 8 nets by bit position as on n1, and 155 operand register
inputs that differ with ``u_rls.track_lost`` set.

Edit, proof and routing
-----------------------

.. code-block:: text

    eco: plan of 7 registers, 50 cells, 158 muxes, 10 nets taken over
    eco: 7 registers enter chain 3 ahead of u_rls.u_frame_table.issue_row_select\[41\]$_DFF_PN0_
    eco: 107 base nets with 20 fF or more of new load and 1 with 8.0 fF or more and less than 0.3 ns to spare; 108 of them shielded, 1 of the second kind
    eco: 383 new cells placed, the farthest 56.9 um from its aim
    edited netlist equals the patched netlist at all 30424 register, macro and output pins over 16384 random samples, half of them stressed

eco/cone_check.py proved the next state of every operand register, of the
counter and of the flag equal to the patched netlist's. The ECO routing
step routed 637 changed nets in eight rounds (five probe rounds of 6
passes, then full rounds with 3, 1 and 0 faults), released 200 held nets and
placed 14 antenna diodes; its check found 129,458 of 129,458 unchanged nets
identical, all 129,786 cells other than fill in place and 0 faults.
``scripts/eco_cells.py`` on the layout: 397 cells added, none moved, against
the goal of 400, which left the closure 3 buffers.

Closure
-------

``make eco-closure`` read -0.668 ns at slow (TNS -18.17 ns) on the layout's
extraction and resized held cells in place over seven rounds; the split for
the fanout and capacitance limits then stopped it::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'clk_core_gate_copy74/GATE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net63845

No closed database (variant base-lost-track-closure) exists for eco-n2.
8b260b9 lets the split move held loads; it has not run, since a change to
flow/closure_buffers.tcl reruns the base closure and every ECO stage after
it (a start of that rerun was stopped at once; the base's results were not
touched).

Sign-off and own checks
-----------------------

``signoff run`` of a copy of signoff/lyrebird_eco.toml whose variant is
base-lost-track (the layout before the closure), ``-j 7``, 19:31 to 20:02,
without ``--record``: SIGNOFF FAIL. Failed on the layout:

- slack: setup -0.6662 ns at slow on 84 of 19,454 endpoints (TNS -17.86
  ns), worst from ``u_rls.u_frame_table.issue_entry_select[1]`` to
  ``u_rls.operand_a[0][9]``; hold +0.036 ns at fast;
- electrical: the reset mux ``_369478_`` drives 369.5 fF at slow against
  300 (338.7 typical, 308.5 fast), in both modes;
- antenna: ``eco_lost.flag_net56`` on Metal3 at ``eco_lost.flag_buffer32/A``,
  ratio 308.98 against 200.

Errors of the run itself: design and bench stopped at 2 s on a missing
file, because ``make compare``, started a minute later, rebuilt the
lost-track source copy that they read; goals then lacked the bench's
figures, and record failed since runs/signoff.csv has no row under the
copy's name. ``--only design,bench,goals`` again at 20:23: design 14 of 14
and bench 17 of 17 pass (goals again lack the figures of the groups that
did not run). Every other group passed: size, structure, placement,
crossings, grid, equiv, macros, parasitics, corners, coverage, frozen (7 of
7), constrained, clocks, exceptions, sdc, power (101.62 mW), routing, drc (0
markers of the main rules), gatesim (24 of 24), ir, mutants, lvs and rtl.
Signoff's eco_cells_changed: 383.

Own checks on the same layout (19:31 to 19:41): the clock report passed in
all five sessions, with every clk_core goal met (skew 0.151 ns, insertion
3.094 to 3.245 ns, ``A_CLK`` -0.015 to +0.038 ns against its capture flops'
mean, register clock slew 31 ps at typical, 8 loads); the scan shift
simulation passed in 194 s with the chain list of the edit; the TopMetal2
check found no shape. ``make compare`` with COMPARE_ECO on that layout
(19:32 to 19:43): COMPARE PASS, 4 of 4. n2's netlist equals the golden
stream, 28,560 words; the lost-track RTL first differs at word 26,077, as its
model does, and eco-n2's netlist equals that RTL in all 28,638 words.
``make do-handoff HANDOFF_VARIANT=base-lost-track`` (19:34 to 19:39) wrote
and checked every view; the LEF is n2's byte for byte.
