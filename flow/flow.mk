# ============================================================================
# flow.mk: layout stages from floorplan to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

PLATFORM_DIR          = $(FLOW_HOME)/platforms/asap7
RESULTS_DIR           = $(BUILD)
NETLIST               = $(BUILD)/synth/rcd.v
PYTHON_EXE           ?= python3

# Floorplan. The margin is rounded up to whole rows (1.08 um).
PLACE_SITE            = asap7sc7p5t
CORE_UTILIZATION      = 54
DIE_ASPECT            = 5
# Outline fixed at RTL freeze (commit 978e113): 168.75 x 33.75 um
DIE_HEIGHT            = 33.75
CORE_MARGIN           = 1
MACRO_HALO            = 2
MACRO_SPACING         = 2
MACRO_CHANNEL         = 14
MACRO_CLUSTER         = centre
TAP_CELL              = TAPCELL_ASAP7_75t_R
TAP_DISTANCE          = 25
PIN_LAYERS            = M4 M6
PIN_PLACEMENT         =
UNIT_REGIONS          =

# Routing layers, for signals and for clock trunks
MIN_ROUTING_LAYER     = M2
MIN_CLOCK_LAYER       = M4
MAX_ROUTING_LAYER     = M7

# Placement and repair
DONT_USE_CELLS        = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
PLACE_DENSITY         = 0.65
PLACE_UTILIZATION_MAX = 70
SETUP_MARGIN          = 0
SCAN_CHAINS           = 8
CLONE_FANOUT          = 16
RESET_PORTS           = rst_n axi_rst_n

# Spare cells: groups for each region, and the cells of one group. Spare
# flops are left out, because every flop must shift in a scan chain.
SPARE_GROUPS          = equalizer 8 branch_metrics 6 detector 9 path_memory 2 descrambler 2 axi 5
SPARE_LOGIC           = INVx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1 \
  OAI21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 BUFx4_ASAP7_75t_R 1
SPARE_FLOPS           =
SPARE_EXTRA           =
SPARE_TIES            = TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
SPARE_KEEP            = 0

# Clock trees and hold. Options that only one tool knows come in by
# CTS_TOOL_ARGS from the tool settings.
CTS_BUFFERS           = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
CTS_ARGS              = -root_buf BUFx12_ASAP7_75t_R -buf_list {$(CTS_BUFFERS)} $(CTS_TOOL_ARGS)
HOLD_MARGIN           = 20
SHIFT_HOLD_MARGIN     = 10
CLOCK_SLEW            = 50
CLOCK_OFFSET          =
CLOCK_OFFSET_CELLS    = $(CTS_BUFFERS)
SRAM_CLOCK_LEVEL      = 0
SRAM_CLOCK_GATE       =
SRAM_CLOCK_COMMON     = 0

# Fill of each threshold flavour in use, because their implant layers differ
FILL_FLAVORS          = R L
FILL_CELLS            = $(foreach flavor,$(FILL_FLAVORS),$(addsuffix _ASAP7_75t_$(flavor), \
  DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5))

# Threshold voltage: a grade may move the cells of paths below VT_TARGET
# (ps) to faster flavours after each stage's setup repair (vt.tcl). Off in
# the 850 MHz grade.
VT_STEPS              =
VT_TARGET             = 0
VT_GAIN               = 0.2
VT_SLVT_CAP           = 0
VT_ROUNDS             = 0

# Repair after routing works on extracted wires and aims at the sign-off
# limits. The hold margin is just under zero, so that endpoints that already
# meet hold get no padding.
ECO_SETUP_MARGIN      = 0
ECO_HOLD_MARGIN       = -0.01
ECO_CROSSING_HOLD     =
ECO_SRAM_HOLD_MARGIN  =

# Settings that each stage reads. A stage restarts when its own change, or
# those that every stage reads.
COMMON_VARS           = PLATFORM_DIR RESULTS_DIR NETLIST FUNC_SDC LIB_SS LIB_FF TECH_LEF CELL_LEFS \
  MACRO_LEF MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS
FLOORPLAN_VARS        = PLACE_SITE CORE_UTILIZATION DIE_ASPECT DIE_HEIGHT CORE_MARGIN MACRO_HALO MACRO_SPACING \
  MACRO_CHANNEL MACRO_CLUSTER TAP_CELL TAP_DISTANCE PIN_LAYERS PIN_PLACEMENT UNIT_REGIONS
PDN_VARS              = MACRO_HALO
SCAN_VARS             =
VT_VARS               = VT_STEPS VT_TARGET VT_GAIN VT_SLVT_CAP VT_ROUNDS
PLACE_VARS            = PLACE_DENSITY SETUP_MARGIN SCAN_CHAINS TAP_CELL CLONE_FANOUT RESET_PORTS \
  SPARE_GROUPS SPARE_LOGIC SPARE_FLOPS SPARE_EXTRA SPARE_TIES SPARE_KEEP UNIT_REGIONS $(VT_VARS)
CTS_VARS              = CTS_ARGS CTS_BUFFERS SETUP_MARGIN HOLD_MARGIN SHIFT_HOLD_MARGIN CLOCK_SLEW CLOCK_OFFSET \
  CLOCK_OFFSET_CELLS \
  SRAM_CLOCK_LEVEL SRAM_CLOCK_GATE SRAM_CLOCK_COMMON SPARE_KEEP UNIT_REGIONS SHIFT_SDC $(VT_VARS)
ROUTE_VARS            = FILL_CELLS
ECO_VARS              = ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_CROSSING_HOLD ECO_SRAM_HOLD_MARGIN UNIT_REGIONS FILL_CELLS SHIFT_SDC $(VT_VARS)
FINAL_VARS            = FILL_CELLS TAP_CELL

FLOW_VARS = PNR_THREADS $(sort $(COMMON_VARS) $(FLOORPLAN_VARS) $(PDN_VARS) $(SCAN_VARS) \
  $(PLACE_VARS) $(CTS_VARS) $(ROUTE_VARS) $(ECO_VARS) $(FINAL_VARS))

settings = $(foreach var,$(1),$(var)='$(strip $($(var)))')
FLOW_ENV = $(call settings,$(FLOW_VARS))

.PHONY: floorplan pdn scan place cts route eco final picture check-floorplan ci-flow early-place

# Pictures of a DEF, with the units coloured and the SRAMs outlined
# Run as: $(call draw,DEF,PNG)
draw = klayout -zz -rd def=$(1) -rd png=$(2) -rd lefs='$(strip $(CELL_LEFS) $(MACRO_LEF))' -rd width=1200 \
  $(if $(PICTURE_MARKS),-rd marks='$(PICTURE_MARKS)' -rd mark_label='$(PICTURE_MARK_LABEL)') -r flow/picture.py

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs, its scripts or
# its settings has changed.
# Run as: $(call run_stage,NAME,SCRIPT,INPUTS,SETTINGS)
define run_stage
	@mkdir -p $(BUILD)
	@key=$$({ cat $(3) flow/setup.tcl flow/$(2); echo "$(call settings,$(COMMON_VARS) $(4))"; } | sha1sum | cut -c1-12); \
	if [ -f $(BUILD)/$(1).$$key.stamp ] && [ -f $(BUILD)/$(1).odb ]; then \
	  echo "$(1) is up to date ($$key)"; \
	else \
	  rm -f $(BUILD)/$(1).*.stamp; \
	  start=$$(date +%s); \
	  $(FLOW_ENV) $(PNR) flow/$(2) > $(BUILD)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1).log; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s, log in $(BUILD)/$(1).log"; \
	  touch $(BUILD)/$(1).$$key.stamp; \
	fi
endef

floorplan: $(NETLIST)
	$(call run_stage,1_floorplan,floorplan.tcl,$(NETLIST) $(FUNC_SDC) $(PIN_PLACEMENT),$(FLOORPLAN_VARS))

pdn: floorplan
	$(call run_stage,2_pdn,pdn.tcl,$(BUILD)/1_floorplan.odb $(FUNC_SDC),$(PDN_VARS))

scan: pdn
	$(call run_stage,3_scan,scan.tcl,$(BUILD)/2_pdn.odb $(FUNC_SDC),$(SCAN_VARS))

place: scan
	$(call run_stage,4_place,place.tcl,$(BUILD)/3_scan.odb $(FUNC_SDC) flow/clone.tcl flow/spares.tcl flow/vt.tcl flow/regions.tcl,$(PLACE_VARS))
	@if [ ! -f $(BUILD)/4_place.png ] || [ $(BUILD)/4_place.png -ot $(BUILD)/4_place.def ]; then \
	  $(call draw,$(BUILD)/4_place.def,$(BUILD)/4_place.png) > $(BUILD)/4_place_picture.log 2>&1; \
	fi

cts: place
	$(call run_stage,5_cts,cts.tcl,$(BUILD)/4_place.odb $(FUNC_SDC) $(SHIFT_SDC) flow/vt.tcl flow/regions.tcl,$(CTS_VARS))

route: cts
	$(call run_stage,6_route,route.tcl,$(BUILD)/5_cts.odb $(FUNC_SDC),$(ROUTE_VARS))

# OpenROAD's extraction, the one that sign-off runs. It reads a DEF, because
# OpenROAD can't read the router's database.
EXTRACT = openroad -no_init -no_splash -threads $(PNR_THREADS) -exit flow/extract.tcl

# The repair times on OpenROAD's extraction of the routed layout, before
# and, when it changed the layout, after repair. The router's own extraction
# gives about 10% more wire capacitance, which hides hold misses.
eco: route
	@key=$$({ cat $(BUILD)/6_route.odb flow/write_def.tcl flow/extract.tcl; echo "$(call settings,$(COMMON_VARS))"; } | sha1sum | cut -c1-12); \
	if [ -f $(BUILD)/6_route_rcx.$$key.stamp ] && [ -f $(BUILD)/6_route_rcx.spef ]; then \
	  echo "6_route_rcx is up to date ($$key)"; \
	else \
	  rm -f $(BUILD)/6_route_rcx.*.stamp; \
	  log=$(BUILD)/6_route_rcx.log; \
	  DEF_STAGE=6_route $(FLOW_ENV) $(PNR) flow/write_def.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  EXTRACT_DEF=$(BUILD)/6_route.def EXTRACT_SPEF=$(BUILD)/6_route_rcx.spef $(FLOW_ENV) $(EXTRACT) >> $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  echo "6_route_rcx: log in $$log"; \
	  touch $(BUILD)/6_route_rcx.$$key.stamp; \
	fi
	$(call run_stage,7_eco,eco.tcl,$(BUILD)/6_route.odb $(BUILD)/6_route_rcx.spef $(FUNC_SDC) $(SHIFT_SDC) flow/vt.tcl flow/eco_timing.tcl flow/regions.tcl,$(ECO_VARS))
	@if [ ! -f $(BUILD)/7_eco.spef ]; then \
	  log=$(BUILD)/7_eco_rcx.log; \
	  DEF_STAGE=7_eco $(FLOW_ENV) $(PNR) flow/write_def.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  EXTRACT_DEF=$(BUILD)/7_eco.def EXTRACT_SPEF=$(BUILD)/7_eco.spef.new $(FLOW_ENV) $(EXTRACT) >> $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  ECO_SPEF=$(BUILD)/7_eco.spef.new $(FLOW_ENV) $(PNR) flow/eco_timing.tcl > $(BUILD)/7_eco_timing.log 2>&1 || { tail -20 $(BUILD)/7_eco_timing.log; exit 1; }; \
	  mv $(BUILD)/7_eco.spef.new $(BUILD)/7_eco.spef; \
	  grep -A 4 '^after repair' $(BUILD)/7_eco_timing.log; \
	fi

# The GDS merge keeps each cell as an instance of its own layout
CELL_GDS = $(foreach flavor,$(FILL_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

final: eco
	@mkdir -p $(BUILD)/final
	@key=$$({ cat $(BUILD)/7_eco.odb flow/setup.tcl flow/final.tcl flow/merge_gds.py; echo "$(call settings,$(COMMON_VARS) $(FINAL_VARS))"; } | sha1sum | cut -c1-12); \
	if [ -f $(BUILD)/final/rcd.$$key.stamp ] && [ -f $(BUILD)/final/rcd.gds ]; then \
	  echo "final is up to date ($$key)"; \
	else \
	  rm -f $(BUILD)/final/rcd.*.stamp; \
	  $(FLOW_ENV) $(PNR) flow/final.tcl > $(BUILD)/final/final.log 2>&1 || { tail -20 $(BUILD)/final/final.log; exit 1; }; \
	  $(PYTHON_EXE) flow/merge_gds.py --def $(BUILD)/final/rcd.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --gds $(CELL_GDS) --allow-empty 'fakeram_.*' \
	    --output $(BUILD)/final/rcd.gds 2>&1 | tee $(BUILD)/final/merge.log || exit 1; \
	  touch $(BUILD)/final/rcd.$$key.stamp; \
	fi

# The routed layout's picture in the documents
LAYOUT_PICTURE = doc/rcd_layout.png

picture: final
	$(call draw,$(BUILD)/final/rcd.def,$(LAYOUT_PICTURE)) > $(BUILD)/final/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/final/picture.log; exit 1; }
	@[ -s $(LAYOUT_PICTURE) ] || { echo "no picture in $(LAYOUT_PICTURE)"; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

FLOORPLAN_DEF     ?= $(BUILD)/4_place.def
FLOORPLAN_FILL    ?=
FLOORPLAN_LIMITS  ?= signoff/rcd.limits.toml
FLOORPLAN_OUTLINE ?=

# The chains are counted against the specification's number, not against
# SCAN_CHAINS, so that a wrong flow setting is caught.

check-floorplan: place
check-floorplan eco-check-floorplan:
	python3 scripts/check_floorplan.py \
	  --def $(FLOORPLAN_DEF) \
	  --netlist $(NETLIST) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) \
	  --limits $(FLOORPLAN_LIMITS) \
	  --utilization $(CORE_UTILIZATION) \
	  --placed-utilization $(PLACE_UTILIZATION_MAX) \
	  --aspect $(DIE_ASPECT) \
	  --halo $(MACRO_HALO) \
	  --spacing $(MACRO_SPACING) \
	  --channel $(MACRO_CHANNEL) \
	  --cluster $(MACRO_CLUSTER) \
	  --max-layer $(MAX_ROUTING_LAYER) \
	  --chains $(CHAIN_COUNT)$(if $(FLOORPLAN_FILL), --fill $(FLOORPLAN_FILL))$(if $(FLOORPLAN_OUTLINE), --outline $(FLOORPLAN_OUTLINE))

# Synthesis through placement, failing on unconstrained endpoints, names in
# the constraints that match nothing, illegal macros and open supplies.
ci-flow: place
	$(FLOW_ENV) $(PNR) flow/checks.tcl 2>&1 | tee $(BUILD)/4_place_checks.log
	$(MAKE) --no-print-directory check-floorplan

early-place: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.def
