# ============================================================================
# layout_plan.mk: layout measurements for planning a new layout
# ============================================================================

PLAN_RECORDS = $(BUILD)/records

# The core clock comes first
PLAN_CLOCKS  = clk axi_clk

.PHONY: clock-offset hold-classes loop-distance

# Timer sessions
clock-offset hold-classes: PNR_THREADS = 4

# Run as: $(call need_files,TARGET,FILES)
define need_files
	@for file in $(2); do \
	  [ -f $$file ] || { echo "$(1): $$file is missing"; exit 1; }; \
	done
endef

# ----------------------------------------------------------------------------
# Clock offsets and crossing paths
# ----------------------------------------------------------------------------

# The routed layout before repair by default. 5_cts is timed on placement
# estimates, 6_route and 7_eco on their extractions.
OFFSET_STAGE      ?= 6_route
spef_of_6_route    = 6_route_rcx.spef
spef_of_7_eco      = 7_eco.spef
OFFSET_SPEF       ?= $(if $(spef_of_$(OFFSET_STAGE)),$(BUILD)/$(spef_of_$(OFFSET_STAGE)))

# Hold margins of the paths between the clocks (launch, capture, ps) and of
# the SRAM inputs at FF. The level's own crossing margins are taken where
# it sets them.
OFFSET_MARGINS    ?= $(or $(strip $(ECO_CROSSING_HOLD)),clk axi_clk 42 axi_clk clk 30)
SRAM_HOLD_MARGIN  ?= 8

offset_file = $(PLAN_RECORDS)/clock_offset_$(OFFSET_STAGE)$(1)

clock-offset:
	$(call need_files,clock-offset,$(BUILD)/$(OFFSET_STAGE).odb $(OFFSET_SPEF))
	@mkdir -p $(PLAN_RECORDS)
	@for corner in ss ff; do \
	  table=$(call offset_file,_$$corner.tsv); log=$(call offset_file,_$$corner.log); \
	  rm -f $$table; \
	  $(FLOW_ENV) OFFSET_CORNER=$$corner OFFSET_STAGE=$(OFFSET_STAGE) OFFSET_SPEF='$(OFFSET_SPEF)' OFFSET_TABLE=$$table \
	    $(PNR) scripts/clock_offset.tcl > $$log 2>&1 \
	    || { grep -v '^\[INFO' $$log | tail -n 5; echo "clock-offset: no table at $$corner, see $$log"; exit 1; }; \
	done
	python3 scripts/clock_offset.py --ss $(call offset_file,_ss.tsv) --ff $(call offset_file,_ff.tsv) \
	  --clocks $(PLAN_CLOCKS) --margins '$(OFFSET_MARGINS)' --sram-margin $(SRAM_HOLD_MARGIN) \
	  --title "$(BUILD), $(OFFSET_STAGE)$(if $(OFFSET_SPEF), on $(notdir $(OFFSET_SPEF)), on placement estimates)" \
	  --out $(call offset_file,.txt) --holds $(call offset_file,_hold_ff.tsv)

# ----------------------------------------------------------------------------
# Hold buffers by class
# ----------------------------------------------------------------------------

# The routed database after repair, with the repair's log naming the buffers
# it added. Every other hold buffer comes from the tree stage.
HOLD_STAGE         ?= 7_eco
HOLD_SPEF          ?= $(BUILD)/7_eco.spef
HOLD_LOG           ?= $(BUILD)/7_eco.log
HOLD_SCAN_PORTS     = scan_in* scan_out* scan_en
SPARE_FLAVOUR       = R

hold-classes:
	$(call need_files,hold-classes,$(BUILD)/$(HOLD_STAGE).odb $(HOLD_SPEF) $(HOLD_LOG))
	@mkdir -p $(PLAN_RECORDS)
	@table=$(PLAN_RECORDS)/hold_classes_paths.tsv; log=$(PLAN_RECORDS)/hold_classes.log; \
	rm -f $$table; \
	$(FLOW_ENV) HOLD_STAGE=$(HOLD_STAGE) HOLD_SPEF='$(HOLD_SPEF)' HOLD_TABLE=$$table \
	  $(PNR) scripts/hold_classes.tcl > $$log 2>&1 \
	  || { grep -v '^\[INFO' $$log | tail -n 5; echo "hold-classes: no table, see $$log"; exit 1; }
	python3 scripts/hold_classes.py --table $(PLAN_RECORDS)/hold_classes_paths.tsv --log $(HOLD_LOG) \
	  --clocks $(PLAN_CLOCKS) --scan-ports '$(HOLD_SCAN_PORTS)' --spare-flavour $(SPARE_FLAVOUR) \
	  --title "$(BUILD), $(HOLD_STAGE)$(if $(HOLD_SPEF), on $(notdir $(HOLD_SPEF)), on placement estimates)" \
	  --out $(PLAN_RECORDS)/hold_classes.txt --tsv $(PLAN_RECORDS)/hold_classes.tsv

# ----------------------------------------------------------------------------
# Timing loop against the phase code pins
# ----------------------------------------------------------------------------

LOOP_DEF ?= $(BUILD)/final/rcd.def

loop-distance:
	$(call need_files,loop-distance,$(LOOP_DEF))
	@mkdir -p $(PLAN_RECORDS)
	python3 scripts/loop_distance.py --def $(LOOP_DEF) --lef $(CELL_LEFS) $(MACRO_LEF) \
	  --out $(PLAN_RECORDS)/loop_distance.txt
