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
short. The second round repaired to +0.016 ns on estimated wires; its route,
the final extraction, fill, the final report and the GDS had not ended when
this record was written, and run f has had no sign-off.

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
