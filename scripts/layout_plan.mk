# ============================================================================
# layout_plan.mk: layout measurements for planning a new layout
# ============================================================================

PLAN_RECORDS = $(BUILD)/records

# The core clock comes first
PLAN_CLOCKS  = clk axi_clk

.PHONY: clock-offset hold-classes loop-distance check-clocks check-loop-region check-hold-buffers

# Timer sessions
clock-offset hold-classes check-clocks: PNR_THREADS = 4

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

# One timer session at each corner, writing FILE_ss.tsv and FILE_ff.tsv
# Run as: $(call offset_tables,TARGET,STAGE,SPEF,FILE)
define offset_tables
	@mkdir -p $(PLAN_RECORDS)
	@for corner in ss ff; do \
	  table=$(4)_$$corner.tsv; log=$(4)_$$corner.log; \
	  rm -f $$table; \
	  $(FLOW_ENV) OFFSET_CORNER=$$corner OFFSET_STAGE=$(2) OFFSET_SPEF='$(3)' OFFSET_TABLE=$$table \
	    $(PNR) scripts/clock_offset.tcl > $$log 2>&1 \
	    || { grep -v '^\[INFO' $$log | tail -n 5; echo "$(1): no table at $$corner, see $$log"; exit 1; }; \
	done
endef

clock-offset:
	$(call need_files,clock-offset,$(BUILD)/$(OFFSET_STAGE).odb $(OFFSET_SPEF))
	$(call offset_tables,clock-offset,$(OFFSET_STAGE),$(OFFSET_SPEF),$(call offset_file))
	python3 scripts/clock_offset.py --ss $(call offset_file,_ss.tsv) --ff $(call offset_file,_ff.tsv) \
	  --clocks $(PLAN_CLOCKS) --margins '$(OFFSET_MARGINS)' --sram-margin $(SRAM_HOLD_MARGIN) \
	  --title "$(BUILD), $(OFFSET_STAGE)$(if $(OFFSET_SPEF), on $(notdir $(OFFSET_SPEF)), on placement estimates)" \
	  --out $(call offset_file,.txt) --holds $(call offset_file,_hold_ff.tsv)

# ----------------------------------------------------------------------------
# Clock targets of the routed layout after repair
# ----------------------------------------------------------------------------

# Windows of the offset axi_clk - clk at each corner, as "ss LOW HIGH ff LOW
# HIGH" in ps. The level that plans an offset sets them.
CLOCK_OFFSET_WINDOW ?=
CHECK_CLOCKS_FILE    = $(PLAN_RECORDS)/check_clocks

check-clocks:
	@[ -n "$(strip $(CLOCK_OFFSET_WINDOW))" ] || { echo "check-clocks: FAIL, CLOCK_OFFSET_WINDOW is not set"; exit 1; }
	$(call need_files,check-clocks,$(BUILD)/7_eco.odb $(BUILD)/7_eco.spef)
	$(call offset_tables,check-clocks,7_eco,$(BUILD)/7_eco.spef,$(CHECK_CLOCKS_FILE))
	@python3 scripts/clock_offset.py --ss $(CHECK_CLOCKS_FILE)_ss.tsv --ff $(CHECK_CLOCKS_FILE)_ff.tsv \
	  --clocks $(PLAN_CLOCKS) --margins '$(OFFSET_MARGINS)' --sram-margin $(SRAM_HOLD_MARGIN) \
	  --window '$(strip $(CLOCK_OFFSET_WINDOW))' $(if $(SRAM_CLOCK_SLEW_MAX),--sram-slew $(SRAM_CLOCK_SLEW_MAX)) \
	  $(if $(SRAM_CLOCK_WINDOW),--sram-window $(SRAM_CLOCK_WINDOW)) \
	  --title "$(BUILD), 7_eco on 7_eco.spef" \
	  --out $(CHECK_CLOCKS_FILE).txt

# ----------------------------------------------------------------------------
# Hold buffers by class
# ----------------------------------------------------------------------------

# The routed database after repair, with the repair's log naming the buffers
# it added. Every other hold buffer comes from the tree stage.
HOLD_STAGE         ?= 7_eco
HOLD_SPEF          ?= $(BUILD)/7_eco.spef
HOLD_LOG           ?= $(BUILD)/7_eco.log
HOLD_SCAN_PORTS     = scan_in* scan_out* scan_en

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

# Hold buffers left in the routed netlist, counted by the stage that added
# them, against the bounds that the level sets
HOLD_NETLIST            ?= $(BUILD)/final/rcd.v
HOLD_BUFFERS_ROUTED_MAX ?=
HOLD_BUFFERS_TOTAL_MAX  ?=

check-hold-buffers:
	@[ -n "$(strip $(HOLD_BUFFERS_ROUTED_MAX))" ] && [ -n "$(strip $(HOLD_BUFFERS_TOTAL_MAX))" ] \
	  || { echo "check-hold-buffers: FAIL, HOLD_BUFFERS_ROUTED_MAX and HOLD_BUFFERS_TOTAL_MAX must be set"; exit 1; }
	$(call need_files,check-hold-buffers,$(HOLD_NETLIST) $(HOLD_LOG))
	@mkdir -p $(PLAN_RECORDS)
	@python3 scripts/hold_classes.py --netlist $(HOLD_NETLIST) --log $(HOLD_LOG) \
	  --routed-max $(strip $(HOLD_BUFFERS_ROUTED_MAX)) --total-max $(strip $(HOLD_BUFFERS_TOTAL_MAX)) \
	  --title "$(BUILD), routed netlist" --out $(PLAN_RECORDS)/check_hold_buffers.txt

# ----------------------------------------------------------------------------
# Timing loop against the phase code pins
# ----------------------------------------------------------------------------

LOOP_DEF ?= $(BUILD)/final/rcd.def

loop-distance:
	$(call need_files,loop-distance,$(LOOP_DEF))
	@mkdir -p $(PLAN_RECORDS)
	python3 scripts/loop_distance.py --def $(LOOP_DEF) --lef $(CELL_LEFS) $(MACRO_LEF) \
	  --out $(PLAN_RECORDS)/loop_distance.txt

# Every register of the timing loop, copies included, must lie in the first
# region of UNIT_REGIONS, within LOOP_DISTANCE_MAX um of the pins
LOOP_DISTANCE_MAX ?=

check-loop-region:
	@[ -n "$(firstword $(UNIT_REGIONS))" ] || { echo "check-loop-region: FAIL, UNIT_REGIONS is not set"; exit 1; }
	@[ -n "$(strip $(LOOP_DISTANCE_MAX))" ] || { echo "check-loop-region: FAIL, LOOP_DISTANCE_MAX is not set"; exit 1; }
	$(call need_files,check-loop-region,$(LOOP_DEF))
	@mkdir -p $(PLAN_RECORDS)
	@python3 scripts/loop_distance.py --def $(LOOP_DEF) --lef $(CELL_LEFS) $(MACRO_LEF) \
	  --region $(firstword $(UNIT_REGIONS)) --max-distance $(strip $(LOOP_DISTANCE_MAX)) \
	  --out $(PLAN_RECORDS)/check_loop_region.txt
