# Hand-off views of the final database

VIEWS := $(BUILD)/views
VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN)_TT.lib $(VIEWS)/$(DESIGN)_FF.lib \
	$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc
VIEWS_KEY := $(call content_key,flow/lib/write_views.tcl flow/views.mk $(LIB_FILES) $(SDC_FILE),$(FINAL_KEY))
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

.PHONY: views
views: $(VIEWS_STAMP)
	@for file in $(VIEW_FILES); do \
		test -s $$file || { echo "view $$file is missing or empty"; exit 1; }; \
	done
	@echo "views: $(VIEWS)"

# Each corner's model and each mode's constraints come from a session of their own, one after another, so
# that no more than NUM_THREADS threads run.
$(VIEWS_STAMP): $(FINAL_STAMP)
	@mkdir -p $(VIEWS) $(BUILD)/logs $(BUILD)/reports
	@rm -f $(STAMPS)/views.* $(VIEW_FILES)
	$(call run_view,SS,VIEW_CORNER=SS)
	$(call run_view,TT,VIEW_CORNER=TT)
	$(call run_view,FF,VIEW_CORNER=FF)
	$(call run_view,func,VIEW_MODE=func)
	$(call run_view,shift,VIEW_MODE=shift)
	cp $(BUILD)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(BUILD)/6_final.spef $(VIEWS)/$(DESIGN).spef
	@echo "$(VIEWS_KEY)" > $@
