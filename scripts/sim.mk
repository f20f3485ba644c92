# Scan shift and four-state reset simulations, the reset-use check with the expected-failure tests, and the
# page-crossing mixes at another number of splitter contexts

BUILD       ?= build/bte
SIM_DIR     ?= $(BUILD)/sim
SIM_THREADS ?= 4
PYTHON      ?= python3
OPENROAD    ?= openroad
RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))

.PHONY: scan-sim scan-sim-selftest reset-sim reset-sim-selftest check-reset-use test-check-reset-use bench-contexts

# Scan shift through every chain of the final database, against the chain report of the stitching
SCAN_SIM_DB     ?= $(BUILD)/6_final.odb
SCAN_SIM_CHAINS ?= $(BUILD)/reports/scan_chains.txt
scan-sim:
	$(PYTHON) scripts/scan_sim.py --db $(SCAN_SIM_DB) --chains $(SCAN_SIM_CHAINS) --out $(SIM_DIR)/scan \
		--threads $(SIM_THREADS)

# The simulation must fail where the ctrl_clk chain is cut and a core_clk chain skips a flop.
SCAN_SELFTEST := $(SIM_DIR)/scan_selftest
scan-sim-selftest:
	@mkdir -p $(SCAN_SELFTEST)
	SCAN_SIM_DB=$(SCAN_SIM_DB) SCAN_SIM_NETLIST=$(SCAN_SELFTEST)/intact.v $(OPENROAD) -exit -no_init -threads 1 \
		scripts/scan_sim.tcl > $(SCAN_SELFTEST)/netlist.log 2>&1 || { tail -5 $(SCAN_SELFTEST)/netlist.log; exit 1; }
	$(PYTHON) tests/cases/scan_broken_chains.py $(SCAN_SELFTEST)/intact.v $(SCAN_SIM_CHAINS) $(SCAN_SELFTEST)/broken.v
	@if $(PYTHON) scripts/scan_sim.py --netlist $(SCAN_SELFTEST)/broken.v --chains $(SCAN_SIM_CHAINS) \
		--out $(SCAN_SELFTEST) --threads $(SIM_THREADS) > $(SCAN_SELFTEST)/result.txt 2>&1; then \
		echo "scan-sim passed a netlist with two broken chains"; exit 1; fi
	@for expected in "the chain is cut or held" "after [0-9]* cycles, expected .*inverted after" "SCAN SIM FAIL: 2 of 16 chains"; do \
		grep -q "$$expected" $(SCAN_SELFTEST)/result.txt || { cat $(SCAN_SELFTEST)/result.txt; echo "scan-sim missed: $$expected"; exit 1; }; \
	done
	@grep -E "chain [0-9]+: (scan_out|[0-9]+ of)" $(SCAN_SELFTEST)/result.txt
	@echo "scan-sim fails on the broken chains as expected"

# Reset check on the RTL, and on the synthesized and final netlists where they exist
RESET_SIM_RTL     ?= $(RTL_FILES)
RESET_SIM_NETLIST ?= $(wildcard $(BUILD)/1_synth.v $(BUILD)/6_final.v)
reset-sim:
	$(PYTHON) scripts/reset_sim.py --rtl $(RESET_SIM_RTL) $(if $(RESET_SIM_NETLIST),--netlist $(RESET_SIM_NETLIST)) \
		--out $(SIM_DIR)/reset

# The check must fail on RTL in which aw_held has lost its reset.
RESET_SELFTEST := $(SIM_DIR)/reset_selftest
reset-sim-selftest:
	@rm -rf $(RESET_SELFTEST) && mkdir -p $(RESET_SELFTEST)/rtl
	cp $(RESET_SIM_RTL) $(RESET_SELFTEST)/rtl/
	patch -p1 -d $(RESET_SELFTEST) < tests/cases/reset_no_aw_held_reset.patch
	@if $(PYTHON) scripts/reset_sim.py --rtl $(addprefix $(RESET_SELFTEST)/rtl/,$(notdir $(RESET_SIM_RTL))) \
		--out $(RESET_SELFTEST) > $(RESET_SELFTEST)/result.txt 2>&1; then \
		echo "reset-sim passed RTL without the aw_held reset"; exit 1; fi
	@for expected in "released, cycle [0-9]*: s_axil_awready is x" "RESET SIM FAIL"; do \
		grep -q "$$expected" $(RESET_SELFTEST)/result.txt || { cat $(RESET_SELFTEST)/result.txt; echo "reset-sim missed: $$expected"; exit 1; }; \
	done
	@grep "s_axil_awready" $(RESET_SELFTEST)/result.txt
	@echo "reset-sim fails on the missing reset as expected"

# Flops that take an asynchronously asserted reset as data, on the RTL
RESET_USE_RTL ?= rtl
RESET_USE_DIR ?= $(BUILD)/reset_use
check-reset-use:
	$(PYTHON) scripts/check_reset_use.py --rtl $(RESET_USE_RTL) --out $(RESET_USE_DIR) --jobs $(SIM_THREADS)

# The check must fail on RTL in which ctrl_phase holds while the control reset is asserted.
RESET_USE_SELFTEST := $(RESET_USE_DIR)/selftest
test-check-reset-use:
	@rm -rf $(RESET_USE_SELFTEST) && mkdir -p $(RESET_USE_SELFTEST)
	cp -r $(RESET_USE_RTL) $(RESET_USE_SELFTEST)/rtl
	patch -p1 -d $(RESET_USE_SELFTEST) < tests/cases/reset_use_phase_held.patch
	@if $(PYTHON) scripts/check_reset_use.py --rtl $(RESET_USE_SELFTEST)/rtl --out $(RESET_USE_SELFTEST) \
		--jobs $(SIM_THREADS) > $(RESET_USE_SELFTEST)/result.txt 2>&1; then \
		echo "check_reset_use passed RTL in which ctrl_phase takes ctrl_reset_core_n"; exit 1; fi
	@for expected in "FLAG ctrl_phase: ctrl_reset_core_n by" "RESET USE FAIL: [0-9]* registers take"; do \
		grep -q "$$expected" $(RESET_USE_SELFTEST)/result.txt || { cat $(RESET_USE_SELFTEST)/result.txt; \
		echo "check_reset_use missed: $$expected"; exit 1; }; \
	done
	@grep -A2 "FLAG ctrl_phase" $(RESET_USE_SELFTEST)/result.txt
	@echo "check_reset_use fails on the held phase as expected"

# The page-crossing mixes of the workload at BENCH_CONTEXTS splitter contexts, with transfers of that
# setting's full-rate size, one run of the bench for each seed. The rtl and tb folders may be a patched copy,
# such as a revision's src folder. The bench is built again when a source or the setting changes.
# The bench may not override a parameter of the design, so the setting goes into the default of bte in a
# copy of the RTL, and into the bench's own parameter, which sets the transfer size.
BENCH_CONTEXTS       ?= 2
BENCH_CONTEXTS_SEEDS ?= $(shell seq 1 32)
BENCH_RTL_DIR        ?= rtl
BENCH_TB_DIR         ?= tb
BENCH_CONTEXTS_DIR   := $(SIM_DIR)/contexts
BENCH_CONTEXTS_RTL   := $(sort $(wildcard $(BENCH_RTL_DIR)/*.sv))
BENCH_CONTEXTS_TB    := $(BENCH_TB_DIR)/cells/asap7_icg.v $(sort $(wildcard $(BENCH_TB_DIR)/macros/*.sv)) \
	$(BENCH_TB_DIR)/bte_ref.sv $(BENCH_TB_DIR)/bte_tb.sv
BENCH_CONTEXTS_KEY   := $(call content_key,$(BENCH_CONTEXTS_RTL) $(BENCH_CONTEXTS_TB),$(BENCH_CONTEXTS))
BENCH_CONTEXTS_STAMP := $(BENCH_CONTEXTS_DIR)/bench.$(BENCH_CONTEXTS_KEY)

$(BENCH_CONTEXTS_STAMP):
	@test -n "$(BENCH_CONTEXTS_RTL)" || { echo "no RTL in $(BENCH_RTL_DIR)"; exit 1; }
	@rm -rf $(BENCH_CONTEXTS_DIR) && mkdir -p $(BENCH_CONTEXTS_DIR)/rtl
	cp $(BENCH_CONTEXTS_RTL) $(BENCH_CONTEXTS_DIR)/rtl/
	sed -i -E 's/^( *parameter int SPLIT_CONTEXTS = )[0-9]+$$/\1$(BENCH_CONTEXTS)/' $(BENCH_CONTEXTS_DIR)/rtl/bte.sv
	@grep -qx " *parameter int SPLIT_CONTEXTS = $(BENCH_CONTEXTS)" $(BENCH_CONTEXTS_DIR)/rtl/bte.sv \
		|| { echo "no default of SPLIT_CONTEXTS set in $(BENCH_CONTEXTS_DIR)/rtl/bte.sv"; exit 1; }
	verilator --binary --timing -j $(SIM_THREADS) -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module bte_tb -GSPLIT_CONTEXTS=$(BENCH_CONTEXTS) -Mdir $(BENCH_CONTEXTS_DIR)/obj \
		$(addprefix $(BENCH_CONTEXTS_DIR)/rtl/,$(notdir $(BENCH_CONTEXTS_RTL))) $(BENCH_CONTEXTS_TB) \
		> $(BENCH_CONTEXTS_DIR)/build.log 2>&1 \
		|| { tail -20 $(BENCH_CONTEXTS_DIR)/build.log; echo "verilator could not build the bench, see $(BENCH_CONTEXTS_DIR)/build.log"; exit 1; }
	@touch $@

# A seed fails unless its run ends in BENCH PASS with the figure printed.
bench-contexts: $(BENCH_CONTEXTS_STAMP)
	@failed=0; for seed in $(BENCH_CONTEXTS_SEEDS); do \
		log=$(BENCH_CONTEXTS_DIR)/page_mixes_seed$$seed.log; \
		$(BENCH_CONTEXTS_DIR)/obj/Vbte_tb +test=page_mixes +seed=$$seed > $$log 2>&1 || true; \
		rates=$$(sed -n 's/^bench: line rate \([0-9.]*\) .*/\1/p' $$log | tr '\n' ' '); \
		figure=$$(sed -n 's/^FIGURE line_rate_pages_contexts_pct //p' $$log); \
		echo "bench-contexts: seed $$seed, rates $${rates}lowest $${figure:-missing}"; \
		if grep "BENCH FAIL" $$log; then failed=$$((failed + 1)); \
		elif [ -z "$$figure" ] || [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ]; then \
			echo "no figure or no BENCH PASS, see $$log"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "bench-contexts: $$failed of $(words $(BENCH_CONTEXTS_SEEDS)) seeds failed at SPLIT_CONTEXTS = $(BENCH_CONTEXTS)"; exit 1; fi; \
	echo "bench-contexts: $(words $(BENCH_CONTEXTS_SEEDS)) seeds pass at SPLIT_CONTEXTS = $(BENCH_CONTEXTS)"
