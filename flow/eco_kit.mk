# Kit-update ECO

# The frozen routed block that the ECO starts from, and the ECO's own folder
ECO_FROM     ?= ijkl
ECO_THREADS  ?= 5
ECO_START    := build/flow/results/asap7/leda_sic/$(ECO_FROM)
ECO_DIR      := build/eco/$(ECO_FROM)
ECO_SIGNOFF  := build/signoff_eco_$(ECO_FROM)
ECO_KIT_ROOT := $(patsubst %/,%,$(dir $(abspath $(dir $(lastword $(MAKEFILE_LIST))))))
ECO_PLATFORM  = $(FLOW_HOME)/platforms/asap7
ECO_UPDATED  := build/kit_update/asap7
ECO_BANNED   := build/kit_update/banned_cells.txt
ECO_OPENROAD  = openroad -no_init -no_splash -threads $(ECO_THREADS) -exit

# Run an OpenROAD script and require its last line: $(1) script, $(2) log, $(3) last line, $(4) settings
define eco_run
	cd $(ECO_KIT_ROOT) && set -o pipefail && env FLOW_HOME=$(FLOW_HOME) $(4) $(ECO_OPENROAD) $(1) 2>&1 | tee $(2)
	@grep -q "^$(3)" $(ECO_KIT_ROOT)/$(2) || { echo "FAIL eco: $(1) did not finish, see $(2)"; exit 1; }
endef

.PHONY: eco eco-before eco-timing eco-banned eco-banned-fails eco-signoff eco-checks

eco: $(ECO_DIR)/6_final.gds $(ECO_DIR)/eco_func.txt $(ECO_DIR)/eco_shift.txt $(ECO_DIR)/synth_eco.v
	$(MAKE) --no-print-directory eco-banned ECO_FROM=$(ECO_FROM)
	@cat $(ECO_DIR)/changes.txt

# The updated kit
$(ECO_BANNED):
	$(MAKE) --no-print-directory kit-update

# Extract the frozen block with the updated rules, and time it with the
# installed Liberty, which still holds the banned cells
$(ECO_DIR)/start_updated.spef: $(ECO_START)/6_final.odb $(ECO_BANNED) flow/eco_kit_extract.tcl
	@mkdir -p $(ECO_DIR)
	rm -f $@
	$(call eco_run,flow/eco_kit_extract.tcl,$(ECO_DIR)/start_updated_func.log,ECO KIT EXTRACT DONE, \
	  ECO_KIT_ODB=$(ECO_START)/6_final.odb \
	  ECO_KIT_RULES=$(ECO_UPDATED)/rcx_patterns.rules \
	  ECO_KIT_LIBERTY=$(ECO_PLATFORM)/lib/NLDM ECO_KIT_SPEF=$@ ECO_KIT_MODE=func \
	  ECO_KIT_REPORT=$(ECO_DIR)/start_updated_func.txt)

# The same block under the installed kit, for the record
eco-before: $(ECO_START)/6_final.odb
	@mkdir -p $(ECO_DIR)
	$(call eco_run,flow/eco_kit_extract.tcl,$(ECO_DIR)/start_installed_func.log,ECO KIT EXTRACT DONE, \
	  ECO_KIT_ODB=$(ECO_START)/6_final.odb \
	  ECO_KIT_RULES=$(ECO_PLATFORM)/rcx_patterns.rules \
	  ECO_KIT_LIBERTY=$(ECO_PLATFORM)/lib/NLDM \
	  ECO_KIT_SPEF=$(ECO_DIR)/start_installed.spef ECO_KIT_MODE=func \
	  ECO_KIT_REPORT=$(ECO_DIR)/start_installed_func.txt)

# Replace, repair and route globally, then route in detail and fill
$(ECO_DIR)/eco_placed.odb: $(ECO_DIR)/start_updated.spef flow/eco_kit_edit.tcl
	rm -f $@
	$(call eco_run,flow/eco_kit_edit.tcl,$(ECO_DIR)/eco_kit_edit.log,ECO KIT EDIT DONE, \
	  ECO_KIT_ODB=$(ECO_START)/6_final.odb ECO_KIT_SPEF=$(ECO_DIR)/start_updated.spef \
	  ECO_KIT_UPDATED=$(ECO_UPDATED) ECO_KIT_BANNED=$(ECO_BANNED) \
	  ECO_KIT_OUT=$(ECO_DIR) ECO_KIT_THREADS=$(ECO_THREADS))

$(ECO_DIR)/5_route.odb: $(ECO_DIR)/eco_placed.odb flow/eco_kit_route.tcl flow/via_keepout.tcl
	rm -f $@
	$(call eco_run,flow/eco_kit_route.tcl,$(ECO_DIR)/eco_kit_route.log,ECO KIT ROUTE DONE, \
	  ECO_KIT_OUT=$(ECO_DIR) ECO_KIT_LOG=$(ECO_DIR)/eco_kit_route.log ECO_KIT_THREADS=$(ECO_THREADS))

# Extract the routed result and give the drivers of slew misses their SLVT flavour
$(ECO_DIR)/route_updated.spef: $(ECO_DIR)/5_route.odb flow/eco_kit_extract.tcl
	rm -f $@
	$(call eco_run,flow/eco_kit_extract.tcl,$(ECO_DIR)/route_func.log,ECO KIT EXTRACT DONE, \
	  ECO_KIT_ODB=$(ECO_DIR)/5_route.odb \
	  ECO_KIT_RULES=$(ECO_UPDATED)/rcx_patterns.rules \
	  ECO_KIT_LIBERTY=$(ECO_UPDATED)/lib/NLDM ECO_KIT_SPEF=$@ \
	  ECO_KIT_MODE=func ECO_KIT_REPORT=$(ECO_DIR)/route_func.txt)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/route_updated.spef flow/eco_kit_swap.tcl
	rm -f $@
	$(call eco_run,flow/eco_kit_swap.tcl,$(ECO_DIR)/eco_kit_swap.log,ECO KIT SWAP DONE, \
	  ECO_KIT_ODB=$(ECO_DIR)/5_route.odb ECO_KIT_SPEF=$(ECO_DIR)/route_updated.spef \
	  ECO_KIT_UPDATED=$(ECO_UPDATED) ECO_KIT_OUT=$(ECO_DIR))
	cp $(ECO_START)/6_final.sdc $(ECO_DIR)/6_final.sdc

# Extract the result with the updated rules and time it with the updated Liberty
$(ECO_DIR)/eco_updated.spef $(ECO_DIR)/eco_func.txt &: $(ECO_DIR)/6_final.odb flow/eco_kit_extract.tcl
	$(call eco_run,flow/eco_kit_extract.tcl,$(ECO_DIR)/eco_func.log,ECO KIT EXTRACT DONE, \
	  ECO_KIT_ODB=$(ECO_DIR)/6_final.odb \
	  ECO_KIT_RULES=$(ECO_UPDATED)/rcx_patterns.rules \
	  ECO_KIT_LIBERTY=$(ECO_UPDATED)/lib/NLDM ECO_KIT_SPEF=$(ECO_DIR)/eco_updated.spef \
	  ECO_KIT_MODE=func ECO_KIT_REPORT=$(ECO_DIR)/eco_func.txt)

$(ECO_DIR)/eco_shift.txt: $(ECO_DIR)/eco_updated.spef
	$(call eco_run,flow/eco_kit_extract.tcl,$(ECO_DIR)/eco_shift.log,ECO KIT EXTRACT DONE, \
	  ECO_KIT_ODB=$(ECO_DIR)/6_final.odb ECO_KIT_LIBERTY=$(ECO_UPDATED)/lib/NLDM \
	  ECO_KIT_SPEF=$(ECO_DIR)/eco_updated.spef ECO_KIT_MODE=shift ECO_KIT_REPORT=$@)

eco-timing: $(ECO_DIR)/eco_func.txt $(ECO_DIR)/eco_shift.txt
	@cat $^

# Stream the result with the flow's own merge, under the settings of the
# block's own clock tree (CLOCK_TREE), which name the same stream settings
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ECO_KIT_ROOT)/$(FLOW_CONFIG) \
  WORK_HOME=$(ECO_KIT_ROOT)/$(ECO_DIR)/orfs FLOW_VARIANT=$(ECO_FROM) \
  RESULTS_DIR=$(ECO_KIT_ROOT)/$(ECO_DIR) OBJECTS_DIR=$(ECO_KIT_ROOT)/$(ECO_DIR)/objects \
  LOG_DIR=$(ECO_KIT_ROOT)/$(ECO_DIR)/logs REPORTS_DIR=$(ECO_KIT_ROOT)/$(ECO_DIR)/reports

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb
	rm -f $@
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports $(ECO_DIR)/objects
	$(ECO_ORFS) do-gds
	test -f $@

# No banned instance in the result
eco-banned: $(ECO_DIR)/6_final.odb
	cd $(ECO_KIT_ROOT) && $(PYTHON) scripts/banned_cells.py --odb $(ECO_DIR)/6_final.odb \
	  --kit $(ECO_PLATFORM) --updated $(ECO_UPDATED) --list $(ECO_BANNED) --report $(ECO_DIR)/banned.txt

# The same check must fail on the frozen block
eco-banned-fails: $(ECO_BANNED)
	@cd $(ECO_KIT_ROOT) && status=0; $(PYTHON) scripts/banned_cells.py --odb $(ECO_START)/6_final.odb \
	  --kit $(ECO_PLATFORM) --updated $(ECO_UPDATED) --list $(ECO_BANNED) \
	  --report $(ECO_DIR)/banned_start.txt || status=$$?; \
	if [ $$status -ne 1 ]; then echo "FAIL eco-banned-fails: exit $$status on the frozen block, not 1"; exit 1; fi; \
	echo "PASS eco-banned-fails: the check fails on the frozen block"

# Sign-off of the result with its own configuration
eco-signoff: eco
	signoff run signoff/leda_sic_eco.toml -D variant=$(ECO_FROM) --out $(ECO_SIGNOFF) -j 4

# The project's own checks on the ECO database: four-state, scan shift
# through every chain, clock report and SLVT share, each read from the ECO's
# netlist and database, with the ECO's own extraction under the updated
# rules. The scan chains keep their order, so the frozen block's chain report
# still names them.
# Both run, and the target fails at the end if either failed.
eco-checks: $(ECO_DIR)/6_final.odb $(ECO_DIR)/eco_updated.spef
	@failed=""; \
	$(MAKE) --no-print-directory check-all CHECKS_DIR=build/checks_eco_$(ECO_FROM) \
	  CHECKS_SYNTH_V=$(ECO_START)/1_2_yosys.v CHECKS_FINAL_ODB=$(ECO_DIR)/6_final.odb \
	  CHECKS_FINAL_V=$(ECO_DIR)/6_final.v CHECKS_SPEF=$(ECO_DIR)/eco_updated.spef \
	  CHECKS_SCAN_REPORT=$(SIGNOFF_FILES)/scan_chains.txt || failed="$$failed check-all"; \
	$(MAKE) --no-print-directory eco-banned ECO_FROM=$(ECO_FROM) || failed="$$failed eco-banned"; \
	if [ -n "$$failed" ]; then echo "FAIL eco-checks:$$failed"; exit 1; fi; \
	echo "PASS eco-checks"

# The synthesized netlist with the ECO's replacements, the gate-level
# reference of the ECO's sign-off (equivalence and gate simulation), which
# must hold only cells of the updated kit
# The edit step lists its replacements in replaced.txt beside eco_placed.odb.
$(ECO_DIR)/synth_eco.v: $(ECO_START)/1_2_yosys.v $(ECO_DIR)/eco_placed.odb scripts/eco_netlist.py
	cd $(ECO_KIT_ROOT) && $(PYTHON) scripts/eco_netlist.py --netlist $(ECO_START)/1_2_yosys.v \
	  --replaced $(ECO_DIR)/replaced.txt --banned $(ECO_BANNED) --out $@

# The same script must fail on a replacement list whose first instance
# names a banned master of another function than the netlist's cell
.PHONY: eco-netlist-fails
eco-netlist-fails: $(ECO_DIR)/eco_placed.odb
	@cd $(ECO_KIT_ROOT) && mkdir -p $(ECO_DIR)/netlist_fails && \
	awk '!done && $$0 !~ /^#/ && NF >= 4 { $$2 = "NAND2x1_ASAP7_75t_L"; done = 1 } { print }' \
	  $(ECO_DIR)/replaced.txt > $(ECO_DIR)/netlist_fails/replaced.txt && \
	status=0; $(PYTHON) scripts/eco_netlist.py --netlist $(ECO_START)/1_2_yosys.v \
	  --replaced $(ECO_DIR)/netlist_fails/replaced.txt --banned $(ECO_BANNED) \
	  --out $(ECO_DIR)/netlist_fails/synth_eco.v > $(ECO_DIR)/netlist_fails/out.txt 2>&1 || status=$$?; \
	cat $(ECO_DIR)/netlist_fails/out.txt; \
	if [ $$status -eq 0 ]; then echo "FAIL eco-netlist-fails: the script passed a list with another function"; exit 1; fi; \
	grep -q "in the netlist, NAND2x1_ASAP7_75t_L in" $(ECO_DIR)/netlist_fails/out.txt || \
	  { echo "FAIL eco-netlist-fails: the script failed (exit $$status) without naming the planted cell"; exit 1; }; \
	echo "PASS eco-netlist-fails: the script fails on a listed master of another function"

# Picture of the ECO block for the README: cells and signal routing, drawn
# by OpenROAD's offscreen viewer as the flow's final report draws its own
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/6_final.odb flow/picture.tcl
	cd $(ECO_KIT_ROOT) && QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(ECO_DIR)/6_final.odb \
	  PICTURE_OUT=$(ECO_DIR)/picture.png openroad -no_init -no_splash -threads 1 -exit flow/picture.tcl \
	  > $(ECO_DIR)/picture.log 2>&1 || true
	@grep -q "^PICTURE DONE" $(ECO_DIR)/picture.log || { tail -n 5 $(ECO_DIR)/picture.log; echo "FAIL eco-picture"; exit 1; }
	convert $(ECO_DIR)/picture.png -resize 900x -colors 128 runs/eco.png
