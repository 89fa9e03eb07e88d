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

# equivalence steps, kept apart so that a change to them leaves synthesis alone
include tools/equivalence.mk
