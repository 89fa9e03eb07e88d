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
SDC_FLOW := constraints/flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# outputs
SYNTH_DIR := $(BUILD)/synth
EQUIV_DIR := $(shell readlink -f build)/$(patsubst build/%,%,$(BUILD))/equiv
export NETLIST := $(SYNTH_DIR)/txsched.v
export SDC_FILE := $(SDC_FLOW)
export FLOW_DIR := $(BUILD)
SIGNOFF_CONFIG ?= signoff/txsched.toml
SIGNOFF_JOBS ?= 4

.PHONY: all synth floorplan place cts global-route route eco final gds signoff early equivalence equivalence-final macro-clocks macro-clocks-tt layout-script \
	check-floorplan check-layout check-gate-depth gate-depth-negative scan-chains timing crosstalk-reading picture east-pins clean FORCE
all: place

synth: $(NETLIST)
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
global-route: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/6_eco.odb
final: $(BUILD)/final.def $(BUILD)/final.png
gds: $(BUILD)/final.gds

# hooks that a layout stage sources: the constraints hook and its own
hooks = $(wildcard tools/hooks/constraints.tcl tools/hooks/$(1).tcl)

# Each stage depends on a digest of its inputs, which is rewritten only when their content
# changes, so a stage reruns only if the one before it gave a different result.
synth_INPUTS = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
floorplan_INPUTS = $(NETLIST) $(SDC_FILES) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/macro_gates.tcl \
	$(call hooks,floorplan)
place_INPUTS = $(BUILD)/2_floorplan.odb $(SDC_FILES) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl scripts/scan_chains.tcl \
	$(call hooks,global_placement)
cts_INPUTS = $(BUILD)/3_place.odb $(SDC_FILES) flow/setup.tcl flow/cts.tcl flow/macro_gates.tcl flow/macro_clocks.tcl flow/macro_clocks_1v0.txt \
	$(call hooks,cts)
global_route_INPUTS = $(BUILD)/4_cts.odb $(SDC_FILES) flow/setup.tcl flow/global_route.tcl $(call hooks,global_route)
route_INPUTS = $(BUILD)/5_1_global_route.odb $(SDC_FILES) flow/setup.tcl flow/route.tcl $(call hooks,route)
eco_INPUTS = $(BUILD)/5_route.odb $(SDC_FILES) flow/setup.tcl flow/eco.tcl flow/macro_gates.tcl \
	flow/macro_clocks_1v0_final.txt $(call hooks,eco)
final_INPUTS = $(BUILD)/6_eco.odb flow/setup.tcl flow/final.tcl scripts/scan_chains.tcl $(call hooks,final)

$(BUILD)/floorplan.digest: $(NETLIST)
$(BUILD)/place.digest: $(BUILD)/2_floorplan.odb
$(BUILD)/cts.digest: $(BUILD)/3_place.odb
$(BUILD)/global_route.digest: $(BUILD)/4_cts.odb
$(BUILD)/route.digest: $(BUILD)/5_1_global_route.odb
$(BUILD)/eco.digest: $(BUILD)/5_route.odb
$(BUILD)/final.digest: $(BUILD)/6_eco.odb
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
	$(call run_layout,flow/place.tcl,$(BUILD)/3_place.log,^scan:|Design area|worst slack|tns max|GRT-9010)

# clock trees, then setup and hold repair at both corners
$(BUILD)/4_cts.odb: $(BUILD)/cts.digest
	@echo "cts: from $(BUILD)/3_place.odb"
	$(call run_layout,flow/cts.tcl,$(BUILD)/4_cts.log,^cts:|^macro clocks:|Design area|worst slack|tns max|skew)

# global route, with repair on its wires; it stops on overflow
$(BUILD)/5_1_global_route.odb: $(BUILD)/global_route.digest
	@echo "global route: from $(BUILD)/4_cts.odb"
	$(call run_layout,flow/global_route.tcl,$(BUILD)/5_1_global_route.log,^global_route:|GRT-9010|Design area|worst slack|tns max|skew)

# detailed route and fill
$(BUILD)/5_route.odb: $(BUILD)/route.digest
	@echo "route: from $(BUILD)/5_1_global_route.odb"
	$(call run_layout,flow/route.tcl,$(BUILD)/5_route.log,^route:|Design area|worst slack|tns max|skew)

# repair on extracted wires, then route the changed nets again
$(BUILD)/6_eco.odb: $(BUILD)/eco.digest
	@echo "eco: from $(BUILD)/5_route.odb"
	$(call run_layout,flow/eco.tcl,$(BUILD)/6_eco.log,^eco:|Design area|worst slack|tns max|skew)

# final DEF, netlist and scan chain list
$(BUILD)/final.def: $(BUILD)/final.digest
	@echo "final: from $(BUILD)/6_eco.odb"
	$(call run_layout,flow/final.tcl,$(BUILD)/final.log,^final:|Design area|worst slack|tns max)

# GDS of the final DEF with the cells' layouts. The register files ship none and stay empty cells.
GDS_FILES := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_ALLOW_EMPTY := fakeregfile_.*
$(BUILD)/final.gds: $(BUILD)/final.def scripts/gds_merge.py
	@echo "gds: from $(BUILD)/final.def"
	@klayout -zz -r scripts/gds_merge.py -rd def_file=$(BUILD)/final.def \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TECH_LEF) $(CELL_LEFS)" \
		-rd gds_files="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$@ \
		> $(BUILD)/gds.log 2>&1 || { rm -f $@; tail -5 $(BUILD)/gds.log; exit 1; }
	@grep '^gds:' $(BUILD)/gds.log

# Clock arrival and slew at the register-file clock pins of a layout, at SS and FF, against a
# reference table: make macro-clocks MACRO_DB=... MACRO_OUT=... [MACRO_PARASITICS=extracted]
MACRO_DB ?= $(BUILD)/4_cts.odb
MACRO_OUT ?= $(BUILD)/macro_clocks_cts.txt
MACRO_PARASITICS ?= placement
MACRO_REFERENCE ?= flow/macro_clocks_1v0.txt
macro-clocks: export MACRO_CLOCKS_DB = $(MACRO_DB)
macro-clocks: export MACRO_CLOCKS_OUT = $(MACRO_OUT)
macro-clocks: export MACRO_CLOCKS_PARASITICS = $(MACRO_PARASITICS)
macro-clocks: export MACRO_CLOCKS_REFERENCE = $(MACRO_REFERENCE)
macro-clocks:
	$(call run_layout,scripts/macro_clocks.tcl,$(MACRO_OUT:.txt=.log),^macro clocks:|worst slack)

# the same at TT alone: make macro-clocks-tt MACRO_DB=... MACRO_OUT=...
macro-clocks-tt: export MACRO_CLOCKS_DB = $(MACRO_DB)
macro-clocks-tt: export MACRO_CLOCKS_OUT = $(MACRO_OUT)
macro-clocks-tt: export MACRO_CLOCKS_PARASITICS = $(MACRO_PARASITICS)
macro-clocks-tt: export MACRO_CLOCKS_REFERENCE =
macro-clocks-tt: export MACRO_CLOCKS_TYPICAL = 1
macro-clocks-tt: export SLOW_LIBS = $(call corner_libs,TT)
macro-clocks-tt:
	$(call run_layout,scripts/macro_clocks.tcl,$(MACRO_OUT:.txt=.log),^macro clocks:|worst slack)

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

# The floorplan check fails on a layout with one register-file clock gate moved off its pin side.
gates-negative: export CHECK_DB = $(BUILD)/3_place.odb
gates-negative: export BAD_DB = $(BUILD)/misplaced_gate.odb
gates-negative: $(BUILD)/3_place.odb
	$(call run_layout,scripts/misplace_gate.tcl,$(BUILD)/misplace_gate.log,^misplace:)
	@if CHECK_DB=$(BUILD)/misplaced_gate.odb $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit \
		-log $(BUILD)/gates_negative.log scripts/check_floorplan.tcl > /dev/null; then \
		echo "gates-negative: the check passed a misplaced gate"; exit 1; fi
	@grep '^FAIL  register-file clock gates' $(BUILD)/gates_negative.log \
		|| { echo "gates-negative: the check failed, but not on the gate"; exit 1; }
	@echo "gates-negative: rejected as expected"

# floorplan and scan chain checks on the final layout
check-layout: export CHECK_DB = $(BUILD)/final.odb
check-layout: $(BUILD)/final.def
	@echo "check-layout: $(CHECK_DB)"
	$(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/check_layout.log,^(pass|FAIL|note|check))

# register-file clock gates on the tree of the final layout, and the check's failing case on a
# gate hung behind a clock gate of the logic
check-gate-depth: export CHECK_DB = $(BUILD)/final.odb
check-gate-depth: $(BUILD)/final.def
	@echo "check-gate-depth: $(CHECK_DB)"
	$(call run_layout,scripts/check_gate_depth.tcl,$(BUILD)/check_gate_depth.log,^(pass|FAIL))
gate-depth-negative: export CHECK_DB = $(BUILD)/final.odb
gate-depth-negative: export BAD_DB = $(BUILD)/ungated_gate.odb
gate-depth-negative: $(BUILD)/final.def
	$(call run_layout,scripts/ungate_gate.tcl,$(BUILD)/ungate_gate.log,^ungate:)
	@if CHECK_DB=$(BUILD)/ungated_gate.odb $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit \
		-log $(BUILD)/gate_depth_negative.log scripts/check_gate_depth.tcl > /dev/null; then \
		echo "gate-depth-negative: the check passed a gate behind a clock gate"; exit 1; fi
	@grep '^FAIL  gate: .*which another cell than a buffer drives' $(BUILD)/gate_depth_negative.log \
		|| { echo "gate-depth-negative: the check failed, but not on the gate"; exit 1; }
	@echo "gate-depth-negative: rejected as expected"

# committed copy of the scan chain list, which the shift bench reads
scan-chains: $(BUILD)/final.def
	@cp $(BUILD)/scan_chains.txt flow/scan_chains.txt
	@echo "scan-chains: flow/scan_chains.txt updated"

# sign-off's early checks on the placed layout
early: $(BUILD)/3_place.odb
	@echo "early: $(BUILD)/3_place.def"
	@signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def

# synthesized netlist against the RTL
equivalence: $(NETLIST)
	$(run_equivalence)

# final netlist, scan stitched, against the RTL
FINAL_EQUIV_DIR := $(shell readlink -f build)/$(patsubst build/%,%,$(BUILD))/equiv_final
equivalence-final: $(BUILD)/final.def
	$(run_final_equivalence)

# Sign-off on this build: the configuration's files are taken from $(BUILD), through a copy of it
# there when that is not the folder it names. SIGNOFF_ONLY limits the run to some checks.
SIGNOFF_OUT ?= build/signoff/$(notdir $(BUILD))
signoff_config = $(if $(filter build/flow,$(BUILD)),$(SIGNOFF_CONFIG),$(BUILD)/signoff.toml)
$(BUILD)/signoff.toml: $(SIGNOFF_CONFIG)
	@sed 's|"build/flow/|"$(BUILD)/|' $< > $@
# A whole run is recorded into runs/signoff.csv. Each own check runs even when an earlier step
# failed, and the target fails at the end if any of them did.
SIGNOFF_STEPS := check-layout check-gate-depth check-utilization check-slvt check-scan scan-shift xcheck reset-check \
	check-latency equivalence-final handoff
signoff: $(BUILD)/final.gds $(signoff_config)
	@status=0; signoff run $(signoff_config) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) \
		$(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY),--record) || status=1; \
	failed=""; for step in $(if $(SIGNOFF_ONLY),,$(SIGNOFF_STEPS)); do \
		echo "signoff: own step $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	[ $$status -eq 0 ] || failed="sign-off run$$failed"; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: sign-off run and every own step passed"

# routed slack under the layout tool's default reading, with its crosstalk factors; not a crosstalk analysis
crosstalk-reading: $(BUILD)/final.def $(call hooks,crosstalk_reading)
	$(call run_layout,scripts/crosstalk_reading.tcl,$(BUILD)/crosstalk_reading.log,^crosstalk_reading:|worst slack|tns)

# layout pictures, placed and final
picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/3_place.odb scripts/picture.tcl
	@LAYOUT_DEF=$(BUILD)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/picture.log 2>&1 \
		|| { tail -5 $(BUILD)/picture.log; exit 1; }
$(BUILD)/final.png: $(BUILD)/final.def scripts/picture.tcl
	@LAYOUT_DEF=$(BUILD)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/final_picture.log 2>&1 \
		|| { tail -5 $(BUILD)/final_picture.log; exit 1; }

# committed copy of the east pin order
east-pins: $(BUILD)/2_floorplan.odb
	@{ echo "# east pins from north to south, with the centre of each pin in um from the die's south edge"; \
		echo "# generated by 'make east-pins' from the floorplan stage's east_pins.txt"; \
		cat $(BUILD)/east_pins.txt; } > flow/east_pins.txt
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

.PHONY: pacing pacing-negative bench mutants ci gates-negative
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

# sign-off's coverage and mutant checks on the bench; every bench run must pass first
mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants -j $(THREADS)

# what CI runs on every landing; own checks that fail must be listed in signoff/pending
ci:
	$(MAKE) bench
	$(MAKE) mutants
	sh scripts/open_item.sh pacing $(MAKE) pacing
	sh scripts/open_item.sh late_doorbell $(MAKE) -f tools/sim.mk late-doorbell SIM_DIR=build/tb
	$(MAKE) -f tools/sim.mk gate-assertion-negative SIM_DIR=build/tb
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
	sh scripts/open_item.sh reset_start $(MAKE) reset-check
	$(MAKE) reset-check-negative
	sh scripts/open_item.sh credit_latency $(MAKE) check-latency
	$(MAKE) latency-negative
	sh scripts/open_item.sh floorplan $(MAKE) check-floorplan
	$(MAKE) gates-negative
	sh scripts/open_item.sh placed_slack $(MAKE) timing
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def --out build/signoff/early -j $(THREADS)
	sh scripts/open_item.sh equivalence $(MAKE) equivalence EQUIV_WALL=900
	$(MAKE) route
	sh scripts/open_item.sh route_drc sh scripts/check_route.sh drc $(BUILD) 5_route
	$(MAKE) eco
	sh scripts/open_item.sh eco_drc sh scripts/check_route.sh drc $(BUILD) 6_eco
	sh scripts/open_item.sh routed_slack sh scripts/check_route.sh slack $(BUILD) 6_eco
	$(MAKE) route-check-negative
	$(MAKE) gds
	sh scripts/open_item.sh equivalence_final $(MAKE) equivalence-final EQUIV_WALL=900
	sh scripts/open_item.sh gate_depth $(MAKE) check-gate-depth
	$(MAKE) gate-depth-negative
	sh scripts/open_item.sh views $(MAKE) handoff
	$(MAKE) views-negative

# own checks beside sign-off
include scripts/checks.mk

# hand-off views for chip integration
include scripts/handoff.mk

# run one layout script with the flow's settings, for analysis: make layout-script SCRIPT=... LOG=...
layout-script:
	$(call run_layout,$(SCRIPT),$(LOG),^(worst|tns|Startpoint|Endpoint|macro))
