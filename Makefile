# bte implementation flow: synthesis, floorplan and placement in ASAP7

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
.PHONY: synth floorplan place ci-flow check-sdc check-floorplan test-check-floorplan picture early \
        cts route final clean

# Each stage's stamp is named after a hash of its inputs' content, its settings, the tool versions and the
# previous stage's stamp, so a stage reruns when any of them changes and never for a date alone.
TOOLS := $(shell $(YOSYS) -V 2>/dev/null; $(OPENROAD) -version 2>/dev/null)
content_key = $(shell cat $(1) /dev/null | { cat; echo '$(2) $(TOOLS)'; } | sha1sum | cut -c1-16)
STAMPS := $(BUILD)/stamps
LIB_FILES := flow/lib/platform.tcl flow/lib/openroad.tcl
SETUP := flow/$(DESIGN)/setup.tcl

# A stage whose output is gone is stale whatever its stamp says.
stale = $(if $(wildcard $(BUILD)/$(1)),,$(shell rm -f $(STAMPS)/$(1).*))
$(call stale,1_synth.v)
$(call stale,2_floorplan.odb)
$(call stale,3_place.odb)

SYNTH_KEY := $(call content_key,$(RTL_FILES) flow/$(DESIGN)/synth.tcl flow/$(DESIGN)/abc.script $(SETUP) flow/lib/platform.tcl,$(RTL_FILES) $(PLATFORM_DIR))
SYNTH_STAMP := $(STAMPS)/1_synth.v.$(SYNTH_KEY)
FLOORPLAN_KEY := $(call content_key,flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl $(LIB_FILES) $(SETUP) $(SDC_FILE),$(SYNTH_KEY))
FLOORPLAN_STAMP := $(STAMPS)/2_floorplan.odb.$(FLOORPLAN_KEY)
PLACE_KEY := $(call content_key,flow/$(DESIGN)/place.tcl flow/lib/scan.tcl $(LIB_FILES) $(SETUP) $(SDC_FILE),$(FLOORPLAN_KEY))
PLACE_STAMP := $(STAMPS)/3_place.odb.$(PLACE_KEY)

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

# CI: synthesis through placement, the constraint and floorplan checks, and the time it took
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory place check-sdc check-floorplan test-check-floorplan; \
	echo "ci-flow $$(( $$(date +%s) - start )) s" | tee $(BUILD)/reports/ci-flow.time

# Layout picture of the placed design; only a real design's picture goes into doc/
PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x34,$(PLATFORM_DIR)/lef/$(macro).lef)
picture: $(PLACE_STAMP)
	STAGE=3_place $(OPENROAD) -exit -no_init flow/lib/write_def.tcl > $(BUILD)/logs/write_def.log 2>&1
	klayout -zz -r flow/lib/picture.py -rd def_path=$(BUILD)/3_place.def -rd lefs="$(PICTURE_LEFS)" \
		-rd png=$(BUILD)/reports/3_place.png > $(BUILD)/logs/picture.log 2>&1
	@echo "picture: $(BUILD)/reports/3_place.png"

# sign-off's early run on the placed database
early: $(PLACE_STAMP)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb --out $(BUILD)/signoff-early -j $(NUM_THREADS)

cts route final:
	@echo "$@: this stage is not in the flow yet"; exit 1

clean:
	rm -rf $(BUILD)
