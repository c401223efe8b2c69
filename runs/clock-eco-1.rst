Run k3: the clk_core balance on the extracted layout
====================================================

Run f's routed layout misses the skew goal. The clock report at slow on its
final SPEF reads 0.481 ns (2.983 to 3.464 ns), with the west units early, the
east block late and each ``A_CLK`` up to 0.090 ns after the midpoint of its
capture flops. Its tree was balanced on the placement's estimate. c0185b0
balances on global routes instead, but a global route still misses the routed
arrivals by up to 0.2 ns a unit (run k2), and run g, which routes that tree,
had not ended when this was written.

The step
--------

The first round of the repair after routing now balances the tree once more
on the extraction that the hook has loaded at slow (``eco_balance_clock`` in
flow/eco_clock.tcl, ``ECO_CLOCK_BALANCE`` and ``ECO_CLOCK_BALANCE_TOLERANCE``
in flow/config.mk). It runs after the clock leaves and the SRAM read pins,
ahead of ``repair_design``.

- It finds the tree's pad chains by name (``clk_core_pad*``), from the head on
  the hub's net to the tail that drives the unit. Every register unit is
  judged by the mean of its registers, every SRAM clock against the midpoint
  of its capture registers, arrivals taken midway between early and late as
  the clock report takes them.
- The register units meet at the common target that the fewest changes reach
  on a table of pad delays measured on the chains, with adds costed above
  swaps.
- Per chain, swaps are tried cheapest first and kept only once the unit is
  measured within the tolerance. Where the table's candidates miss, every
  single swap of the chain is measured and up to three are combined. A tail
  may take any pad cell that does not slow the edge at its unit, which in
  practice means ``sg13g2_buf_8``.
- Where no swap gives a delay that the chain needs, pads are added ahead of
  the tail, placed at its input pin, aiming short of the need because nothing
  takes delay away again. Swaps then trim the chain. No pad is removed.
- SRAM clocks follow from the second of four rounds, once their capture
  registers have moved with their units.

Two tool traps shaped it. After a ``replace_cell`` on the extracted layout the
estimator holds nets to update outside a repair, and the next
``insert_buffer`` or ``repair_design`` stops:

.. code-block:: text

    [ERROR EST-0104] inconsistent parasitics state

A session of our own reproduced it with one swap followed by
``repair_design``. New pads are therefore made in the database, and the hook
loads its scaled SPEF files again after each round that added pads and at the
end of the step (``eco_reload`` in flow/eco.tcl), which clears that state.
``repair_design`` then ran. The second trap is that ``read_spef`` drops the
estimates of every net that the SPEF does not know, so ``eco_reload``
estimates each unannotated net again. Without that, the new pads' nets were
timed without wire.

A first version chose swaps on the delay table alone. It left units up to
0.07 ns from the target after four rounds and added 124 pads, since a pad's
delay follows its own wire and neighbours, which the table averages. In run
f the stage delays of one pad cell spread by up to 0.09 ns.

Run k3
------

Run k3 loaded run f's 6_final.odb in a session of our own at two threads,
with the platform's setRC, the func SDC with ``::clock_tree_built 1`` and
propagated clocks, ``estimate_parasitics -placement`` and then
6_final.spef scaled by ``ECO_RC_SLOW`` and ``ECO_RC_FAST`` as ``eco_extract``
scales it. The routing layers were set and ``global_route
-start_incremental`` called, as in the hook. The step ran with the committed
settings and took 680 s, including four loads of the parasitics of 61 to 81
s each. The round-1 repair of the hook (``repair_design``, setup to 0.15 ns,
hold to 0.05 ns) followed, and a second session ran the same repair on the
untouched layout for comparison.

.. code-block:: text

    balance0 clk_core unit means 3.123 to 3.589 ns, SRAM clocks -0.045 to +0.079 ns from their capture midpoints, skew 0.518 ns
    balance: target 3.547 ns, planned 390 swaps and 67 added pads, 0.000 ns beyond the tolerance in all
    balance: round 1, 245 chains reworked, 74 pads added
    balance: round 2, 55 chains reworked, 6 pads added
    balance: round 3, 17 chains reworked, 2 pads added
    balance: round 4, 1 chains reworked, 1 pads added
    balance  clk_core unit means 3.531 to 3.560 ns, SRAM clocks -0.010 to +0.008 ns from their capture midpoints, skew 0.161 ns
    balance: 399 pads swapped and 83 added

The figures are at slow on the extraction raised by 12 %, where run f reads
0.518 ns against the clock report's 0.481 ns on the nominal SPEF.

.. list-table::
   :header-rows: 1

   * - clk_core, slow, extraction x 1.12
     - run f as routed
     - after the step
   * - register arrivals
     - 3.084 to 3.602 ns
     - 3.423 to 3.584 ns
   * - skew over registers and SRAM clock pins
     - 0.518 ns
     - 0.161 ns
   * - means of the 248 register units
     - 3.123 to 3.589 ns
     - 3.531 to 3.560 ns
   * - ``A_CLK`` minus the midpoint of its capture registers
     - -0.045 to +0.079 ns
     - -0.010 to +0.008 ns
   * - worst single capture flop against its ``A_CLK``
     - 0.109 ns, 10 macros over 0.05 ns
     - 0.059 ns, 1 macro over 0.05 ns
   * - pads swapped, added
     - (1,103 pads in 264 chains)
     - 399, 83 (in 65 chains)
   * - setup WNS at slow, failing endpoints
     - -0.013 ns, 2
     - -0.045 ns, 2
   * - hold WNS at slow and fast, failing endpoints
     - +0.094, +0.012 ns, 0
     - -0.006, -0.032 ns, 6

The skew now rests on the spread inside the units, -0.129 to +0.035 ns
around their means, which the chains cannot change. The one macro still over
0.05 ns is bank 10 of the OFF slice, whose capture flops spread over 0.135 ns.
Fifty-six tails were swapped to ``sg13g2_buf_8``. The new hold misses are
at SRAM data inputs (in a trial of the same step the worst were inputs of bank
13 of the OFF slice, -0.02 ns at fast), since each ``A_CLK`` moved to its
capture registers and away from the registers that launch into it.

.. list-table::
   :header-rows: 1

   * - round-1 repair that follows
     - untouched layout
     - after the step
   * - setup repair to 0.15 ns
     - +0.030 ns, 22 cells, 123 s
     - +0.050 ns, 13 cells, 84 s
   * - hold repair to 0.05 ns
     - met, 2 cells
     - met, 61 cells

The balance thus costs the repair about 60 hold buffers and no setup work.
Legalizing with every other cell locked then moved 393 cells by up to 44 um,
and the parasitics loaded again read unit means of 3.537 to 3.572 ns, SRAM
clocks -0.019 to +0.008 ns and 0.165 ns of skew, with setup +0.004 ns and hold
+0.155 and +0.040 ns.

Bad inputs stop the step before any edit:

.. code-block:: text

    clock balance: pad cell sg13g2_nosuchcell is in no library
    clock balance: pad clk_core_pad59044 is sg13g2_dlygate4sd3_1, which is not in CLOCK_TREE_PAD_CELLS
    clock balance: unit clk_core_tap_west58584/A has no registers

What the figures rest on
------------------------

Nets that the step leaves alone, and the nets of swapped pads, keep their
extraction. The 83 new nets, from each new pad to its tail, are the
placement's estimate, which has no coupling. The 65 nets that gained a new
pad in place of the tail keep their extracted wire, and the reader drops the
moved pin from it, with an STA-1651 warning for each. Where those
65 nets are estimated on placement instead, the units move by -0.065 to
+0.031 ns and the skew reads 0.176 ns. One of them, ``clk_core_pad_net60331``,
has 9.6 fF extracted with its coupling against 1.5 fF estimated, and it is
driven by a ``dlygate4sd1_1``. Units with added pads may therefore come out
up to a few tens of ps late once their new nets are routed.

Open
----

- Nothing here is routed. The hook has not run with the step, so the router's
  handling of the new pads and their nets is not seen. ``global_route
  -end_incremental`` returned at once without a message in a session of our
  own.
- The step tries swaps and restores them, and every tail is tried with every
  pad cell, so the routers see those pads' nets as changed although most end
  as they were.
- The step runs in the first round only. Units with added pads would be
  judged on routed wire if a later round ran it again with swaps alone.
- Run g's routed skew with the tree of c0185b0 is not known yet.
- The balance is judged at slow only. The fast corner's skew was not
  measured.
