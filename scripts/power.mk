# Power split and clock gate open fractions

# Sign-off's output and the final netlist of the block to split
POWER_SIGNOFF ?= $(or $(SIGNOFF_OUT),build/signoff)/leda_sic
POWER_NETLIST ?= $(CHECKS_FINAL_V)
POWER_CONFIG  ?= signoff/leda_sic.toml
POWER_TREE    ?= $(if $(filter builder,$(CLOCK_TREE)),builder,designed)
POWER_ROWS    := $(POWER_SIGNOFF)/power/instances.tsv
POWER_SPLIT    = $(CHECKS_PYTHON) scripts/power_split.py --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) \
  --config $(POWER_CONFIG) --tree $(POWER_TREE)

GATE_OPEN_TABLE    ?= flow/gate_open.txt
GATE_OPEN_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl

.PHONY: power-split power-split-fails gate-open check-gate-open check-gate-open-fails
.PHONY: gate-open-activity gate-open-activity-fails

# Split sign-off's power by part
power-split: $(POWER_ROWS) $(POWER_NETLIST)
	$(POWER_SPLIT) --build $(CHECKS_DIR)/power_split

# The power rows without the standard cell of most power
power-split-fails: $(POWER_ROWS) $(POWER_NETLIST)
	@mkdir -p $(CHECKS_DIR)/power_split_fails
	largest=$$(awk -F'\t' 'NR > 1 && $$2 !~ /^fakeram/ && $$6 + 0 > most { most = $$6 + 0; name = $$1 } END { print name }' \
	  $(POWER_ROWS)); test -n "$$largest" && echo "dropping the row of $$largest"; \
	awk -F'\t' -v name="$$largest" '$$1 != name' $(POWER_ROWS) > $(CHECKS_DIR)/power_split_fails/instances.tsv
	test $$(wc -l < $(CHECKS_DIR)/power_split_fails/instances.tsv) -eq $$(( $$(wc -l < $(POWER_ROWS)) - 1 ))
	$(call expect_failure,power_split_fails,$(POWER_SPLIT) --build $(CHECKS_DIR)/power_split_fails \
	  --instances $(CHECKS_DIR)/power_split_fails/instances.tsv,does not add up to sign-off's power_mw)

# Write the table of gate open fractions from the RTL bench's workload run
gate-open:
	$(CHECKS_PYTHON) scripts/gate_open.py --write $(GATE_OPEN_TABLE) --build $(CHECKS_DIR)/gate_open

# Write the table again and fail if it differs from the committed one
check-gate-open:
	$(CHECKS_PYTHON) scripts/gate_open.py --check $(GATE_OPEN_TABLE) --build $(CHECKS_DIR)/gate_open

# The committed table with the first gate's open fraction changed
check-gate-open-fails:
	@mkdir -p $(CHECKS_DIR)/gate_open_fails
	sed -E '0,/^(u_[^ ]+ +)[01]\.[0-9]{6}/s//\10.999999/' $(GATE_OPEN_TABLE) > $(CHECKS_DIR)/gate_open_fails/gate_open.txt
	! cmp -s $(GATE_OPEN_TABLE) $(CHECKS_DIR)/gate_open_fails/gate_open.txt
	$(call expect_failure,gate_open_fails,$(CHECKS_PYTHON) scripts/gate_open.py \
	  --check $(CHECKS_DIR)/gate_open_fails/gate_open.txt --build $(CHECKS_DIR)/gate_open_fails,the regenerated table differs)

# The table against sign-off's activity of the same workload
gate-open-activity: $(GATE_OPEN_ACTIVITY)
	$(CHECKS_PYTHON) scripts/gate_open.py --table $(GATE_OPEN_TABLE) --activity $(GATE_OPEN_ACTIVITY)

# The activity with the first gated clock's toggle rate doubled
gate-open-activity-fails: $(GATE_OPEN_ACTIVITY)
	@mkdir -p $(CHECKS_DIR)/gate_open_activity_fails
	awk '!done && /\.GCLK\)" \{/ { split($$0, part, "[{} ]+"); sub(/\{[^ ]+ /, "{" 2 * part[3] " "); done = 1 } 1' \
	  $(GATE_OPEN_ACTIVITY) > $(CHECKS_DIR)/gate_open_activity_fails/activity.tcl
	! cmp -s $(GATE_OPEN_ACTIVITY) $(CHECKS_DIR)/gate_open_activity_fails/activity.tcl
	$(call expect_failure,gate_open_activity_fails,$(CHECKS_PYTHON) scripts/gate_open.py --table $(GATE_OPEN_TABLE) \
	  --activity $(CHECKS_DIR)/gate_open_activity_fails/activity.tcl,differs from the table by|and its clones differ)
