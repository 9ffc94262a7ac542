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

metal-map-check: metal-src
	@$(MAKE) --no-print-directory grade-final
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
