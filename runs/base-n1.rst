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

The clock tree stage's repair ended 0.100 ns short, where run g's had met
(0.000 ns, 815 hold buffers, runs/route-7.rst). Both are figures of the
flow's own estimate; the repair at global routing and after detailed routing
follow in the routing stage.
