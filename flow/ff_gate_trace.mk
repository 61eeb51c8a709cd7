# Clock-gate stage at the fast corner, the flow's timing against sign-off's

# Inputs: the flow's routed block and sign-off's output folder of the same
# block. Paths count from the project root.
FF_TRACE_FROM    ?= $(RESULTS)
FF_TRACE_ODB     ?= $(FF_TRACE_FROM)/6_final.odb
FF_TRACE_SPEF    ?= $(FF_TRACE_FROM)/6_final.spef
FF_TRACE_SIGNOFF ?= $(SIGNOFF_OUT)/leda_sic
FF_TRACE_SDC     ?= constraints/leda_sic_func.sdc
FF_TRACE_GATE    ?= u_turbo_encoder.writer.gate_low01.icg_clone9
FF_TRACE_END     ?= u_turbo_encoder.writer.y0_low[121]$$_DFF_P_/SI
FF_TRACE_DIR     ?= build/ff_gate_trace
FF_TRACE_THREADS ?= 4

# The flow's sides run under the ORFS run target, as the routed hold stage
# does, so that they load the corners' Liberty lists that the flow loads.
# The endpoint's dollar sign is doubled for ORFS's make.
FF_TRACE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(FF_TRACE_DIR))/orfs \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FF_TRACE_THREADS) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  FF_TRACE_SDC=$(abspath $(FF_TRACE_SDC)) \
  FF_TRACE_END='$(subst $$,$$$$,$(FF_TRACE_END))' \
  RUN_SCRIPT=$(CURDIR)/flow/ff_gate_trace.tcl

.PHONY: ff-gate-trace ff-gate-trace-fails

# Trace every clock gate's stage at FF three ways, one session at a time
# Each session's log must end with the script's own last line, so that a
# crash that still exits with 0 fails too.
ff-gate-trace:
	@mkdir -p $(FF_TRACE_DIR)
	@for side in flow proposed; do \
	  echo "ff-gate-trace: $$side side, log $(FF_TRACE_DIR)/$$side.log"; \
	  $(FF_TRACE_ORFS) FF_TRACE_SIDE=$$side FF_TRACE_ODB=$(abspath $(FF_TRACE_ODB)) \
	    FF_TRACE_SPEF=$(abspath $(FF_TRACE_SPEF)) FF_TRACE_OUT=$(abspath $(FF_TRACE_DIR))/$$side.tsv \
	    RUN_LOG_NAME_STEM=ff_gate_trace_$$side run > $(FF_TRACE_DIR)/$$side.log 2>&1 || true; \
	  grep -q "^FF GATE TRACE DONE $$side" $(FF_TRACE_DIR)/$$side.log || \
	    { grep "FF GATE TRACE FAIL" $(FF_TRACE_DIR)/$$side.log || true; tail -n 5 $(FF_TRACE_DIR)/$$side.log; \
	      echo "FAIL ff-gate-trace: the $$side side did not finish"; exit 1; }; \
	done
	@echo "ff-gate-trace: signoff side, log $(FF_TRACE_DIR)/signoff.log"
	@env FF_TRACE_SIDE=signoff FF_TRACE_SDC=$(FF_TRACE_SDC) FF_TRACE_END='$(FF_TRACE_END)' \
	  FF_TRACE_SIGNOFF_STA=$(FF_TRACE_SIGNOFF)/timing/func/FF/sta.tcl \
	  FF_TRACE_OUT=$(FF_TRACE_DIR)/signoff.tsv FF_TRACE_THREADS=$(FF_TRACE_THREADS) \
	  openroad -no_init -no_splash -threads $(FF_TRACE_THREADS) -exit flow/ff_gate_trace.tcl \
	  > $(FF_TRACE_DIR)/signoff.log 2>&1 || true
	@grep -q "^FF GATE TRACE DONE signoff" $(FF_TRACE_DIR)/signoff.log || \
	  { grep "FF GATE TRACE FAIL" $(FF_TRACE_DIR)/signoff.log || true; tail -n 5 $(FF_TRACE_DIR)/signoff.log; \
	    echo "FAIL ff-gate-trace: the signoff side did not finish"; exit 1; }
	$(PYTHON) scripts/ff_gate_compare.py --flow $(FF_TRACE_DIR)/flow.tsv \
	  --proposed $(FF_TRACE_DIR)/proposed.tsv --signoff $(FF_TRACE_DIR)/signoff.tsv \
	  --gate $(FF_TRACE_GATE) --out $(FF_TRACE_DIR)/report.txt

# Broken inputs, each of which must stop the trace or the comparison
FF_TRACE_FAILS = $(FF_TRACE_DIR)/fails

# Expect a failure: $(1) case, $(2) command, $(3) message
define ff_trace_expect_failure
	@echo "ff-gate-trace-fails: $(1)"
	@if $(2) > $(FF_TRACE_FAILS)/$(1).log 2>&1; then \
	  tail -n 5 $(FF_TRACE_FAILS)/$(1).log; echo "FAIL ff-gate-trace-fails: $(1) passed"; exit 1; fi
	@grep -q "$(3)" $(FF_TRACE_FAILS)/$(1).log || \
	  { tail -n 5 $(FF_TRACE_FAILS)/$(1).log; echo "FAIL ff-gate-trace-fails: $(1) failed for another reason"; exit 1; }
	@echo "PASS ff-gate-trace-fails: $(1) failed as it should"
endef

FF_TRACE_SESSION = env FF_TRACE_SDC=$(FF_TRACE_SDC) FF_TRACE_THREADS=1 \
  openroad -no_init -no_splash -threads 1 -exit flow/ff_gate_trace.tcl
FF_TRACE_COMPARE = $(PYTHON) scripts/ff_gate_compare.py

# A small table of each side, written here so that the comparison's cases
# need no trace run
define ff_trace_table
	@printf '# $(1) side\nside\t$(1)\tscene fast\nworst_hold\t1.90\nreference\tclk\treg/CLK\nliberty\t/kit/seq.lib\n' > $(FF_TRACE_FAILS)/$(1).tsv
	@for gate in one two; do printf 'gate\tgate_%s\tICGx8DC_ASAP7_75t_SL\tseq\t/kit/seq.lib\tbuffer\t100\t$(2)\t$(3)\t28.26\t$(4)\t10.25\t4.87\t19\t48.1\t11.9\t2.49 0.204 12.6 11.9\t40 80\t11.52 23.04\t13.19\t13.19\n' $$gate; done >> $(FF_TRACE_FAILS)/$(1).tsv
	@printf 'port\treg/SI\tscan_in[7]\t$(5)\n' >> $(FF_TRACE_FAILS)/$(1).tsv
endef

# Any existing file stands for the database in the session cases, which
# stop before they read it
ff-gate-trace-fails:
	@rm -rf $(FF_TRACE_FAILS)
	@mkdir -p $(FF_TRACE_FAILS)
	@printf 'set ::so::odb "%s"\nset ::so::spef "%s"\n' $(FF_TRACE_SDC) $(FF_TRACE_FAILS)/no_such.spef \
	  > $(FF_TRACE_FAILS)/no_libs_sta.tcl
	@printf 'set ::so::libs [list "%s"]\n' $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib \
	  | cat - $(FF_TRACE_FAILS)/no_libs_sta.tcl > $(FF_TRACE_FAILS)/no_spef_sta.tcl
	$(call ff_trace_expect_failure,unknown_side,env FF_TRACE_SIDE=typical FF_TRACE_OUT=$(FF_TRACE_FAILS)/x.tsv \
	  $(FF_TRACE_SESSION),FF GATE TRACE FAIL: FF_TRACE_SIDE must be)
	$(call ff_trace_expect_failure,no_libs,env FF_TRACE_SIDE=signoff FF_TRACE_OUT=$(FF_TRACE_FAILS)/x.tsv \
	  FF_TRACE_SIGNOFF_STA=$(FF_TRACE_FAILS)/no_libs_sta.tcl $(FF_TRACE_SESSION),names no Liberty list)
	$(call ff_trace_expect_failure,missing_spef,env FF_TRACE_SIDE=signoff FF_TRACE_OUT=$(FF_TRACE_FAILS)/x.tsv \
	  FF_TRACE_SIGNOFF_STA=$(FF_TRACE_FAILS)/no_spef_sta.tcl $(FF_TRACE_SESSION),parasitics .*no_such.spef does not exist)
	$(call ff_trace_table,flow,115,128,0.00,14.2)
	$(call ff_trace_table,proposed,130,143,2.71,2.1)
	$(call ff_trace_table,signoff,130,143,2.71,1.9)
	@echo "ff-gate-trace-fails: the small tables compare cleanly"
	@$(FF_TRACE_COMPARE) --flow $(FF_TRACE_FAILS)/flow.tsv --proposed $(FF_TRACE_FAILS)/proposed.tsv \
	  --signoff $(FF_TRACE_FAILS)/signoff.tsv > $(FF_TRACE_FAILS)/clean.log 2>&1 || \
	  { cat $(FF_TRACE_FAILS)/clean.log; echo "FAIL ff-gate-trace-fails: the unbroken tables fail"; exit 1; }
	@grep -v "gate_two" $(FF_TRACE_FAILS)/signoff.tsv > $(FF_TRACE_FAILS)/signoff_missing.tsv
	$(call ff_trace_expect_failure,missing_gate,$(FF_TRACE_COMPARE) --flow $(FF_TRACE_FAILS)/flow.tsv \
	  --signoff $(FF_TRACE_FAILS)/signoff_missing.tsv,times other gates than the flow side)
	@printf 'gate\tgate_three\tICGx1_ASAP7_75t_L\n' | cat $(FF_TRACE_FAILS)/flow.tsv - > $(FF_TRACE_FAILS)/flow_short.tsv
	$(call ff_trace_expect_failure,short_line,$(FF_TRACE_COMPARE) --flow $(FF_TRACE_FAILS)/flow_short.tsv \
	  --signoff $(FF_TRACE_FAILS)/signoff.tsv,unparsed line)
	@grep -v "^port" $(FF_TRACE_FAILS)/flow.tsv > $(FF_TRACE_FAILS)/flow_no_ports.tsv
	$(call ff_trace_expect_failure,no_ports,$(FF_TRACE_COMPARE) --flow $(FF_TRACE_FAILS)/flow_no_ports.tsv \
	  --signoff $(FF_TRACE_FAILS)/signoff.tsv,no gated input-port end)
	$(call ff_trace_expect_failure,missing_side,$(FF_TRACE_COMPARE) --flow $(FF_TRACE_FAILS)/flow.tsv \
	  --signoff $(FF_TRACE_FAILS)/no_such.tsv,No such file)
	@echo "PASS ff-gate-trace-fails"
