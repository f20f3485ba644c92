# Hand-off views of the final database

VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEWS := $(BUILD)/views
VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
# A revision's ECO flow names its own GDS stamp and key here.
VIEWS_AFTER_STAMP ?= $(GDS_STAMP)
VIEWS_AFTER_KEY ?= $(GDS_KEY)
VIEWS_KEY := $(call content_key,flow/lib/write_views.tcl flow/views.mk $(LIB_FILES) $(SDC_FILE),$(VIEWS_AFTER_KEY))
VIEWS_STAMP := $(STAMPS)/views.$(VIEWS_KEY)

# A missing view makes the stamp stale.
$(if $(filter-out $(wildcard $(VIEW_FILES)),$(VIEW_FILES)),$(shell rm -f $(STAMPS)/views.*))

# One openroad session of write_views.tcl, with its log and time
define run_view
	@echo "== views_$(1)"
	@start=$$(date +%s); \
	$(2) $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/lib/write_views.tcl > $(BUILD)/logs/views_$(1).log 2>&1 \
		|| { tail -20 $(BUILD)/logs/views_$(1).log; echo "views_$(1) failed, see $(BUILD)/logs/views_$(1).log"; exit 1; }; \
	echo "views_$(1) $$(( $$(date +%s) - start )) s" | tee $(BUILD)/reports/views_$(1).time
endef

.PHONY: views check-views-lef test-check-views-lef
views: $(VIEWS_STAMP)
	@for file in $(VIEW_FILES); do \
		test -s $$file || { echo "view $$file is missing or empty"; exit 1; }; \
	done
	@echo "views: $(VIEWS)"

# Each corner's model and each mode's constraints come from a session of their own, one after another, so
# that no more than NUM_THREADS threads run. The kit has one set of extraction rules, so the final
# stage's SPEF serves every corner.
$(VIEWS_STAMP): $(VIEWS_AFTER_STAMP)
	@mkdir -p $(VIEWS) $(BUILD)/logs $(BUILD)/reports
	@rm -f $(STAMPS)/views.* $(VIEW_FILES)
	$(call run_view,SS,VIEW_CORNER=SS)
	$(call run_view,TT,VIEW_CORNER=TT)
	$(call run_view,FF,VIEW_CORNER=FF)
	$(call run_view,func,VIEW_MODE=func)
	$(call run_view,shift,VIEW_MODE=shift)
	$(MAKE) --no-print-directory check-views-lef
	cp $(BUILD)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(BUILD)/6_final.v $(VIEWS)/$(DESIGN).v
	for corner in $(VIEW_CORNERS); do cp $(BUILD)/6_final.spef $(VIEWS)/$(DESIGN)_$$corner.spef; done
	@echo "$(VIEWS_KEY)" > $@

# The LEF read back on its own: the L outline, with no pin and no obstruction in the notch
VIEW_LEF ?= $(VIEWS)/$(DESIGN).lef
VIEW_LEF_REPORT ?= $(BUILD)/reports/check_views_lef.txt
check-views-lef:
	@mkdir -p $(dir $(VIEW_LEF_REPORT))
	VIEW_LEF=$(VIEW_LEF) $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/lib/write_views.tcl 2>&1 \
		| tee $(VIEW_LEF_REPORT) | grep -E "^(FAIL|check_lef)|ERROR"

# The check must fail on the rectangle that write_abstract_lef gives, and on a pin drawn inside the notch.
test-check-views-lef:
	@mkdir -p $(BUILD)/tests
	@if $(MAKE) --no-print-directory check-views-lef VIEW_LEF=tests/cases/views_rectangle.lef \
		VIEW_LEF_REPORT=$(BUILD)/tests/check_views_rectangle.txt > $(BUILD)/tests/views_rectangle.txt 2>&1; then \
		echo "check-views-lef passed the rectangle LEF"; exit 1; fi
	@for expected in "obstruction on M1 lies in the notch" "obstruction on M7 lies in the notch" "OVERLAP obstruction covers 0.0 um2"; do \
		grep -q "$$expected" $(BUILD)/tests/views_rectangle.txt || { echo "check-views-lef missed: $$expected"; exit 1; }; \
	done
	@if $(MAKE) --no-print-directory check-views-lef VIEW_LEF=tests/cases/views_pin_in_notch.lef \
		VIEW_LEF_REPORT=$(BUILD)/tests/check_views_pin_in_notch.txt > $(BUILD)/tests/views_pin_in_notch.txt 2>&1; then \
		echo "check-views-lef passed a pin in the notch"; exit 1; fi
	@grep -q "pin desc_data\[0\] on M4 lies in the notch" $(BUILD)/tests/views_pin_in_notch.txt || { echo "check-views-lef missed the pin in the notch"; exit 1; }
	@echo "check-views-lef fails on the rectangle LEF and on a pin in the notch as expected"
