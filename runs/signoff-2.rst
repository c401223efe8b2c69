Run h4: the release build closed again, and its whole sign-off run
==================================================================

The release build is the build folder of a clean checkout of a7fa3e0 (run
h), whose stages through the final one are kept by the content of their
inputs and were closed once before at 3b72017 (h3, runs/closure-1.rst).
Since then flow/closure.tcl and flow/closure_buffers.tcl changed (b70f3e0),
so the closure's stages ran again. This record covers that closure (h4) and
the first whole sign-off run of it.

Closure
-------

A clean clone of main at f11539c, its build folder linked to run h's, ran
``make closure NUM_CORES=8`` from 17:22 to 17:48. synth, floorplan,
global_place, place, cts, route and final were kept (inputs unchanged); the
closure's repair, route and final stages ran:

- repair: 16 cells resized, none rewired or added, 37 nets given to the
  routing step (gc and h3 gave 49, counting the nets that the routing step
  then released);
- routing: 3 rounds (37, 47 and 49 nets; 10 and then 2 held nets released),
  the last with 0 router faults; check_drc 0 faults in the window; 127,989 of
  127,989 unchanged nets identical to the input; no antenna diode;
- the final netlist (6_final.v) is byte for byte gc's. Of the 49 routed nets,
  28 are wired differently from gc's, as in h3; every other net is identical
  to gc's (compared on the final DEFs by a one-off script, not committed).

Sign-off
--------

A clone of main at eff7042 in a folder where the lock check compares the
locked limits, with its build folder linked to the same release build.
eff7042 changes no flow input against f11539c; it leaves the kit's extra DRC
rules out (``[decks] extra_rules = false``; signoff/lyrebird.toml gives the
reason). The command::

    signoff run signoff/lyrebird.toml -j 4 --record --out build/signoff/lyrebird

ran from 18:07:47 to 19:13:17 (65.5 minutes), beside the lost-track
revision's plan, edit and routing on the same build at eight threads.
Memory stayed under 24.1 GB of 47 in that time (one sample every 30 s). The
verdict::

    PASS  slack        39 of 39 items passed, 850 s
    PASS  routing      6 of 6 items passed, 1931 s
    PASS  power        5 of 5 items passed, 2551 s
    PASS  lvs          10 of 10 items passed, 2906 s
    PASS  gatesim      24 of 24 items passed, 3303 s
    PASS  ir           2 of 2 items passed, 3482 s
    PASS  drc          3 of 3 items passed, 3559 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 3883 s
    PASS  rtl          7 of 7 items passed, 3927 s
            note: not a full proof: 54 of 30073 compare points rest on 20000 random cycles (u_gate.phi_cross[10], u_gate.phi_cross[6], u_gate.phi_cross[7] and 51 more)
            note: nothing fails under the pending row lyrebird:rtl:registers in signoff 1.6d: remove the row if its fault is mended
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=97.021 period_ns=8.333 setup_slack_ns=0.049658 hold_slack_ns=0.031122 timed_endpoints=40841 ...
    SIGNOFF PASS lyrebird: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other groups (lock, design, size, structure, placement, antenna,
crossings, equiv, bench, grid, coverage, macros, electrical, parasitics,
corners, exceptions, constrained, clocks, sdc) passed before 1,481 s. frozen,
rebuilt, levels and faults had nothing to judge; record wrote the figures
(runs/signoff.csv is committed from this run).

What this run left out, and what stands for it:

- The kit's extra DRC rules. They ran in gc's whole run (runs/signoff-1.rst)
  with 0 markers on a layout whose netlist is this one's and whose wiring
  differs in 28 nets; they have not run on h4.
- DRC density, and the SRAMs' insides (black boxes), as in every run.

The rtl check
-------------

In gc's whole run the rtl check's first reading of the RTL gave no answer in
about 8,100 s and the check then failed on a coarse reading; that item stood
as a ``tool:`` row (lyrebird:rtl:registers). In this run the first reading
ended within two minutes (its folder's files are dated 18:09 to 18:11), the
proof began at 19:03, and the check passed; signoff noted that nothing fails
under the row, which is therefore removed from signoff/pending. In the
stopped whole run of the lost-track revision (runs/eco-4.rst) the same
reading also ended within a minute. Why gc's run stalled was not found; the
runs differ in the drc deck's extra rules, whose parts held four job slots
for hours in gc's run, and in what ran beside them.

Own checks on h4
----------------

Not run on h4 in this record: the scan shift simulation, the clock report,
the TopMetal2 check and the hand-off views ran on gc (runs/closure-1.rst,
doc/integration.rst), whose netlist h4 shares and whose wiring differs in 28
nets. ``make signoff`` runs the first three on the release build.

Worst paths
-----------

The worst item of each kind in the slack check of this run (report.json):

- setup, func, slow: +0.049658 ns,
  ``u_rls.u_frame_table.finish_update[2]`` to ``u_rls.g_cov[10].value[8]``;
- hold, func, fast: +0.031122 ns, ``u_time_surface.u_slice_on.u_bank[6].address_q[2]``
  to the bank's ``A_ADDR`` pin;
- hold, scan_shift, fast: +0.054784 ns, ``u_ring.u_queue.g_word[2].word[12]``
  to ``u_ring.taken_group[1]``'s SCD pin;
- recovery, func, slow: +2.6589 ns, from ``u_core_reset_sync.stage2``.

The setup path at slow, from timing/func/slow_1p08V_125C/setup.rpt, with the
clock tree's buffers left out of the launch and capture clocks (3.667 ns and
11.573 ns of insertion at the two flops)::

    Startpoint: u_rls.u_frame_table.finish_update[2]$_DFF_PN0_
    Endpoint: u_rls.g_cov[10].value[8]$_DFF_PN0_
    Fanout       Cap      Slew     Delay      Time   Description
                        0.0288    0.0006    3.6670 ^ u_rls.u_frame_table.finish_update[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         3   23.0706    0.1654    0.4148    4.0819 ^ u_rls.u_frame_table.finish_update[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         5   61.2746    0.1180    0.1543    4.2361 v _187633_/Y (sg13g2_inv_4)
       ... 35 more cells, logic and repair buffers ...
         3   15.5828    0.0668    0.1934   10.1140 ^ place41076/X (sg13g2_buf_2)
         1   53.9231    0.7748    0.6417   10.7557 v _224352_/Y (sg13g2_nand3_1)
         1    3.9723    0.1730    0.3103   11.0661 ^ _224356_/Y (sg13g2_a21oi_1)
                        0.1730    0.0003   11.0664 ^ u_rls.g_cov[10].value[8]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           11.0664   data arrival time
         1   18.6646    0.1335    0.2002   11.1582 ^ u_rls.g_cov[10].u_gate.u_gate/GCLK (sg13g2_slgcp_1)
                        0.0371    0.0014   11.5734 ^ u_rls.g_cov[10].value[8]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500   11.3234   clock uncertainty
                                  0.1600   11.4834   clock reconvergence pessimism
                                 -0.3674   11.1160   library setup time
                                           11.1160   data required time
                                            0.0497   slack (MET)

The path's last nand3_1 drives 53.9 fF with a 0.77 ns slew, the largest
stage delay on it (0.64 ns).
