# Clock network power of a block database

# The tree stage's database with the tree stage's own wire model, unless given;
# a routed database goes with its SPEF (CLOCK_POWER_PARASITICS)
CLOCK_POWER_DIR         ?= build/checks/clock_power
CLOCK_POWER_ODB         ?= $(RESULTS)/4_cts.odb
CLOCK_POWER_PARASITICS  ?= placement_m5
CLOCK_POWER_SDC         ?= constraints/leda_sic_func.sdc
CLOCK_POWER_GATE_OPEN   ?= flow/gate_open.txt
CLOCK_POWER_ACTIVITY    ?= $(SIGNOFF_OUT)/leda_sic/activity/activity.tcl
CLOCK_POWER_NAME        ?= $(FLOW_VARIANT)

.PHONY: clock-power clock-power-fails tree-cells

# Clock network power at TT, whole and by part of the tree
clock-power: $(CLOCK_POWER_ODB)
	@mkdir -p $(CLOCK_POWER_DIR)
	FLOW_HOME=$(FLOW_HOME) POWER_ODB=$(CLOCK_POWER_ODB) POWER_SDC=$(CLOCK_POWER_SDC) \
	  POWER_PARASITICS=$(CLOCK_POWER_PARASITICS) POWER_GATE_OPEN=$(CLOCK_POWER_GATE_OPEN) \
	  POWER_ACTIVITY=$(CLOCK_POWER_ACTIVITY) POWER_REPORT=$(CLOCK_POWER_DIR)/$(CLOCK_POWER_NAME).txt \
	  openroad -no_init -no_splash -exit flow/clock_power.tcl > $(CLOCK_POWER_DIR)/$(CLOCK_POWER_NAME).log 2>&1 \
	  || { grep -E "^(FAIL|Error)" $(CLOCK_POWER_DIR)/$(CLOCK_POWER_NAME).log; echo "FAIL clock-power"; exit 1; }
	@cat $(CLOCK_POWER_DIR)/$(CLOCK_POWER_NAME).txt
	@grep "^PASS clock_power" $(CLOCK_POWER_DIR)/$(CLOCK_POWER_NAME).log

# The open-fraction table less the line of the gate u_datapath.lane[0].antenna0
clock-power-fails: $(CLOCK_POWER_ODB) $(CLOCK_POWER_GATE_OPEN)
	@mkdir -p $(CLOCK_POWER_DIR)/fails
	grep -v '^u_datapath\.lane\[0\]\.antenna0\.' $(CLOCK_POWER_GATE_OPEN) > $(CLOCK_POWER_DIR)/fails/gate_open.txt
	! cmp -s $(CLOCK_POWER_GATE_OPEN) $(CLOCK_POWER_DIR)/fails/gate_open.txt
	$(call expect_failure,clock_power_fails,env FLOW_HOME=$(FLOW_HOME) POWER_ODB=$(CLOCK_POWER_ODB) \
	  POWER_SDC=$(CLOCK_POWER_SDC) POWER_PARASITICS=$(CLOCK_POWER_PARASITICS) \
	  POWER_GATE_OPEN=$(CLOCK_POWER_DIR)/fails/gate_open.txt POWER_ACTIVITY= \
	  POWER_REPORT=$(CLOCK_POWER_DIR)/fails/report.txt \
	  openroad -no_init -no_splash -exit flow/clock_power.tcl,FAIL clock_power: no open fraction for clock gate u_datapath\.lane\[0\]\.antenna0\.)

# Table of the candidate tree cells from the kit's Liberty (runs/tree-cells.rst)
tree-cells:
	FLOW_HOME=$(FLOW_HOME) $(CHECKS_PYTHON) scripts/tree_cells.py
