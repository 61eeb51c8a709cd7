# Tree-stage trials of the release 1.2 tree's attempts (flow/tree_trial.tcl)
# make tree-trial TRIAL=<name> builds flow/trials/<name>.mk's tree on the
# variant's placed database, without repair, into build/trials/<name>.odb,
# and estimates its clock power at TT (flow/clock_power.tcl).

TRIAL        ?= B
TRIAL_DIR    := build/trials
TRIAL_THREADS ?= 4

# The placed database is read as it stands: a trial does not build it, so
# that trials side by side never rewrite the variant's stage stamps
.PHONY: tree-trial
tree-trial:
	@test -f $(RESULTS)/3_place.odb || { echo "FAIL tree-trial: no $(RESULTS)/3_place.odb; make place first"; exit 1; }
	@test -f flow/trials/$(TRIAL).mk || { echo "FAIL tree-trial: no flow/trials/$(TRIAL).mk"; exit 1; }
	@mkdir -p $(TRIAL_DIR)
	rm -f $(TRIAL_DIR)/$(TRIAL).odb
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/trials/$(TRIAL).mk \
	  WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(TRIAL_THREADS) \
	  LEDA_RTL_FILES='$(addprefix $(CURDIR)/,$(LEDA_RTL_FILES))' DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	  LEDA_TRIAL_ODB=$(CURDIR)/$(TRIAL_DIR)/$(TRIAL).odb RUN_SCRIPT=$(CURDIR)/flow/tree_trial.tcl \
	  RUN_LOG_NAME_STEM=tree_trial_$(TRIAL) run > $(TRIAL_DIR)/$(TRIAL).log 2>&1 \
	  || { tail -5 $(TRIAL_DIR)/$(TRIAL).log; echo "FAIL tree-trial $(TRIAL)"; exit 1; }
	@test -f $(TRIAL_DIR)/$(TRIAL).odb || { echo "FAIL tree-trial $(TRIAL): no database written"; exit 1; }
	@grep -E "^leda: (level|spine|registers after|SRAM .* arrival|[0-9]+ clock cells)|^trial: worst" $(TRIAL_DIR)/$(TRIAL).log
	$(MAKE) --no-print-directory clock-power CLOCK_POWER_ODB=$(TRIAL_DIR)/$(TRIAL).odb \
	  CLOCK_POWER_NAME=trial_$(TRIAL) CLOCK_POWER_ACTIVITY=
