# ============================================================================
# metal_layout.mk: views, checks and sign-off of the release 1.3 layout
# ============================================================================

# The release 1.3 layout in $(METAL_BUILD) is the grade's routed database
# with spare cells rewired in metal. The targets below run the recipes of
# the release 1.1 targets (eco-*) on that folder with the grade's settings.
# They only read the layout, and none of them starts a layout stage.
METAL_FILES = $(METAL_DESIGN) $(METAL_SRC)/design.json $(METAL_BUILD)/synth/rcd.v $(METAL_BUILD)/7_eco.odb \
  $(METAL_BUILD)/7_eco.spef $(METAL_BUILD)/final/rcd.def $(METAL_BUILD)/final/rcd.gds $(METAL_BUILD)/final/rcd.v
METAL_SIGNOFF_OUT = build/signoff/rcd_1g_eco

# The recipes of the release 1.1 layout, pointed at this one
METAL_RECIPE = $(MAKE) --no-print-directory GRADE=1g ECO_BUILD=$(METAL_BUILD) ECO_SRC=$(METAL_SRC) \
  SIGNOFF_OUT=$(METAL_SIGNOFF_OUT)

.PHONY: metal-built metal-synth metal-views metal-compare-views metal-check-views-sdc metal-checks \
  metal-compare-lef metal-equiv metal-prove metal-signoff metal-power-table metal-timing-excerpt \
  metal-changed-paths

# ----------------------------------------------------------------------------
# Layout folder
# ----------------------------------------------------------------------------

metal-built:
	@missing=""; \
	for file in $(METAL_FILES); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "metal-built: missing$$missing"; exit 1; fi

# The 1.3 RTL with the grade's synthesis, the netlist that sign-off's
# equivalence check compares the layout with
metal-synth: metal-src
	@$(MAKE) --no-print-directory GRADE=1g BUILD=$(METAL_BUILD) DESIGN_JSON=$(METAL_DESIGN) synth

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

metal-views: metal-built
	@$(METAL_RECIPE) eco-views

metal-compare-views: metal-views
	@$(METAL_RECIPE) eco-compare-views

metal-check-views-sdc: metal-views
	@$(METAL_RECIPE) eco-check-views-sdc

# The abstract must equal the grade's, because the SoC has placed and
# routed around release 1.2
metal-compare-lef: metal-views
	@$(MAKE) --no-print-directory GRADE=1g views
	python3 scripts/compare_lef.py build/rcd_1g/views/rcd.lef $(METAL_BUILD)/views/rcd.lef

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The known-output check runs the 1.3 bench at the grade's clock
metal-checks: metal-built
	@$(METAL_RECIPE) BENCH_CLOCK=$(call metal_design,d["clocks"][0]["period_ns"]) eco-checks

# ----------------------------------------------------------------------------
# Equivalence with the 1.3 RTL
# ----------------------------------------------------------------------------

# The spare flop that holds the new register keeps its layout name, so the
# proof is told which register it is (the map's register lines). Register
# copies are folded into their originals, as for the release 1.1 change.
metal-equiv: metal-built
	@$(MAKE) --no-print-directory GRADE=1g metal-prove METAL_PROVE_NETLIST=$(METAL_BUILD)/final/rcd.v \
	  METAL_PROVE_DIR=$(METAL_BUILD)/equiv

metal-prove:
	@mkdir -p $(METAL_PROVE_DIR)
	@key=$$(cat $(METAL_PROVE_NETLIST) $(METAL_MAP) eco/map_netlist.py eco/uncopied.py $(METAL_BUILD)/synth/rcd.v \
	  $(call metal_design," ".join(d["files"])) $(METAL_BUILD)/synth/hints/* $(EQUIV_FILES) | sha1sum | cut -c1-12); \
	if [ -f $(METAL_PROVE_DIR)/equiv.$$key.pass ]; then \
	  echo "$(METAL_PROVE_NETLIST) was proved equal to the 1.3 RTL before ($$key)"; \
	else \
	  rm -f $(METAL_PROVE_DIR)/equiv.*.pass; \
	  python3 eco/uncopied.py --netlist $(METAL_PROVE_NETLIST) --liberty $(LIB_SS) \
	    --out $(METAL_PROVE_DIR)/rcd_uncopied.v || exit 1; \
	  renames=$$(python3 eco/map_netlist.py --map $(METAL_MAP) --registers $(METAL_BUILD)/synth/rcd.v) || exit 1; \
	  $(EQUIV) $$(for pair in $$renames; do echo "--rename $$pair"; done) \
	    --before-copies $(METAL_PROVE_DIR)/rcd_uncopied.v --netlist $(METAL_PROVE_NETLIST) \
	    --work $(METAL_PROVE_DIR)/work --hints $(METAL_BUILD)/synth/hints \
	    $(call metal_design," ".join(d["files"])) && touch $(METAL_PROVE_DIR)/equiv.$$key.pass; \
	fi

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The layout, its views, the whole sign-off and the own checks on the same
# layout. The last two run even when the first fails.
metal-signoff:
	@status=0; \
	$(MAKE) --no-print-directory metal-final metal-synth || exit 1; \
	$(MAKE) --no-print-directory metal-views || exit 1; \
	signoff run signoff/rcd_1g_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory metal-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

metal-power-table: metal-built
	@$(MAKE) --no-print-directory GRADE=1g power-table BUILD=$(METAL_BUILD) POWER_DESIGN=$(METAL_DESIGN)

metal-timing-excerpt: metal-built
	@$(MAKE) --no-print-directory GRADE=1g timing-excerpt BUILD=$(METAL_BUILD) SIGNOFF_OUT=$(METAL_SIGNOFF_OUT)

# Worst setup and hold at the endpoints of the changed logic in the 1.2 and
# 1.3 sign-offs, each on its own parasitics and constraints
METAL_PATHS_DIR = $(METAL_BUILD)/records

metal-changed-paths: metal-built
	@$(MAKE) --no-print-directory GRADE=1g metal-changed-paths-tables

.PHONY: metal-changed-paths-tables

metal-changed-paths-tables:
	@mkdir -p $(METAL_PATHS_DIR)
	@python3 eco/map_netlist.py --map $(METAL_MAP) --endpoints > $(METAL_PATHS_DIR)/endpoints.txt || exit 1
	@tables=""; \
	for layout in 1.2 1.3; do \
	  if [ $$layout = 1.2 ]; then out=build/signoff/rcd_1g; netlist=build/rcd_1g/final/rcd.v; \
	  else out=$(METAL_SIGNOFF_OUT); netlist=$(METAL_BUILD)/final/rcd.v; fi; \
	  for mode in func shift; do for corner in SS FF; do \
	    table=$(METAL_PATHS_DIR)/paths_$${layout}_$${mode}_$$corner.tsv; \
	    if [ $$corner = SS ]; then libs='$(strip $(LIB_SS))'; else libs='$(strip $(LIB_FF))'; fi; \
	    CORNER_LIBS="$$libs" NETLIST=$$netlist ENDPOINTS=$(METAL_PATHS_DIR)/endpoints.txt TABLE=$$table \
	      CORNER_SDC=$$out/timing/$$mode/$$corner/effective.sdc CORNER_SPEF=$$out/parasitics/$$corner.spef \
	      timeout 900 sta -no_init -no_splash -exit eco/changed_paths.tcl > $$table.log 2>&1 \
	      || { tail -5 $$table.log; echo "metal-changed-paths: $$layout $$mode $$corner failed"; exit 1; }; \
	    tables="$$tables --table $$layout:$$mode:$$corner:$$table"; \
	  done; done; \
	done; \
	python3 eco/changed_paths.py $$tables --out $(METAL_PATHS_DIR)/changed_paths.rst
