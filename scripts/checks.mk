# Own checks beside sign-off

include tools/checks_sim.mk
include scripts/reset.mk

CHECKS_DIR := build/checks

# The latest layout of the flow, or the one named on the command line.
CHECK_LAYOUT ?= $(firstword $(wildcard $(BUILD)/final.def $(BUILD)/6_eco.odb $(BUILD)/5_route.odb \
	$(BUILD)/5_1_global_route.odb $(BUILD)/4_cts.odb $(BUILD)/3_place.odb))
SCAN_DEF ?= $(basename $(CHECK_LAYOUT)).def
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_CHAINS := $(SCAN_DIR)/chains.txt
SCAN_NETLIST := $(SCAN_DIR)/txsched.v
SCAN_CELL_MODELS := $(CHECKS_DIR)/cells.v
SCAN_MACRO_MODELS := models/txsched_sram_fault_pkg.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv

XCHECK_PACKAGES := rtl/txsched_pkg.sv rtl/txsched_bist_pkg.sv models/txsched_sram_fault_pkg.sv
XCHECK_FILES := $(XCHECK_PACKAGES) \
	$(filter-out $(XCHECK_PACKAGES),$(sort $(wildcard rtl/*.sv))) \
	$(filter-out $(XCHECK_PACKAGES),$(sort $(wildcard models/*.sv))) \
	tb/txsched_xcheck_tb.sv

LATENCY_DIR := $(CHECKS_DIR)/latency

.PHONY: checks checks-negative check-utilization utilization-negative check-slvt slvt-negative \
	check-scan scan-negative scan-shift scan-shift-negative xcheck xcheck-negative \
	check-latency latency-negative checks-force

checks: check-utilization check-slvt check-scan scan-shift xcheck reset-check check-latency
checks-negative: utilization-negative slvt-negative scan-negative scan-shift-negative xcheck-negative \
	reset-check-negative latency-negative

# utilization of the core
check-utilization: export LAYOUT_FILE = $(CHECK_LAYOUT)
check-utilization: THREADS = 1
check-utilization:
	@mkdir -p $(CHECKS_DIR)
	@echo "check-utilization: $(or $(CHECK_LAYOUT),no layout in $(BUILD))"
	$(call run_layout,scripts/check_utilization.tcl,$(CHECKS_DIR)/utilization.log,^(pass|FAIL|utilization))

utilization-negative:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/bad_layout.py crowded $(CHECKS_DIR)/crowded.def
	@if $(MAKE) --no-print-directory check-utilization CHECK_LAYOUT=$(CHECKS_DIR)/crowded.def; then \
		echo "utilization-negative: an overfull layout passed"; exit 1; fi
	@echo "utilization-negative: rejected as expected"

# share of SLVT cells
check-slvt: export LAYOUT_FILE = $(CHECK_LAYOUT)
check-slvt: THREADS = 1
check-slvt:
	@mkdir -p $(CHECKS_DIR)
	@echo "check-slvt: $(or $(CHECK_LAYOUT),no layout in $(BUILD))"
	$(call run_layout,scripts/check_slvt.tcl,$(CHECKS_DIR)/slvt.log,^(pass|FAIL|slvt))

slvt-negative:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/bad_layout.py slvt $(CHECKS_DIR)/slvt.def
	@if $(MAKE) --no-print-directory check-slvt CHECK_LAYOUT=$(CHECKS_DIR)/slvt.def; then \
		echo "slvt-negative: a layout of two thirds SLVT passed"; exit 1; fi
	@echo "slvt-negative: rejected as expected"

# scan chains traced through the stitched layout
check-scan:
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_CHAINS)
	@echo "check-scan: $(SCAN_DEF)"
	@python3 scripts/check_scan.py $(SCAN_DEF) --lef $(CELL_LEFS) --chains-out $(SCAN_CHAINS)

# The same layout with the first scan input it lists cut off its net must fail.
scan-negative:
	@mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_DEF) || { echo "scan-negative: no layout at $(SCAN_DEF)"; exit 1; }
	@sed '0,/( [^ ]* SI )/s/( [^ ]* SI )//' $(SCAN_DEF) > $(SCAN_DIR)/cut.def
	@if python3 scripts/check_scan.py $(SCAN_DIR)/cut.def --lef $(CELL_LEFS); then \
		echo "scan-negative: a cut chain passed"; exit 1; fi
	@rm -f $(SCAN_DIR)/cut.def
	@echo "scan-negative: rejected as expected"

# The stamp names the layout with its size and time, so the netlist follows a change of either.
$(SCAN_DIR)/layout.stamp: checks-force
	@mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_DEF) || { echo "scan: no layout at $(SCAN_DEF)"; exit 1; }
	@echo "$(abspath $(SCAN_DEF)) $$(stat -L -c '%s %Y' $(SCAN_DEF))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

checks-force: ;

# netlist of the stitched layout and the cell models for the shift simulation
$(SCAN_NETLIST): export LAYOUT_FILE = $(SCAN_DEF)
$(SCAN_NETLIST): export NETLIST_OUT = $(SCAN_NETLIST)
$(SCAN_NETLIST): THREADS = 1
$(SCAN_NETLIST): $(SCAN_DIR)/layout.stamp
	@mkdir -p $(SCAN_DIR)
	$(call run_layout,scripts/write_netlist.tcl,$(SCAN_DIR)/netlist.log,^netlist)

$(SCAN_CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/cell_models.py $@ --lib $(filter-out %fakeregfile_128x64.lib %fakeregfile_64x64.lib,$(SLOW_LIBS)) \
		--lef $(filter-out %fakeregfile_128x64.lef %fakeregfile_64x64.lef,$(CELL_LEFS))

# shift a pattern through every chain
SHIFT_NETLIST ?= $(SCAN_NETLIST)
SHIFT_CHAINS ?= $(SCAN_CHAINS)
SHIFT_LOG ?= $(SCAN_DIR)/shift.log
scan-shift: check-scan $(SCAN_NETLIST) $(SCAN_CELL_MODELS)
	$(call run_scan_shift,$(SHIFT_NETLIST),$(SHIFT_CHAINS),$(SHIFT_LOG))

# The netlist with the first scan input it lists tied low must fail.
scan-shift-negative: check-scan $(SCAN_NETLIST) $(SCAN_CELL_MODELS)
	@sed "0,/\.SI([^)]*)/s/\.SI([^)]*)/.SI(1'b0)/" $(SCAN_NETLIST) > $(SCAN_DIR)/tied.v
	@if cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/tied.v; then echo "scan-shift-negative: no scan input to tie"; exit 1; fi
	@if $(MAKE) --no-print-directory scan-shift SHIFT_NETLIST=$(SCAN_DIR)/tied.v SHIFT_LOG=$(SCAN_DIR)/tied.log; then \
		echo "scan-shift-negative: a tied scan input passed"; exit 1; fi
	@grep -qx 'SCAN SHIFT FAIL' $(SCAN_DIR)/tied.log
	@echo "scan-shift-negative: rejected as expected"

# control outputs after reset, both release orders
XCHECK_DIR ?= $(CHECKS_DIR)/xcheck
xcheck:
	$(call run_xcheck,$(XCHECK_RUN),$(XCHECK_DIR)/core_last.log)
	$(call run_xcheck,$(XCHECK_RUN) +ring_last,$(XCHECK_DIR)/ring_last.log)

# A core reset that is never asserted must fail.
xcheck-negative:
	@if $(MAKE) --no-print-directory xcheck XCHECK_RUN=+core_reset_cycles=0 XCHECK_DIR=$(CHECKS_DIR)/xcheck-negative; then \
		echo "xcheck-negative: an unreset core passed"; exit 1; fi
	@echo "xcheck-negative: rejected as expected"

# credit-to-grant latency from the bench's latency run
check-latency:
	@mkdir -p $(LATENCY_DIR)
	@rm -f $(LATENCY_DIR)/latency-1.log
	-@$(MAKE) --no-print-directory -f tools/sim.mk sim TEST=latency SEED=1 SIM_DIR=$(LATENCY_DIR) SIM_THREADS=1 \
		> $(LATENCY_DIR)/make.log 2>&1
	@sh scripts/check_latency.sh $(LATENCY_DIR)/latency-1.log

# A figure above the limit and a log without one must both fail.
latency-negative:
	@mkdir -p $(LATENCY_DIR)
	@printf 'FIGURE credit_to_grant_cycles 10\nBENCH PASS\n' > $(LATENCY_DIR)/slow.log
	@printf 'BENCH PASS\n' > $(LATENCY_DIR)/empty.log
	@if sh scripts/check_latency.sh $(LATENCY_DIR)/slow.log; then echo "latency-negative: 10 cycles passed"; exit 1; fi
	@if sh scripts/check_latency.sh $(LATENCY_DIR)/empty.log; then echo "latency-negative: a missing figure passed"; exit 1; fi
	@echo "latency-negative: rejected as expected"

# The routed-layout checks must fail on a stage log whose last setup slack is negative and on a
# marker report with one violation. Both inputs are copies of the ECO stage's with one line added.
ROUTE_NEGATIVE_DIR := $(CHECKS_DIR)/route_negative
.PHONY: route-check-negative
route-check-negative:
	@mkdir -p $(ROUTE_NEGATIVE_DIR)
	@cp $(BUILD)/6_eco.log $(ROUTE_NEGATIVE_DIR)/6_eco.log
	@printf '%s\n' 'worst slack max -1.00' 'worst slack min 1.00' >> $(ROUTE_NEGATIVE_DIR)/6_eco.log
	@cp $(BUILD)/6_eco_markers.rpt $(ROUTE_NEGATIVE_DIR)/6_eco_markers.rpt
	@printf '%s\n' 'violation type: Short' '    srcs: net1 net2' >> $(ROUTE_NEGATIVE_DIR)/6_eco_markers.rpt
	@if sh scripts/check_route.sh slack $(ROUTE_NEGATIVE_DIR) 6_eco > $(ROUTE_NEGATIVE_DIR)/slack.log; then \
		echo "route-check-negative: a negative setup slack passed"; exit 1; fi
	@grep -q '^FAIL  6_eco slack: setup -1.00 ps' $(ROUTE_NEGATIVE_DIR)/slack.log \
		|| { echo "route-check-negative: the slack check failed for another reason"; exit 1; }
	@if sh scripts/check_route.sh drc $(ROUTE_NEGATIVE_DIR) 6_eco > $(ROUTE_NEGATIVE_DIR)/drc.log; then \
		echo "route-check-negative: a router violation passed"; exit 1; fi
	@grep -q '^FAIL  6_eco drc: 1 router violations' $(ROUTE_NEGATIVE_DIR)/drc.log \
		|| { echo "route-check-negative: the violation check failed for another reason"; exit 1; }
	@echo "route-check-negative: rejected as expected"
