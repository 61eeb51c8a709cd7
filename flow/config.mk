# Leda-SIC block settings for ORFS

FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))
export LEDA_FLOW_DIR    = $(FLOW_DIR)
export LEDA_PROJECT_DIR = $(PROJECT_ROOT)

export PLATFORM         = asap7
export DESIGN_NAME      = leda_sic
export DESIGN_NICKNAME  = leda_sic

# Design sources
# The file list comes from design.json, so the flow and the bench read the same RTL.
LEDA_DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
LEDA_RTL_FILES   ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(LEDA_DESIGN_JSON)))
export VERILOG_FILES      = $(LEDA_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES 2
export SDC_FILE           = $(PROJECT_ROOT)/constraints/leda_sic_func.sdc

# Macros
LEDA_MACROS = fakeram7_256x256 fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(LEDA_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(LEDA_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Corners
# The fakeram macros have a typical view only, so it serves both corners.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Flops and clock buffers take the first Vt named. SLVT serves the paths that
# need it, and the R cells are read only for the port driver that the SDC
# names (the root Makefile keeps them out of the netlist).
export ASAP7_USE_VT           = LVT SLVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
# ABC_AREA = 1 selects the flow's abc_area.script, and the synthesis log says
# "Using ABC area script". Despite its name, that script maps with ABC's
# standard-cell mapper (map -B 0.9) against the -D target that
# ABC_CLOCK_PERIOD_IN_PS gives, then buffers and sizes the netlist by timing
# (buffer -c, upsize -c, dnsize -c). ABC_AREA = 0 would select
# abc_speed.script, which first restructures the logic in five rounds of
# ABC's AIG mapping (&syn2, &if -g, &synch2, &nf) before the same buffering
# and sizing.
export ABC_AREA               = 1
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# Floorplan
# The die is derived from the synthesized area in flow/floorplan.tcl.
export LEDA_UTILIZATION      = 52
export LEDA_DIE_ASPECT       = 1.4
export LEDA_CORE_MARGIN      = 2.0
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL         = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2
export TAPCELL_TCL           = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl

# Placement
# The stock metric reports take minutes at this size. flow/checks.tcl writes
# the timing and placement reports instead.
export SKIP_REPORT_METRICS   = 1
export PLACE_DENSITY         = 0.55
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export LEDA_SCAN_CHAINS      = 9
# 1 takes the flops of each clock gate together along a stripe's walk
export LEDA_SCAN_BY_GATE    ?= 0

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# Clock tree
# Timing repair runs in flow/cts_post.tcl once the SRAM clock pins hang on the
# register tree and the SDC has been read again for the port budgets.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export LEDA_SDC_FILE          = $(PROJECT_ROOT)/constraints/leda_sic_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                                -root_buf BUFx24_ASAP7_75t_L
export SETUP_SLACK_MARGIN     = 20
# Sign-off read a fast-corner hold 14 ps below the flow's global-route figure
# on the routed abcd block (-4 ps against +10 ps). A margin of 20 ps doubled
# the tree stage's hold buffers (15,039 against 7,078), so hold stays at 10
# here and the ECO on the routed database (flow/eco.tcl) repairs the rest.
export HOLD_SLACK_MARGIN      = 10
# Each SRAM hangs on the register tree at the level whose hold slack over its
# inputs reaches the hold margin, keeping this much setup slack (ps)
export LEDA_SRAM_SETUP_KEEP   = 100
# Clock nets whose far registers see a slower edge are split (ps, slow corner,
# placement parasitics); sign-off allows 60 ps at the typical corner, and the
# routed abcd tree read up to 30 ps more than this estimate on the same nets
export LEDA_CLOCK_SLEW_LIMIT  = 40
export TNS_END_PERCENT        = 100

# Repairs after the tree (leda::repair_limits in flow/setup.tcl)
# The routed efgh block left nets of 40 to 109 loads within 15% of the
# Liberty's 320 ps slew limit, one of 97 loads over it at FF (324.8 ps), and
# the routed slews of nets of 16 loads or more came out up to 1.342 times the
# global route's estimate (run delta, runs/closure.rst). Fanout is bounded
# under the smallest of those loads, and repair_design keeps each slew 30%
# under its limit, so that 1.342 times the estimate stays under it.
export LEDA_MAX_FANOUT        = 32
export LEDA_SLEW_MARGIN       = 30
# From the routed efgh block against its global route (run delta): at FF
# the hold slack of the endpoints that the global route left under 20 ps
# fell by up to 17.3 ps once routed, and none above 20 ps ended under 0.
# At SS the worst setup endpoints of efgh gained 7.7 ps or more once routed,
# but on the routed block of the mended discard path (cd7c778, run
# release-1.1.1 before this margin, runs/release-1.1.1.rst) the worst one,
# a path of 880 ps into dec_ready, lost 35.6 ps (43.8 ps at global route,
# 8.2 ps routed). The global-route stage therefore repairs hold to 20 ps and
# setup to 80 ps, so that such a loss still leaves the specification's 40 ps
# of setup at SS for the kit update.
export LEDA_GRT_HOLD_MARGIN   = 20
export LEDA_GRT_SETUP_MARGIN  = 80

# Routing and finish
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl
# The stage's own repair ends at its margin, but the legalization and the
# incremental route after it left 51 endpoints of the ijkl block under 20 ps
# (10.7 ps the worst); the hook repairs hold once more on the final
# global-route parasitics (run grtpost, runs/closure.rst)
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route_post.tcl
export PRE_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/detail_route.tcl
# The fakeram macros have no layout, so the stream leaves them as empty cells.
export GDS_ALLOW_EMPTY        = fakeram.*
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/final_report.tcl
# Clock nets route on M4 to M7, next to the M5 wire model of the tree
export MIN_CLK_ROUTING_LAYER  = M4
