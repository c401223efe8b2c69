Lost-track ECO on the repaired time base (eco-n1a, eco-n1b)
=============================================================

The base revision of the repaired RTL was laid out and signed off as run n1
(runs/base-n1.rst), where the lost-track plan stopped on lane 3's scaling
muxes. This record covers the plan's repair, the lost-track revision laid
out on n1's closed database twice, and the checks around it. Every step ran
in the clone that built n1 (/work/flow25, build folder under /var/cache),
brought to the commits named below; the base stages were kept by their
stamps throughout.

The plan on n1's netlist
------------------------

In lane 3 of the patched synthesis, the scaling mux of bit 14 (which selects
P[20] with the flag clear and P[18] with it set) has no net of its own:
synthesis merged it into the gate behind it. The mux chain then breaks into
P[31] down to P[20] and P[18] down to P[4], and the plan's chain search found
14 and 8 nets. Since b4759c2 the plan names a lane's inputs by the muxes' bit
positions where the chains break (a mux at bit j selects P[min(j + 6, 31)]
and P[j + 4]), each bit named by one net up to polarity, and sets the
polarities from the covariance registers. On n1's netlist the position
naming agrees with the chains on lanes 0 to 2 (lane 4 has a second net at
P[13], where the chains serve), and gives lane 3's inputs.

eco-n1a: the layout at b4759c2
------------------------------

``make eco-closure NUM_CORES=8`` ran 02:52 to 04:01:

- plan: 158 muxes for 273 pins, 10 nets taken over, 50 cells copied, 7
  registers, 14 inputs that need an inverter; 17 scaling muxes become a22oi
  (15) or o21ai (2) gates. The changed base netlist equals the patched one
  at all 47,417 pins with the flag set.
- edit: 379 new cells placed, the farthest 54.9 um from its aim, 623 nets
  changed; 103 base nets with 20 fF or more of new load shielded; the 7 new
  registers on existing clk_core leaves and in chain 3. The edited netlist
  equals the patched one at all 30,424 register, macro and output pins over
  16,384 samples, and 167 of 167 registers' next states are proved equal
  (eco/cone_check.py).
- repair on placement parasitics: setup -0.097 ns at slow, hold -0.012 ns
  at fast; repair_design stopped on RSZ-3006; 1 cell resized.
- routing of 624 nets: eight rounds, the last three at 64 passes with 0
  router faults, 6 antenna diodes; check_drc 0 faults in the window; 131,237
  of 131,237 unchanged nets identical; no base cell moved.
- closure on its own extraction: -0.6024 ns (TNS -22.0 ns) before, six
  rounds of in-place resizing, no split for the electrical limits, and no
  buffer, since no edge on the failing paths was over 0.5 ns: -0.1294 ns
  (TNS -1.29 ns) before routing, hold +0.040 ns at fast; 38 cells resized,
  155 nets routed in three rounds with 0 faults and no diode; 131,890 of
  131,890 unchanged nets identical.

``make eco-cells``: 386 cells added and none moved against n1's final
database (goal at most 400: met), 6 of them antenna diodes; 36 resized.

``make eco-signoff-run SIGNOFF_CORES=8`` (``signoff run
signoff/lyrebird_eco.toml -j 8 --record``), 04:17 to 04:44::

    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.09335 ns (at least 0), u_rls.u_reciprocal.product[0]$_DFF_P_/Q to u_rls.u_frame_table.finish_hold[12]$_DFF_PN0_/D; 17 of 19358 endpoints miss, by 0.958 ns in all
    SIGNOFF OPEN lyrebird_eco (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record

Every other group passed: frozen 7 of 7, eco_cells_changed 380 of 400
(signoff leaves the diodes out), hold +0.080 / +0.062 / +0.042 ns in func
at slow, typical and fast, 102.34 mW, IR drop 0.124 %, DRC 0 markers of the
590 main rules, LVS pass, bench 17 of 17, gate-level simulation 24 of 24,
mutants and coverage (98.7 % of lines, 96.9 % of branches).

The worst path is a base path that the edit loaded. Against n1 on the
flow's own SPEF, the path to ``finish_hold[12]`` lost 0.16 ns, most of it at
the base buffer ``rebuffer66060`` (sg13g2_buf_1), whose net ``net66059``
carried 7 fF in n1 and 29 fF after the edit, which hung three pins of the
reject counter's copies on it (``eco_lost.fanout60``, ``eco_lost_370410_``,
``eco_lost_305138_``): 0.134 to 0.239 ns at the buffer and 0.180 to 0.241
ns at its load. The shields of the edit took only nets with 20 fF or more
of new load, and this net's estimate was under that. The plan's twins of
the value (``_052233_``, ``net41823``) lie on the same path, with -0.235
and -0.211 ns at global-route parasitics.

The own checks on eco-n1a, at 5463b1c with the edit of b4759c2:

- ``make eco-scan-shift NUM_CORES=4``: scan shift simulation PASS in 190 s.
- ``make compare COMPARE_CORES=2``: COMPARE PASS, 4 of 4 (733 s). The
  frozen RTL and n1's netlist give the golden stream, 28,560 words, cycle
  for cycle; the lost-track RTL first differs at word 26,077, the update
  after a run of 63 rejections, as its model does; eco-n1a's netlist equals
  that RTL in all 28,638 words.
- scripts/check_topmetal2.py on the final GDS: passed.
- scripts/clock_report.tcl in both modes at both corners (the recipe of
  ``make clock-report`` on the lost-track database): every report passes
  its own checks; at slow in func clk_core reaches 7,475 registers between
  4.251 and 5.031 ns (skew 0.780 ns) and each A_CLK lies between 0.047 ns
  before and 0.130 ns after the midpoint of its capture flops, as on n1.

eco-n1b: copies' loads shielded on tight nets
---------------------------------------------

The next run put the fix for that cause into the edit: a base net with less
than 0.3 ns to spare in the plan's arrival times (global-route parasitics)
whose new loads other than scaling gates come to 8 fF or more gets a shield
too, after the heavy ones, with only those loads behind it. On n1 one net
met the rule. ``make eco-closure NUM_CORES=10`` from the edit on (plan
kept), 05:03 to 06:17:

- edit: 104 shields (103 of 20 fF or more, 1 of the new kind), 380 new
  cells; 167 of 167 registers proved equal; repair as in eco-n1a (-0.097
  ns, RSZ-3006); routing with 0 faults.
- closure: -0.6012 ns (TNS -20.95 ns) before, +0.0064 ns (TNS 0) before
  routing; 38 cells resized, no buffer; 138 nets routed with 0 faults.

``make eco-cells``: 388 added (7 antenna diodes), none moved: met.
``make eco-signoff-run SIGNOFF_CORES=8``, 06:23 to 06:51::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _369478_/X 300.9 fF (at most 300)
            fail capacitance/scan_shift/slow_1p08V_125C: 1 pins over; worst _369478_/X 300.9 fF (at most 300)
    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.071152 ns (at least 0), u_rls.g_cov[1].value[4]$_DFF_PN0_/Q to u_rls.operand_a[0][15]$_DFF_P_/D; 6 of 19358 endpoints miss, by 0.2155 ns in all
    SIGNOFF FAIL lyrebird_eco (not signed off): 28 passed; failed: electrical; open: slack

The shield took the frame table's paths out of the misses, and the worst
path is now a scaling path of lane 0. The reset mux ``_369478_``, which
drives the reset tree of the RLS engine's registers, carried 275 fF on
eco-n1a's flow extraction and 300.9 fF at sign-off here, over its limit,
while the closure's own extraction read no pin over. In both runs the edit
hangs the resets of the six new ``u_rls.reject_run`` registers on that net
(``_100357_``, nine pins); eco-n1a read 297.9 fF there at sign-off with
the same loads, so the difference lies in the net's wires as the routing rounds
laid them, which were not compared. Its scan shift simulation and the
cycle-exact comparison passed (4 of 4) as on eco-n1a. A failed group weighs
more than the smaller setup miss, so the tree keeps the edit of eco-n1a
(b4759c2), whose make targets rebuild that layout, and eco-n1b's rule is
not committed. Its diff and results stayed in the build cache.

The kit's extra DRC rules
-------------------------

``signoff run`` of a copy of the configuration with ``extra_rules = true``
and ``--only drc`` (the copies lived in the build folder and are not
committed):

- n1's final GDS, signoff/lyrebird.toml's copy at ``-j 4``, 02:54 to 04:33:
  drc 3 of 3 items passed, 862 KLayout rules, 0 markers, 5,968 s.
- eco-n1a's final GDS, signoff/lyrebird_eco.toml's copy at ``-j 3``, 04:40
  to 06:34: drc 3 of 3 items passed, 862 rules, 0 markers, 6,839 s.

n1's late registers
-------------------

The clock report's file lists each clock's 40 latest registers since
79eb903. On n1's closed database at slow in func they are the reduce stage's
``u_rls.reduce_sum_held`` and ``reduce_carry_held``, 0.28 to 0.60 ns after
the mean. Their clock gate ``u_rls.u_reduce_gate`` sits by the east hub at x
= 4,434 um; the clock runs 2,350 um west over six buffers to
``clk_core_gated57781`` at x = 2,085 um and back east over four more stages
to the east-most of these registers (x = 3,890 to 4,140 um). One of those
stages, ``clk_core_repeater57780`` to ``57779``, spans 913 um and 0.354 pF
and takes 0.556 ns. The fix changes the base layout, so it is left for the
next layout of both revisions (signoff/pending, clock_spine).

Hand-off views
--------------

``make handoff NUM_CORES=4`` in the same clone at 5463b1c, with eco-n1a's
databases back in the build (06:54 to 07:02), wrote and checked the views of
n1 and eco-n1a: both checks passed, 190 arcs a corner, the Liberty views
within 0.37, 0.43 and 0.14 ps of flat timing at slow, typical and fast on
both revisions, and the two LEF files byte for byte equal.

Where this leaves the revision
------------------------------

eco-n1a is the lost-track revision's layout of the repaired RTL: its cell
count meets the goal (386 of 400), and signoff gives SIGNOFF OPEN with setup
at slow the one item open (-0.093 ns, on the pending list); it is not
signed off. runs/signoff.csv holds its figures from the run of 04:17.
