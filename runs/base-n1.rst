Run n1: the repaired time base laid out from synthesis
======================================================

Run n1 takes the RTL of commit c0a716c, which repairs the time base (design
review row S8), from synthesis through the flow in a clean clone with build/
linked to an empty cache folder, started at 20:51 with ``make closure
NUM_CORES=8``. The change touches only the ingress (``now`` and its lag
register) and the scrub's age test at each bank port, but the netlist
changes, so every stage ran again. At the end of the clock tree stage the
make was stopped and started again with ``NUM_CORES=10`` at 21:34 for the
routing stage and the closure, which the stage stamps allow because the
thread count is not a stage setting. Routing is repeatable at that count.
The flow ended at 23:56, 3 h 5 min after the start.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 2.2
     - 4,355,293 um2 of cells with the macros (before buffer removal)
   * - floorplan
     - 0.2
     - the fixed outline of flow/config.mk
   * - global placement
     - 10.4
     -
   * - resize and detailed placement
     - 3.1
     - 3,798,398 um2, 56 % utilization
   * - clock tree and repair
     - 22.6
     - setup -0.100 ns on 7 endpoints at the end of the repair (from -1.198
       ns on 774), worst ``u_rls.operand_b[0][13]``; 1,363 hold buffers
   * - global route and its repair
     - 28.8
     - no overflow (Metal2 49.8 %, Metal3 56.5 %), 10.41 m; repair from
       -0.915 ns on 1,304 endpoints to -0.054 ns on 6; 312 antenna diodes
   * - detailed route and the repair after routing
     - 97.3
     - 0 violations; three rounds (below)
   * - fill, final report, GDS
     - 4.5
     -
   * - closure (``make closure``)
     - 12
     - 17 cells resized, 35 nets routed in 4 rounds with 0 faults

The clock tree stage's repair ended 0.100 ns short, where run g's had met
(0.000 ns, 815 hold buffers, runs/route-7.rst). Both are figures of the
flow's own estimate; the repair at global routing and after detailed routing
follow in the routing stage.

Repair after routing
--------------------

The hook's figures (reports/.../5_2_eco.txt), on the layout extracted in a
session of its own and, after each step, on estimated wires for the nets
that the step changed:

.. code-block:: text

    before   slow  setup WNS   -0.643 ns  TNS      -19.8 ns  hold WNS   0.041 ns
    before   fast  setup WNS    3.183 ns  TNS        0.0 ns  hold WNS  -0.019 ns
    after1   slow  setup WNS   -0.183 ns  TNS       -1.2 ns  hold WNS   0.083 ns
    after2   slow  setup WNS   -0.104 ns  TNS       -0.5 ns  hold WNS   0.084 ns
    after3   slow  setup WNS   -0.175 ns  TNS       -0.6 ns  hold WNS   0.084 ns
    after3   fast  setup WNS    3.183 ns  TNS        0.0 ns  hold WNS   0.040 ns

The first round put 156 buffers at SRAM read data pins more than 200 um from
their nearest load, as in earlier runs. The third round's route lost 0.071
ns against the second's, so the routing stage ended at -0.175 ns.

Closure
-------

flow/closure.tcl on the final database's own extraction
(build/closure/closure.txt):

.. code-block:: text

    before  slow  setup WNS  -0.1755 ns  TNS   -0.639 ns  hold WNS   0.0839 ns
    before  fast  setup WNS   3.1833 ns  TNS    0.000 ns  hold WNS   0.0401 ns
    setup   slow  setup WNS   0.0301 ns  TNS    0.000 ns  hold WNS   0.0839 ns
    closure: 17 cells resized, 0 rewired, 0 added, 0 other nets without wires, 35 nets to route

The 35 nets routed in four rounds with every other wire held, and the
region check found 0 faults. The closed database (variant base-closure) is
the base revision's sign-off layout.
