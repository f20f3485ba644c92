# ECO revisions, each one change from the base's final database with its RTL patch in eco/

REVISIONS := bte_huge bte_fair
BASE_BUILD := $(BUILD)
PYTHON ?= python3

.PHONY: revisions clean-revisions revision revision-edits revision-checks $(addprefix rev-,$(REVISIONS)) \
        $(addsuffix -edits,$(addprefix rev-,$(REVISIONS))) $(addsuffix -checks,$(addprefix rev-,$(REVISIONS)))

revisions: $(addprefix rev-,$(REVISIONS))

# A revision's rules are read by a make of its own with REVISION set, while BUILD stays the base's folder.
$(addprefix rev-,$(REVISIONS)): rev-%:
	$(MAKE) --no-print-directory revision REVISION=$*

# Up to the netlist edits only, for work on the patch
$(addsuffix -edits,$(addprefix rev-,$(REVISIONS))): rev-%-edits:
	$(MAKE) --no-print-directory revision-edits REVISION=$*

$(addsuffix -checks,$(addprefix rev-,$(REVISIONS))): rev-%-checks:
	$(MAKE) --no-print-directory revision-checks REVISION=$*

clean-revisions:
	rm -rf $(addprefix $(dir $(BASE_BUILD)),$(REVISIONS))

ifneq ($(REVISION),)
ifeq ($(filter $(REVISION),$(REVISIONS)),)
$(error REVISION must be one of $(REVISIONS))
endif
# Revisions are built beside the base's folder: build/bte_huge next to build/bte.
REVISION_BUILD := $(patsubst %/,%,$(dir $(BASE_BUILD)))/$(REVISION)
REVISION_STAMPS := $(REVISION_BUILD)/stamps
PATCH := eco/$(REVISION).patch

revision_stale = $(if $(wildcard $(REVISION_BUILD)/$(1)),,$(shell rm -f $(REVISION_STAMPS)/$(1).*))
$(call revision_stale,src)
$(call revision_stale,1_synth.v)
$(call revision_stale,eco_edits.json)
$(call revision_stale,6_final.odb)
$(call revision_stale,6_final.gds)

# The copy of rtl, tb and doc is renewed when any of them changes, while synthesis and the stages after it
# follow the patch and the RTL alone, so that a change to the bench leaves the layout as it is.
REVISION_SRC_KEY := $(call content_key,$(wildcard $(PATCH)) $(shell find rtl tb doc -type f | sort),$(REVISION))
REVISION_SRC_STAMP := $(REVISION_STAMPS)/src.$(REVISION_SRC_KEY)
REVISION_SYNTH_KEY := $(call content_key,$(wildcard $(PATCH)) $(RTL_FILES) flow/$(DESIGN)/synth.tcl flow/$(DESIGN)/abc.script flow/lib/platform.tcl,$(REVISION) $(PLATFORM_DIR) $(call setup_through,floorplan))
REVISION_SYNTH_STAMP := $(REVISION_STAMPS)/1_synth.v.$(REVISION_SYNTH_KEY)
REVISION_EDITS_KEY := $(call content_key,flow/lib/eco_patch.py,$(REVISION_SYNTH_KEY) $(FINAL_KEY))
REVISION_EDITS_STAMP := $(REVISION_STAMPS)/eco_edits.json.$(REVISION_EDITS_KEY)
REVISION_FINAL_KEY := $(call content_key,flow/lib/eco_revision.tcl flow/lib/timing_swap.tcl flow/lib/hold_eco.tcl flow/lib/open_nets.tcl flow/lib/eco_route.tcl flow/lib/extract.tcl $(LIB_FILES) $(SDC_FILE),$(REVISION_EDITS_KEY) $(call setup_through,floorplan check))
REVISION_FINAL_STAMP := $(REVISION_STAMPS)/6_final.odb.$(REVISION_FINAL_KEY)
REVISION_GDS_KEY := $(call content_key,flow/lib/stream_gds.py $(GDS_INPUTS),$(REVISION_FINAL_KEY))
REVISION_GDS_STAMP := $(REVISION_STAMPS)/6_final.gds.$(REVISION_GDS_KEY)
REVISION_VIEWS_KEY := $(call content_key,flow/lib/write_views.tcl flow/views.mk $(LIB_FILES) $(SDC_FILE),$(REVISION_FINAL_KEY))
REVISION_VIEWS_STAMP := $(REVISION_STAMPS)/views.$(REVISION_VIEWS_KEY)
REVISION_VIEW_FILES := $(addprefix $(REVISION_BUILD)/views/$(DESIGN),.gds .lef .v _func.sdc _shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
$(if $(filter-out $(wildcard $(REVISION_VIEW_FILES)),$(REVISION_VIEW_FILES)),$(shell rm -f $(REVISION_STAMPS)/views.*))

# The base's stage recipes serve, with the revision's folder. Private, so that a base stage built on the
# way keeps its own.
REVISION_TARGETS := $(REVISION_SRC_STAMP) $(REVISION_SYNTH_STAMP) $(REVISION_EDITS_STAMP) $(REVISION_FINAL_STAMP) \
	$(REVISION_GDS_STAMP) $(REVISION_VIEWS_STAMP)
$(REVISION_TARGETS): private BUILD := $(REVISION_BUILD)
$(REVISION_TARGETS): private STAMPS := $(REVISION_STAMPS)

revision: $(REVISION_GDS_STAMP) $(REVISION_VIEWS_STAMP)
	@echo "$(REVISION): $(REVISION_BUILD)/6_final.gds and $(REVISION_BUILD)/views"

revision-edits: $(REVISION_EDITS_STAMP)

# The patch must apply exactly: no fuzz and no rejected hunk.
$(REVISION_SRC_STAMP):
	@test -f $(PATCH) || { echo "no patch $(PATCH)"; exit 1; }
	$(call run_stage,src,patch,{ rm -rf $(BUILD)/src && mkdir -p $(BUILD)/src && cp -r rtl tb doc $(BUILD)/src/ \
		&& patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(BUILD)/src < $(PATCH); },$(REVISION_SRC_KEY))

$(REVISION_SYNTH_STAMP): | $(REVISION_SRC_STAMP)
	$(call run_stage,1_synth.v,yosys,RTL_FILES="$$(echo $(BUILD)/src/rtl/*.sv)" $(YOSYS) -c flow/$(DESIGN)/synth.tcl,$(REVISION_SYNTH_KEY))
	@grep -E "^ +[0-9]+ .* cells$$" $(BUILD)/reports/synth_stat.txt | tail -1

$(REVISION_EDITS_STAMP): $(REVISION_SYNTH_STAMP) $(FINAL_STAMP)
	$(call run_stage,eco_edits.json,eco_patch.py,$(PYTHON) flow/lib/eco_patch.py --base $(BASE_BUILD)/6_final.v \
		--new $(BUILD)/1_synth.v --revision $(REVISION) --out $(BUILD)/eco_edits.json \
		--paired-synth $(BUILD)/1_synth_paired.v --prove $(BUILD)/prove,$(REVISION_EDITS_KEY))

# The edits and their route, the base's threshold swaps on the routed database, the base's hold ECO where an
# endpoint misses hold at FF (bte_fair_07j: -1.2 ps after its swaps), then fill and the outputs, each in a
# session of its own (eco_revision.tcl says why)
$(REVISION_FINAL_STAMP): $(REVISION_EDITS_STAMP)
	$(call run_stage,6_final.odb,openroad,{ export ECO_BASE=$(BASE_BUILD) ECO_EDITS=$(BUILD)/eco_edits.json; \
		$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/lib/eco_revision.tcl \
		&& SWAP_STEP=setup $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/lib/timing_swap.tcl \
		&& SWAP_STEP=hold $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/lib/timing_swap.tcl \
		&& HOLD_STEP=list $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/lib/hold_eco.tcl \
		&& { ! grep -q . $(BUILD)/5_3_hold_endpoints.txt \
			|| HOLD_STEP=fix $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/lib/hold_eco.tcl; } \
		&& ECO_STEP=final $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/lib/eco_revision.tcl; },$(REVISION_FINAL_KEY))
	@grep -E "^($(REVISION)|6_final|5_3_swap|5_3_hold)[a-z_]*[: ]" $(BUILD)/logs/6_final.odb.log

$(REVISION_GDS_STAMP): $(REVISION_FINAL_STAMP)
	$(call run_stage,6_final.gds,klayout,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -r flow/lib/stream_gds.py \
		-rd design=$(DESIGN) -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(BUILD)/6_final.def \
		-rd lefs="$(abspath $(GDS_LEFS))" -rd gds_files="$(GDS_INPUTS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		-rd gds_file=$(BUILD)/6_final.gds,$(REVISION_GDS_KEY))

$(REVISION_VIEWS_STAMP): $(REVISION_GDS_STAMP)
	@mkdir -p $(BUILD)/views
	@rm -f $(STAMPS)/views.* $(REVISION_VIEW_FILES)
	$(call run_view,SS,VIEW_CORNER=SS)
	$(call run_view,TT,VIEW_CORNER=TT)
	$(call run_view,FF,VIEW_CORNER=FF)
	$(call run_view,func,VIEW_MODE=func)
	$(call run_view,shift,VIEW_MODE=shift)
	$(MAKE) --no-print-directory check-views-lef VIEW_LEF=$(BUILD)/views/$(DESIGN).lef \
		VIEW_LEF_REPORT=$(BUILD)/reports/check_views_lef.txt
	cp $(BUILD)/6_final.gds $(BUILD)/views/$(DESIGN).gds
	cp $(BUILD)/6_final.v $(BUILD)/views/$(DESIGN).v
	for corner in $(VIEW_CORNERS); do cp $(BUILD)/6_final.spef $(BUILD)/views/$(DESIGN)_$$corner.spef; done
	@echo "$(REVISION_VIEWS_KEY)" > $@

# The base's own checks on the revision: floorplan and scan targets, clocks, the scan shift through the
# chains with the new flops, and the reset simulation of the patched RTL and its netlists. Every part runs.
revision-checks: $(REVISION_FINAL_STAMP)
	@status=0; \
	BUILD=$(REVISION_BUILD) CHECK_DB=$(REVISION_BUILD)/6_final.odb CHECK_STAGE=final $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
		> $(REVISION_BUILD)/reports/check_final.txt 2>&1 || { tail -5 $(REVISION_BUILD)/reports/check_final.txt; status=1; }; \
	BUILD=$(REVISION_BUILD) CHECK_DB=$(REVISION_BUILD)/6_final.odb $(OPENROAD) -exit -no_init scripts/check_scan.tcl \
		> $(REVISION_BUILD)/reports/check_scan.log 2>&1 || { tail -5 $(REVISION_BUILD)/reports/check_scan.log; status=1; }; \
	echo "Clock latency and skew of $(REVISION), written by scripts/check_clocks.tcl" > $(REVISION_BUILD)/reports/clocks.txt; \
	for corner in SS FF TT; do \
		BUILD=$(REVISION_BUILD) CHECK_DB=$(REVISION_BUILD)/6_final.odb CORNER=$$corner CLOCK_REPORT=$(REVISION_BUILD)/reports/clocks.txt \
			$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) scripts/check_clocks.tcl > $(REVISION_BUILD)/logs/check_clocks_$$corner.log 2>&1 || status=1; \
		grep -E "^(FAIL|check_clocks)" $(REVISION_BUILD)/logs/check_clocks_$$corner.log || { echo "check_clocks at $$corner gave no verdict"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory scan-sim SCAN_SIM_DB=$(REVISION_BUILD)/6_final.odb \
		SCAN_SIM_CHAINS=$(REVISION_BUILD)/reports/scan_chains.txt SIM_DIR=$(REVISION_BUILD)/sim || status=1; \
	$(MAKE) --no-print-directory reset-sim RESET_SIM_RTL="$$(echo $(REVISION_BUILD)/src/rtl/*.sv)" \
		RESET_SIM_NETLIST="$(REVISION_BUILD)/1_synth.v $(REVISION_BUILD)/6_final.v" SIM_DIR=$(REVISION_BUILD)/sim || status=1; \
	grep -h -E "^check_(floorplan|scan): " $(REVISION_BUILD)/reports/check_final.txt $(REVISION_BUILD)/reports/check_scan.log; \
	exit $$status
endif
