# Project checks beside sign-off

FLOW_HOME ?= /opt/orfs/flow

CHECKS_DIR          ?= build/checks
CHECKS_INPUTS       ?= build/leda_sic
CHECKS_SYNTH_V      ?= $(CHECKS_INPUTS)/synth.v
CHECKS_PLACED_ODB   ?= $(CHECKS_INPUTS)/placed.odb
CHECKS_FINAL_ODB    ?= $(CHECKS_INPUTS)/final.odb
CHECKS_FINAL_V      ?= $(CHECKS_INPUTS)/final.v
CHECKS_FUNC_SDC     ?= constraints/leda_sic_func.sdc
CHECKS_SHIFT_SDC    ?= constraints/leda_sic_shift.sdc
CHECKS_PYTHON       ?= $(or $(PYTHON),python3)

# Inputs of each check
# The scan check takes the final netlist, or placed.odb to check the chains
# right after stitching. The chain report, where the flow writes one, is
# compared with the chains traced in the netlist.
CHECKS_XPROP_NETLISTS ?= $(CHECKS_SYNTH_V) $(CHECKS_FINAL_V)
CHECKS_SCAN_DESIGN   ?= $(CHECKS_FINAL_V)
CHECKS_SCAN_REPORT   ?= $(CHECKS_INPUTS)/scan_chains.txt
CHECKS_CLOCK_ODB     ?= $(CHECKS_FINAL_ODB)
CHECKS_SLVT_DESIGN   ?= $(CHECKS_FINAL_ODB)
CHECKS_CORNERS       ?= SS TT FF
# Cells that no instance of the final layout may use: the flow's don't-use
# list, less the clock gates, which the RTL instantiates and the designed
# tree clones
CHECKS_DONT_USE      ?= $(LAYOUT_DONT_USE)
CHECKS_DONT_USE_ALLOW ?= ICG*
# The table of designed SRAM clock offsets in doc/plan.rst
CHECKS_OFFSETS_MARKER ?= sram-clock-offsets:

# Read the flow's SPEF where there is one, else extract from the database
CHECKS_SPEF          ?= $(firstword $(wildcard $(CHECKS_INPUTS)/*.spef))
CHECKS_PARASITICS    ?= $(or $(CHECKS_SPEF),extract)

# The scan enable check reads the routed SPEF, and the cell Liberty of the
# kit that the block was signed off with (the updated kit for the ECO)
CHECKS_SCAN_EN_KIT   ?= $(FLOW_HOME)/platforms/asap7
CHECKS_SCAN_EN_LABEL ?= leda_sic

.PHONY: check-all check-xprop check-scan-shift check-scan-shift-gated check-clock check-slvt check-gate-idle check-clones
.PHONY: check-all-fails check-xprop-fails check-scan-shift-fails check-clock-fails check-clock-offsets-fails
.PHONY: check-slvt-fails check-gate-idle-fails check-clones-fails check-scan-shift-gated-fails check-dont-use-fails
.PHONY: check-scan-en check-scan-en-fails
.PHONY: readout-rate bench-lanes3 bench-lanes3-fails

# Run every check, and fail at the end if any failed
check-all:
	@failed=""; \
	for check in check-xprop check-scan-shift check-scan-shift-gated check-clock check-slvt check-gate-idle check-clones; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-all:$$failed"; exit 1; fi; \
	echo "PASS check-all"

# Four-state reset check on the RTL and the netlists
check-xprop: $(CHECKS_XPROP_NETLISTS)
	$(CHECKS_PYTHON) scripts/xcheck.py --rtl --build $(CHECKS_DIR)/xcheck
	for netlist in $(CHECKS_XPROP_NETLISTS); do \
	  $(CHECKS_PYTHON) scripts/xcheck.py --netlist $$netlist --build $(CHECKS_DIR)/xcheck || exit 1; \
	done

# Clock gates and their clones in the final netlist against the synthesized one
check-clones: $(CHECKS_SYNTH_V) $(CHECKS_FINAL_V)
	$(CHECKS_PYTHON) scripts/check_clones.py --synth $(CHECKS_SYNTH_V) --final $(CHECKS_FINAL_V) \
	  --build $(CHECKS_DIR)/clones

# Scan shift through every chain
check-scan-shift: $(CHECKS_SCAN_DESIGN)
	$(CHECKS_PYTHON) scripts/scan_shift.py $(CHECKS_SCAN_DESIGN) --build $(CHECKS_DIR)/scan_shift \
	  $(if $(wildcard $(CHECKS_SCAN_REPORT)),--chain-report $(CHECKS_SCAN_REPORT))

# Scan shift with every clock gate's enable tied low, so that only scan_en
# opens the gates and their clones
check-scan-shift-gated: $(CHECKS_SCAN_DESIGN)
	$(CHECKS_PYTHON) scripts/scan_shift.py $(CHECKS_SCAN_DESIGN) --build $(CHECKS_DIR)/scan_shift_gated --enables-low

# Clock tree in each mode at each corner
# Each mode and corner runs in a session of its own, as sign-off times them.
check-clock: $(CHECKS_CLOCK_ODB)
	@mkdir -p $(CHECKS_DIR)/clock
	@rm -f $(CHECKS_DIR)/clock/table.txt
	@status=0; \
	for mode in func shift; do \
	  if [ $$mode = func ]; then sdc="$(CHECKS_FUNC_SDC)"; else sdc="$(CHECKS_SHIFT_SDC)"; fi; \
	  for corner in $(CHECKS_CORNERS); do \
	    log=$(CHECKS_DIR)/clock/$$mode.$$corner.log; \
	    echo "clock_report: $$mode at $$corner, log $$log"; \
	    FLOW_HOME=$(FLOW_HOME) CLOCK_ODB=$(CHECKS_CLOCK_ODB) CLOCK_SDC="$$sdc" CLOCK_MODE=$$mode \
	      CLOCK_CORNER=$$corner CLOCK_PARASITICS=$(CHECKS_PARASITICS) CLOCK_BUILD=$(CHECKS_DIR)/clock \
	      CLOCK_TABLE=$(CHECKS_DIR)/clock/table.txt CLOCK_OFFSETS_MARKER="$(CHECKS_OFFSETS_MARKER)" \
	      openroad -no_init -no_splash -exit scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(FAIL|PASS|clk:|cfg_clk:)" $$log || true; \
	    grep -q "^PASS clock_report" $$log || status=1; \
	  done; \
	done; \
	echo "mode   cor clock      regs   pins insertion   skew    slew  limit unclk result"; \
	cat $(CHECKS_DIR)/clock/table.txt 2>/dev/null || true; \
	if [ $$status -ne 0 ]; then echo "FAIL check-clock"; exit 1; fi; \
	echo "PASS check-clock"

# Arrival and transition of scan_en at every SE pin at each corner
# The shift constraints are read without their case analysis on scan_en, so
# that it is timed as a shift input from the tester.
check-scan-en: $(CHECKS_FINAL_ODB)
	@test -n "$(CHECKS_SPEF)" -a -f "$(CHECKS_SPEF)" || { echo "FAIL check-scan-en: no routed SPEF (CHECKS_SPEF)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan_en
	@rm -f $(CHECKS_DIR)/scan_en/table.txt
	@status=0; \
	for corner in $(CHECKS_CORNERS); do \
	  log=$(CHECKS_DIR)/scan_en/$$corner.log; \
	  echo "scan_en_report: $(CHECKS_SCAN_EN_LABEL) at $$corner, log $$log"; \
	  FLOW_HOME=$(FLOW_HOME) SCAN_EN_ODB=$(CHECKS_FINAL_ODB) SCAN_EN_SPEF=$(CHECKS_SPEF) \
	    SCAN_EN_SDC=$(CHECKS_SHIFT_SDC) SCAN_EN_CORNER=$$corner SCAN_EN_KIT=$(CHECKS_SCAN_EN_KIT) \
	    SCAN_EN_LABEL=$(CHECKS_SCAN_EN_LABEL) SCAN_EN_BUILD=$(CHECKS_DIR)/scan_en \
	    SCAN_EN_TABLE=$(CHECKS_DIR)/scan_en/table.txt \
	    openroad -no_init -no_splash -threads 4 -exit scripts/scan_en_report.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(FAIL|PASS|latest|earliest|worst|budget|  [A-Z]+ SE pins)" $$log || true; \
	  grep -q "^PASS scan_en_report" $$log || status=1; \
	done; \
	echo "block        cor  flops  gates   latest earliest    slew    setup    hold   budget     left result"; \
	cat $(CHECKS_DIR)/scan_en/table.txt 2>/dev/null || true; \
	if [ $$status -ne 0 ]; then echo "FAIL check-scan-en"; exit 1; fi; \
	echo "PASS check-scan-en"

# SLVT share of the standard cells
check-slvt: $(CHECKS_SLVT_DESIGN)
	@test -n "$(strip $(CHECKS_DONT_USE))" || { echo "FAIL check-slvt: no don't-use list (CHECKS_DONT_USE)"; exit 1; }
	$(CHECKS_PYTHON) scripts/slvt_share.py $(CHECKS_SLVT_DESIGN) --build $(CHECKS_DIR)/slvt \
	  --dont-use "$(CHECKS_DONT_USE)" --allow "$(CHECKS_DONT_USE_ALLOW)"

# Gated clock edges in the bench's idle windows, with a watcher bound to every clock gate
# Sign-off's bench may not reach inside the design, so this check adds the
# watchers to the bench and builds it on its own.
check-gate-idle:
	$(CHECKS_PYTHON) scripts/gate_idle.py --build $(CHECKS_DIR)/gate_idle

# Cancel-phase rate at every legal K, at LANES = 2 and 3
# A measurement rather than a check, so check-all does not run it
readout-rate:
	$(CHECKS_PYTHON) scripts/readout_rate.py --build build/readout_rate

# The bench's runs at LANES = 3, on a copy of the RTL with that default
# Sign-off's bench may not override a parameter, so it runs leda_sic at
# LANES = 2 only; CI runs this check beside it.
bench-lanes3:
	$(CHECKS_PYTHON) scripts/bench_lanes.py --lanes 3 --build $(CHECKS_DIR)/bench_lanes3

# The same with the reset condition of the count and offset of grid_store's
# two-word buffer (LANES = 3 only) inverted, so that they clear in every cycle
# out of reset, which the bench must fail. The RTL's assertions are off, as in
# sign-off's mutants. The script exits 0 only when a run failed.
bench-lanes3-fails:
	$(CHECKS_PYTHON) scripts/bench_lanes.py --lanes 3 --mutate --build $(CHECKS_DIR)/bench_lanes3_fails

# Show each check failing on a broken input
check-all-fails:
	@failed=""; \
	for check in check-xprop-fails check-scan-shift-fails check-clock-fails check-clock-offsets-fails \
	  check-slvt-fails check-gate-idle-fails check-clones-fails check-scan-shift-gated-fails check-dont-use-fails; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-all-fails:$$failed"; exit 1; fi; \
	echo "PASS check-all-fails"

# Expect a failure with a given message: $(1) name, $(2) command, $(3) pattern
define expect_failure
	@mkdir -p $(CHECKS_DIR)/$(1)
	@if $(2) > $(CHECKS_DIR)/$(1)/run.log 2>&1; then \
	  tail -n 30 $(CHECKS_DIR)/$(1)/run.log; echo "FAIL $(1): the check passed a broken input"; exit 1; fi
	@tail -n 30 $(CHECKS_DIR)/$(1)/run.log
	@grep -Eq "$(3)" $(CHECKS_DIR)/$(1)/run.log || { echo "FAIL $(1): the check failed for another reason"; exit 1; }
	@echo "PASS $(1): the check failed as it should"
endef

# The netlist with rst_n reaching no logic
check-xprop-fails: $(CHECKS_SYNTH_V)
	$(call expect_failure,xcheck_fails,$(CHECKS_PYTHON) scripts/xcheck.py --netlist $(CHECKS_SYNTH_V) \
	  --cut rst_n --build $(CHECKS_DIR)/xcheck_fails,XCHECK FAIL core cycle)

# A flop in chain 3 with its scan enable tied low
check-scan-shift-fails: $(CHECKS_SCAN_DESIGN)
	$(call expect_failure,scan_shift_fails,$(CHECKS_PYTHON) scripts/scan_shift.py $(CHECKS_SCAN_DESIGN) \
	  --break-flop --build $(CHECKS_DIR)/scan_shift_fails,FAIL scan_shift: chain 3 \([0-9]+ flops\))

# A clock-path slew limit of 1 ps on top of the functional constraints
check-clock-fails: $(CHECKS_CLOCK_ODB)
	@mkdir -p $(CHECKS_DIR)/clock_fails
	@printf 'set_units -time ps\nset_max_transition 1 -clock_path [all_clocks]\n' > $(CHECKS_DIR)/clock_fails/tight.sdc
	$(call expect_failure,clock_fails,env FLOW_HOME=$(FLOW_HOME) CLOCK_ODB=$(CHECKS_CLOCK_ODB) \
	  CLOCK_SDC="$(CHECKS_FUNC_SDC) $(CHECKS_DIR)/clock_fails/tight.sdc" CLOCK_MODE=func CLOCK_CORNER=SS \
	  CLOCK_PARASITICS=$(CHECKS_PARASITICS) CLOCK_BUILD=$(CHECKS_DIR)/clock_fails \
	  CLOCK_TABLE=$(CHECKS_DIR)/clock_fails/table.txt CLOCK_OFFSETS_MARKER="$(CHECKS_OFFSETS_MARKER)" \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl,\
	  over the limit of 1)

# The specification's SRAM clock offsets with grid_y0's designed offset set
# to 0 ps, about 140 ps from where the tree clocks it
check-clock-offsets-fails: $(CHECKS_CLOCK_ODB)
	@mkdir -p $(CHECKS_DIR)/clock_offsets_fails
	sed -E 's/^(   offset grid_y0 +)-?[0-9]+$$/\10/' doc/plan.rst > $(CHECKS_DIR)/clock_offsets_fails/plan.rst
	! cmp -s doc/plan.rst $(CHECKS_DIR)/clock_offsets_fails/plan.rst
	$(call expect_failure,clock_offsets_fails,env FLOW_HOME=$(FLOW_HOME) CLOCK_ODB=$(CHECKS_CLOCK_ODB) \
	  CLOCK_SDC="$(CHECKS_FUNC_SDC)" CLOCK_MODE=func CLOCK_CORNER=SS CLOCK_PARASITICS=$(CHECKS_PARASITICS) \
	  CLOCK_BUILD=$(CHECKS_DIR)/clock_offsets_fails CLOCK_TABLE=$(CHECKS_DIR)/clock_offsets_fails/table.txt \
	  CLOCK_OFFSETS=$(CHECKS_DIR)/clock_offsets_fails/plan.rst CLOCK_OFFSETS_MARKER="$(CHECKS_OFFSETS_MARKER)" \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl,SRAM grid_y0 offset .* off its designed)

# Every standard cell of the synthesized netlist moved to SLVT
check-slvt-fails: $(CHECKS_SYNTH_V)
	@mkdir -p $(CHECKS_DIR)/slvt_fails
	sed -E 's/_ASAP7_75t_(L|R) /_ASAP7_75t_SL /' $(CHECKS_SYNTH_V) > $(CHECKS_DIR)/slvt_fails/all_slvt.v
	$(call expect_failure,slvt_fails,$(CHECKS_PYTHON) scripts/slvt_share.py $(CHECKS_DIR)/slvt_fails/all_slvt.v,\
	  above the 35% limit)

# Every clock gate held open in a copy of the RTL
# The script exits 0 only when the idle check failed in every run.
check-gate-idle-fails:
	$(CHECKS_PYTHON) scripts/gate_idle.py --mutate --build $(CHECKS_DIR)/gate_idle_fails

# Three broken copies of the final netlist: two clones' outputs swapped, a
# clone's ENA on another gate's enable, a clone's SE tied low. The script
# exits 0 only when the check failed on every copy.
check-clones-fails: $(CHECKS_SYNTH_V) $(CHECKS_FINAL_V)
	$(CHECKS_PYTHON) scripts/check_clones.py --synth $(CHECKS_SYNTH_V) --final $(CHECKS_FINAL_V) \
	  --build $(CHECKS_DIR)/clones_fails --mutate

# The shift with every enable tied low, and the SE of the gate of one flop in
# chain 3 tied low as well
check-scan-shift-gated-fails: $(CHECKS_SCAN_DESIGN)
	$(call expect_failure,scan_shift_gated_fails,$(CHECKS_PYTHON) scripts/scan_shift.py $(CHECKS_SCAN_DESIGN) \
	  --build $(CHECKS_DIR)/scan_shift_gated_fails --enables-low --break-gate,FAIL scan_shift: chain 3)

# One buffer of the final netlist made an RVT delay cell of the don't-use list
check-dont-use-fails: $(CHECKS_FINAL_V)
	@mkdir -p $(CHECKS_DIR)/dont_use_fails
	sed -E '0,/^ *BUFx2_ASAP7_75t_L /s//  HB4xp67_ASAP7_75t_R /' $(CHECKS_FINAL_V) > $(CHECKS_DIR)/dont_use_fails/final.v
	! cmp -s $(CHECKS_FINAL_V) $(CHECKS_DIR)/dont_use_fails/final.v
	$(call expect_failure,dont_use_fails,$(CHECKS_PYTHON) scripts/slvt_share.py $(CHECKS_DIR)/dont_use_fails/final.v \
	  --dont-use "$(CHECKS_DONT_USE)" --allow "$(CHECKS_DONT_USE_ALLOW)",instances of don't-use cells: 1 HB4xp67_ASAP7_75t_R)

# The scan enable check at SS with a budget of 100 ps, below the arrival,
# and again with the SE pin of one scan flop disconnected
SCAN_EN_FAILS_RUN = env FLOW_HOME=$(FLOW_HOME) SCAN_EN_ODB=$(CHECKS_FINAL_ODB) SCAN_EN_SPEF=$(CHECKS_SPEF) \
  SCAN_EN_SDC=$(CHECKS_SHIFT_SDC) SCAN_EN_CORNER=SS SCAN_EN_KIT=$(CHECKS_SCAN_EN_KIT) \
  SCAN_EN_LABEL=$(CHECKS_SCAN_EN_LABEL) SCAN_EN_BUILD=$(CHECKS_DIR)/scan_en_fails
check-scan-en-fails: $(CHECKS_FINAL_ODB)
	@test -n "$(CHECKS_SPEF)" -a -f "$(CHECKS_SPEF)" || { echo "FAIL check-scan-en-fails: no routed SPEF (CHECKS_SPEF)"; exit 1; }
	$(call expect_failure,scan_en_fails/budget,$(SCAN_EN_FAILS_RUN) SCAN_EN_BUDGET=100 \
	  openroad -no_init -no_splash -threads 4 -exit scripts/scan_en_report.tcl,over the budget of 100.0 ps)
	$(call expect_failure,scan_en_fails/cut,$(SCAN_EN_FAILS_RUN) SCAN_EN_CUT='SDFH*' \
	  openroad -no_init -no_splash -threads 4 -exit scripts/scan_en_report.tcl,\
	  1 of the netlist's [0-9]+ SE pins are not reached from scan_en)

# Power split and gate open fractions
include scripts/power.mk

# Clock network power of a block database
include scripts/clock_power.mk
