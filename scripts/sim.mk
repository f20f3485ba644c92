# Scan shift and four-state reset simulations and the reset-use check, with their expected-failure tests

BUILD       ?= build/bte
SIM_DIR     ?= $(BUILD)/sim
SIM_THREADS ?= 4
PYTHON      ?= python3
OPENROAD    ?= openroad
RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))

.PHONY: scan-sim scan-sim-selftest reset-sim reset-sim-selftest check-reset-use test-check-reset-use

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
