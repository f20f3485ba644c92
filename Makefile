# bte implementation flow in ASAP7: synthesis to GDS, the own checks and sign-off

DESIGN      ?= bte
BUILD       ?= build/$(DESIGN)
NUM_THREADS ?= 8
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_DIR     ?= rtl
RTL_FILES   ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC_FILE    ?= constraints/$(DESIGN).sdc
YOSYS       ?= yosys
OPENROAD    ?= openroad
SIGNOFF     ?= signoff

export DESIGN BUILD NUM_THREADS PLATFORM_DIR SDC_FILE
export FLOW_DIR := $(CURDIR)/flow
export RTL_FILES

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place
.PHONY: check-patches ci synth floorplan place cts grt route eco final gds ci-flow check-sdc check-floorplan test-check-floorplan \
        picture early check-scan test-check-scan check-clocks test-check-clocks check-final test-check-slvt \
        checks test-checks scan-sim reset-sim signoff clean

# Each stage's stamp is named after a hash of its inputs' content, its settings, the tool versions and the
# previous stage's stamp, so a stage reruns when any of them changes and never for a date alone.
TOOLS := $(shell $(YOSYS) -V 2>/dev/null; $(OPENROAD) -version 2>/dev/null)
content_key = $(shell cat $(1) /dev/null | { cat; echo '$(2) $(TOOLS)'; } | sha1sum | cut -c1-16)
STAMPS := $(BUILD)/stamps
LIB_FILES := flow/lib/platform.tcl flow/lib/openroad.tcl
SETUP := flow/$(DESIGN)/setup.tcl
# Settings from the top of setup.tcl down to a section's heading, the part that the stages before it read
setup_through = $(shell sed '/^\# $(1)/,$$d' $(SETUP) | sha1sum | cut -c1-16)

# Cell layouts for the GDS; the SRAMs have none in the kit and stay empty.
GDS_INPUTS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY := fake.*
KLAYOUT ?= klayout

# A stage whose output is gone is stale whatever its stamp says.
stale = $(if $(wildcard $(BUILD)/$(1)),,$(shell rm -f $(STAMPS)/$(1).*))
$(call stale,1_synth.v)
$(call stale,2_floorplan.odb)
$(call stale,3_place.odb)
$(call stale,4_cts.odb)
$(call stale,5_1_grt.odb)
$(call stale,5_2_route.odb)
$(call stale,5_3_eco.odb)
$(call stale,6_final.odb)
$(call stale,6_final.gds)

SYNTH_KEY := $(call content_key,$(RTL_FILES) flow/$(DESIGN)/synth.tcl flow/$(DESIGN)/abc.script flow/lib/platform.tcl,$(RTL_FILES) $(PLATFORM_DIR) $(call setup_through,floorplan))
SYNTH_STAMP := $(STAMPS)/1_synth.v.$(SYNTH_KEY)
FLOORPLAN_KEY := $(call content_key,flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl $(LIB_FILES) $(SDC_FILE),$(SYNTH_KEY) $(call setup_through,placement))
FLOORPLAN_STAMP := $(STAMPS)/2_floorplan.odb.$(FLOORPLAN_KEY)
PLACE_KEY := $(call content_key,flow/$(DESIGN)/place.tcl flow/lib/scan.tcl $(LIB_FILES) $(SDC_FILE),$(FLOORPLAN_KEY) $(call setup_through,clock tree))
PLACE_STAMP := $(STAMPS)/3_place.odb.$(PLACE_KEY)
CTS_KEY := $(call content_key,flow/$(DESIGN)/clock.tcl flow/lib/scan.tcl $(LIB_FILES) $(SDC_FILE),$(PLACE_KEY) $(call setup_through,routing))
CTS_STAMP := $(STAMPS)/4_cts.odb.$(CTS_KEY)
GRT_KEY := $(call content_key,flow/lib/global_route.tcl $(LIB_FILES) $(SDC_FILE),$(CTS_KEY) $(call setup_through,timing ECO))
GRT_STAMP := $(STAMPS)/5_1_grt.odb.$(GRT_KEY)
ROUTE_KEY := $(call content_key,flow/lib/detail_route.tcl $(LIB_FILES),$(GRT_KEY))
ROUTE_STAMP := $(STAMPS)/5_2_route.odb.$(ROUTE_KEY)
ECO_KEY := $(call content_key,flow/lib/extract.tcl flow/lib/timing_eco.tcl flow/lib/timing_check.tcl flow/lib/timing_swap.tcl flow/lib/hold_eco.tcl flow/lib/eco_route.tcl flow/lib/open_nets.tcl flow/lib/eco_rounds.sh flow/lib/port_window.tcl flow/lib/scan.tcl $(LIB_FILES) $(SDC_FILE),$(ROUTE_KEY) $(call setup_through,final))
ECO_STAMP := $(STAMPS)/5_3_eco.odb.$(ECO_KEY)
FINAL_KEY := $(call content_key,flow/lib/final.tcl $(LIB_FILES) $(SDC_FILE),$(ECO_KEY) $(call setup_through,floorplan check))
FINAL_STAMP := $(STAMPS)/6_final.odb.$(FINAL_KEY)
GDS_KEY := $(call content_key,flow/lib/stream_gds.py $(GDS_INPUTS),$(FINAL_KEY))
GDS_STAMP := $(STAMPS)/6_final.gds.$(GDS_KEY)

# Run one stage with its log, its time and its stamp.
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports $(STAMPS)
	@rm -f $(STAMPS)/$(1).*
	@echo "== $(1) ($(2))"
	@start=$$(date +%s); \
	$(3) > $(BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; echo "$(1) failed, see $(BUILD)/logs/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(BUILD)/reports/$(1).time
	@echo "$(4)" > $@
endef

synth: $(SYNTH_STAMP)
$(SYNTH_STAMP):
	@test -n "$(RTL_FILES)" || { echo "no RTL in $(RTL_DIR)"; exit 1; }
	$(call run_stage,1_synth.v,yosys,$(YOSYS) -c flow/$(DESIGN)/synth.tcl,$(SYNTH_KEY))
	@grep -E "^ +[0-9]+ .* cells$$" $(BUILD)/reports/synth_stat.txt | tail -1

floorplan: $(FLOORPLAN_STAMP)
$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	$(call run_stage,2_floorplan.odb,openroad,$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/$(DESIGN)/floorplan.tcl,$(FLOORPLAN_KEY))

place: $(PLACE_STAMP)
$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	$(call run_stage,3_place.odb,openroad,$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/$(DESIGN)/place.tcl,$(PLACE_KEY))
	@grep -E "^3_place: " $(BUILD)/logs/3_place.odb.log

cts: $(CTS_STAMP)
$(CTS_STAMP): $(PLACE_STAMP)
	$(call run_stage,4_cts.odb,openroad,$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/$(DESIGN)/clock.tcl,$(CTS_KEY))
	@grep -E "^4_(1_tree|cts): " $(BUILD)/logs/4_cts.odb.log

grt: $(GRT_STAMP)
$(GRT_STAMP): $(CTS_STAMP)
	$(call run_stage,5_1_grt.odb,openroad,$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/lib/global_route.tcl,$(GRT_KEY))
	@grep -E "^5_1_(routed|grt): " $(BUILD)/logs/5_1_grt.odb.log

route: $(ROUTE_STAMP)
$(ROUTE_STAMP): $(GRT_STAMP)
	$(call run_stage,5_2_route.odb,openroad,$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/lib/detail_route.tcl,$(ROUTE_KEY))
	@grep -E "^5_2_route: " $(BUILD)/logs/5_2_route.odb.log

# Timing ECO on the routed database, with extracted parasitics. It fails when misses remain after its last
# round, unless ECO_KEEP_MISSES=1, which keeps the database and lists them in reports/5_3_eco_missed.txt.
ECO_KEEP_MISSES ?= 0
eco: $(ECO_STAMP)
$(ECO_STAMP): $(ROUTE_STAMP)
	$(call run_stage,5_3_eco.odb,openroad,ECO_KEEP_MISSES=$(ECO_KEEP_MISSES) flow/lib/eco_rounds.sh,$(ECO_KEY))
	@grep -E "^(5_3_(round_[0-9]|eco|swap)|timing_check)|FLW-0061|FLW-013[1-5]" $(BUILD)/logs/5_3_eco.odb.log

final: $(FINAL_STAMP)
$(FINAL_STAMP): $(ECO_STAMP)
	$(call run_stage,6_final.odb,openroad,$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/lib/final.tcl,$(FINAL_KEY))
	@grep -E "^6_final: " $(BUILD)/logs/6_final.odb.log

# GDS from the final DEF, with the platform's layer map in its .lyt
GDS_LEFS = $(PICTURE_LEFS)
gds: $(GDS_STAMP)
$(GDS_STAMP): $(FINAL_STAMP)
	$(call run_stage,6_final.gds,klayout,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -r flow/lib/stream_gds.py \
		-rd design=$(DESIGN) -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(BUILD)/6_final.def \
		-rd lefs="$(abspath $(GDS_LEFS))" -rd gds_files="$(GDS_INPUTS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		-rd gds_file=$(BUILD)/6_final.gds,$(GDS_KEY))

# Both modes' constraints on the placed design: no unmatched name, no unconstrained endpoint
check-sdc: $(PLACE_STAMP)
	@for mode in func shift; do \
		MODE=$$mode $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/lib/check_sdc.tcl > $(BUILD)/logs/check_sdc_$$mode.log 2>&1 \
			&& echo "constraints in mode $$mode: clean" \
			|| { grep -E "ERROR|Error" $(BUILD)/logs/check_sdc_$$mode.log; exit 1; }; \
	done

check-floorplan: $(PLACE_STAMP)
	CHECK_DB=$(BUILD)/3_place.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/reports/check_floorplan.txt

# The check must fail on a floorplan with a misplaced macro, a cell in the notch and a layer above M7.
test-check-floorplan: $(FLOORPLAN_STAMP)
	@mkdir -p $(BUILD)/tests
	CHECK_DB=$(BUILD)/2_floorplan.odb BROKEN_DB=$(BUILD)/tests/broken_floorplan.odb $(OPENROAD) -exit -no_init tests/cases/broken_floorplan.tcl > $(BUILD)/tests/broken_floorplan.log 2>&1
	@if CHECK_DB=$(BUILD)/tests/broken_floorplan.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/tests/check_broken.txt 2>&1; then \
		echo "check_floorplan passed a broken floorplan"; exit 1; fi
	@for expected in "outside its region" "across the mouth" "in the notch" "above M7" "orientation" "on no net"; do \
		grep -q "$$expected" $(BUILD)/tests/check_broken.txt || { echo "check_floorplan missed: $$expected"; exit 1; }; \
	done
	@echo "check_floorplan fails on the broken floorplan as expected"

# Scan chains of a database: count, one domain each, balance, chain ends and test enables
SCAN_DB ?= $(BUILD)/3_place.odb
check-scan: $(PLACE_STAMP)
	CHECK_DB=$(SCAN_DB) $(OPENROAD) -exit -no_init scripts/check_scan.tcl 2>&1 | tee $(BUILD)/reports/check_scan.log

# The check must fail on a forked chain, a chain across both domains and a clock gate off scan_en.
test-check-scan: $(PLACE_STAMP)
	@mkdir -p $(BUILD)/tests
	CHECK_DB=$(BUILD)/3_place.odb BROKEN_DB=$(BUILD)/tests/broken_scan.odb $(OPENROAD) -exit -no_init tests/cases/broken_scan.tcl > $(BUILD)/tests/broken_scan.log 2>&1
	@if CHECK_DB=$(BUILD)/tests/broken_scan.odb $(OPENROAD) -exit -no_init scripts/check_scan.tcl > $(BUILD)/tests/check_scan_broken.txt 2>&1; then \
		echo "check_scan passed a broken scan database"; exit 1; fi
	@for expected in "fans out" "reaches no scan flop" "holds flops of" "is not driven from scan_en" "on no chain"; do \
		grep -q "$$expected" $(BUILD)/tests/check_scan_broken.txt || { echo "check_scan missed: $$expected"; exit 1; }; \
	done
	@echo "check_scan fails on the broken scan database as expected"

# Clock latency, skew and port-register spread of core_clk and ctrl_clk at SS, FF and TT, each corner in a
# session of its own as sign-off times them. The SDC sets no clock slew limit, so the clock-pin slew is left
# to sign-off's clocks check.
CLOCK_DB ?= $(BUILD)/6_final.odb
CLOCK_REPORT ?= runs/clocks.txt
check-clocks: $(FINAL_STAMP)
	@echo "Clock latency and skew of $(DESIGN), written by scripts/check_clocks.tcl (make check-clocks)" > $(CLOCK_REPORT)
	@echo "" >> $(CLOCK_REPORT)
	@status=0; for corner in SS FF TT; do \
		CHECK_DB=$(CLOCK_DB) CORNER=$$corner CLOCK_REPORT=$(CLOCK_REPORT) $(OPENROAD) -exit -no_init scripts/check_clocks.tcl \
			> $(BUILD)/logs/check_clocks_$$corner.log 2>&1 || status=1; \
		grep -E "^(FAIL|check_clocks)" $(BUILD)/logs/check_clocks_$$corner.log || { echo "check_clocks at $$corner gave no verdict"; status=1; }; \
	done; exit $$status

# The check must fail where one input register has lost its clock.
test-check-clocks: $(CTS_STAMP)
	@mkdir -p $(BUILD)/tests
	CHECK_DB=$(BUILD)/4_cts.odb BROKEN_DB=$(BUILD)/tests/unclocked_register.odb $(OPENROAD) -exit -no_init tests/cases/unclocked_register.tcl > $(BUILD)/tests/unclocked_register.log 2>&1
	@if CHECK_DB=$(BUILD)/tests/unclocked_register.odb CORNER=SS CLOCK_REPORT=$(BUILD)/tests/clocks_unclocked.txt \
		$(OPENROAD) -exit -no_init scripts/check_clocks.tcl > $(BUILD)/tests/check_clocks_unclocked.txt 2>&1; then \
		echo "check_clocks passed a register without a clock"; exit 1; fi
	@register=$$(sed -n 's/^unclocked register: //p' $(BUILD)/tests/unclocked_register.log); \
	grep -qF "$$register/CLK has no clock arrival" $(BUILD)/tests/check_clocks_unclocked.txt || { echo "check_clocks missed the register $$register without a clock"; exit 1; }
	@echo "check_clocks fails on the register without a clock as expected"

# The final database against the floorplan, SLVT, utilization and scan targets
check-final: $(FINAL_STAMP)
	CHECK_DB=$(BUILD)/6_final.odb CHECK_STAGE=final $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/reports/check_final.txt
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(BUILD)/6_final.odb

# The SLVT limit must fail where two cells in five are SLVT.
test-check-slvt: $(PLACE_STAMP)
	@mkdir -p $(BUILD)/tests
	CHECK_DB=$(BUILD)/3_place.odb BROKEN_DB=$(BUILD)/tests/slvt_heavy.odb $(OPENROAD) -exit -no_init tests/cases/slvt_heavy.tcl > $(BUILD)/tests/slvt_heavy.log 2>&1
	@if CHECK_DB=$(BUILD)/tests/slvt_heavy.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/tests/check_slvt_heavy.txt 2>&1; then \
		echo "check_floorplan passed a design with 40% SLVT"; exit 1; fi
	@grep -q "SLVT share .* is over" $(BUILD)/tests/check_slvt_heavy.txt || { echo "check_floorplan missed the SLVT share"; exit 1; }
	@echo "check_floorplan fails on 40% SLVT as expected"

checks: check-final check-clocks scan-sim reset-sim
test-checks: test-check-floorplan test-check-scan test-check-clocks test-check-slvt test-check-views-lef

# scan-shift and four-state reset simulations
include scripts/sim.mk

# hand-off views
include flow/views.mk

# ECO revisions
include flow/eco.mk

# Sign-off: a clean rebuild of the base and of each ECO revision to GDS and the hand-off views, then the
# sign-off command and the own checks on each. The base's timing ECO keeps its database when misses remain
# after its last round, so that sign-off judges them, and the target then fails. Once the base is built, the
# revisions are built and signed off side by side with the base's sign-off, each at REVISION_THREADS threads
# with its log in the base's logs folder, while the base's sign-off runs at SIGNOFF_THREADS. Every part runs,
# and the target fails if any part failed. A revision whose build failed skips its own checks, which would
# only start the build again.
REVISION_THREADS ?= 4
SIGNOFF_THREADS ?= $(NUM_THREADS)
SIGNOFF_FLAGS ?= --record
signoff:
	$(MAKE) --no-print-directory clean clean-revisions
	$(MAKE) --no-print-directory gds views ECO_KEEP_MISSES=1
	@status=0; pids=""; \
	if [ -f $(BUILD)/reports/5_3_eco_missed.txt ]; then cat $(BUILD)/reports/5_3_eco_missed.txt; status=1; fi; \
	for revision in $(REVISIONS); do \
		{ built=1; result=0; \
		  $(MAKE) --no-print-directory rev-$$revision NUM_THREADS=$(REVISION_THREADS) || { built=0; result=1; }; \
		  $(SIGNOFF) run signoff/$$revision.toml -j $(REVISION_THREADS) $(SIGNOFF_FLAGS) || result=1; \
		  if [ $$built = 1 ]; then $(MAKE) --no-print-directory rev-$$revision-checks NUM_THREADS=$(REVISION_THREADS) || result=1; fi; \
		  exit $$result; } > $(BUILD)/logs/signoff_$$revision.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for revision in $(REVISIONS); do echo "== $$revision"; cat $(BUILD)/logs/signoff_$$revision.log; done; \
	exit $$status

# CI: synthesis through placement, the constraint, floorplan and scan checks, and the time it took
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory place check-sdc check-floorplan test-check-floorplan check-scan test-check-scan; \
	echo "ci-flow $$(( $$(date +%s) - start )) s" | tee $(BUILD)/reports/ci-flow.time

# Layout picture of the placed (or, with PICTURE_STAGE=6_final, the final) design; only a real design's picture goes into doc/
PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x34,$(PLATFORM_DIR)/lef/$(macro).lef)
PICTURE_STAGE ?= 3_place
picture: $(if $(filter 3_place,$(PICTURE_STAGE)),$(PLACE_STAMP),$(FINAL_STAMP))
	STAGE=$(PICTURE_STAGE) $(OPENROAD) -exit -no_init flow/lib/write_def.tcl > $(BUILD)/logs/write_def.log 2>&1
	klayout -zz -r flow/lib/picture.py -rd def_path=$(BUILD)/$(PICTURE_STAGE)_picture.def -rd lefs="$(PICTURE_LEFS)" \
		-rd png=$(BUILD)/reports/$(PICTURE_STAGE).png > $(BUILD)/logs/picture.log 2>&1
	@echo "picture: $(BUILD)/reports/$(PICTURE_STAGE).png"

# sign-off's early run on the placed database
early: $(PLACE_STAMP)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb --out $(BUILD)/signoff-early -j $(NUM_THREADS)

clean:
	rm -rf $(BUILD)

# The late changes' patches apply to the tree as it is, without fuzz, as the revision builds apply them
# (PATCHES may name others). A change to doc/plan.rst once broke bte_huge's patch in a release run.
PATCHES ?= $(wildcard eco/*.patch)
check-patches:
	@status=0; for patch in $(PATCHES); do \
		dir=$$(mktemp -d); cp -r rtl tb doc $$dir/; \
		if patch -p1 --fuzz=0 --batch --dry-run -d $$dir < $$patch > $$dir/patch.log 2>&1; then echo "$$patch applies"; \
		else cat $$dir/patch.log; echo "$$patch does not apply"; status=1; fi; \
		rm -rf $$dir; done; exit $$status

# The test command of CI: sign-off's function checks on the RTL, the page-crossing mixes at two splitter
# contexts, then the flow through placement with its own checks, sign-off's early run on the placed database,
# the reset simulation, the reset-use check and the scan-shift simulation
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
ci:
	$(MAKE) --no-print-directory check-patches
	$(SIGNOFF) run signoff/$(DESIGN).toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff-ci -j $(NUM_THREADS)
	$(MAKE) --no-print-directory bench-contexts
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory reset-sim reset-sim-selftest
	$(MAKE) --no-print-directory check-reset-use test-check-reset-use
	$(MAKE) --no-print-directory scan-sim scan-sim-selftest SCAN_SIM_DB=$(BUILD)/3_place.odb

# protocol models, outside CI
include model/model.mk

# formal check of the withheld counts' spacing, outside CI; it fails on the RTL as it stands (doc/models.rst, Formal check)
include formal/formal.mk
