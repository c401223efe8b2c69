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

Started at 09:25 with the same command in the same clone. It died with the
session that ran it, after the groups below and before drc ended, and wrote
no report.

By 10:40 it had passed lock, design, size, structure, crossings, antenna,
placement, bench, equiv, grid, parasitics, electrical, slack, corners,
macros, coverage, exceptions, constrained, clocks, sdc and power (frozen and
rebuilt N/A), with no group failed; drc, which took 12,396 s in the first run,
was still running.

Third run
---------

Started at 11:17 with the same command, in the same clone brought to
46f153c (the lock check passes; no flow stage ran). Beside it ran the
lost-track ECO's closure and routing, a closure of the release build and the
cycle-exact comparison, but no plan with proofs, and memory stayed under 33
GB of 47. It ended at 14:40::

    PASS  slack        39 of 39 items passed, 1362 s
    PASS  power        5 of 5 items passed, 2737 s
    PASS  lvs          10 of 10 items passed, 4631 s
    PASS  routing      6 of 6 items passed, 4933 s
    PASS  gatesim      24 of 24 items passed, 8323 s
    PASS  ir           2 of 2 items passed, 8450 s
    FAIL  rtl          5 of 6 items passed, 8910 s
            fail registers: 416 of 8953 registers' next states differ from the RTL: u_gate.distance[0], u_gate.distance[10], u_gate.distance[11], u_gate.distance[12], u_gate.distance[13] and 411 more
            note: 49 registers of the RTL have no partner: u_gate.regressor_x[5], u_gate.regressor_x[4], u_gate.regressor_x[3], u_gate.regressor_x[2], u_gate.regressor_x[1] and 44 more
            note: 29 registers of the final netlist have no partner: u_gate.regressor_load[0], u_gate.regressor_load[1], u_gate.regressor_load[2], u_gate.regressor_load[3], u_gate.regressor_load[4] and 24 more
    PASS  mutants      2 of 2 items passed, 9213 s
    PASS  drc          3 of 3 items passed, 12132 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lyrebird (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

Every group but rtl passed, drc among them (0 violations of 862 rules, the
SRAMs as black boxes, density not checked), with setup +0.047152 ns and
hold +0.031122 ns, 97.02 mW and the figures now in runs/signoff.csv
(committed from this run).

The rtl check's work folder holds three readings of the RTL. The first
(``read_slang-written``) was started at 11:17; the proof that the report
gives came from the third (``read_slang-optimised``, started at 13:32,
about 8,100 s later), whose coarse synthesis names registers so that 49 of
the RTL's have no partner in the netlist, and the registers behind them are
reported as different. The same check alone on the same layout and RTL,
``signoff run signoff/lyrebird.toml --only rtl -j 1 --out
build/signoff/rtl-alone`` (14:03, 651 s), passes::

    PASS  rtl          7 of 7 items passed, 651 s
            note: not a full proof: 54 of 30073 compare points rest on 20000 random cycles (u_gate.phi_cross[10], u_gate.phi_cross[6], u_gate.phi_cross[7] and 51 more)

as it did in the run without drc on gc (runs/closure-1.rst, 1,608 s). In
the same whole run, equiv (final against synthesized netlist) and gatesim
(the bench on the final netlist from four starts) pass, and the cycle-exact
comparison (``make compare`` in a clone at 46f153c whose build holds a
copy of gc's database) gives the golden stream
word for word and cycle for cycle from gc's netlist. The item stands in
signoff/pending with a reason that starts with ``tool:``. Why the first
reading took over twelve times as long as alone was not found.
