# Equivalence steps

# Prove the synthesized netlist equal to the RTL. The step passes only if the report shows every
# compare point proved; a checker that outlives its budget by ten minutes is stopped and fails.
define run_equivalence
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@cp $(SYNTH_DIR)/txsched.v $(EQUIV_DIR)/in/netlist.v
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		-o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@EQUIV_WALL=$(or $(EQUIV_WALL),3600) EQUIV_THREADS=$(or $(EQUIV_THREADS),4) \
		sh tools/equivalence_job.sh $(EQUIV_DIR) $(TOP) $(SLOW_LIBS) > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: $(SYNTH_DIR)/txsched.v against the RTL in $(EQUIV_DIR)"
	@cd $(EQUIV_DIR) && timeout -k 60 $$(( $(or $(EQUIV_WALL),3600) + 600 )) $(EQUIV_TOOL) --config job.yaml > check.log 2>&1; \
		status=$$?; tail -1 check.log; python3 $(CURDIR)/tools/equivalence_check.py report.json $$status
endef

# Prove the final netlist equal to the RTL in functional mode: scan_en is held at 0, and scan_out,
# which the RTL ties low, is taken off both designs. It takes 8 threads unless EQUIV_THREADS is set,
# because it runs at the end of make signoff, after sign-off's own jobs.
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
	@EQUIV_CONSTANTS="scan_en: 0" EQUIV_WALL=$(or $(EQUIV_WALL),3600) EQUIV_THREADS=$(or $(EQUIV_THREADS),8) \
		sh tools/equivalence_job.sh $(FINAL_EQUIV_DIR) $(TOP) $(SLOW_LIBS) > $(FINAL_EQUIV_DIR)/job.yaml
	@echo "equivalence: $(BUILD)/final.v against the RTL in $(FINAL_EQUIV_DIR)"
	@cd $(FINAL_EQUIV_DIR) && timeout -k 60 $$(( $(or $(EQUIV_WALL),3600) + 600 )) $(EQUIV_TOOL) --config job.yaml > check.log 2>&1; \
		status=$$?; tail -1 check.log; python3 $(CURDIR)/tools/equivalence_check.py report.json $$status
endef
