Run f: scan port buffers and the repair after routing in two rounds
==================================================================

Run f took commit 84b2fe1 through ``make final`` at eight threads from a
clone whose build folder was a copy of run e's. Synthesis and the floorplan
were kept (same content). Global placement ran again for the scan port
buffers of 6bac0f7, and the stages after it followed. The clone was moved to
a77552a before its routing stage began; a77552a changes only the routing
stage's scripts and settings:

- the hook extracts a written copy of the database in a session of its own
  (flow/extract_spef.tcl), since extract_parasitics drops the router's
  patches from the database it runs on (run e's Min_Area misses);
- SRAM read data pins more than 200 um from their nearest load get a buffer
  at the pin (run e's 66.4 fF pin);
- the first round repairs setup to +0.15 ns on estimated wires, and a second
  round repairs what is left on the extracted layout.

The machine ran two to three other jobs beside it, so its stage times are
longer than run e's.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - run f
     - run e
   * - global placement
     - 14.5 min
     - 15.8 min
   * - clock tree and its repair
     - 20.4 min, -0.001 ns, 705 hold buffers
     - 18.7 min, +0.002 ns (run d), 717 hold buffers
   * - repair at global routing
     - -0.058 ns, 9 endpoints (55.7 min)
     - -0.219 ns (40.9 min)
   * - first detailed route
     - 86 min to 0 violations, two antenna rounds
     - 38 min, one antenna round

The repair after routing
------------------------

The hook's figures (reports/.../5_2_eco.txt) on the layout extracted in a
session of its own, before the first round, and on estimated wires for the
changed nets after each step of it:

.. code-block:: text

    before   slow  setup WNS   -0.406 ns  TNS      -13.6 ns  hold WNS   0.027 ns
    before   fast  setup WNS    3.346 ns  TNS        0.0 ns  hold WNS  -0.072 ns
    before   pins over slew 1, over capacitance 7
    clock    pins over slew 1, over capacitance 5
    design1  slow  setup WNS   -0.406 ns  TNS      -13.4 ns  hold WNS  -0.238 ns
    design1  pins over slew 0, over capacitance 0
    setup1   slow  setup WNS    0.052 ns  TNS        0.0 ns  hold WNS  -0.238 ns
    hold1    slow  setup WNS    0.052 ns  TNS        0.0 ns  hold WNS   0.146 ns
    hold1    fast  setup WNS    3.346 ns  TNS        0.0 ns  hold WNS   0.050 ns
    hold1    pins over slew 0, over capacitance 0

The SRAM read pins step buffered 120 pins between 201 and 297 um from their
nearest load. repair_design then cleared every slew and capacitance miss
without the loss of setup that run e's took (there -0.296 to -1.009 ns),
and the setup repair with its 0.15 ns aim reached +0.052 ns in 60 s.

The router then routed the changed nets in the session: 9,491 violations
after its first pass against run e's 591, since this round changed more
nets, and 0 after the sixth, in 35 minutes; two antenna rounds followed.

The extraction after the first round, again from a written copy in a
session of its own, and the second round's steps on it:

.. code-block:: text

    after1   slow  setup WNS   -0.120 ns  TNS       -0.3 ns  hold WNS   0.139 ns
    after1   fast  setup WNS    3.342 ns  TNS        0.0 ns  hold WNS   0.031 ns
    after1   pins over slew 0, over capacitance 0
    setup2   slow  setup WNS    0.016 ns  TNS        0.0 ns  hold WNS   0.111 ns
    hold2    fast  setup WNS    3.342 ns  TNS        0.0 ns  hold WNS   0.051 ns
    hold2    pins over slew 0, over capacitance 0

After its first round run f reads -0.120 ns of setup (TNS -0.3 ns), hold met
at both corners and no slew or capacitance miss on the extracted layout,
where run e's hook ended at -0.233 ns with one capacitance pin. Routing the
changed nets cost 0.17 ns, about what run e lost, so the 0.15 ns aim was just
short. The second round repaired to +0.016 ns on estimated wires, and its
route and extraction read:

.. code-block:: text

    after2   slow  setup WNS   -0.013 ns  TNS       -0.0 ns  hold WNS   0.094 ns
    after2   fast  setup WNS    3.347 ns  TNS        0.0 ns  hold WNS   0.012 ns
    after2   pins over slew 0, over capacitance 0

The second round lost 0.029 ns from its estimate to its route. The routing
stage took 4 h 43 min, with three detailed routes (first route, then one a
round), and fill, the final report and the GDS 10 min more.

.. list-table::
   :header-rows: 1

   * - figure, slow unless named
     - run e, end of the hook
     - run f, after its first round
   * - setup WNS / TNS
     - -0.233 / -0.9 ns
     - -0.120 / -0.3 ns
   * - hold WNS, slow / fast
     - +0.091 / +0.037 ns
     - +0.139 / +0.031 ns
   * - pins over slew / capacitance
     - 0 / 1
     - 0 / 0

Sign-off of run f
-----------------

``signoff run signoff/lyrebird.toml`` without drc and the project's own
checks, at four threads, judged run f's final database in 2,460 s. Nineteen
groups pass: size, placement, structure, antenna, crossings, grid, equiv,
macros, parasitics, corners, power (97.1 mW), exceptions, constrained,
clocks, sdc, routing, ir (0.14 %), lvs and rtl. Electrical has no miss, and
fails only because the pending list still carried its row.

.. code-block:: text

    OPEN  slack        38 of 39 items passed, 678 s
      fail setup/func/slow_1p08V_125C: -0.008725 ns (at least 0),
        u_rls.u_frame_table.finish_update[8]$_DFF_PN0_/Q to
        u_rls.g_cov[2].value[25]$_DFF_PN0_/D; 2 of 19314 endpoints miss,
        by 0.01605 ns in all
    PASS  routing      6 of 6 items passed, 1847 s

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run e
     - run f
   * - setup, func, slow
     - -0.227 ns, 11 endpoints
     - -0.009 ns, 2 endpoints
   * - hold, func, slow / typical / fast
     - +0.037 ns worst
     - +0.094 / +0.045 / +0.012 ns
   * - hold, scan_shift, slow / typical / fast
     - met
     - +0.159 / +0.105 / +0.053 ns
   * - slew and capacitance misses
     - 0 and 1
     - 0 and 0
   * - routing
     - 19,480 Min_Area, 18 spacing, 2 NS_Metal
     - pass
   * - power, IR
     - 97.2 mW, pass
     - 97.1 mW, 0.14 %

Sign-off's setup lies 4 ps better than the flow's own extraction after the
second round. The worst path runs from the frame table's finish_update[8]
(fanout 4) through 37 cells of the covariance update into
``u_rls.g_cov[2].value[25]``. The third round of a later commit (0840cbb)
repairs on this layout's figures.

The clock report at slow on the final SPEF (``scripts/clock_report.tcl``)
reads a clk_core skew of 0.481 ns (2.983 to 3.464 ns), and each A_CLK lies
between 0.031 ns before and 0.090 ns after the midpoint of its read-capture
flops (goal 0.05 ns). Run f's
tree predates c0185b0, which balances on global routes.

``signoff run signoff/lyrebird.toml --only drc`` on run f's GDS, at four
threads beside the other runs, passed in 12,703 s:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 12703 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The minimum-area markers of run e are gone with the extraction in a session
of its own, and the 11 Metal2 width and spacing markers with the router
faults that caused them. Run f thus misses sign-off only on the 2 setup
endpoints above; the project's own checks (bench, coverage, mutants,
gate-level simulation, faults, record) were not part of these two runs.
