# ============================================================================
# records.mk: timing excerpt and Vt table for the run records
# ============================================================================

SIGNOFF_OUT  ?= build/signoff/rcd
RECORD_DIR    = $(BUILD)/records
TREE_NETLIST ?= $(BUILD)/final/rcd.v
TREE_DEF     ?= $(BUILD)/final/rcd.def
STA_THREADS   = 2

.PHONY: timing-excerpt

SESSIONS      = func_SS func_FF shift_SS shift_FF

timing-excerpt: $(foreach session,$(SESSIONS),$(RECORD_DIR)/clock_tree_$(session).tsv)
	python3 scripts/timing_excerpt.py --signoff $(SIGNOFF_OUT) --def $(TREE_DEF) \
	  --trees $^ --out $(RECORD_DIR)/timing_excerpt.rst

# One timer session for each mode and corner, on the sign-off's own
# parasitics and constraints as it wrote them back
mode   = $(word 1,$(subst _, ,$(1)))
corner = $(word 2,$(subst _, ,$(1)))

$(RECORD_DIR)/clock_tree_%.tsv: scripts/clock_tree.tcl $(SIGNOFF_OUT)/report.json $(TREE_NETLIST)
	@mkdir -p $(RECORD_DIR)
	@rm -f $@ $@.part
	@log=$(RECORD_DIR)/clock_tree_$*.log; \
	CORNER_LIBS='$(strip $(LIB_$(call corner,$*)))' NETLIST=$(TREE_NETLIST) \
	  CORNER_SDC=$(SIGNOFF_OUT)/timing/$(call mode,$*)/$(call corner,$*)/effective.sdc \
	  CORNER_SPEF=$(SIGNOFF_OUT)/parasitics/$(call corner,$*).spef \
	  CORNER_TABLE=$@.part timeout 900 sta -threads $(STA_THREADS) -no_init -no_splash -exit scripts/clock_tree.tcl \
	  > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $@.part 2>/dev/null)" != "end" ]; then \
	  grep -v '^Warning' $$log | tail -n 5; echo "timing-excerpt: $*: no table (exit $$status), see $$log"; exit 1; \
	fi
	@mv $@.part $@

# ----------------------------------------------------------------------------
# Threshold flavours by unit
# ----------------------------------------------------------------------------

.PHONY: vt-units

vt-units:
	@mkdir -p $(RECORD_DIR)
	python3 scripts/vt_units.py --netlist $(BUILD)/final/rcd.v --models $(CELL_MODELS) --sram $(SRAM_MODEL) \
	  --out $(RECORD_DIR)/vt_units.rst
