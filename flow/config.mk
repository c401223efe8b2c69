export PLATFORM         = ihp-sg13g2
export DESIGN_NAME      = lyrebird
export DESIGN_NICKNAME  = lyrebird

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR

SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# DESIGN
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export LANES ?= 5
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE = $(PROJECT_DIR)/constraints/lyrebird_func.sdc

# The SDC is sourced again after the clock tree, when SDC_FILE is no longer set.
export LYREBIRD_SDC = $(SDC_FILE)

# MACROS
export ADDITIONAL_LEFS  = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS   = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export CORNERS = slow fast

# The platform bars both gating cells. The RTL instantiates sg13g2_slgcp_1 for
# its clock gates, and repair and the tree builder must be free to use it.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export SYNTH_ARGS = -booth -noabc
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# Scan flops replace plain ones while the netlist becomes a database, ahead of
# the power grid (see flow/scan_replace.tcl).
export POST_SYNTH_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
# The outline of RTL freeze: the frozen RTL's cells and macros over 52 %
# utilization at 3.5 to 1, in whole sites and rows. It no longer follows
# synthesis, so a later RTL change moves the utilization, not the outline.
export CORE_AREA = 20.16 18.9 4900.32 1409.94
export DIE_AREA  = 0 0 4920.48 1428.84
export MAKE_TRACKS        = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL      = $(PROJECT_DIR)/flow/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/keepouts.tcl
export IO_CONSTRAINTS     = $(PROJECT_DIR)/flow/pins.tcl
export PDN_TCL            = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL       = $(PROJECT_DIR)/flow/power_check.tcl

# PLACEMENT
# The east block must hold the RLS engine, gate, packetizer and ring node,
# about 1.05 mm2 after repair in 1.9 mm2, which a density of 0.6 leaves
# without headroom.
export PLACE_DENSITY = 0.70
# Timing-driven global placement: run t1 read -1.12 ns at slow after detailed
# placement with it and -12.51 ns without, for 6 more minutes of placement.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Every repair_design of the flow keeps this much headroom below the Liberty
# limits, since sign-off times the layout at maximum RC, 12 % above nominal.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/supplies.tcl

# CLOCK TREE
# clk_core gets its trunk, taps, leaf trees and balance from flow/clock_tree.tcl
# ahead of the tree builder, which then builds clk_evt and clk_ring alone. The
# trunk buffers stand 600 um apart at most, leaf groups span 100 um and
# register tiles 500 um (x plus y). Every balancing chain ends in the first
# pad cell.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export CLOCK_TREE_BUFFER = sg13g2_buf_16
export CLOCK_TREE_SPACING = 600
export CLOCK_TREE_LEAF_SPAN = 100
export CLOCK_TREE_TILE_SPAN = 500
export CLOCK_TREE_PAD_CELLS = sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl
# Slew, capacitance, setup and hold are repaired again on the global routes,
# with incremental routing of the changed nets, before detailed routing.
export SKIP_INCREMENTAL_REPAIR = 0
export GLOBAL_ROUTE_REPAIR_PASSES = 1500
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/eco.tcl

# The repair after detailed routing (flow/eco.tcl) runs in the routing
# session, after the router's own antenna rounds. It times the extracted layout
# with its resistance and capacitance raised 12 % at the slow corner and
# lowered 12 % at the fast one, as the sign-off corners take maximum and
# minimum RC about 11 % from nominal.
export ECO_RC_SLOW = 1.12
export ECO_RC_FAST = 0.88
# Register clock pins over this slew at slow get a buffer of their own.
export ECO_CLOCK_SLEW = 0.14
# The first round balances clk_core again on the extracted layout at slow,
# in the tree's pad chains (flow/eco_clock.tcl): every unit's mean register
# arrival to a common target and every SRAM clock to the midpoint of its
# capture registers, within the tree's own tolerance (ns).
export ECO_CLOCK_BALANCE = 1
export ECO_CLOCK_BALANCE_TOLERANCE = 0.010
export ECO_SLEW_MARGIN = 40
export ECO_CAP_MARGIN = 30
export ECO_SETUP_ITERATIONS = 3000
export ECO_HOLD_MARGIN = 0.05
# Changed nets lost up to 0.19 ns from their estimates to their routes in
# run e, so the first round repairs setup to 0.15 ns and the later rounds
# take what is left on the extracted layout. In run f the second round went
# from -0.120 to -0.013 ns and lost 0.029 ns from its estimate to its route,
# so a third round follows.
export ECO_ROUNDS = 3
export ECO_SETUP_MARGINS = 0.15 0.05 0.05
# SRAM read data pins further than this from their nearest load get a buffer
# at the pin (um).
export ECO_MACRO_OUTPUT_DISTANCE = 200

# The closure on the routed layout (flow/closure.tcl) resizes the cells of
# the paths under this setup margin at slow on the extracted layout (ns).
export CLOSURE_SETUP_MARGIN = 0.03
export CLOSURE_ITERATIONS = 500

# FINISHING
# The stock metrics of the final report take most of its time at this size,
# and sign-off makes its own timing, power and layout reports.
export SKIP_REPORT_METRICS = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
