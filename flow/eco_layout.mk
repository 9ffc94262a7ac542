# ============================================================================
# eco_layout.mk: views and own checks of the ECO layout
# ============================================================================

# The 1.1 layout is an engineering change on the routed 1.0 database, made
# into a folder of its own. The targets below run the recipes of the 1.0
# targets with that folder as BUILD. They only read it, and none of them has
# a flow stage as prerequisite, because a stage run there would rebuild the
# 1.0 layout over the change.

BASE_BUILD := $(BUILD)
ECO_BUILD   = build/rcd_eco
ECO_SRC     = $(ECO_BUILD)/src
ECO_FILES   = $(ECO_SRC)/design.json $(ECO_BUILD)/synth/rcd.v $(ECO_BUILD)/7_eco.odb \
  $(ECO_BUILD)/final/rcd.def $(ECO_BUILD)/final/rcd.gds $(ECO_BUILD)/final/rcd.v

ECO_CHECKS  = eco-scan-shift eco-xcheck eco-fanout eco-stage-balance eco-slvt-share eco-check-floorplan
ECO_TARGETS = eco-views eco-compare-views eco-check-views-sdc $(ECO_CHECKS)

.PHONY: eco-built eco-checks eco-compare-lef $(ECO_TARGETS)

# ----------------------------------------------------------------------------
# Layout folder
# ----------------------------------------------------------------------------

$(ECO_TARGETS): BUILD = $(ECO_BUILD)
$(ECO_TARGETS): eco-built

eco-built:
	@missing=""; \
	for file in $(ECO_FILES); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "eco-built: missing$$missing"; exit 1; fi

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

eco-compare-views eco-check-views-sdc: eco-views
eco-compare-views: SIGNOFF_OUT = build/signoff/rcd_eco

# The abstract must not change, because the SoC has placed and routed
# around the 1.0 one
eco-compare-lef: views eco-views
	python3 scripts/compare_lef.py $(BASE_BUILD)/views/rcd.lef $(ECO_BUILD)/views/rcd.lef

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

eco-checks: $(ECO_CHECKS)

# Patched sources, with paths as their own design.json gives them
eco_design = $(shell python3 -c 'import json; d = json.load(open("$(ECO_SRC)/design.json")); print($(1))' 2>/dev/null)

eco-xcheck: RTL            = $(addprefix $(ECO_SRC)/,$(call eco_design," ".join(d["files"])))
eco-xcheck: BENCH_TOP      = $(call eco_design,d["bench"]["top"])
eco-xcheck: BENCH_FILES    = $(addprefix $(ECO_SRC)/,$(call eco_design," ".join(d["bench"]["files"])))
eco-xcheck: BENCH_CLOCK    = $(call eco_design,d["clocks"][0]["period_ns"])
eco-xcheck: TIMESCALE      = $(call eco_design,d["bench"].get("timescale") or "1ns/1ps")
eco-xcheck: TB_MODELS      = $(filter-out $(BENCH_FILES),$(wildcard $(ECO_SRC)/tb/models/*.sv))
eco-xcheck: XCHECK_NETLIST = $(ECO_BUILD)/synth/rcd.v
eco-xcheck: XCHECK_CASES   = +cases=$(ECO_SRC)/tests/cases
eco-xcheck eco-scan-shift: SRAM_MODEL = $(ECO_SRC)/tb/models/fakeram_32x46.sv

eco-scan-shift: SCAN_NETLIST = $(ECO_BUILD)/final/rcd.v
eco-fanout: FANOUT_DB = $(ECO_BUILD)/7_eco.odb

# Stage delays on OpenROAD's extraction of the final layout, as in the views
eco-stage-balance: eco-views
eco-stage-balance: STAGE_DB   = $(ECO_BUILD)/7_eco.odb
eco-stage-balance: STAGE_SPEF = $(ECO_BUILD)/views/rcd.spef

eco-slvt-share: SLVT_DESIGN = $(ECO_BUILD)/final/rcd.def

# The starting utilization is that of the outline frozen with 1.0, so it is
# taken from the 1.0 synthesized netlist. The change's own cells count in
# the placed utilization of the final layout, which leaves out the fill.
eco-check-floorplan: FLOORPLAN_DEF  = $(ECO_BUILD)/final/rcd.def
eco-check-floorplan: FLOORPLAN_FILL = $(FILL_CELLS)
eco-check-floorplan: NETLIST       = $(BASE_BUILD)/synth/rcd.v

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The documents show the layout of the latest release
.PHONY: eco-picture

eco-picture: eco-built
	$(call draw,$(ECO_BUILD)/final/rcd.def,$(LAYOUT_PICTURE)) > $(ECO_BUILD)/final/picture.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/final/picture.log; exit 1; }
	@[ -s $(LAYOUT_PICTURE) ] || { echo "no picture in $(LAYOUT_PICTURE)"; exit 1; }
