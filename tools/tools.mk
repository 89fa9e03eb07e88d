# Tool commands for synthesis, layout and equivalence

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

# layout tool's own commands, sourced at named steps of the flow
export FLOW_HOOKS := $(CURDIR)/tools/hooks

SYNTH_EFFORT ?= high

# synthesize the RTL into $(SYNTH_DIR)
define run_synthesis
	@mkdir -p $(SYNTH_DIR)
	@THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) TOP=$(TOP) RTL_FILES="$(RTL_FILES)" \
	SDC=$(SDC_FUNC) SYNTH_DIR=$(SYNTH_DIR) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	$(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|^cells|^area|worst slack' $(SYNTH_DIR)/synth.log
endef

# run one layout script and show the log lines that match: $(call run_layout,SCRIPT,LOG,PATTERN)
define run_layout
	@$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null; status=$$?; \
		grep -E '$(3)' $(2); \
		if [ $$status -ne 0 ]; then grep -E 'ERROR|Error' $(2) | tail -5; fi; \
		exit $$status
endef

# prove the synthesized netlist equal to the RTL
define run_equivalence
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@cp $(SYNTH_DIR)/txsched.v $(EQUIV_DIR)/in/netlist.v
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		-o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@sh tools/equivalence_job.sh $(EQUIV_DIR) $(TOP) $(SLOW_LIBS) > $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > check.log 2>&1; \
		status=$$?; tail -5 check.log; exit $$status
endef

# Prove the final netlist equal to the RTL in functional mode: scan_en is held at 0, and scan_out,
# which the RTL ties low, is taken off both designs.
define run_final_equivalence
	@rm -rf $(FINAL_EQUIV_DIR) && mkdir -p $(FINAL_EQUIV_DIR)/in
	@perl -0777 -pe 's/,\s*scan_out\s*\)\s*;/);/ or s/\bscan_out\s*,\s*//; s/^\s*output \[23:0\] scan_out;/  wire [23:0] scan_out;/m' \
		$(BUILD)/final.v > $(FINAL_EQUIV_DIR)/in/netlist.v
	@grep -q 'wire \[23:0\] scan_out;' $(FINAL_EQUIV_DIR)/in/netlist.v \
		|| { echo "equivalence: scan_out not found in $(BUILD)/final.v"; exit 1; }
	@cp -r $(SYNTH_DIR)/stages $(FINAL_EQUIV_DIR)/in/stages
	@$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(FINAL_EQUIV_DIR)/in/ref.v --findings $(FINAL_EQUIV_DIR)/in/findings.txt $(RTL_FILES) > $(FINAL_EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -20 $(FINAL_EQUIV_DIR)/ref.log; exit 1; }
	@EQUIV_CONSTANTS="scan_en: 0" sh tools/equivalence_job.sh $(FINAL_EQUIV_DIR) $(TOP) $(SLOW_LIBS) > $(FINAL_EQUIV_DIR)/job.yaml
	@cd $(FINAL_EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > check.log 2>&1; \
		status=$$?; tail -5 check.log; exit $$status
endef
