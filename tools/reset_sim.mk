# Simulator runs of the reset test

RESET_SIMULATOR := poppy
RESET_SIM_WALL ?= 300
RESET_SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Run the reset test once per seed, each from its own random two-state start of the block:
# $(call run_reset,SEEDS,PLUSARGS,DIR). The fast two-state form printed the same log as the plain
# form for seed 1, in 9 s instead of 108 s.
define run_reset
	@mkdir -p $(3)
	@failed=0; for seed in $(1); do \
		log=$(3)/seed-$$seed.log; rm -f $$log $$log.exit; start=$$(date +%s); \
		( timeout $(RESET_SIM_WALL) $(RESET_SIMULATOR) sim --top txsched_reset_tb --threads 1 --build-threads 1 \
			--seed $$seed --two-state=random:$$seed --two-state-fast --two-state-module txsched \
			$(RESET_FILES) -v $(RESET_SIM_CELLS) +seed=$$seed $(2) 2>&1; echo $$? > $$log.exit ) \
			| tee $$log | grep --line-buffered -E '^(reset|FAIL)'; \
		status=$$(cat $$log.exit 2>/dev/null || echo none); rm -f $$log.exit; \
		if [ "$$status" = 0 ] && [ "$$(tail -1 $$log)" = "RESET PASS" ]; then \
			echo "reset: seed $$seed passed in $$(( $$(date +%s) - start )) s"; \
		else \
			grep -E '^(ERROR|poppy: error)' $$log | head -5; \
			echo "reset: seed $$seed failed, exit $$status, last line: $$(tail -1 $$log 2>/dev/null)"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "RESET PASS"; else echo "RESET FAIL: $$failed of $(words $(1)) seeds"; exit 1; fi
endef

# Build the test in Verilator with unique random initial values: $(call build_reset_verilator,DIR)
define build_reset_verilator
	@mkdir -p $(1)
	@verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
		--top-module txsched_reset_tb --Mdir $(1) -o txsched_reset_tb $(RESET_FILES) -v $(RESET_SIM_CELLS) \
		> $(1)/build.log 2>&1 || { grep -E '%Error' $(1)/build.log | head -10; exit 1; }
	@echo "reset: built $(1)/txsched_reset_tb"
endef

# Run the Verilator build once per seed: $(call run_reset_verilator,SEEDS,PLUSARGS,DIR)
define run_reset_verilator
	@failed=0; for seed in $(1); do \
		log=$(3)/seed-$$seed.log; rm -f $$log $$log.exit; \
		( timeout $(RESET_SIM_WALL) $(3)/txsched_reset_tb +verilator+rand+reset+2 +verilator+seed+$$seed \
			+seed=$$seed $(2) 2>&1; echo $$? > $$log.exit ) | tee $$log | grep --line-buffered -E '^(reset|FAIL)'; \
		status=$$(cat $$log.exit 2>/dev/null || echo none); rm -f $$log.exit; \
		if [ "$$status" = 0 ] && [ "$$(grep -x 'RESET PASS\|RESET FAIL' $$log | tail -1)" = "RESET PASS" ] \
			&& ! grep -q '%Error' $$log; then \
			echo "reset: seed $$seed passed in Verilator"; \
		else \
			grep -E '%Error' $$log | head -5; \
			echo "reset: seed $$seed failed in Verilator, exit $$status"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "RESET PASS"; else echo "RESET FAIL: $$failed of $(words $(1)) seeds"; exit 1; fi
endef
