# Simulator runs of the own checks

CHECKS_SIMULATOR := poppy
CHECKS_SIM_WALL ?= 1800
CHECKS_SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# reset check on the RTL, four states from an unknown start: $(call run_xcheck,PLUSARGS,LOG)
define run_xcheck
	@mkdir -p $(dir $(2))
	@timeout $(CHECKS_SIM_WALL) $(CHECKS_SIMULATOR) sim --top txsched_xcheck_tb --threads 1 --build-threads 1 \
		$(XCHECK_FILES) -v $(CHECKS_SIM_CELLS) $(1) > $(2) 2>&1; status=$$?; \
		grep -E '^(xcheck|FAIL|XCHECK)' $(2); \
		[ $$status -eq 0 ] && grep -qx 'XCHECK PASS' $(2) || { grep -E 'ERROR|error' $(2) | head -5; exit 1; }
endef

# scan shift through the stitched netlist with the cell models: $(call run_scan_shift,NETLIST,CHAINS,LOG)
define run_scan_shift
	@mkdir -p $(dir $(3))
	@timeout $(CHECKS_SIM_WALL) $(CHECKS_SIMULATOR) sim --top txsched_scan_tb --threads 1 --build-threads 1 \
		--timescale 1ns/1ps -nospecify $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) $(1) tb/txsched_scan_tb.sv \
		+chains=$(2) > $(3) 2>&1; status=$$?; \
		grep -E '^(scan shift|chain|SCAN)' $(3); \
		[ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(3) || { grep -E 'ERROR|error' $(3) | head -5; exit 1; }
endef
