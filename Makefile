# txsched build

TOP := txsched
THREADS ?= 8
BUILD ?= build/flow

include tools/tools.mk

# kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Slow-corner cells in three thresholds. The register files have one typical view, listed last.
corner_libs = $(foreach flavour,LVT RVT SLVT, \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz) \
	$(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
export SLOW_LIBS := $(call corner_libs,SS)
export FAST_LIBS := $(call corner_libs,FF)

# design
PACKAGES := $(wildcard rtl/*_pkg.sv)
RTL_FILES := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# outputs
SYNTH_DIR := $(BUILD)/synth
EQUIV_DIR := $(shell readlink -f build)/$(patsubst build/%,%,$(BUILD))/equiv
export NETLIST := $(SYNTH_DIR)/txsched.v
export SDC_FILE := $(SDC_FUNC)
export FLOW_DIR := $(BUILD)
SIGNOFF_CONFIG ?= signoff/txsched.toml

.PHONY: all synth floorplan place cts route final early equivalence check-floorplan timing picture east-pins clean FORCE
all: place

synth: $(NETLIST)
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb

# Each stage depends on a digest of its inputs, which is rewritten only when their content
# changes, so a stage reruns only if the one before it gave a different result.
synth_INPUTS = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
floorplan_INPUTS = $(NETLIST) $(SDC_FILES) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl $(wildcard tools/hooks/*.tcl)
place_INPUTS = $(BUILD)/2_floorplan.odb $(SDC_FILES) flow/setup.tcl flow/place.tcl $(wildcard tools/hooks/*.tcl)

$(BUILD)/floorplan.digest: $(NETLIST)
$(BUILD)/place.digest: $(BUILD)/2_floorplan.odb
$(BUILD)/%.digest: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_INPUTS) > $@.new
	@echo "threads $(THREADS) effort $(SYNTH_EFFORT) parameters $(SYNTH_PARAMETERS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
$(NETLIST): $(BUILD)/synth.digest
	@echo "synth: $(words $(RTL_FILES)) files"
	$(run_synthesis)

# floorplan, scan flops, pins and power grid
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.digest
	@echo "floorplan: from $(NETLIST)"
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/2_floorplan.log,^(scan|floorplan):|TAP-000)

# placement
$(BUILD)/3_place.odb: $(BUILD)/place.digest
	@echo "place: from $(BUILD)/2_floorplan.odb"
	$(call run_layout,flow/place.tcl,$(BUILD)/3_place.log,Design area|worst slack|tns max|GRT-9010)

cts route final:
	@echo "$@: not part of the flow yet"; exit 1

# worst placed paths by pipeline stage and interface
timing: $(BUILD)/3_place.odb
	$(call run_layout,scripts/timing_by_stage.tcl,$(BUILD)/timing_by_stage.log,^timing:)
	@cat $(BUILD)/timing_by_stage.txt
	@awk 'NR > 1 { wns = substr($$0, 37, 9) + 0; if (wns < -42) bad = 1 } END { exit bad }' $(BUILD)/timing_by_stage.txt \
		|| { echo "timing: placed WNS is worse than -42 ps (5% of the period)"; exit 1; }

# floorplan and scan targets on the placed design
check-floorplan: export CHECK_DB = $(BUILD)/3_place.odb
check-floorplan: $(BUILD)/3_place.odb
	@echo "check-floorplan: $(CHECK_DB)"
	$(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log,^(pass|FAIL|note|check))

# sign-off's early checks on the placed layout
early: $(BUILD)/3_place.odb
	@echo "early: $(BUILD)/3_place.def"
	@signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def

# synthesized netlist against the RTL
equivalence: $(NETLIST)
	$(run_equivalence)

# layout picture
picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/3_place.odb scripts/picture.tcl
	@LAYOUT_DEF=$(BUILD)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/picture.log 2>&1 \
		|| { tail -5 $(BUILD)/picture.log; exit 1; }

# committed copy of the east pin order
east-pins: $(BUILD)/2_floorplan.odb
	@cp $(BUILD)/east_pins.txt flow/east_pins.txt
	@echo "east-pins: flow/east_pins.txt updated"

clean:
	rm -rf $(BUILD)

# pacing accuracy of the fixed-point arithmetic
PACING_FILES := model/txsched_token_pkg.sv model/txsched_model_pkg.sv model/pacing_accuracy.sv
PACING_DIR := build/model

$(PACING_DIR)/verilator/pacing_accuracy: $(PACING_FILES)
	@mkdir -p $(PACING_DIR)
	verilator --binary --timing -j 2 --top-module pacing_accuracy --Mdir $(PACING_DIR)/verilator \
		-o pacing_accuracy $(PACING_FILES) > $(PACING_DIR)/build.log 2>&1 || { tail -20 $(PACING_DIR)/build.log; exit 1; }

.PHONY: pacing pacing-negative bench ci
pacing: $(PACING_DIR)/verilator/pacing_accuracy
	$< | tee $(PACING_DIR)/pacing.log
	@grep -qx 'PACING PASS' $(PACING_DIR)/pacing.log

# the check must reject rates truncated to 12 fraction bits
pacing-negative: $(PACING_DIR)/verilator/pacing_accuracy
	@if $< +fraction_bits=12 > $(PACING_DIR)/pacing-negative.log 2>&1; then \
		echo "pacing-negative: a wrong conversion passed"; exit 1; fi
	@grep -qx 'PACING FAIL' $(PACING_DIR)/pacing-negative.log
	@echo "pacing-negative: rejected as expected"

# sign-off's function checks on the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

# what CI runs on every landing; own checks that fail must be listed in signoff/pending
ci:
	$(MAKE) bench
	sh scripts/open_item.sh pacing $(MAKE) pacing
	sh scripts/open_item.sh late_doorbell $(MAKE) -f tools/sim.mk late-doorbell SIM_DIR=build/tb
	$(MAKE) pacing-negative
	$(MAKE) place
	sh scripts/open_item.sh utilization $(MAKE) check-utilization
	$(MAKE) utilization-negative
	sh scripts/open_item.sh slvt $(MAKE) check-slvt
	$(MAKE) slvt-negative
	sh scripts/open_item.sh scan_chains $(MAKE) check-scan
	sh scripts/open_item.sh scan_shift $(MAKE) scan-shift
	sh scripts/open_item.sh reset_x $(MAKE) xcheck
	$(MAKE) xcheck-negative
	sh scripts/open_item.sh credit_latency $(MAKE) check-latency
	$(MAKE) latency-negative
	sh scripts/open_item.sh floorplan $(MAKE) check-floorplan
	sh scripts/open_item.sh placed_slack $(MAKE) timing
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def --out build/signoff/early -j $(THREADS)
	sh scripts/open_item.sh equivalence $(MAKE) equivalence EQUIV_WALL=900

# own checks beside sign-off
include scripts/checks.mk
