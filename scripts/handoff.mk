# Hand-off views for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
EAST_PLAN ?= flow/east_pins.txt

# The routed layout is named by its full path, so that no rule of the flow rebuilds it from here.
HANDOFF_FROM := $(abspath $(BUILD))
HANDOFF_DB := $(HANDOFF_FROM)/final.odb

HANDOFF_LAYOUT := $(addprefix $(HANDOFF_DIR)/,txsched.lef txsched.v east_pins.txt)
HANDOFF_SDCS := $(foreach mode,func shift bist,$(HANDOFF_DIR)/txsched_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_DIR)/txsched.gds $(HANDOFF_LAYOUT) $(HANDOFF_SDCS) $(HANDOFF_DIR)/NOTES.txt \
	$(foreach corner,ss ff,$(HANDOFF_DIR)/txsched_$(corner).lib $(HANDOFF_DIR)/txsched_$(corner).spef)

check_views = python3 scripts/check_views.py $(HANDOFF_DIR) --plan $(EAST_PLAN) --budgets doc/integration.rst \
	--constraints constraints/txsched.sdc

.PHONY: handoff check-views views-negative

handoff: $(HANDOFF_VIEWS)
	@$(check_views)

check-views:
	@$(check_views)

$(HANDOFF_DIR):
	@mkdir -p $@

# GDS as merged for sign-off
$(HANDOFF_DIR)/txsched.gds: $(HANDOFF_FROM)/final.gds | $(HANDOFF_DIR)
	@cp $< $@
	@echo "handoff: $@ copied from $<"

# abstract, netlist and east pin order
$(HANDOFF_LAYOUT): export VIEW = layout
$(HANDOFF_LAYOUT): export VIEWS_DB = $(HANDOFF_DB)
$(HANDOFF_LAYOUT): export HANDOFF_DIR := $(HANDOFF_DIR)
$(HANDOFF_LAYOUT): THREADS = $(HANDOFF_THREADS)
$(HANDOFF_LAYOUT) &: $(HANDOFF_DB) flow/views.tcl scripts/east_pins.tcl | $(HANDOFF_DIR)
	@echo "handoff: layout views from $(HANDOFF_DB)"
	$(call run_layout,flow/views.tcl,$(HANDOFF_DIR)/views_layout.log,^views:)

# Func mode without its driving cells. The timing model would count the clock driver into
# every arc, and the chip brings its own.
$(HANDOFF_DIR)/model/func.sdc: constraints/func.sdc constraints/txsched.sdc
	@mkdir -p $(@D)
	@cp constraints/func.sdc $@
	@sed '/^set_driving_cell/d' constraints/txsched.sdc > $(@D)/txsched.sdc
	@grep -q '^set_driving_cell' constraints/txsched.sdc && ! grep -q 'set_driving_cell' $(@D)/txsched.sdc \
		|| { echo "handoff: no set_driving_cell line to take out of constraints/txsched.sdc"; exit 1; }

# Liberty model and SPEF of one corner, in a session of its own: $(call corner_views,NAME,LIBS)
define corner_views
corner_$(1) := $(addprefix $(HANDOFF_DIR)/,txsched_$(1).lib txsched_$(1).spef notes_$(1).txt)
$$(corner_$(1)): export VIEW = $(1)
$$(corner_$(1)): export VIEW_LIBS = $(2)
$$(corner_$(1)): export VIEW_SDC = $(HANDOFF_DIR)/model/func.sdc
$$(corner_$(1)): export VIEWS_DB = $(HANDOFF_DB)
$$(corner_$(1)): export HANDOFF_DIR := $(HANDOFF_DIR)
$$(corner_$(1)): THREADS = $(HANDOFF_THREADS)
$$(corner_$(1)) &: $(HANDOFF_DB) $(HANDOFF_DIR)/model/func.sdc flow/views.tcl | $(HANDOFF_DIR)
	@echo "handoff: $(1) timing views from $(HANDOFF_DB)"
	$$(call run_layout,flow/views.tcl,$(HANDOFF_DIR)/views_$(1).log,^views:)
endef
$(eval $(call corner_views,ss,$(SLOW_LIBS)))
$(eval $(call corner_views,ff,$(FAST_LIBS)))

# plain SDC of each mode for the integrator
$(HANDOFF_DIR)/txsched_%.sdc: constraints/%.sdc constraints/txsched.sdc constraints/integration/plain_sdc.tcl \
		$(HANDOFF_DIR)/txsched.v
	@tclsh constraints/integration/plain_sdc.tcl $< $(HANDOFF_DIR)/txsched.v > $@.new 2> $@.log \
		|| { cat $@.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@echo "handoff: $@ from $<"

# notes for the integrator, with each corner's clock arrivals and estimated arcs
$(HANDOFF_DIR)/NOTES.txt: $(HANDOFF_DIR)/notes_ss.txt $(HANDOFF_DIR)/notes_ff.txt scripts/handoff.mk
	@{ printf '%s\n' "txsched hand-off notes" "" \
		"Every port budget counts from the mean arrival of its clock at the block's registers. Balance" \
		"the chip clock to that arrival on both sides of each interface. The Liberty arcs count from" \
		"the clock pins, with the clock tree inside them." ""; \
	   grep -h '^mean arrival' $(HANDOFF_DIR)/notes_ss.txt $(HANDOFF_DIR)/notes_ff.txt; \
	   printf '%s\n' "" "Arcs that rest on the register files' typical-only views are estimates:"; \
	   grep -h '^estimate' $(HANDOFF_DIR)/notes_ss.txt $(HANDOFF_DIR)/notes_ff.txt || echo "estimate none"; \
	   printf '%s\n' "" \
		"The models carry no timing derates. The block was signed off with 0.95 early and 1.05 late," \
		"and 0.90 early and 1.10 late on the register files, so apply the same to the block at the chip." \
		"The SDC of each mode sets them." \
		"The supply pins hold the M9 straps and the M8 and M9 ring. Connect the chip grid to the M9" \
		"straps, from which the block's IR drop is measured." \
		"The register files are empty cells in the GDS, because the kit ships no layout for them." \
		"The extraction rules hold one model, so the two SPEF files differ only in last digits." \
		"The models time scan_out in func mode, because they leave out exceptions that name an end" \
		"point, and its false path is one."; \
	} > $@
	@echo "handoff: $@"

# The check must fail on a LEF that lost a grant pin, on a model with a slow grant and on an SDC
# without its derates.
NEGATIVE_DIR := $(HANDOFF_DIR)/negative
views-negative: $(HANDOFF_VIEWS)
	@mkdir -p $(NEGATIVE_DIR)
	@sed '/^  PIN grant_data\[47\]$$/,/^  END grant_data\[47\]$$/d' $(HANDOFF_DIR)/txsched.lef > $(NEGATIVE_DIR)/txsched.lef
	@if $(check_views) --replace txsched.lef=$(NEGATIVE_DIR)/txsched.lef > $(NEGATIVE_DIR)/pin.log; then \
		echo "views-negative: a LEF without grant_data[47] passed"; exit 1; fi
	@grep '^FAIL  ports: LEF has grant_data' $(NEGATIVE_DIR)/pin.log \
		|| { echo "views-negative: the LEF without grant_data[47] failed for another reason"; exit 1; }
	@sed '/pin("grant_valid")/,/^    }$$/{/^ *\(values(\|"\)/s/\([",]\)\([0-9]\)/\19\2/g;}' $(HANDOFF_DIR)/txsched_ss.lib \
		> $(NEGATIVE_DIR)/txsched_ss.lib
	@if $(check_views) --replace txsched_ss.lib=$(NEGATIVE_DIR)/txsched_ss.lib > $(NEGATIVE_DIR)/grant.log; then \
		echo "views-negative: a model with a slow grant_valid passed"; exit 1; fi
	@grep '^FAIL  budgets ss: grant_valid' $(NEGATIVE_DIR)/grant.log \
		|| { echo "views-negative: the slow grant_valid failed for another reason"; exit 1; }
	@sed '/^set_timing_derate/d' $(HANDOFF_DIR)/txsched_shift.sdc > $(NEGATIVE_DIR)/txsched_shift.sdc
	@if $(check_views) --replace txsched_shift.sdc=$(NEGATIVE_DIR)/txsched_shift.sdc > $(NEGATIVE_DIR)/derates.log; then \
		echo "views-negative: a shift SDC without derates passed"; exit 1; fi
	@grep '^FAIL  derates: shift: lacks set_timing_derate -early 0.95' $(NEGATIVE_DIR)/derates.log \
		|| { echo "views-negative: the shift SDC without derates failed for another reason"; exit 1; }
	@echo "views-negative: rejected as expected"
