# ============================================================================
# metal.mk: release 1.3 correction of the 1.0 GHz grade
# ============================================================================

# Release 1.3 is the 1.0 GHz grade of release 1.2 corrected in the metal
# and via layers alone. Its sources are the 1.0 tree with the release 1.1
# and 1.3 patches applied in turn, in a copy of their own.
METAL_SRC_DIR = build/rcd_13
METAL_SRC     = $(METAL_SRC_DIR)/src
METAL_PATCHES = eco/rcd_1_1.patch eco/rcd_1_3.patch
METAL_BUILD   = build/rcd_1g_eco
METAL_DESIGN  = $(METAL_BUILD)/design.json

metal_design = $(shell python3 -c 'import json; d = json.load(open("$(METAL_DESIGN)")); print($(1))' 2>/dev/null)

.PHONY: metal-src metal-test metal-map-check metal-map-proof

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The design description has the grade's clocks and constraints
metal-src:
	@$(MAKE) --no-print-directory eco-src ECO_DIR=$(METAL_SRC_DIR) ECO_PATCH='$(METAL_PATCHES)'
	@mkdir -p $(METAL_BUILD)
	@python3 scripts/grade_design.py --design $(METAL_SRC_DIR)/design.json \
	  --clock clk=1.0 --clock axi_clk=2.0 --config flow/rcd_1g.mk \
	  --sdc constraints/rcd_1g_func.sdc --sdc constraints/rcd_shift.sdc --out $(METAL_DESIGN).new
	@if cmp -s $(METAL_DESIGN).new $(METAL_DESIGN); then rm $(METAL_DESIGN).new; else mv $(METAL_DESIGN).new $(METAL_DESIGN); fi

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The patched bench in both simulators at the grade's clock
metal-test: metal-src
	@$(MAKE) --no-print-directory test BENCH_DESIGN=$(METAL_DESIGN) TEST_DIR=$(METAL_BUILD)/test \
	  RTL='$(call metal_design," ".join(d["files"]))' \
	  BENCH_FILES='$(call metal_design," ".join(d["bench"]["files"]))' \
	  BENCH_CLOCK='$(call metal_design,d["clocks"][0]["period_ns"])' \
	  TB_MODELS='$(filter-out %/rcd_tb.sv,$(wildcard $(METAL_SRC)/tb/models/*.sv))'

# ----------------------------------------------------------------------------
# Map check
# ----------------------------------------------------------------------------

# The spare-cell map applied to the routed netlist of release 1.2, and that
# netlist proved equal to the 1.3 RTL before the database is touched. The
# register copies of the layout are folded into their originals for the
# proof, as for the release 1.1 change.
METAL_MAP       = eco/rcd_1_3.map
METAL_MAP_CHECK = $(METAL_BUILD)/map_check

metal-map-check: metal-src metal-base
	@$(MAKE) --no-print-directory GRADE=1g BUILD=$(METAL_BUILD) DESIGN_JSON=$(METAL_DESIGN) synth
	@$(MAKE) --no-print-directory GRADE=1g metal-map-proof

metal-map-proof:
	@mkdir -p $(METAL_MAP_CHECK)
	@key=$$(cat build/rcd_1g/final/rcd.v $(METAL_MAP) eco/map_netlist.py eco/uncopied.py $(METAL_BUILD)/synth/rcd.v \
	  $(call metal_design," ".join(d["files"])) $(METAL_BUILD)/synth/hints/* $(EQUIV_FILES) | sha1sum | cut -c1-12); \
	if [ -f $(METAL_MAP_CHECK)/equiv.$$key.pass ]; then \
	  echo "the map on the 1.2 netlist was proved equal to the 1.3 RTL before ($$key)"; \
	else \
	  rm -f $(METAL_MAP_CHECK)/equiv.*.pass; \
	  python3 eco/map_netlist.py --netlist build/rcd_1g/final/rcd.v --map $(METAL_MAP) \
	    --out $(METAL_MAP_CHECK)/rcd.v || exit 1; \
	  python3 eco/uncopied.py --netlist $(METAL_MAP_CHECK)/rcd.v --liberty $(LIB_SS) \
	    --out $(METAL_MAP_CHECK)/rcd_uncopied.v || exit 1; \
	  renames=$$(python3 eco/map_netlist.py --map $(METAL_MAP) --registers $(METAL_BUILD)/synth/rcd.v) || exit 1; \
	  $(EQUIV) $$(for pair in $$renames; do echo "--rename $$pair"; done) \
	    --before-copies $(METAL_MAP_CHECK)/rcd_uncopied.v --netlist $(METAL_MAP_CHECK)/rcd.v \
	    --work $(METAL_MAP_CHECK)/equiv --hints $(METAL_BUILD)/synth/hints \
	    $(call metal_design," ".join(d["files"])) && touch $(METAL_MAP_CHECK)/equiv.$$key.pass; \
	fi

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The grade's routed database of release 1.2 is the start. It is built here
# only when it is missing, because the released layout must not change.
METAL_BASE      = build/rcd_1g
METAL_BASE_DB   = $(METAL_BASE)/7_eco.odb
METAL_BASE_DEF  = $(METAL_BASE)/final/rcd.def
METAL_BASE_SPEF = $(METAL_BASE)/7_eco.spef

# Settings of the correction stand in the map. A missing one stops make.
metal_setting = $(or $(strip $(shell sed -n 's/^setting  *$(1)  *//p' $(METAL_MAP))), \
  $(error $(METAL_MAP) has no setting $(1)))

METAL_LAYERS    = $(call metal_setting,layers)
METAL_HOLD      = clk:clk=$(call metal_setting,hold_margin) axi_clk:axi_clk=$(call metal_setting,hold_margin) \
  clk:axi_clk=$(call metal_setting,hold_clk_axi) axi_clk:clk=$(call metal_setting,hold_axi_clk)
METAL_ENDPOINTS = $(shell sed -n 's/^endpoint  *//p' $(METAL_MAP))

METAL_SCRIPTS = eco/metal_edit.tcl eco/metal_route.tcl eco/metal_load.tcl eco/metal_def.py flow/setup.tcl flow/extract.tcl
METAL_ENV     = $(FLOW_ENV) RESULTS_DIR=$(METAL_BUILD) METAL_MAP=$(METAL_MAP) METAL_BASE_DB=$(METAL_BASE_DB) \
  METAL_LAYERS='$(METAL_LAYERS)'

# Run as: $(call metal_step,LOG,COMMAND)
metal_step = { $(2); } > $(METAL_BUILD)/$(1) 2>&1 || { tail -20 $(METAL_BUILD)/$(1); echo "metal-layout: failed, log in $(METAL_BUILD)/$(1)"; exit 1; }

.PHONY: metal-base metal-layout metal-layout-run metal-final metal-final-run metal-timing metal-timing-run

metal-base:
	@if [ -s $(METAL_BASE_DB) ] && [ -s $(METAL_BASE_DEF) ] && [ -s $(METAL_BASE_SPEF) ]; then \
	  echo "metal-base: the release 1.2 layout is in $(METAL_BASE)"; \
	else \
	  $(MAKE) --no-print-directory grade-final || exit 1; \
	fi

metal-layout: metal-base
	@$(MAKE) --no-print-directory GRADE=1g metal-layout-run

# The map is applied to the 1.2 database, and the changed nets are routed in
# a scratch session in which every other net is held as special wiring.
# Their wires are spliced into the patched DEF, the database is read back
# from it, and the result is held to the 1.2 DEF net by net. Only a layout
# that passes every check is named 7_eco and extracted.
metal-layout-run:
	@mkdir -p $(METAL_BUILD)
	@key=$$({ cat $(METAL_BASE_DB) $(METAL_BASE_DEF) $(METAL_MAP) $(METAL_SCRIPTS); \
	  echo "$(call settings,$(COMMON_VARS) FILL_CELLS)"; } | sha1sum | cut -c1-12); \
	if [ -f $(METAL_BUILD)/7_eco.$$key.stamp ] && [ -f $(METAL_BUILD)/7_eco.odb ] && [ -f $(METAL_BUILD)/7_eco.spef ]; then \
	  echo "metal-layout is up to date ($$key)"; \
	else \
	  rm -f $(METAL_BUILD)/7_eco.* $(METAL_BUILD)/metal_*; \
	  start=$$(date +%s); \
	  $(call metal_step,metal_edit.log,$(METAL_ENV) $(PNR) eco/metal_edit.tcl); \
	  $(call metal_step,metal_route.log,$(METAL_ENV) $(PNR) eco/metal_route.tcl); \
	  $(call metal_step,metal_splice.log,python3 eco/metal_def.py splice --patched $(METAL_BUILD)/metal_patched.def \
	    --routed $(METAL_BUILD)/metal_route.def --nets $(METAL_BUILD)/metal_nets.txt --out $(METAL_BUILD)/metal_spliced.def); \
	  $(call metal_step,metal_load.log,$(METAL_ENV) $(PNR) eco/metal_load.tcl); \
	  $(call metal_step,metal_compare.log,python3 eco/metal_def.py same $(METAL_BUILD)/metal_spliced.def \
	    $(METAL_BUILD)/metal_corrected.def && python3 eco/metal_def.py compare --start $(METAL_BASE_DEF) \
	    --result $(METAL_BUILD)/metal_corrected.def --nets $(METAL_BUILD)/metal_nets.txt --tech-lef $(TECH_LEF) \
	    --layers $(METAL_LAYERS) --max $(call metal_setting,rerouted_max) --fill $(FILL_CELLS) \
	    --report $(METAL_BUILD)/metal_compare.txt); \
	  mv $(METAL_BUILD)/metal_corrected.odb $(METAL_BUILD)/7_eco.odb \
	    && mv $(METAL_BUILD)/metal_corrected.def $(METAL_BUILD)/7_eco.def || exit 1; \
	  $(call metal_step,7_eco_extract.log,EXTRACT_DEF=$(METAL_BUILD)/7_eco.def EXTRACT_SPEF=$(METAL_BUILD)/7_eco.spef \
	    $(METAL_ENV) $(EXTRACT)); \
	  cat $(METAL_BUILD)/metal_edits.txt $(METAL_BUILD)/metal_opens.txt $(METAL_BUILD)/metal_compare.txt \
	    > $(METAL_BUILD)/metal_report.txt; \
	  grep -h -E '^metal_(route|load):|^(summary|cells|rerouted [0-9])' $(METAL_BUILD)/metal_route.log \
	    $(METAL_BUILD)/metal_load.log $(METAL_BUILD)/metal_report.txt; \
	  echo "metal-layout: $$(( $$(date +%s) - start )) s, report in $(METAL_BUILD)/metal_report.txt"; \
	  touch $(METAL_BUILD)/7_eco.$$key.stamp; \
	fi

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

metal-final: metal-layout
	@$(MAKE) --no-print-directory GRADE=1g metal-final-run

# The grade's final stage and GDS merge, unchanged, on the corrected database
metal-final-run:
	@mkdir -p $(METAL_BUILD)/final
	@key=$$({ cat $(METAL_BUILD)/7_eco.odb $(METAL_BUILD)/7_eco.spef flow/setup.tcl flow/final.tcl flow/merge_gds.py; \
	  echo "$(call settings,$(COMMON_VARS) $(FINAL_VARS))"; } | sha1sum | cut -c1-12); \
	if [ -f $(METAL_BUILD)/final/rcd.$$key.stamp ] && [ -f $(METAL_BUILD)/final/rcd.gds ]; then \
	  echo "metal-final is up to date ($$key)"; \
	else \
	  rm -f $(METAL_BUILD)/final/rcd.*; \
	  $(FLOW_ENV) RESULTS_DIR=$(METAL_BUILD) $(PNR) flow/final.tcl > $(METAL_BUILD)/final/final.log 2>&1 \
	    || { tail -20 $(METAL_BUILD)/final/final.log; exit 1; }; \
	  $(PYTHON_EXE) flow/merge_gds.py --def $(METAL_BUILD)/final/rcd.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --gds $(CELL_GDS) --allow-empty 'fakeram_.*' \
	    --output $(METAL_BUILD)/final/rcd.gds 2>&1 | tee $(METAL_BUILD)/final/merge.log || exit 1; \
	  touch $(METAL_BUILD)/final/rcd.$$key.stamp; \
	fi

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

metal-timing: metal-layout
	@$(MAKE) --no-print-directory GRADE=1g metal-timing-run

# Both layouts on their own OpenROAD extraction, with the grade's
# constraints. The corrected layout is timed first, because it checks the
# map's endpoints against the fan-out of the new nets.
METAL_TIMING_ENV = $(FLOW_ENV) RESULTS_DIR=$(METAL_BUILD) METAL_NEW_NETS=$(METAL_BUILD)/metal_new_nets.txt \
  METAL_CHANGED_NETS=$(METAL_BUILD)/metal_nets.txt METAL_ENDPOINTS='$(METAL_ENDPOINTS)'

metal-timing-run:
	@$(METAL_TIMING_ENV) METAL_TIMING_ROLE=corrected METAL_TIMING_DB=$(METAL_BUILD)/7_eco.odb \
	  METAL_TIMING_SPEF=$(METAL_BUILD)/7_eco.spef METAL_TIMING_TABLE=$(METAL_BUILD)/metal_timing_1.3.tsv \
	  $(PNR) eco/metal_timing.tcl > $(METAL_BUILD)/metal_timing_1.3.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/metal_timing_1.3.log; exit 1; }
	@$(METAL_TIMING_ENV) METAL_TIMING_ROLE=start METAL_TIMING_DB=$(METAL_BASE_DB) \
	  METAL_TIMING_SPEF=$(METAL_BASE_SPEF) METAL_TIMING_TABLE=$(METAL_BUILD)/metal_timing_1.2.tsv \
	  $(PNR) eco/metal_timing.tcl > $(METAL_BUILD)/metal_timing_1.2.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/metal_timing_1.2.log; exit 1; }
	python3 eco/metal_timing.py --start $(METAL_BUILD)/metal_timing_1.2.tsv --corrected $(METAL_BUILD)/metal_timing_1.3.tsv \
	  --hold $(METAL_HOLD) --out $(METAL_BUILD)/metal_timing.txt

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

.PHONY: metal-mutants

# Every new or changed RTL line of the correction, each mutant to be caught.
# The whole bench runs on each, so the log names every run that catches it.
metal-mutants: metal-src
	python3 eco/mutants.py --list 1.3 --every-run --src $(METAL_SRC) --work $(METAL_SRC_DIR)/mutants
