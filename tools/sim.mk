# Testbench runs in Poppy and Verilator

TEST ?= workload
SEED ?= 1
PERIOD_NS ?= 0.8333
SIM_THREADS ?= 2
SIM_DIR ?= build/tb

# packages first, then the design, the register file models and the bench
SIM_PACKAGES := rtl/txsched_pkg.sv rtl/txsched_bist_pkg.sv models/txsched_sram_fault_pkg.sv
SIM_DESIGN := $(SIM_PACKAGES) \
	$(filter-out $(SIM_PACKAGES),$(sort $(wildcard rtl/*.sv))) \
	$(filter-out $(SIM_PACKAGES),$(sort $(wildcard models/*.sv)))
SIM_BENCH := tb/txsched_tb_pkg.sv tb/txsched_tb.sv

# kit cells that the RTL instantiates (clock gates)
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_TOP := txsched_tb

# one entry per run, as the sign-off configuration lists them, with / between plusargs
SIM_RUNS := test=workload test=bist/also=bist_held test=reset/also=head_stale \
	test=random/seed=1 test=random/seed=2 test=rate/also=rate_refresh,rate_idle test=order/also=owed_doorbells,doorbell_before_grant \
	test=lists/also=owed_many,owed_merge test=latency/also=single_connection test=drr/also=sustained_updates,sustained_turns \
	test=skew/also=skew_rows,one_bank,one_bank_busy test=ring/also=init_word

# steps that the runs above take on with +also, each also run alone
SIM_STEPS := owed_doorbells bist_held head_stale skew_rows rate_refresh init_word sustained_updates \
	single_connection one_bank owed_many owed_merge \
	doorbell_before_grant sustained_turns one_bank_busy rate_idle

.PHONY: sim sim-all verilator verilator-run verilator-all verilator-steps late-doorbell gate-assertion-negative \
	sim-clean

$(SIM_DIR)/files.f: $(SIM_DESIGN) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_DESIGN) $(SIM_BENCH) -v $(SIM_CELLS) > $@

# Poppy, four states
sim: $(SIM_DIR)/files.f
	@echo "poppy: test=$(TEST) seed=$(SEED)"
	poppy sim -f $(SIM_DIR)/files.f --top $(SIM_TOP) --threads $(SIM_THREADS) --seed $(SEED) \
		+test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) 2>&1 | tee $(SIM_DIR)/$(TEST)-$(SEED).log
	@tail -1 $(SIM_DIR)/$(TEST)-$(SEED).log | grep -qx 'BENCH PASS'

sim-all: $(SIM_DIR)/files.f
	@status=0; for run in $(SIM_RUNS); do \
		log=$(SIM_DIR)/poppy-$$(echo $$run | tr '/,=' '___').log; \
		poppy sim -f $(SIM_DIR)/files.f --top $(SIM_TOP) --threads $(SIM_THREADS) \
			$$(echo $$run | tr '/' '\n' | sed 's/^/+/') +period_ns=$(PERIOD_NS) > $$log 2>&1; \
		last=$$(tail -1 $$log); echo "poppy $$run: $$last"; \
		[ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Verilator, as the sign-off command builds the bench
$(SIM_DIR)/verilator/$(SIM_TOP): $(SIM_DESIGN) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -j $(SIM_THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
		--top-module $(SIM_TOP) --Mdir $(SIM_DIR)/verilator -o $(SIM_TOP) \
		$(SIM_DESIGN) $(SIM_BENCH) -v $(SIM_CELLS) > $(SIM_DIR)/verilator/build.log 2>&1 \
		|| { tail -20 $(SIM_DIR)/verilator/build.log; exit 1; }

verilator: $(SIM_DIR)/verilator/$(SIM_TOP)

verilator-run: $(SIM_DIR)/verilator/$(SIM_TOP)
	$(SIM_DIR)/verilator/$(SIM_TOP) +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) \
		2>&1 | tee $(SIM_DIR)/verilator-$(TEST)-$(SEED).log
	@[ "$$(grep -x 'BENCH PASS\|BENCH FAIL' $(SIM_DIR)/verilator-$(TEST)-$(SEED).log | tail -1)" = "BENCH PASS" ]

verilator-all: $(SIM_DIR)/verilator/$(SIM_TOP)
	@status=0; total=0; for run in $(SIM_RUNS); do \
		log=$(SIM_DIR)/verilator-$$(echo $$run | tr '/,=' '___').log; \
		start=$$(date +%s%N); \
		$(SIM_DIR)/verilator/$(SIM_TOP) $$(echo $$run | tr '/' '\n' | sed 's/^/+/') \
			+period_ns=$(PERIOD_NS) > $$log 2>&1; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		verdict=$$(grep -x 'BENCH PASS\|BENCH FAIL' $$log | tail -1); \
		total=$$((total + milliseconds)); \
		echo "verilator $$run: $${verdict:-no verdict} in $$milliseconds ms"; \
		[ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; echo "verilator: all runs in $$total ms"; exit $$status

# Each added step in a run of its own
verilator-steps: $(SIM_DIR)/verilator/$(SIM_TOP)
	@status=0; for step in $(SIM_STEPS); do \
		log=$(SIM_DIR)/verilator-$$step.log; \
		$(SIM_DIR)/verilator/$(SIM_TOP) +test=$$step +period_ns=$(PERIOD_NS) > $$log 2>&1; \
		verdict=$$(grep -x 'BENCH PASS\|BENCH FAIL' $$log | tail -1); \
		echo "verilator test=$$step: $${verdict:-no verdict}"; \
		[ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Doorbell after the grant of its own packet, outside the sign-off runs
late-doorbell: $(SIM_DIR)/verilator/$(SIM_TOP)
	@echo "verilator: test=late_doorbell"
	@$(SIM_DIR)/verilator/$(SIM_TOP) +test=late_doorbell +period_ns=$(PERIOD_NS) \
		> $(SIM_DIR)/verilator-late_doorbell.log 2>&1; \
		cat $(SIM_DIR)/verilator-late_doorbell.log; \
		[ "$$(grep -x 'BENCH PASS\|BENCH FAIL' $(SIM_DIR)/verilator-late_doorbell.log | tail -1)" = "BENCH PASS" ]

# The register-file gate assertion must fire on a design whose side-read gate misses pending side
# reads: the bench is built on a copy of the bank with that term taken out of the read-clock
# superset, and a workload run must stop on the assertion.
GATE_NEGATIVE_DIR := $(SIM_DIR)/gate-negative
gate-assertion-negative: $(SIM_DESIGN) $(SIM_BENCH)
	@mkdir -p $(GATE_NEGATIVE_DIR)/rtl
	@sed -e "s/|| (side_pending \&\& side_loc.row == ROW_W'(r));/;/" rtl/txsched_bank.sv \
		> $(GATE_NEGATIVE_DIR)/rtl/txsched_bank.sv
	@if cmp -s rtl/txsched_bank.sv $(GATE_NEGATIVE_DIR)/rtl/txsched_bank.sv; then \
		echo "gate-assertion-negative: the side-read term was not found in the bank"; exit 1; fi
	@verilator --binary --timing -j $(SIM_THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
		--top-module $(SIM_TOP) --Mdir $(GATE_NEGATIVE_DIR)/verilator -o $(SIM_TOP) \
		$(patsubst rtl/txsched_bank.sv,$(GATE_NEGATIVE_DIR)/rtl/txsched_bank.sv,$(SIM_DESIGN)) $(SIM_BENCH) \
		-v $(SIM_CELLS) > $(GATE_NEGATIVE_DIR)/build.log 2>&1 \
		|| { tail -20 $(GATE_NEGATIVE_DIR)/build.log; exit 1; }
	@if $(GATE_NEGATIVE_DIR)/verilator/$(SIM_TOP) +test=workload +period_ns=$(PERIOD_NS) \
		> $(GATE_NEGATIVE_DIR)/workload.log 2>&1; then \
		echo "gate-assertion-negative: the run passed with a side-read gate that misses reads"; exit 1; fi
	@grep -m1 'read clock gate closed under a read' $(GATE_NEGATIVE_DIR)/workload.log \
		|| { echo "gate-assertion-negative: the run failed, but not on the gate assertion"; exit 1; }
	@echo "gate-assertion-negative: rejected as expected"

sim-clean:
	rm -rf $(SIM_DIR)
