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

Sign-off and own checks
-----------------------

At commit 272973e, whose flow inputs are those of c0a716c, in the same clone,
``make signoff-run SIGNOFF_CORES=6`` ran 01:11 to 01:44 (``signoff run
signoff/lyrebird.toml -j 6 --record``) beside the own checks::

    SIGNOFF PASS lyrebird: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - n1
     - h4 (release 1.0, RTL before the repair)
   * - setup at slow, typical, fast
     - +0.042, +2.227, +3.145 ns
     - +0.050, +2.499, +3.304 ns
   * - hold func at slow, typical, fast
     - +0.081, +0.063, +0.042 ns
     - +0.105, +0.061, +0.031 ns
   * - hold scan_shift at slow, typical, fast
     - +0.081, +0.063, +0.044 ns
     - +0.207, +0.113, +0.055 ns
   * - cells (signoff's size, buffers and ties aside)
     - 97,550
     - 96,301
   * - cell area, wire length
     - 1,737,360 um2, 8.24 m
     - 1,690,420 um2, 7.82 m
   * - power (workload, typical)
     - 102.12 mW
     - 97.02 mW
   * - IR drop
     - 0.124 % (1.48 mV, VDD)
     - 0.118 %
   * - worst slew, capacitance at slow
     - 0.457 of 0.595 ns, 56.9 of 64 fF
     - 0.411 ns, 53.5 fF
   * - DRC, LVS
     - 0 markers of the 590 main rules (extra rules left out), LVS pass
     - the same

The own checks on the closed database: four-state pass, scan shift
simulation pass (142 s), TopMetal2 pass, and the clock report, whose goals
miss by more than on h4: clk_core register arrivals 4.251 to 5.036 ns, a
skew of 0.785 ns against 0.30 (h4: 0.354 ns), and each ``A_CLK`` from 0.047
ns before to 0.130 ns after the midpoint of its capture flops against 0.05
(h4: 0.014 before to 0.081 after). Which registers arrive late has not been
read. The tree is built by the same scripts as h4's, so the difference comes
from this placement; the pending rows carry the figures.

Lost-track plan
---------------

``make eco-layout NUM_CORES=4`` on n1's closed database stopped in the plan
(eco/lost_track_plan.py) after the patched synthesis and the base timing::

    with u_rls.track_lost clear no pin differs; with it set 155 operand register inputs differ
    FAIL: lane 3: mux chains of 14 and 8 nets

The plan expects each lane's scaling step as two chains of 15 and 13 muxes,
which it found in every lane of gc's and h4's netlists. Synthesis of the
repaired RTL maps lane 3 otherwise. The lost-track revision of the repaired
RTL therefore has no layout yet, and the plan's recognition of the chains
must follow the new netlist before the ECO can run again.

The plan's repair, the lost-track layouts on n1, the kit's extra DRC rules
on n1 and the registers that arrive late are in runs/eco-5.rst.
