# Reset test targets

RESET_MAKEFILE := $(lastword $(MAKEFILE_LIST))

include tools/reset_sim.mk

RESET_DIR ?= build/reset
RESET_SEEDS ?= 1 2 3 4
RESET_RUN ?=

RESET_PACKAGES := rtl/txsched_pkg.sv rtl/txsched_bist_pkg.sv models/txsched_sram_fault_pkg.sv
RESET_FILES := $(RESET_PACKAGES) \
	$(filter-out $(RESET_PACKAGES),$(sort $(wildcard rtl/*.sv))) \
	$(filter-out $(RESET_PACKAGES),$(sort $(wildcard models/*.sv))) \
	tb/txsched_tb_pkg.sv tb/txsched_reset_tb.sv

.PHONY: reset-check reset-check-negative reset-verilator

# both resets alone, together and across a register access, once per seed
reset-check:
	$(call run_reset,$(RESET_SEEDS),$(RESET_RUN),$(RESET_DIR))

# A check against a wrong credit_init level and a core reset that is never asserted must both fail.
reset-check-negative:
	@if $(MAKE) --no-print-directory -f $(RESET_MAKEFILE) reset-check RESET_SEEDS=1 \
		RESET_RUN=+held_credit_init=0 RESET_DIR=$(RESET_DIR)/wrong-level; then \
		echo "reset-check-negative: a wrong credit_init level passed"; exit 1; fi
	@grep -q 'credit_init is 1 in core reset' $(RESET_DIR)/wrong-level/seed-1.log \
		|| { echo "reset-check-negative: the wrong level was not the failure"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(RESET_MAKEFILE) reset-check RESET_SEEDS=1 \
		RESET_RUN=+core_reset_cycles=0 RESET_DIR=$(RESET_DIR)/no-core-reset; then \
		echo "reset-check-negative: a core that was never reset passed"; exit 1; fi
	@grep -q 'the core never left reset' $(RESET_DIR)/no-core-reset/seed-1.log \
		|| { echo "reset-check-negative: the missing reset was not the failure"; exit 1; }
	@echo "reset-check-negative: rejected as expected"

# the same test built in Verilator from unique random initial values
$(RESET_DIR)/verilator/txsched_reset_tb: $(RESET_FILES) tools/reset_sim.mk
	$(call build_reset_verilator,$(RESET_DIR)/verilator)

reset-verilator: $(RESET_DIR)/verilator/txsched_reset_tb
	$(call run_reset_verilator,$(RESET_SEEDS),$(RESET_RUN),$(RESET_DIR)/verilator)
