Run gc: a whole sign-off run
============================

Run gc's layout (runs/closure-1.rst) had been judged by three runs of
``signoff run`` with ``--only``: every group but goals and record passed in
one of them. goals needs the die area, which only the layout groups give, and
record needs runs/signoff.csv, which only a whole run with ``--record``
writes. This record covers the whole run.

Setup
-----

A clone of main at f2ba4fd, in a folder where the lock check compares the
locked limits (``signoff lock``: 2 of 2 files unchanged), with its build
folder holding links to run gc's final database, GDS, SDC, netlist and SPEF
and to run g's synthesized netlist, which gc shares. No flow stage ran. The
command::

    signoff run signoff/lyrebird.toml -j 4 --record --out build/signoff/lyrebird

First run
---------

Started at 05:27. Before 06:23 these groups ended, all passing: lock,
design (14 items), size, structure, crossings, bench (17 items), placement,
equiv (6), grid (7), coverage, antenna, electrical (19), parasitics, slack
(39), corners (12), constrained (19), clocks (22), exceptions, sdc (22),
macros (7) and lvs (10); frozen and rebuilt were N/A (nothing frozen, no
rebuilt view). At 06:23 the kernel's out-of-memory killer ended the signoff
process (9.6 GB resident), while a plan of the lost-track ECO with proofs
ran beside it at four jobs of about 5 GB each and the release run's
detailed routing held 9 GB (runs/eco-3.rst). The groups still running
then (rtl, gatesim, mutants, routing, power, ir, drc) and those after them
(levels, goals, faults, record) gave no verdict, and no report.json was
written. The drc deck's first part, which the killed process had started,
went on alone and ended at 09:21 with
``Number of DRC errors for maximum rule set: 0`` after 12,396 s; its log was
lost when the next run emptied the folder.

From then on no plan with proofs ran beside a sign-off run, and the ECO's
second edit (eco-g5, runs/eco-3.rst) was stopped in its routing to leave
memory to the second run.

Second run
----------

Started at 09:25 with the same command in the same clone. It had not ended
when this record was written.

By 10:40 it had passed lock, design, size, structure, crossings, antenna,
placement, bench, equiv, grid, parasitics, electrical, slack, corners,
macros, coverage, exceptions, constrained, clocks, sdc and power (frozen and
rebuilt N/A), with no group failed; drc, which took 12,396 s in the first run,
was still running.
