FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
LANES ?= 5
FLOW_VARIANT ?= base
VERILOG_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))

.PHONY: all
all: closure

# FLOW
# Each stage reruns only when the hash of its inputs, its settings and the
# stage before it differs from its stamp in build/flow/stamps.

FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lyrebird/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_SETTINGS = lanes=$(LANES) variant=$(FLOW_VARIANT) flow=$(FLOW_HOME) pdk=$(PDK_ROOT) \
  $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)
ORFS_IN = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(1) LANES=$(LANES) \
  NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(VERILOG_FILES)"
ORFS = $(call ORFS_IN,$(FLOW_VARIANT))
STAGE = STAGE_SETTINGS="$(FLOW_SETTINGS)" scripts/stage.sh $(FLOW_STAMPS)
CHECK = FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads $(NUM_CORES) -exit

FLOORPLAN_INPUTS = constraints/lyrebird_func.sdc flow/config.mk\#FLOORPLAN flow/outline.py flow/tracks.tcl flow/fastroute.tcl \
  flow/macros.tcl flow/keepouts.tcl flow/pins.tcl flow/scan_replace.tcl flow/pdn.tcl flow/power_check.tcl

.PHONY: synth floorplan global_place place cts route final ci-flow
synth:
	@$(STAGE) synth "" $(VERILOG_FILES) flow/config.mk\#SYNTHESIS -- $(ORFS) do-yosys-canonicalize do-yosys

floorplan: synth
	@$(STAGE) floorplan synth $(FLOORPLAN_INPUTS) -- $(MAKE) --no-print-directory do-floorplan

global_place: floorplan
	@$(STAGE) global_place floorplan flow/config.mk\#PLACEMENT flow/global_place_post.tcl flow/scan_stitch.tcl -- \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: global_place
	@$(STAGE) place global_place flow/config.mk\#PLACEMENT flow/supplies.tcl -- \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: place
	@$(STAGE) cts place flow/config.mk\#CLOCK\ TREE flow/clock_tree.tcl flow/post_cts.tcl flow/route_layers.tcl -- $(ORFS) do-cts

# The routing stage ends with the repair after detailed routing
# (flow/eco.tcl), which runs in the router's session.
route: cts
	@$(STAGE) route cts flow/config.mk\#ROUTING flow/route_layers.tcl flow/eco.tcl flow/eco_clock.tcl \
	  flow/eco_macro_outputs.tcl flow/extract_spef.tcl \
	  flow/scale_spef.py -- $(ORFS) do-route

final: route
	@$(STAGE) final route flow/config.mk\#FINISHING -- $(ORFS) do-finish do-gds

# CLOSURE
# A final database resized against its own extraction (flow/closure.tcl),
# its changed nets routed by the ECO routing step with every other wire held,
# and finished again, in a variant of its own. The base revision's closed
# database is its sign-off layout; the lost-track revision's closure
# (eco-closure) moves no base cell.
BASE_VARIANT = base-closure
BASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lyrebird/$(BASE_VARIANT)
CLOSURE_STAMPS = $(FLOW_WORK)/stamps/$(BASE_VARIANT)

.PHONY: closure closure-stages
closure: final
	@$(MAKE) --no-print-directory closure-stages CLOSURE_FROM=$(FLOW_RESULTS) CLOSURE_AFTER=$(FLOW_STAMPS)/final \
	  CLOSURE_VARIANT=$(BASE_VARIANT) CLOSURE_WORK=$(CURDIR)/build/closure CLOSURE_FREE_CELLS= CLOSURE_BUFFERS=0
	@for file in 6_final.odb 6_final.gds 6_final.sdc 6_final.v; do \
	  test -s $(BASE_RESULTS)/$$file || { echo "closure: no $(BASE_RESULTS)/$$file"; exit 1; }; \
	done

# The stages of one closure, each kept by its stamp in the closed variant. A
# closure that changed nothing passes the final stage's filled database on.
CLOSURE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lyrebird/$(CLOSURE_VARIANT)
# The resizing's setup margin (ns). The base closure keeps 0.03.
CLOSURE_SETUP_MARGIN ?= 0.03
CLOSURE_SETTINGS = $(FLOW_SETTINGS) free=$(CLOSURE_FREE_CELLS) in_place=$(CLOSURE_RESIZE_IN_PLACE) \
  margin=$(CLOSURE_SETUP_MARGIN) \
  buffers=$(CLOSURE_BUFFERS)
CLOSURE_STAGE = STAGE_SETTINGS="$(CLOSURE_SETTINGS)" scripts/stage.sh $(FLOW_WORK)/stamps/$(CLOSURE_VARIANT)
closure-stages:
	@test -n "$(CLOSURE_FROM)" -a -n "$(CLOSURE_VARIANT)" -a -n "$(CLOSURE_WORK)" || \
	  { echo "closure-stages needs CLOSURE_FROM, CLOSURE_VARIANT and CLOSURE_WORK"; exit 1; }
	@$(CLOSURE_STAGE) repair "" $(CLOSURE_AFTER) flow/closure.tcl flow/closure_buffers.tcl flow/extract_spef.tcl flow/scale_spef.py \
	  scripts/open_design.tcl flow/route_layers.tcl flow/config.mk\#ROUTING -- sh -c '\
	  mkdir -p $(CLOSURE_WORK) $(CLOSURE_RESULTS) && \
	  $(call ORFS_IN,$(CLOSURE_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/closure.tcl RUN_LOG_NAME_STEM=closure \
	    ODB=$(CLOSURE_FROM)/6_final.odb CLOSURE_WORK=$(CLOSURE_WORK) OUT_ODB=$(CLOSURE_RESULTS)/5_closure.odb \
	    OUT_NETS=$(CLOSURE_WORK)/route_nets.txt CLOSURE_REPORT=$(CLOSURE_WORK)/closure.txt \
	    CLOSURE_FREE_CELLS="$(CLOSURE_FREE_CELLS)" CLOSURE_RESIZE_IN_PLACE=$(CLOSURE_RESIZE_IN_PLACE) \
	    CLOSURE_SETUP_MARGIN=$(CLOSURE_SETUP_MARGIN) \
	    CLOSURE_BUFFERS=$(CLOSURE_BUFFERS)'
	@STAGE_SETTINGS="$(CLOSURE_SETTINGS) rounds=$(ECO_ROUTE_ROUNDS) probe=$(ECO_ROUTE_PROBE_ITERATIONS)x$(ECO_ROUTE_PROBE_ROUNDS)" \
	  scripts/stage.sh $(FLOW_WORK)/stamps/$(CLOSURE_VARIANT) route repair $(ECO_ROUTE_INPUTS) -- sh -c '\
	  if test -s $(CLOSURE_WORK)/route_nets.txt; then \
	    $(MAKE) --no-print-directory eco-route ECO_VARIANT=$(CLOSURE_VARIANT) \
	      ECO_ROUTE_ODB=$(CLOSURE_RESULTS)/5_closure.odb ECO_ROUTE_NETS=$(CLOSURE_WORK)/route_nets.txt \
	      ECO_ROUTE_BASE_DEF=$(CLOSURE_FROM)/6_final.def ECO_ROUTE_SDC=$(CLOSURE_FROM)/6_final.sdc; \
	  else \
	    cp $(CLOSURE_FROM)/6_1_fill.odb $(CLOSURE_FROM)/6_1_fill.sdc $(CLOSURE_RESULTS); \
	  fi'
	@$(CLOSURE_STAGE) final route flow/config.mk\#FINISHING -- \
	  $(MAKE) --no-print-directory eco-final ECO_VARIANT=$(CLOSURE_VARIANT)

# The flow through global placement, held to its constraint, macro, supply,
# floorplan and scan checks.
ci-flow: global_place
	ODB=$(FLOW_RESULTS)/3_3_place_gp.odb SDC=constraints/lyrebird_func.sdc GRID_CHECK=floorplan $(CHECK) scripts/flow_checks.tcl
	ODB=$(FLOW_RESULTS)/3_3_place_gp.odb SDC=constraints/lyrebird_scan_shift.sdc GRID_CHECK=floorplan $(CHECK) scripts/flow_checks.tcl
	ODB=$(FLOW_RESULTS)/3_3_place_gp.odb OUTLINE=$(FLOW_WORK)/outline/$(FLOW_VARIANT).json \
	  $(CHECK) scripts/check_floorplan.tcl

.PHONY: do-floorplan

OUTLINE_CORE = $(shell sed -n 's/^export CORE_AREA *= *//p' flow/config.mk)
OUTLINE_DIE = $(shell sed -n 's/^export DIE_AREA *= *//p' flow/config.mk)

# The outline is fixed in flow/config.mk; the record gives the synthesized
# cells' utilization in it. The SDC joins the netlist here, so
# that a change to it reruns the floorplan and not synthesis. It is copied
# again after the scan flops are swapped in, since the copy that the database
# step writes names the cells it replaced.
do-floorplan:
	mkdir -p $(FLOW_WORK)/outline
	python3 flow/outline.py $(FLOW_RESULTS)/1_2_yosys.v \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	  --core $(OUTLINE_CORE) --die $(OUTLINE_DIE) --record $(FLOW_WORK)/outline/$(FLOW_VARIANT).json
	cp constraints/lyrebird_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp constraints/lyrebird_func.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan

# CHECKS
# The test command of the project: specification checks, bench and mutants,
# the flow through global placement with its own checks, and the early
# sign-off of the placed database.

SIGNOFF_CONFIG = signoff/lyrebird.toml
SIGNOFF_CORES ?= 8

.PHONY: bench mutants early ci
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

ci:
	python3 scripts/ci_steps.py

# CELLS BY UNIT
# Flat synthesis names no unit on its combinational cells, so the units are
# synthesized once more with their boundaries kept, in a variant of their own.
UNITS_VARIANT = units

.PHONY: unit-cells
unit-cells: synth
	python3 scripts/unit_cells.py --results $(FLOW_WORK)/results/ihp-sg13g2/lyrebird/$(UNITS_VARIANT) \
	  --flat $(FLOW_RESULTS)/1_2_yosys.v --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --out build/unit_cells.txt -- $(call ORFS_IN,$(UNITS_VARIANT))

# ECO SOURCE
# The lost-track ECO leaves the frozen sources alone. Its RTL, model, bench
# and cases are a copy of them with eco/lost_track.patch applied, which
# signoff/lyrebird_eco.toml judges. The copy fails to build if a hunk does
# not apply exactly; eco/make_patch.sh writes the patch again from a tree that
# holds the ECO's changes.
ECO_SOURCE = build/eco/source
ECO_CONFIG = signoff/lyrebird_eco.toml

.PHONY: eco-source eco-bench eco-mutants
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -R rtl model tb tests doc design.json $(ECO_SOURCE)
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < eco/lost_track.patch
	python3 eco/relocate_design.py $(ECO_SOURCE)

eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage --out build/signoff/eco-bench

eco-mutants: eco-source
	signoff run $(ECO_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/eco-mutants

# ECO LAYOUT
# The lost-track revision's layout is the base revision's final database with
# the patch's logic added by script. The patched RTL is synthesized alone, and
# eco/lost_track_plan.py compares its netlist with the base database's by
# simulation to find the pins to rewire and the cells to copy; the edit adds
# them in filler space, and only the changed nets are routed.
ECO_VARIANT = base-lost-track
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lyrebird/$(ECO_VARIANT)
ECO_STAMPS = $(FLOW_WORK)/stamps/$(ECO_VARIANT)
ECO_WORK = $(CURDIR)/build/eco/layout
ECO_STAGE = STAGE_SETTINGS="$(FLOW_SETTINGS)" scripts/stage.sh $(ECO_STAMPS)
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) LANES=$(LANES) NUM_CORES=$(NUM_CORES)

ECO_DONT_USE = $(shell sed -n 's/^override export DONT_USE_CELLS *= *//p' flow/config.mk)

.PHONY: eco-synth eco-timing eco-plan eco-edit eco-repair
eco-synth: eco-source
	@$(ECO_STAGE) synth "" $(ECO_SOURCE)/rtl/*.sv flow/config.mk\#SYNTHESIS -- \
	  $(ECO_ORFS) VERILOG_FILES="$$(ls $(CURDIR)/$(ECO_SOURCE)/rtl/*.sv | tr '\n' ' ')" do-yosys-canonicalize do-yosys

# The plan weighs its copies by the base revision's arrival times, read at
# global-route parasitics, and the edit keeps clear of nets near their
# capacitance limit.
eco-timing: closure
	@$(ECO_STAGE) timing "" $(CLOSURE_STAMPS)/final eco/lost_track_timing.tcl constraints/lyrebird_func.sdc -- sh -c '\
	  mkdir -p $(ECO_WORK) && \
	  PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) ODB=$(FINAL_ODB) SDC=constraints/lyrebird_func.sdc \
	  OUT=$(ECO_WORK)/base_timing.txt CAPACITANCE_OUT=$(ECO_WORK)/base_capacitance.txt \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit eco/lost_track_timing.tcl'

# The plan proves each twin that its copies and substitutions read, and takes
# as samples the counterexamples that the proof of an earlier edit found
# (ECO_PLAN_CASES, written by eco/cone_check.py).
ECO_PLAN_CASES = tests/cases/eco_plan_cases.txt

eco-plan: closure eco-synth eco-timing
	@$(ECO_STAGE) plan synth $(CLOSURE_STAMPS)/final $(ECO_STAMPS)/timing eco/lost_track_plan.py eco/netlist_sim.py \
	  eco/cone_check.py $(ECO_PLAN_CASES) -- sh -c '\
	  mkdir -p $(ECO_WORK) && \
	  ODB=$(FINAL_ODB) OUT=$(ECO_WORK)/base.v openroad -no_init -no_splash -threads 1 -exit scripts/write_netlist.tcl && \
	  python3 eco/lost_track_plan.py --base $(ECO_WORK)/base.v --patched $(ECO_RESULTS)/1_2_yosys.v \
	    --liberty $(ECO_LIBERTY) --timing $(ECO_WORK)/base_timing.txt --out $(ECO_WORK)/plan.json \
	    --tcl $(ECO_WORK)/plan.tcl --jobs $(NUM_CORES) --prove --cases $(ECO_PLAN_CASES)'

# The edited netlist is simulated against the patched one, and the next state
# of each operand register, of the counter and the flag, and of every register
# whose cone holds a new cell is proved equal to the patched netlist's
# (eco/cone_check.py); a counterexample goes to $(ECO_WORK)/cases.txt, for
# ECO_PLAN_CASES.
ECO_PROVED = u_rls.operand_a* u_rls.track_lost* u_rls.reject_run*

eco-edit: eco-plan
	@$(ECO_STAGE) edit plan eco/lost_track_edit.tcl eco/cone_check.py -- sh -c '\
	  BASE_ODB=$(FINAL_ODB) PLAN_TCL=$(ECO_WORK)/plan.tcl CAPACITANCE=$(ECO_WORK)/base_capacitance.txt \
	  FILL_CELLS="$(ECO_FILL_CELLS)" \
	  SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains.txt OUT_CHAINS=$(ECO_RESULTS)/scan_chains.txt \
	  OUT_ODB=$(ECO_RESULTS)/5_eco_edit.odb OUT_NETS=$(ECO_WORK)/changed_nets.txt \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit eco/lost_track_edit.tcl && \
	  ODB=$(ECO_RESULTS)/5_eco_edit.odb OUT=$(ECO_WORK)/edited.v \
	  openroad -no_init -no_splash -threads 1 -exit scripts/write_netlist.tcl && \
	  python3 eco/lost_track_plan.py --check $(ECO_WORK)/edited.v --patched $(ECO_RESULTS)/1_2_yosys.v \
	    --liberty $(ECO_LIBERTY) && \
	  python3 eco/cone_check.py $(ECO_RESULTS)/1_2_yosys.v $(ECO_WORK)/edited.v --liberty $(ECO_LIBERTY) \
	    --registers $(foreach pattern,$(ECO_PROVED),"$(pattern)") --touched "eco_lost*" --out $(ECO_WORK)/proof.txt --cases $(ECO_WORK)/cases.txt'

eco-repair: eco-edit
	@$(ECO_STAGE) repair edit eco/lost_track_repair.tcl constraints/lyrebird_func.sdc -- sh -c '\
	  PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) ODB=$(ECO_RESULTS)/5_eco_edit.odb \
	  SDC=constraints/lyrebird_func.sdc DONT_USE_CELLS="$(ECO_DONT_USE)" \
	  CHANGED_NETS=$(ECO_WORK)/changed_nets.txt OUT_NETS=$(ECO_WORK)/route_nets.txt \
	  OUT_ODB=$(ECO_RESULTS)/5_eco_repair.odb \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit eco/lost_track_repair.tcl'

# ECO ROUTING
# The changed nets of a routed database whose ECO cells are placed and
# connected (ECO_ROUTE_ODB, nets one a line in ECO_ROUTE_NETS) are routed in
# scratch sessions from its DEF, with every other wire held as special
# wiring, and spliced back. Wires that the changed nets still carry are
# taken off first, and fill goes back into the free sites, so the edit may
# leave both as they are. The result is checked net by net against the
# input, and 6_1_fill.odb and .sdc are written into the ECO's variant, which
# eco-final finishes with the stock final stage. Every round but the last
# stops after ECO_ROUTE_PROBE_ITERATIONS passes of the router and releases
# the held nets that block it (flow/eco_route.tcl).
# Legalization after the ECO's repair moves base cells whose nets the repair
# does not list, and their old wires would end short of the pins. Every net
# of a cell that moved or changed master against the base's final DEF
# (ECO_ROUTE_BASE_DEF), and every net whose pins changed, is therefore
# routed too.
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/lyrebird/$(ECO_VARIANT)
ECO_ROUTE_ODB ?= $(ECO_RESULTS)/5_eco_repair.odb
ECO_ROUTE_NETS ?= $(ECO_WORK)/route_nets.txt
ECO_ROUTE_SDC ?= $(BASE_RESULTS)/6_final.sdc
ECO_ROUTE_BASE_DEF ?= $(BASE_RESULTS)/6_final.def
ECO_DIODE_CELLS = sg13g2_antennanp
# On run f the lost-track ECO released its last held net in the fourth to
# sixth round. Each round of antenna diodes after that routes every net again,
# so it can leave another gate pin over the limit for the next round.
ECO_ROUTE_ROUNDS ?= 10
ECO_ROUTE_PROBE_ITERATIONS ?= 6
ECO_ROUTE_PROBE_ROUNDS ?= 5
ECO_ROUTE_SESSION = $(call ORFS_IN,$(ECO_VARIANT)) run ECO_ROUTE_ODB=$(abspath $(ECO_ROUTE_ODB)) \
  ECO_ROUTE_NETS=$(ECO_RESULTS)/eco_route_given.txt ECO_ROUTE_SDC=$(abspath $(ECO_ROUTE_SDC)) \
  ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_ROUTE_PROBE_ITERATIONS=$(ECO_ROUTE_PROBE_ITERATIONS) \
  ECO_ROUTE_PROBE_ROUNDS=$(ECO_ROUTE_PROBE_ROUNDS)

.PHONY: eco-route eco-final
eco-route:
	@test -n "$(ECO_ROUTE_ODB)" -a -n "$(ECO_ROUTE_NETS)" || { echo "eco-route needs ECO_ROUTE_ODB and ECO_ROUTE_NETS"; exit 1; }
	rm -f $(ECO_RESULTS)/eco_route_* $(ECO_RESULTS)/6_1_fill.*
	$(ECO_ROUTE_SESSION) RUN_SCRIPT=$(CURDIR)/flow/eco_route_export.tcl RUN_LOG_NAME_STEM=eco_route_export
	python3 flow/eco_route_def.py patches $(ECO_RESULTS)/eco_route_in.def $(ECO_RESULTS)/eco_route_patches.txt
	python3 flow/eco_route_def.py extend $(ECO_ROUTE_BASE_DEF) $(ECO_RESULTS)/eco_route_in.def $(ECO_ROUTE_NETS) \
	  $(ECO_RESULTS)/eco_route_given.txt
	for round in $$(seq $(ECO_ROUTE_ROUNDS)); do \
	  $(ECO_ROUTE_SESSION) ECO_ROUTE_ROUND=$$round RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	    RUN_LOG_NAME_STEM=eco_route_$$round || exit 1; \
	  test -f $(ECO_RESULTS)/eco_route_release_$$round.txt || break; \
	done
	python3 flow/eco_route_def.py splice $(ECO_RESULTS)/eco_route_out.def $(ECO_RESULTS)/eco_route_in.def \
	  $(ECO_RESULTS)/eco_route_nets.txt $(ECO_RESULTS)/eco_route_wires.txt
	$(ECO_ROUTE_SESSION) RUN_SCRIPT=$(CURDIR)/flow/eco_route_finish.tcl RUN_LOG_NAME_STEM=eco_route_finish
	python3 flow/eco_route_def.py compare $(ECO_RESULTS)/eco_route_in.def $(ECO_RESULTS)/eco_route_after.def \
	  $(ECO_RESULTS)/eco_route_out.def $(ECO_RESULTS)/eco_route_nets.txt --given $(ECO_RESULTS)/eco_route_given.txt \
	  --fill $(ECO_FILL_CELLS) --added $(ECO_DIODE_CELLS) --report $(ECO_REPORTS)/eco_route_check.txt

eco-final:
	rm -f $(ECO_RESULTS)/6_final.*
	$(call ORFS_IN,$(ECO_VARIANT)) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# The lost-track layout: edit, repair, routing of the repair's nets and the
# final stage, each kept by its stamp. The route's stamp also holds its round
# and pass counts.
ECO_ROUTE_INPUTS = flow/eco_route_export.tcl flow/eco_route_def.py flow/eco_route.tcl flow/eco_route_finish.tcl \
  flow/route_layers.tcl flow/config.mk\#ROUTING flow/config.mk\#FINISHING
ECO_ROUTE_STAGE = STAGE_SETTINGS="$(FLOW_SETTINGS) rounds=$(ECO_ROUTE_ROUNDS) probe=$(ECO_ROUTE_PROBE_ITERATIONS)x$(ECO_ROUTE_PROBE_ROUNDS)" \
  scripts/stage.sh $(ECO_STAMPS)

.PHONY: eco-layout-route eco-layout eco-signoff-run
eco-layout-route: eco-repair
	@$(ECO_ROUTE_STAGE) route repair $(ECO_ROUTE_INPUTS) -- $(MAKE) --no-print-directory eco-route \
	  ECO_ROUTE_ODB=$(ECO_RESULTS)/5_eco_repair.odb ECO_ROUTE_NETS=$(ECO_WORK)/route_nets.txt

eco-layout: eco-layout-route
	@$(ECO_STAGE) final route flow/config.mk\#FINISHING -- $(MAKE) --no-print-directory eco-final
	@for file in 6_final.odb 6_final.gds 6_final.sdc; do \
	  test -s $(ECO_RESULTS)/$$file || { echo "eco-layout: no $(ECO_RESULTS)/$$file"; exit 1; }; \
	done

# The ECO's own cells are resized on the extracted layout. A base cell keeps
# its place for the frozen placement, and may change master only where the
# new one fits on the spot (flow/closure.tcl).
ECO_CLOSED_VARIANT = base-lost-track-closure
ECO_CLOSED_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lyrebird/$(ECO_CLOSED_VARIANT)
ECO_FREE_CELLS = eco_lost* u_rls.reject_run* u_rls.track_lost*
# Buffers for the fanout and capacitance limits and where a base cell has no
# room to grow (flow/closure.tcl): at most ECO_CLOSURE_BUFFERS, and no more
# than the cell goal leaves after the cells that the layout added, less
# ECO_CLOSURE_DIODES kept for antenna diodes of the closure's routing.
# eco-h4's layout added 396 cells, and its closure, with 10 buffers allowed,
# used 9 and took it to 405. With the 4 that the goal left it read -0.2115 ns
# before routing, against -0.1818 ns with 9 (runs/eco-4.rst). eco-h4's
# closure routing placed no diode and eco-h3's placed 2; a diode that takes
# the count over the goal fails `make eco-cells`. eco-n2c's closure routing
# placed 2, which took the count to 401.
ECO_CLOSURE_BUFFERS = 10
ECO_CLOSURE_DIODES = 2
# The ECO's closure resizes before its changed nets are routed again: on
# eco-n2c it read +0.035 ns there at a margin of 0.03 ns, and sign-off read
# -0.060 ns on the routed layout.
ECO_CLOSURE_SETUP_MARGIN = 0.12
ECO_LAYOUT_CELLS = build/eco/layout_cells.txt

.PHONY: eco-closure
eco-closure: eco-layout
	@python3 scripts/eco_cells.py $(ECO_BASE_ODB) $(ECO_RESULTS)/6_final.odb --config $(ECO_CONFIG) \
	  --fill $(ECO_FILL_CELLS) --out $(ECO_LAYOUT_CELLS) > /dev/null || { cat $(ECO_LAYOUT_CELLS); exit 1; }
	@added=$$(sed -n 's/^cells added plus moved: \([0-9]*\), goal at most \([0-9]*\).*/\2 \1/p' $(ECO_LAYOUT_CELLS)); \
	test -n "$$added" || { echo "eco-closure: no count in $(ECO_LAYOUT_CELLS)"; exit 1; }; \
	buffers=$$(echo $$added | awk '{ left = $$1 - $$2 - $(ECO_CLOSURE_DIODES); print (left < $(ECO_CLOSURE_BUFFERS) ? (left > 0 ? left : 0) : $(ECO_CLOSURE_BUFFERS)) }'); \
	echo "eco-closure: the layout adds or moves $$(echo $$added | cut -d' ' -f2) cells against a goal of $$(echo $$added | cut -d' ' -f1); up to $$buffers buffers"; \
	$(MAKE) --no-print-directory closure-stages CLOSURE_FROM=$(ECO_RESULTS) CLOSURE_AFTER=$(ECO_STAMPS)/final \
	  CLOSURE_VARIANT=$(ECO_CLOSED_VARIANT) CLOSURE_WORK=$(CURDIR)/build/eco/closure \
	  CLOSURE_FREE_CELLS="$(ECO_FREE_CELLS)" CLOSURE_RESIZE_IN_PLACE=1 CLOSURE_BUFFERS=$$buffers \
	  CLOSURE_SETUP_MARGIN=$(ECO_CLOSURE_SETUP_MARGIN)
	@for file in 6_final.odb 6_final.gds 6_final.sdc 6_final.v; do \
	  test -s $(ECO_CLOSED_RESULTS)/$$file || { echo "eco-closure: no $(ECO_CLOSED_RESULTS)/$$file"; exit 1; }; \
	done

# Like the base revision's run, it writes its main figures to runs/signoff.csv.
eco-signoff-run: eco-source
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/lyrebird_eco

# ECO CELL COUNT
# Cells added, removed, moved and resized between the two final databases,
# held to the goal of signoff/lyrebird_eco.toml. Filler cells are counted
# apart. It builds neither database, so it can be pointed at any two.
ECO_BASE_ODB ?= $(BASE_RESULTS)/6_final.odb
ECO_ODB ?= $(ECO_CLOSED_RESULTS)/6_final.odb
ECO_FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS *= *//p' flow/config.mk)

.PHONY: eco-cells
eco-cells:
	python3 scripts/eco_cells.py $(ECO_BASE_ODB) $(ECO_ODB) --config $(ECO_CONFIG) \
	  --fill $(ECO_FILL_CELLS) --out build/eco/cells.txt

# CYCLE-EXACT COMPARISON
# The workload's result stream, cycle by cycle, of the golden trace, the frozen
# RTL, the base netlist, the lost-track RTL and the lost-track netlist, in
# $(COMPARE_WORK)/report.txt. COMPARE_BASE and COMPARE_ECO name a database,
# whose netlist is written if the flow left none beside it, or a netlist.
COMPARE_WORK ?= $(CURDIR)/build/compare
COMPARE_BASE ?= $(BASE_RESULTS)/6_final.odb
COMPARE_ECO ?= $(ECO_CLOSED_RESULTS)/6_final.odb
COMPARE_CORES ?= 2

.PHONY: compare
compare: eco-source
	python3 scripts/compare_streams.py --work $(COMPARE_WORK) --base $(COMPARE_BASE) --eco $(COMPARE_ECO) \
	  --eco-source $(ECO_SOURCE) --threads $(COMPARE_CORES)

# PICTURE
# The committed layout picture, drawn from the final database, filler aside.
.PHONY: picture
PICTURE_ODB ?= $(FINAL_ODB)
picture:
	ODB=$(PICTURE_ODB) OUT=build/layout_dump.txt openroad -no_init -no_splash -threads 1 -exit scripts/layout_dump.tcl
	python3 scripts/layout_picture.py build/layout_dump.txt doc/layout.png

# SIGN-OFF
# `make signoff` takes the flow to the GDS, runs the project's own checks and
# the signoff command, and fails if any of them fails.
FINAL_ODB = $(BASE_RESULTS)/6_final.odb
OWN = build/own

.PHONY: signoff signoff-run power-sources four-state scan-shift clock-report topmetal2
signoff:
	python3 scripts/ci_steps.py signoff

# The run writes its main figures to runs/signoff.csv, which the next run's
# record check compares with; commit the file after a run that moves them.
signoff-run: closure
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/lyrebird

# The table of pins and supply straps for the integration notes. The floorplan
# is fixed, so any placed database of the base revision serves.
PIN_ODB ?= $(FLOW_RESULTS)/3_place.odb
.PHONY: pin-table
pin-table:
	mkdir -p build
	rm -f build/pin_table.rst
	ODB=$(PIN_ODB) OUT=build/pin_table.rst openroad -no_init -no_splash -threads 1 -exit scripts/pin_table.tcl

# The feed points follow the grid, which follows the outline.
power-sources: place
	ODB=$(FLOW_RESULTS)/3_place.odb OUT=signoff/power_sources.toml \
	  openroad -no_init -no_splash -threads 1 -exit scripts/power_sources.tcl

four-state:
	python3 scripts/four_state_sim.py --out $(OWN)/four_state

scan-shift: closure
	python3 scripts/scan_shift_sim.py $(BASE_RESULTS)/6_final.v --chains $(FLOW_RESULTS)/scan_chains.txt \
	  --work $(OWN)/scan_shift --threads $(NUM_CORES)

# The lost-track revision's chains: its seven flops join existing chains, and
# the edit writes the new chain list.
.PHONY: eco-scan-shift
eco-scan-shift: eco-closure
	python3 scripts/scan_shift_sim.py $(ECO_CLOSED_RESULTS)/6_final.v --chains $(ECO_RESULTS)/scan_chains.txt \
	  --work $(OWN)/eco_scan_shift --threads $(NUM_CORES)

# One corner per session, since several loaded corners mix their latencies.
# The func runs judge the specification's clk_core goals against the
# pending list; eco-clock-report does the same on the lost-track revision.
CLOCK_REPORT_ODB ?= $(FINAL_ODB)
CLOCK_REPORT_DIR ?= $(OWN)/clocks
.PHONY: eco-clock-report do-clock-report
clock-report: closure
	@$(MAKE) --no-print-directory do-clock-report

eco-clock-report: eco-closure
	@$(MAKE) --no-print-directory do-clock-report CLOCK_REPORT_ODB=$(ECO_CLOSED_RESULTS)/6_final.odb \
	  CLOCK_REPORT_DIR=$(OWN)/eco_clocks

do-clock-report:
	mkdir -p $(CLOCK_REPORT_DIR)
	status=0; for run in func:slow func:typ func:fast scan_shift:slow scan_shift:fast; do \
	  mode=$${run%%:*}; corner=$${run#*:}; goals=; test $$mode = func && goals=signoff/pending; \
	  ODB=$(CLOCK_REPORT_ODB) SDC=constraints/lyrebird_$$mode.sdc CORNER=$$corner GOALS=$$goals \
	    REPORT=$(CLOCK_REPORT_DIR)/$$mode-$$corner.txt \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/clock_report.tcl || status=1; \
	done; exit $$status

topmetal2: closure
	$(PYTHON_EXE) scripts/check_topmetal2.py $(BASE_RESULTS)/6_final.gds

# HAND-OFF
# The views of a finished database for chip integration, in build/handoff.
# `make handoff` builds both revisions' final databases and writes the views
# of each, the base revision's in build/handoff/base-closure and the
# lost-track revision's in build/handoff/base-lost-track-closure; do-handoff
# writes those of the finished variant that HANDOFF_VARIANT names.
HANDOFF_VARIANT ?= $(BASE_VARIANT)
HANDOFF_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/lyrebird/$(HANDOFF_VARIANT)
HANDOFF_DIR ?= $(CURDIR)/build/handoff/$(HANDOFF_VARIANT)
HANDOFF_WORK ?= $(CURDIR)/build/handoff_work/$(HANDOFF_VARIANT)
HANDOFF_SESSION = FLOW_HOME=$(FLOW_HOME) ODB=$(HANDOFF_RESULTS)/6_final.odb \
  openroad -no_init -no_splash -threads $(NUM_CORES) -exit
HANDOFF_VIEWS = lyrebird.gds lyrebird.v lyrebird_pg.v lyrebird.lef lyrebird_func.sdc lyrebird_scan_shift.sdc \
  $(foreach corner,slow typ fast,lyrebird_$(corner).lib lyrebird_$(corner).spef)

# The slow and fast parasitics take the RC factors of the repair after routing.
HANDOFF_RC_SLOW = $(shell sed -n 's/^export ECO_RC_SLOW *= *//p' flow/config.mk)
HANDOFF_RC_FAST = $(shell sed -n 's/^export ECO_RC_FAST *= *//p' flow/config.mk)

.PHONY: handoff do-handoff
handoff: closure eco-closure
	@$(MAKE) --no-print-directory do-handoff HANDOFF_VARIANT=$(BASE_VARIANT)
	@$(MAKE) --no-print-directory do-handoff HANDOFF_VARIANT=$(ECO_CLOSED_VARIANT)

# The timing models are written from a copy of the func constraints without
# set_driving_cell and set_load, since write_timing_model would count the
# clock port's driver into every arc.
do-handoff:
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_WORK)/flat_*.txt
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/lyrebird.gds
	cp constraints/lyrebird_func.sdc constraints/lyrebird_scan_shift.sdc $(HANDOFF_DIR)
	grep -v -e '^set_driving_cell' -e '^set_load' constraints/lyrebird_func.sdc > $(HANDOFF_WORK)/model_func.sdc
	OUT=$(HANDOFF_DIR) RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
	  $(HANDOFF_SESSION) scripts/handoff_layout.tcl
	python3 flow/scale_spef.py $(HANDOFF_DIR)/lyrebird_typ.spef $(HANDOFF_DIR)/lyrebird_slow.spef $(HANDOFF_RC_SLOW)
	python3 flow/scale_spef.py $(HANDOFF_DIR)/lyrebird_typ.spef $(HANDOFF_DIR)/lyrebird_fast.spef $(HANDOFF_RC_FAST)
	for corner in slow typ fast; do \
	  CORNER=$$corner SPEF=$(HANDOFF_DIR)/lyrebird_$$corner.spef SDC=$(HANDOFF_WORK)/model_func.sdc \
	    LIB=$(HANDOFF_DIR)/lyrebird_$$corner.lib FIGURES=$(HANDOFF_WORK)/flat_$$corner.txt \
	    $(HANDOFF_SESSION) scripts/handoff_model.tcl || exit 1; \
	done
	python3 scripts/handoff_check.py $(HANDOFF_DIR) --work $(HANDOFF_WORK) --rc-slow $(HANDOFF_RC_SLOW) \
	  --rc-fast $(HANDOFF_RC_FAST) --report $(HANDOFF_WORK)/check.txt
