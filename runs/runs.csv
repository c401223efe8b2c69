id,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
s1-l3,synth,,,,,,930248,snapshot of the RTL before the RLS engine was committed; 72445 logic cells
s1-l4,synth,,,,,,1004329,same snapshot; 82413 logic cells
s1-l5,synth,,,,,,1052396,same snapshot; 84355 logic cells
s1-l6,synth,,,,,,1137827,same snapshot; 94413 logic cells
f1,floorplan,,,,,,,failed STA-0562: SDC written after scan_replace lost its registers
f2,floorplan,,,,,,,failed PSM-0069 on tie cells off the rows; grid complete
p1,detail place,-25.18,-39951.55,-0.65,14644,,1302654,same snapshot at LANES 5; overflow from a scratch global route
s2-l3,synth,,,,,,958005,commit with the RLS engine; 72599 logic cells
s2-l4,synth,,,,,,1018069,same commit; 84258 logic cells
s2-l5,synth,,,,,,1112481,same commit; 93700 logic cells
s2-l6,synth,,,,,,1189263,same commit; 101316 logic cells
p2-fence,global place,,,,,,,failed GPL-0305 with unit regions; dropped
p2-caps,detail place,,,,,,,detailed placement stalled over 23 min on capped channels; stopped
p2,detail place,-18.67,-27093.96,-0.64,17960,,1371128,RTL of commit 5eeb2ca at LANES 5; overflow from a scratch global route
p3,detail place,-10.22,-11309.83,-0.67,0,,1280778,RTL with kept slice registers and the restructured RLS engine; 91126 logic cells; overflow from a scratch global route
p3-cts,clock tree,-2.76,-4036.68,0.03,,,1524020,same database after the tree and repair_timing; propagated clocks
t1,detail place,-11.35,-7212.4,,,,,RTL trial on branch rtl-timing-trial (bae911e); 95315 logic cells; scratch repair -3.49 ns; not taken
p3-route,route,-5.96,-6628,-0.38,0,,1568881,sign-off of the routed p3 at slow; hold worst of func corners; router violations 0
r1,detail place,-9.26,-12611.26,-0.67,,,,make signoff from a clean checkout of 814684c; 91333 logic cells; ideal clocks before repair; hold at slow
r1-cts,clock tree,-2.57,-3483.3,0.05,,,,same run after the tree and repair_timing; propagated clocks
r1-route,route,-6.10,-5992,-0.37,0,,1578418,sign-off of r1 at slow; hold worst of func corners; router violations 0; ir and lvs pass; drc still running at hand-off
e4,eco,-2.216,-2612.2,0.072,0,,,repair after routing on p3 before its reroute; stopped in detailed routing
e5,eco,-2.216,-2642.4,0.079,0,,,as e4 with the clock edits; repair figures before the reroute; router stopped on DRT-1010
p3-drc,drc,,,,,0,,drc of signoff on the p3 GDS alone; SRAMs as black boxes; 10803 s
t1-base,place,-12.51,-12957.2,-0.65,,,,RTL e2ad826 in the freeze outline; global placement without timing mode; ideal clocks
t1-td,place,-1.12,-456.3,-0.64,,,,same floorplan; GPL_TIMING_DRIVEN = 1; ideal clocks
t1-td-cts,cts,-0.81,-594.6,0.05,,,,t1-td after the stock tree and its repair; placement parasitics
t1-td-grt,grt,,,,10,,,first global route of t1-td with 0.15 above Metal3; GRT-0116 after 60 extra iterations
t1-td-grt2,grt,,,,0,,,the same with 0.1 on Metal4 and Metal5; 173 s
t1-td-grt-repair,grt,-1.164,-914.9,0.050,0,,,t1-td after the repair at global routing (global-route parasitics); repair_timing 53 min at 4 threads
a-place,place,-0.89,-82.2,-0.64,,,,commit a8efe6a (RLS control copies) from a clean clone; ideal clocks
a-cts,cts,-0.35,-5.0,-0.06,,,,run a after the stock tree and its repair; 80 endpoints; placement parasitics
e8,eco,-6.132,-6103.8,-0.347,,,,r1 routed database; a new router session with guides cleared on untouched nets; 287226 violations at 30 % of the first pass; stopped
e9,eco,-3.393,-2953.9,0.050,,,,r1 routed database; incremental global routing round; GRT-0703 and GRT-0183 cleared; 268937 violations at 30 % of the first pass; stopped
b-cts,cts,-0.59,-16.6,0.03,,,,commit 9466493 plus records (RLS copies and the other units' changes) from a clean clone; after the stock tree and its repair; 173 endpoints
k1-stock,cts,-2.567,-3483.0,0.050,,,,r1 placed database; stock tree builder; skew 1.052 ns at slow
k1-tree,cts,-2.293,-3065.0,0.050,,,,r1 placed database; flow/clock_tree.tcl; skew 0.220 ns at slow; A_CLK within 0.014 ns of its capture flops
c-place,place,-0.56,-60.1,-0.63,,,,commit b589331 (with the time surface's port-side change) from a clean clone; ideal clocks
c-cts,cts,-0.07,-0.71,0.05,,,,run c after the stock tree and its repair; 37 endpoints; placement parasitics
i1,route,,,,,20080,,r1 global routes; same-session second detailed route after 1129 repair buffers; 45495 / 21180 / 20080 violations over three iterations; test only
c-grt,grt,-0.753,-96.5,,0,,,run c in the repair at global routing at iteration 4690 after 45 min at 7 threads; global-route parasitics; not finished
d-cts,cts,0.002,-11.4,0.05,,,,commit 3a9a101; flow/clock_tree.tcl; after the tree and its repair; placement parasitics; 717 hold buffers
d-grt,grt,-0.219,-12.8,,0,,,run d repair at global routing; 42 endpoints; global-route parasitics; 25 min at 10 threads
d-route,route,-0.422,-14.81,-0.072,0,0,,run d routed before its repair after routing (hook stopped); sign-off without drc; 144 endpoints; hold at slow
eco-d-edit,eco,-6.04,,0.05,,,,lost-track ECO edit on run d: 333 cells added; placement parasitics
eco-d-repair,eco,-1.65,,0.049,,,,lost-track ECO repair on run d: 489 added 176 moved 58 resized; placement parasitics
e-route,route,-0.233,-0.9,0.037,0,0,,commit 3b21a27; after the repair after routing and its second route in the same session; hook's extraction with RC scaled 1.12/0.88; hold at fast
e-signoff,signoff,-0.227,-0.86,0.037,,19500,,run e final judged by signoff without drc; 11 endpoints; Min_Area on Metal2-4 from patches dropped by extraction in the routing session; 1 capacitance pin; 2 scan ports unbuffered
k2-base,cts,-0.001,-11.4,0.05,,,,run f's placed database (commit a77552a); committed flow/clock_tree.tcl; 705 hold buffers; skew 0.473 ns at slow on global-route parasitics
k2-grt,cts,-0.014,-11.4,0.05,,,,same database; balance offsets from one global route; 781 hold buffers; skew 0.361 ns at slow on global-route parasitics
k2-grt2,cts,0.000,-11.4,0.05,,,,same database; balance offsets from one global route and even groups in the leaf levels; 815 hold buffers; skew 0.273 ns at slow on global-route parasitics
eco-e0,eco,-3.246,-334.6,0.008,,,,lost-track edit on run e with the scripts before the lane flag tree: 333 added; worst path through a new cell at global route (wires cleared); -2.382 at placement; check fails at the new registers' clock pins (gated leaf)
eco-e9,eco,-1.716,-100.2,0.008,,,,lost-track edit on run e with the lane flag tree; root-only takeover; free clock leaves; split base nets; drives and fanout: 345 added 0 moved; new-cell worst at global route; -0.832 at placement; check equal
eco-e9-repair,eco,-1.718,-102.4,0.008,,,,that edit after the repair that only sizes new cells: 345 added 0 moved 0 base cells resized; new-cell worst at global route; -0.832 at placement; not routed
eco-e10,eco,-1.803,-107.57,0.048,,,,lost-track edit on run e with rebuilt carries and split copies; twins by arrival at 1 ps/um: 413 added 0 moved; new-cell worst at placement (global route not run); check equal
eco-e11,eco,-1.533,-58.6,-0.007,,,,as e10 with twins by arrival and drive: 406 added 0 moved; new-cell worst at global route; -1.656 at placement; check equal
eco-e12,eco,-0.718,-55.7,0.008,,,,as e11 with a21o carry stages and folded inverters: 397 added 0 moved; new-cell worst at global route; -1.217 at placement; check fails at 65 pins (carry group polarity)
eco-e13,eco,-0.664,-43.9,0.008,,,,carry polarity mended; nearest twins; mux s = 6 input from its pins' net; flag at the muxes: 383 added 0 moved; new-cell worst at global route; -1.179 at placement; check equal
eco-e14,eco,-0.577,-37.7,0.008,,,,drive buffers beside the gate; lane buffers drive selects: 382 added 0 moved; new-cell worst at global route; -0.081 at placement; check equal
eco-e15,eco,-0.500,-26.3,0.008,,,,splits only below 0.2 ns; carry ties of 0.2 ns: 376 added 0 moved; new-cell worst at global route; -0.081 at placement; check equal
eco-e16,eco,-0.538,-27.2,0.008,,,,plan run whole; flag halfway between counter and muxes: 376 added 0 moved; new-cell worst at global route; +0.076 at placement; check equal on two seeds with stressed samples
eco-e16-repair,eco,-0.486,-34.5,0.008,,,,e16 after the repair that sizes new cells only: 378 added 0 moved (two buffers for one net over the fanout limit); new-cell worst at global route; +0.076 at placement; check equal; not routed
f-route1,route,-0.120,-0.3,0.031,0,0,,run f after the first round of the repair after routing; extraction of a written copy with RC scaled 1.12/0.88; hold at fast; second round not ended
er1,eco-route,,,,,315,,synthetic 166-cell change on r1's routed database; whole block in one scratch session; stalled on Metal2 at pass 7; stopped
er2,eco-route,,,,,325,,as er1 within the changed nets' box plus 20 um; same faults; pin access 2:15 against 12:37; stopped after pass 5
er3,eco-route,,,,,,,release of blocking held nets within one session; DRT-0218 on 40 released nets after a second global route
er4,eco-route,,,,,15,,release rounds in sessions of their own; check_drc found 68 on the spliced database since patches were missing in the scratch session
er5,eco-route,,,,,4,,patches; window along the guides; held wires counted by global routing; last of three rounds stalled at 4; stopped
er6,eco-route,,,,,0,,six rounds with 101 held nets released; check_drc 0; 116450 other nets identical; 2 nets over the antenna rule; 92 min at 2 threads
er7,eco-route,,,,,0,,er6 again in a clean variant with the committed scripts; the same faults in every pass and the same final DEF; 112 min at 2 threads; make eco-final 9 min
f-route2,route,-0.013,-0.0,0.012,0,0,,run f after the second round of the repair after routing; flow's extraction with RC scaled 1.12/0.88; hold at fast
f-signoff,signoff,-0.009,-0.016,0.012,,,1688617,run f's final database; signoff without drc and project checks; 2 endpoints; routing electrical lvs ir power pass; clock report skew 0.481 ns
f-drc,signoff,,,,,0,,run f's GDS; signoff drc alone in 12703 s at 4 threads; pass
k3-step,clock tree,-0.045,-0.053,-0.032,,,,run f's routed layout in a session of our own; clk_core balance step of the repair after routing; skew 0.518 to 0.161 ns at slow with RC x1.12; 399 pads swapped and 83 added; hold at fast; not routed
k3-repair,clock tree,0.004,0.0,0.040,,,,k3-step after the round-1 repair (13 setup cells and 61 hold cells) and legalizing; parasitics loaded again; skew 0.165 ns; without the step that repair took 22 and 2 cells
g-route0,route,-0.478,-12.6,-0.039,0,0,,run g before the repair after routing; clock report on that layout: clk_core skew 0.406 ns at slow
g-route3,route,-0.118,-0.1,0.028,0,0,,run g after the third round of the repair after routing; flow's extraction with RC scaled 1.12/0.88; hold at fast; rounds 2 and 3 lost 0.151 and 0.172 ns from estimate to route
g-signoff,signoff,-0.120,-0.120,0.031,,,1690349,run g's final database; signoff without drc and project checks at 4 threads; 1 endpoint; every other group passes; skew 0.394 ns by sign-off
gc-closure,closure,0.052,0.0,0.028,0,0,,run g's final database through flow/closure.tcl; flow's extraction RC x1.12/0.88; 16 cells resized; 49 nets routed in 3 rounds; every other net identical
gc-signoff,signoff,0.047,0.0,0.031,,,1690418,gc's final database; signoff without drc and project checks at 5 threads; all 21 groups pass; clock report skew 0.356 ns
gc-drc,drc,,,,,0,,gc's GDS; signoff --only drc at 4 threads; PASS in 11776 s; SRAMs as black boxes; density not checked
eco-f1,eco-route,,,,,0,,lost-track edit e17 (a22oi and o21ai scaling gates) on run f's routed base with rewritten stamps (experiment base): 7 rounds; 220 held nets released; 7 diodes; check_drc 0; 389 added 0 moved; 50 nets named like their instances so Verilator and Yosys refuse the netlist
eco-f2,eco,-0.682,-30.95,0.012,,0,1694000,eco-f1 again from the edit with those nets renamed: same faults in every pass; make compare passes; sign-off subset: slack frozen (FILLER_* entry) and equiv (2 operand registers) fail; hold at fast; drc not run
ipt-f2,eco-closure,-0.369,-7.329,0.012,,,,eco-f2's final database through flow/closure.tcl with base cells resized in place (4 rounds then; 91 cells resized; no base cell moved); flow's extraction RC x1.12/0.88; not routed
eco-g1,eco-edit,,,,,,,lost-track plan on gc's base with run f's 2 counterexamples as samples; 377 new cells; eco/cone_check.py: 165 of 167 registers proved (operand_a[0][158] and [0][28] differ)
eco-g3,eco-edit,,,,,,,plan with proved twins and 4 counterexamples; 372 new cells; 167 of 167 registers proved; simulation check passes
eco-g4,eco-repair,-0.167,,0.050,,,,eco-g3's plan with the edit's shields (15 base nets); 387 new cells; 167 of 167 proved; ECO repair on placement parasitics (setup slow / hold fast)
eco-g,eco-route,,,,,0,,eco-g4's layout routed: 5 rounds of 6 passes; 0 faults; 127484 other nets identical; 234 held nets released; make eco-cells 388 added 0 moved
eco-g6,eco-closure,-0.473,-2.201,0.028,,39,,eco-g's final database through the in-place closure (57 cells resized; -0.723 before on its own extraction); routing stopped after 7 probe rounds of 82 22 27 8 13 13 39 faults
eco-g7,eco-route,,,,,2,,eco-g6's eighth routing round alone as the last one (64 passes): 2 faults on one held net (net51607)
eco-h,eco-closure,-0.192,-0.615,0.028,,0,,eco-g's final database; in-place closure then 7 buffers where no resize fits; routed in 6 rounds (the last of 64 passes) 0 faults; 395 cells; the buffer undo left 4 input pins on no net (sign-off structure); superseded
eco-h3,eco-closure,-0.192,-0.615,0.028,,,,as eco-h with the undo fixed and 2 buffers for the fanout and capacitance limits first; 0 pins over a limit; 397 cells; figures of the closure on the flow's extraction before routing
h3,closure,,,,,0,,release build (clean checkout of a7fa3e0; stages kept by content) closed at 3b72017 with 8 threads: netlist and SDC equal to gc's; 28 of the 49 rerouted nets wired differently from gc; not signed off
h4,closure,,,,,0,,release build closed again at f11539c with 8 threads (closure.tcl changed): 16 cells resized; 49 nets routed in 3 rounds; 0 faults; netlist equal to gc's; 28 of the 49 nets wired differently from gc as in h3
h4-signoff,signoff,0.050,0.0,0.031,,0,1690418,h4's final database; whole signoff run --record at 4 jobs in a clone of eff7042 (extra DRC rules left out): SIGNOFF PASS; 29 groups pass; 65.5 min
eco-h4,eco-closure,-0.166,-0.477,0.031,,0,1696720,lost-track revision by make eco-closure on h4 in the release build at f11539c (edit with the fixed chain rule): 390 edit cells + 3 repair + 3 diodes + 9 closure buffers = 405 (signoff 402) against 400; routed 0 faults; figures from the release run's sign-off (SIGNOFF FAIL on goals; slack open)
eco-h4b,eco-closure,-0.219,-2.248,0.031,,0,1696672,"eco-h4's closure with the 4 buffers that the goal leaves, by make eco-closure at 4b9e8c8 (-0.2115 ns before routing); routed in 9 rounds with 0 faults, 98 held nets released, 4 antenna diodes; 404 cells by make eco-cells (7 diodes), 397 by signoff; figures from release run 3's sign-off"
release-2,signoff,0.050,0.0,0.031,,0,1690418,"make signoff NUM_CORES=8 SIGNOFF_CORES=4 from a clean clone of 98045e7 with build linked to the release build: base SIGNOFF PASS (29 groups); lost-track cell count FAILED (405); lost-track SIGNOFF FAIL (goals 402; slack -0.166 open); compare 4 of 4 pass; 10 steps passed, 2 failed"
release-3,signoff,0.050,0.0,0.031,,0,1690418,"make signoff NUM_CORES=8 SIGNOFF_CORES=4 from a clean clone of 4b9e8c8 with build linked to the release build: base SIGNOFF PASS (29 groups); lost-track cell count FAILED (404); lost-track SIGNOFF FAIL (goals: a pending row with nothing left to hold, eco_cells_changed 397; slack -0.219 open); compare 4 of 4 pass; 10 steps passed, 2 failed"
n1,signoff,0.042,0.0,0.042,0,0,1737360,"repaired time base (c0a716c) from synthesis in a clean clone: make closure at 8 threads to the clock tree and 10 after it (3 h 5 min); closure 17 cells resized, 35 nets routed; signoff run -j 6 at 272973e: SIGNOFF PASS, 29 groups; own checks pass; clock report skew 0.785 ns (pending); lost-track plan fails on its netlist (lane 3 mux chains of 14 and 8 nets)"
n1-eco,eco-plan,,,,,,,"lost-track plan on n1's closed database at 272973e: eco-synth and eco-timing kept, eco-plan stops with 'lane 3: mux chains of 14 and 8 nets' (15 and 13 expected); no lost-track layout of the repaired RTL"
n1-drc-extra,signoff,,,,,0,,"signoff run --only drc of a copy of signoff/lyrebird.toml with extra_rules = true, -j 4, on n1: 862 rules, 0 markers, 5968 s"
eco-n1a,signoff,-0.093,-0.958,0.042,,0,1743392,"lost-track ECO on n1 at b4759c2: plan names lane 3's inputs by bit position; 386 cells (goal 400: met); closure -0.129 ns before routing; signoff run -j 8: SIGNOFF OPEN, setup -0.093 ns on 17 endpoints (pending), 29 groups pass; scan shift, compare 4 of 4, TopMetal2 pass; extra DRC rules 0 markers of 862; the revision's layout"
eco-n1b,signoff,-0.071,-0.216,0.042,,0,1743403,"eco-n1a with copies' loads of 8 fF or more shielded on base nets with under 0.3 ns to spare (1 net): 388 cells; closure +0.006 ns before routing; signoff: SIGNOFF FAIL, electrical (reset mux _369478_ 300.9 of 300 fF), setup -0.071 ns on 6 endpoints; not committed"
n2-first,signoff,-0.174,-1.205,,0,0,,"n1's placement with the clock tree of c381f9a (96 gate copies) and the balance on the extracted layout (60cc255), make closure NUM_CORES=10 at 2fca7bf in a clean clone (09:15 to 12:04); closure 42 cells resized, -0.107 ns before routing; signoff run -j 6: SIGNOFF FAIL on slack alone, worst path through a chain of 23 buf_1 with 1.8 ns of hold slack; clock report meets every clk_core goal (skew 0.151 ns)"
n2,signoff,0.064,0.0,0.036,0,0,1712278,"n2-first's final database closed again at 954c154: 82 buffers of six chains on failing paths taken out, +0.055 ns before routing, 20 nets routed with 0 faults; signoff run -j 5 --record: SIGNOFF PASS, 28 groups (lock not in the clone; signoff lock in the checkout: LOCK PASS); clock report: skew 0.151 ns, insertion 3.093 to 3.243 ns, A_CLK -0.015 to +0.038 ns, every goal met; scan shift, TopMetal2 and hand-off views pass; the base revision's layout"
eco-n2,signoff,-0.666,-17.86,,,,,"lost-track ECO on n2's closed database, plan of 26b0ef5 (clock gate copies): 397 cells of 400, edit equal to the patched netlist, proof of every touched register, routing in 8 rounds with 0 faults; the closure stopped (RSZ-3006, a held load in a split); signoff run -j 7 of a copy of signoff/lyrebird_eco.toml on the layout before the closure: SIGNOFF FAIL on slack (84 endpoints), electrical (_369478_ 369.5 of 300 fF) and antenna (1 net); clock report meets every goal"
n2-extra,signoff,,,,,0,,"signoff run of a copy of signoff/lyrebird.toml with extra_rules = true, --only drc -j 4, on n2's final GDS as rebuilt at 8b260b9: drc 3 of 3 items, 862 KLayout rules, 0 markers, 7566 s (runs/eco-7.rst)"
eco-n2c,signoff,-0.060,-0.309,0.036,,0,1718551,"eco-n2 laid out again and closed at 8b260b9 (NUM_CORES=10), its closure routing at a736e7c and 1c2c50d: closure +0.035 ns before routing, splits of fanout63846 and _369478_, 317 nets routed with 0 faults and 2 diodes; signoff run -j 10 --record: SIGNOFF FAIL, setup -0.060 ns on 11 endpoints (pending), antenna and electrical rows of eco-n2 stale; own cell count 401 of 400 (missed); clock report meets every goal (skew 0.153 ns); scan shift, TopMetal2, hand-off views and comparison pass (runs/eco-7.rst)"
eco-n2x,signoff,-0.036,-0.125,0.036,,0,,"trial of e32f7c8's closure on eco-n2c's layout by make closure-stages into a variant of its own (CLOSURE_BUFFERS=1, margin 0.12 ns): +0.103 ns before routing, no cell added, 500 nets routed in 4 rounds with 0 faults and no diode; own count 397 of 400; signoff run -j 7 of a copy of signoff/lyrebird_eco.toml: SIGNOFF FAIL on slack (-0.036 ns on 5 endpoints, a base path) and record (no row for the copy), 28 groups pass; no make stage's result (runs/eco-7.rst)"
eco-n2c-extra,signoff,,,,,0,,"signoff run of a copy of signoff/lyrebird_eco.toml with extra_rules = true, --only drc -j 4, on eco-n2c's final GDS: drc 3 of 3 items, 862 KLayout rules, 0 markers, 6031 s (runs/eco-7.rst)"
