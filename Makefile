# Leda-SIC build

# Each stage runs when the content of its inputs changes. A stage's inputs are
# listed in a stamp file under build/flow/stamps, which is rewritten only when
# the hashes in it change, so a fresh checkout with new file dates rebuilds
# nothing that build/ already holds.

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= base
NUM_CORES    ?= 8
PYTHON       ?= python3

BUILD   := build/flow
STAMPS  := $(BUILD)/stamps/$(FLOW_VARIANT)
RESULTS := $(BUILD)/results/asap7/leda_sic/$(FLOW_VARIANT)
REPORTS := $(BUILD)/reports/asap7/leda_sic/$(FLOW_VARIANT)
LOGS    := $(BUILD)/logs/asap7/leda_sic/$(FLOW_VARIANT)

# RTL from design.json unless given
LEDA_RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, the flops stay LVT, and the R cells are loaded only
# for the port driver that the SDC names. The platform's list is repeated
# because the platform overwrites DONT_USE_CELLS unless make's command line
# gives it.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
SYNTH_DONT_USE    := $(PLATFORM_DONT_USE) SDF*
LAYOUT_DONT_USE   := $(PLATFORM_DONT_USE) DFFHQN* SDFH*_SL

# Clock tree of clk: the designed tree (designed, release 1.1, the default),
# the designed tree with the gates above the leaves (gated, the release 1.2
# candidate) or the tree builder's (builder, release 1.0). The designed tree's settings
# and hooks are stage inputs only of its own variants.
CLOCK_TREE ?= designed
# The designed tree's variants also end the routed ECO with hold buffers
# (flow/eco_hold.tcl, with flow/port_hold.tcl), since their global route
# repairs hold to a lower margin.
ifeq ($(CLOCK_TREE),builder)
FLOW_CONFIG := flow/config.mk
TREE_INPUTS :=
TREE_CONFIG :=
TREE_ECO    :=
TREE_ECO_INPUTS :=
else ifeq ($(CLOCK_TREE),designed)
FLOW_CONFIG := flow/config_tree.mk
TREE_INPUTS := flow/config_tree.mk flow/tree_cts.tcl flow/tree_post.tcl flow/tree_procs.tcl
TREE_CONFIG := flow/config_tree.mk
TREE_ECO    := flow/eco_hold.tcl
TREE_ECO_INPUTS := flow/eco_hold.tcl flow/port_hold.tcl flow/via_keepout.tcl
else ifeq ($(CLOCK_TREE),gated)
FLOW_CONFIG := flow/config_gated.mk
TREE_INPUTS := flow/config_gated.mk flow/config_tree.mk flow/tree_cts.tcl flow/tree_post.tcl flow/tree_procs.tcl
TREE_CONFIG := flow/config_gated.mk flow/config_tree.mk
TREE_ECO    := flow/eco_hold.tcl
TREE_ECO_INPUTS := flow/eco_hold.tcl flow/port_hold.tcl flow/via_keepout.tcl
else
$(error CLOCK_TREE is builder, designed or gated, not $(CLOCK_TREE))
endif

# A builder variant's clock report reads release 1.0's table of SRAM clock
# offsets (doc/plan.rst); the designed tree's is the default
ifeq ($(CLOCK_TREE),builder)
CHECKS_OFFSETS_MARKER := sram-clock-offsets-1.0:
endif

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(CURDIR)/$(BUILD) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  LEDA_RTL_FILES='$(addprefix $(CURDIR)/,$(LEDA_RTL_FILES))'

TOOL_VERSIONS = $(shell yosys -V; openroad -version 2>/dev/null | head -1)

# Stage inputs
# Synthesis takes only its own settings from flow/config.mk, so that a change
# to a later stage's setting does not synthesize again.
SYNTH_KEYS := PLATFORM DESIGN_NAME LEDA_DESIGN_JSON LEDA_RTL_FILES VERILOG_FILES SYNTH_HDL_FRONTEND \
              VERILOG_TOP_PARAMS SDC_FILE LEDA_MACROS ADDITIONAL_LEFS ADDITIONAL_LIBS CORNER CORNERS \
              SLOW_LIB_FILES FAST_LIB_FILES ASAP7_USE_VT ABC_CLOCK_PERIOD_IN_PS ABC_AREA ADDER_MAP_FILE SYNTH_ARGS
SYNTH_CONFIG  = $(shell grep -E '^(export +)?($(subst $(eval) ,|,$(SYNTH_KEYS))) ' flow/config.mk)
SYNTH_INPUTS := $(LEDA_RTL_FILES)
SDC_INPUTS   := constraints/leda_sic_func.sdc
FLOORPLAN_INPUTS := flow/setup.tcl flow/floorplan.tcl flow/pins.tcl \
                    flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/scan_replace.tcl
PLACE_INPUTS     := flow/setup.tcl flow/scan_stitch.tcl flow/global_place.tcl \
                    flow/detail_place.tcl
CTS_INPUTS       := flow/config.mk flow/setup.tcl flow/cts.tcl flow/cts_post.tcl flow/clock_procs.tcl \
                    flow/clock_slew.tcl flow/clock_balance.tcl flow/clock_macros.tcl flow/repair_limits.tcl $(SDC_INPUTS) \
                    $(TREE_INPUTS)
GRT_INPUTS       := flow/config.mk flow/repair_limits.tcl flow/global_route.tcl flow/global_route_post.tcl \
                    $(TREE_CONFIG)
DRT_INPUTS       := flow/detail_route.tcl flow/clock_driver_move.tcl flow/clock_procs.tcl
ECO_INPUTS       := flow/eco.tcl flow/eco_apply.tcl $(TREE_ECO_INPUTS) $(TREE_CONFIG)
FINAL_INPUTS     := flow/final_report.tcl

# Floorplan and placement take the settings ahead of the clock tree's, so
# that a change to a later stage's setting does not place again.
LAYOUT_CONFIG = $(shell sed '/^\# Clock tree/,$$d' flow/config.mk)

SYNTH_SETTINGS      = $(SYNTH_DONT_USE) | $(TOOL_VERSIONS) | $(SYNTH_CONFIG)
ECO_SETTINGS        = $(LAYOUT_DONT_USE) | $(TOOL_VERSIONS)
FLOORPLAN_SETTINGS := $(LAYOUT_DONT_USE) | $(TOOL_VERSIONS) | $(LAYOUT_CONFIG)
# The scan order by clock gate is a setting of the tree's variant, read from
# its configuration, and placement stitches the chains
SCAN_SETTING       := $(shell grep -h '^export LEDA_SCAN_BY_GATE' $(FLOW_CONFIG))
PLACE_SETTINGS     := $(FLOORPLAN_SETTINGS) $(SCAN_SETTING)

# Write a stamp: $(1) stamp, $(2) files, $(3) settings
define write_stamp
	$(file >$(1).new,$(strip $(3)))
	@sha256sum $(2) >> $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; \
	else mv $(1).new $(1); echo "Inputs of $(notdir $(basename $(1))) changed"; fi
endef
$(shell mkdir -p $(STAMPS))

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.inputs: FORCE
	$(call write_stamp,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(STAMPS)/sdc.inputs: FORCE
	$(call write_stamp,$@,$(SDC_INPUTS),)

$(STAMPS)/floorplan.inputs: FORCE
	$(call write_stamp,$@,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(STAMPS)/place.inputs: FORCE
	$(call write_stamp,$@,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(STAMPS)/cts.inputs: FORCE
	$(call write_stamp,$@,$(CTS_INPUTS),$(PLACE_SETTINGS))

$(STAMPS)/grt.inputs: FORCE
	$(call write_stamp,$@,$(GRT_INPUTS),$(PLACE_SETTINGS))

$(STAMPS)/drt.inputs: FORCE
	$(call write_stamp,$@,$(DRT_INPUTS),)

$(STAMPS)/eco.inputs: FORCE
	$(call write_stamp,$@,$(ECO_INPUTS),$(ECO_SETTINGS))

$(STAMPS)/final.inputs: FORCE
	$(call write_stamp,$@,$(FINAL_INPUTS),)

# Synthesis
# The netlist does not depend on the SDC, whose clock period the flow settings
# repeat for ABC, so a change of constraints starts from the netlist.
$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.inputs
	rm -f $@
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(STAMPS)/sdc.inputs
	rm -f $@
	cp $(SDC_INPUTS) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-1_synth

# Floorplan, macros, taps, power grid and scan flops
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.inputs
	rm -f $@
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-2_1_floorplan
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/scan_replace.tcl \
	  RUN_LOG_NAME_STEM=2_1_scan_replace run
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Global placement and scan stitching
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.inputs
	rm -f $@
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and detailed placement
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	rm -f $@
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock trees, with repair against the port budgets that follow them
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.inputs
	rm -f $@
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-4_1_cts do-4_cts

# Global routing with repair
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.inputs
	rm -f $@
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-5_1_grt

# Detailed routing and fill
$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/drt.inputs
	rm -f $@
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-5_2_route do-5_3_fillcell

# ECO on the routed database: hold and setup with the routed parasitics
$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco.inputs
	rm -f $@
	rm -f $(RESULTS)/5_4_eco_swaps.txt
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco run
	test -f $(RESULTS)/5_4_eco_swaps.txt
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl \
	  RUN_LOG_NAME_STEM=5_5_eco_apply run
	test -f $@
	$(if $(TREE_ECO),rm -f $(RESULTS)/5_6_eco_hold.odb)
	$(if $(TREE_ECO),$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' RUN_SCRIPT=$(CURDIR)/$(TREE_ECO) \
	  RUN_LOG_NAME_STEM=5_6_eco_hold run || { rm -f $@; exit 1; })
	$(if $(TREE_ECO),test -f $(RESULTS)/5_6_eco_hold.odb || { rm -f $@; exit 1; })
	$(if $(TREE_ECO),mv $(RESULTS)/5_6_eco_hold.odb $@)
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-5_route.sdc

# Final report, netlist and stream
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/final.inputs
	rm -f $@
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	rm -f $@
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-gds

# Files that sign-off reads
SIGNOFF_FILES := build/leda_sic
$(SIGNOFF_FILES)/final.gds: $(RESULTS)/6_final.gds
	mkdir -p $(SIGNOFF_FILES)
	cp $(RESULTS)/1_2_yosys.v $(SIGNOFF_FILES)/synth.v
	cp $(RESULTS)/6_final.v $(SIGNOFF_FILES)/final.v
	cp $(RESULTS)/6_final.odb $(SIGNOFF_FILES)/final.odb
	cp $(REPORTS)/scan_chains.rpt $(SIGNOFF_FILES)/scan_chains.txt
	cp $(RESULTS)/6_final.gds $(SIGNOFF_FILES)/final.gds

# Layout picture for the README, from the final report's own image
runs/routed.png: $(RESULTS)/6_final.odb
	convert $(REPORTS)/final_routing.webp.png -resize 900x -colors 128 $@

.PHONY: synth floorplan global_place place cts grt route final gds
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global_place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(SIGNOFF_FILES)/final.gds

# Checks on a placed database
# CHECK_STAGE picks the database: 3_3_place_gp after global placement, or 3_place.
CHECK_STAGE  ?= 3_place
CHECK_CONFIG ?= flow/config.mk

.PHONY: check
# The two modes run side by side, each printing its output when it ends.
check: $(RESULTS)/$(CHECK_STAGE).odb
	@status=0; pids=""; \
	for mode in func shift; do \
	  $(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/checks.tcl \
	    RUN_LOG_NAME_STEM=checks_$(CHECK_STAGE)_$$mode LEDA_CHECK_MODE=$$mode \
	    LEDA_CHECK_ODB=$(CURDIR)/$(RESULTS)/$(CHECK_STAGE).odb \
	    LEDA_CHECK_REPORT=$(CURDIR)/$(REPORTS)/checks_$(CHECK_STAGE)_$$mode.rpt run \
	    > $(LOGS)/checks_$(CHECK_STAGE)_$$mode.out 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in func shift; do echo "== check $$mode"; cat $(LOGS)/checks_$(CHECK_STAGE)_$$mode.out; done; \
	if [ $$status != 0 ]; then echo "FAIL check: a mode's session failed"; exit 1; fi
	@if grep -H "WARNING STA-.*not found" $(LOGS)/checks_$(CHECK_STAGE)_*.log | grep -v "timing group"; then \
	  echo "FAIL sdc: a constraint names an object that does not exist"; exit 1; fi
	$(PYTHON) scripts/check_floorplan.py --results $(RESULTS) --stage $(CHECK_STAGE) --config $(CHECK_CONFIG)

# Show that the floorplan check fails on settings that break its targets
.PHONY: check_floorplan_fails
check_floorplan_fails: $(RESULTS)/$(CHECK_STAGE).odb
	! $(PYTHON) scripts/check_floorplan.py --results $(RESULTS) --stage $(CHECK_STAGE) --mutate

# Static drop estimate on the placed database, at the bumps' feed points
.PHONY: ir
ir: $(RESULTS)/3_place.odb
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/ir.tcl RUN_LOG_NAME_STEM=ir \
	  LEDA_CHECK_ODB=$(CURDIR)/$(RESULTS)/3_place.odb run

# Reference model and generated cases
.PHONY: model-check
model-check:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/gen_cases.py --check

# Sign-off groups that need only the sources, each in its own folder
SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 8

.PHONY: signoff-function
signoff-function:
	signoff run signoff/leda_sic.toml --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/function -j $(SIGNOFF_JOBS)

# Constraints and taps on the globally placed database
.PHONY: signoff-early
signoff-early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/leda_sic.toml --early $(RESULTS)/3_3_place_gp.odb \
	  --out $(SIGNOFF_OUT)/early -j $(SIGNOFF_JOBS)

# Full sign-off of both levels, then the project's own checks
# Two branches run side by side once the frozen block is streamed, each with
# its own log under $(SIGNOFF_OUT)/logs:
# - frozen: the frozen block (leda_sic) is signed off, checked by the
#   project's own scripts, and its hand-off views are written and checked;
# - eco: the kit-update ECO runs on the frozen block (flow/eco_kit.mk), is
#   signed off under the updated kit (leda_sic_eco), checked the same way,
#   and its hand-off views are written and checked.
# The two share no output folder. Threads: the frozen branch's sign-off takes
# SIGNOFF_SIDE_JOBS and the ECO's OpenROAD steps ECO_SIDE_THREADS, 14 of the
# machine's 15 cores between them. Every part runs, and the target fails at
# the end if any part failed, or if a branch ended without writing its verdict.
SIGNOFF_SIDE_JOBS ?= 6
ECO_SIDE_THREADS  ?= 8
SIGNOFF_LOGS      := $(SIGNOFF_OUT)/logs

.PHONY: signoff release signoff-frozen-branch signoff-eco-branch
signoff: $(SIGNOFF_FILES)/final.gds
	@mkdir -p $(SIGNOFF_LOGS)
	@for branch in frozen eco; do echo " $$branch-branch-did-not-finish" > $(SIGNOFF_LOGS)/$$branch.failed; done
	@echo "make signoff: frozen and ECO branches side by side, logs $(SIGNOFF_LOGS)/frozen.log and eco.log"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-frozen-branch > $(SIGNOFF_LOGS)/frozen.log 2>&1 & \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-eco-branch > $(SIGNOFF_LOGS)/eco.log 2>&1 & \
	wait; \
	for branch in frozen eco; do \
	  echo "== $$branch branch"; \
	  grep -E "^(SIGNOFF |PASS|FAIL)" $(SIGNOFF_LOGS)/$$branch.log || echo "FAIL $$branch: no verdict in its log"; \
	done; \
	failed="$$(cat $(SIGNOFF_LOGS)/frozen.failed $(SIGNOFF_LOGS)/eco.failed | tr -s ' \n' ' ')"; \
	if [ -n "$${failed// /}" ]; then echo "FAIL make signoff:$$failed"; exit 1; fi; \
	echo "PASS make signoff"

# The frozen branch; its failures go to $(SIGNOFF_LOGS)/frozen.failed
signoff-frozen-branch:
	@failed=""; \
	signoff run signoff/leda_sic.toml --record --out $(SIGNOFF_OUT)/leda_sic -j $(SIGNOFF_SIDE_JOBS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory check CHECK_STAGE=3_place || failed="$$failed check"; \
	$(MAKE) --no-print-directory check_floorplan_fails CHECK_STAGE=3_place || failed="$$failed check_floorplan_fails"; \
	$(MAKE) --no-print-directory check-all || failed="$$failed check-all"; \
	$(MAKE) --no-print-directory check-all-fails || failed="$$failed check-all-fails"; \
	$(MAKE) --no-print-directory -j3 views VIEWS_VARIANT=$(FLOW_VARIANT) || failed="$$failed views"; \
	echo "$$failed" > $(SIGNOFF_LOGS)/frozen.failed; \
	if [ -n "$$failed" ]; then echo "FAIL frozen branch:$$failed"; exit 1; fi; \
	echo "PASS frozen branch"

# The ECO branch; its failures go to $(SIGNOFF_LOGS)/eco.failed
signoff-eco-branch:
	@failed=""; \
	$(MAKE) --no-print-directory eco ECO_FROM=$(FLOW_VARIANT) ECO_THREADS=$(ECO_SIDE_THREADS) || failed="$$failed eco"; \
	signoff run signoff/leda_sic_eco.toml -D variant=$(FLOW_VARIANT) --record \
	  --out $(SIGNOFF_OUT)/leda_sic_eco -j $(SIGNOFF_JOBS) || failed="$$failed signoff-eco"; \
	$(MAKE) --no-print-directory eco-checks ECO_FROM=$(FLOW_VARIANT) || failed="$$failed eco-checks"; \
	$(MAKE) --no-print-directory eco-banned-fails ECO_FROM=$(FLOW_VARIANT) || failed="$$failed eco-banned-fails"; \
	$(MAKE) --no-print-directory eco-netlist-fails ECO_FROM=$(FLOW_VARIANT) || failed="$$failed eco-netlist-fails"; \
	$(MAKE) --no-print-directory -j3 views VIEWS_FROM=build/eco/$(FLOW_VARIANT) \
	  VIEWS_KIT=build/kit_update/asap7 || failed="$$failed views-eco"; \
	echo "$$failed" > $(SIGNOFF_LOGS)/eco.failed; \
	if [ -n "$$failed" ]; then echo "FAIL eco branch:$$failed"; exit 1; fi; \
	echo "PASS eco branch"

# The release bars on both levels, after make signoff
# The levels run one after the other: side by side, the two sign-off
# processes (about 13 GB each) and their jobs ran the machine out of memory.
# Both always run, with their logs in $(SIGNOFF_LOGS); the target fails if
# either fails or writes no verdict.
release:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	for level in leda_sic leda_sic_eco; do \
	  log=$(SIGNOFF_LOGS)/release_$$level.log; \
	  options=""; [ $$level = leda_sic ] || options="-D variant=$(FLOW_VARIANT)"; \
	  echo "make release: $$level, log $$log"; \
	  status=0; \
	  signoff run signoff/$$level.toml $$options --release \
	    --out $(SIGNOFF_OUT)/release_$$level -j $(SIGNOFF_JOBS) > $$log 2>&1 || status=$$?; \
	  if ! grep -E "^SIGNOFF " $$log; then echo "FAIL $$level: no verdict in its log"; failed="$$failed $$level"; \
	  elif [ $$status != 0 ]; then failed="$$failed $$level"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL make release:$$failed"; exit 1; fi; \
	echo "PASS make release"

# Continuous integration: model, function, then synthesis through placement.
# The function side also runs the bench at LANES = 3, and the same with a
# fault of that width that the bench must fail.
# The early sign-off reads the global placement; the flow and floorplan checks
# read the legalized placement, since legality and rail connection are judged
# only once the cells sit on rows. The function groups run beside the flow,
# and make -O prints each side's output when it ends. The flow side runs its
# own makes with -j1, because the ORFS calls name several steps that must run
# in order.
.PHONY: ci ci-function ci-flow
ci:
	$(MAKE) --no-print-directory model-check
	$(MAKE) --no-print-directory -j2 -O ci-function ci-flow

ci-function:
	$(MAKE) --no-print-directory -j1 signoff-function
	$(MAKE) --no-print-directory -j1 bench-lanes3
	$(MAKE) --no-print-directory -j1 bench-lanes3-fails

ci-flow:
	$(MAKE) --no-print-directory -j1 place
	$(MAKE) --no-print-directory -j1 signoff-early
	$(MAKE) --no-print-directory -j1 check CHECK_STAGE=3_place
	$(MAKE) --no-print-directory -j1 check_floorplan_fails CHECK_STAGE=3_place

include flow/kit_update.mk
include flow/kit_trial.mk
include flow/eco_kit.mk
include flow/trials.mk
include flow/ff_gate_trace.mk
include scripts/checks.mk
include formal/formal.mk
include flow/views.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/results/asap7/leda_sic/$(FLOW_VARIANT) $(BUILD)/logs/asap7/leda_sic/$(FLOW_VARIANT) \
	  $(BUILD)/reports/asap7/leda_sic/$(FLOW_VARIANT) $(BUILD)/objects/asap7/leda_sic/$(FLOW_VARIANT) $(STAMPS)
