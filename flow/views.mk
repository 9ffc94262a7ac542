# ============================================================================
# views.mk: hand-off views of the routed block
# ============================================================================

VIEWS_DIR     = $(BUILD)/views
VIEWS_WORK    = $(BUILD)/views_work
VIEWS_CORNERS = ss ff
VIEWS_ENV     = $(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)
VIEWS_SCRIPTS = flow/setup.tcl flow/views.tcl flow/extract.tcl flow/views_model.tcl flow/views_lef.tcl flow/views_lib.tcl \
  flow/views_sdc.tcl

.PHONY: views

# The parasitics come from OpenROAD's extraction of the final DEF, the one
# that sign-off runs. The router's own extraction gave 10% more wire
# capacitance and worst slacks up to 8 ps below those of sign-off.
#
# The hand-off constraints take one timer session for each mode and corner,
# four at once with two threads each.
#
# The views are made again only when the layout, the constraints, the
# scripts or the settings change.
views: final
views eco-views:
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@key=$$({ cat $(BUILD)/7_eco.odb $(BUILD)/final/rcd.gds $(BUILD)/final/rcd.def $(BUILD)/final/rcd.v $(FUNC_SDC) $(SHIFT_SDC) \
	  $(VIEWS_SCRIPTS); echo "$(call settings,$(COMMON_VARS) VIEWS_CORNERS)"; } | sha1sum | cut -c1-12); \
	if [ -f $(VIEWS_WORK)/views.$$key.stamp ]; then \
	  echo "views are up to date ($$key)"; \
	else \
	  rm -f $(VIEWS_WORK)/views.*.stamp $(VIEWS_DIR)/*; \
	  cp $(BUILD)/final/rcd.gds $(BUILD)/final/rcd.v $(VIEWS_DIR)/; \
	  $(VIEWS_ENV) $(PNR) flow/views.tcl > $(VIEWS_WORK)/views.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/views.log; exit 1; }; \
	  EXTRACT_DEF=$(BUILD)/final/rcd.def EXTRACT_SPEF=$(VIEWS_DIR)/rcd.spef \
	    $(VIEWS_ENV) $(EXTRACT) > $(VIEWS_WORK)/spef.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/spef.log; exit 1; }; \
	  for corner in $(VIEWS_CORNERS); do \
	    VIEW_CORNER=$$corner $(VIEWS_ENV) $(PNR) flow/views_model.tcl > $(VIEWS_WORK)/model_$$corner.log 2>&1 \
	      || { tail -20 $(VIEWS_WORK)/model_$$corner.log; exit 1; }; \
	  done; \
	  $(VIEWS_ENV) $(PNR) flow/views_lef.tcl > $(VIEWS_WORK)/lef_check.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/lef_check.log; exit 1; }; \
	  grep -A20 '^outline' $(VIEWS_WORK)/lef_check.log; \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_CORNERS='$(VIEWS_CORNERS)' sta -no_init -no_splash -exit flow/views_lib.tcl \
	    > $(VIEWS_WORK)/lib_check.log 2>&1 || { tail -20 $(VIEWS_WORK)/lib_check.log; exit 1; }; \
	  grep -A20 '^clock to output' $(VIEWS_WORK)/lib_check.log; \
	  pids=""; \
	  for mode in func shift; do \
	    for corner in $(VIEWS_CORNERS); do \
	      VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEWS_ENV) PNR_THREADS=2 openroad -no_init -no_splash -threads 2 -exit \
	        flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	  done; \
	  status=0; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  grep -h '^views_sdc: ' $(VIEWS_WORK)/sdc_*.log; \
	  [ $$status -eq 0 ] || { tail -n 5 $(VIEWS_WORK)/sdc_*.log; exit 1; }; \
	  touch $(VIEWS_WORK)/views.$$key.stamp; \
	fi
	@ls -l $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Views against the sign-off
# ----------------------------------------------------------------------------

SIGNOFF_OUT ?= build/signoff/rcd

.PHONY: compare-views check-views-sdc

compare-views: views
compare-views eco-compare-views:
	python3 scripts/compare_views.py --views $(VIEWS_DIR) --work $(VIEWS_WORK) --signoff $(SIGNOFF_OUT) \
	  --netlist $(BUILD)/final/rcd.v --def $(BUILD)/final/rcd.def --sdc $(FUNC_SDC) \
	  --libs-ss '$(strip $(LIB_SS))' --libs-ff '$(strip $(LIB_FF))'

# ----------------------------------------------------------------------------
# Hand-off constraints against the project's own
# ----------------------------------------------------------------------------

check-views-sdc: views
check-views-sdc eco-check-views-sdc:
	python3 scripts/check_views_sdc.py --views $(VIEWS_DIR) --work $(VIEWS_WORK) \
	  --sdc-func $(FUNC_SDC) --sdc-shift $(SHIFT_SDC) \
	  --libs-ss '$(strip $(LIB_SS))' --libs-ff '$(strip $(LIB_FF))' \
	  --lefs '$(strip $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF))'
