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

# ----------------------------------------------------------------------------
# Port timing of the models
# ----------------------------------------------------------------------------

.PHONY: port-timing

# Setup and hold from the clock's edge at its port, and clock-to-output, of
# each interface in the block's models. Each interface takes a timer
# session of its own at each corner, because this timer crashed on a
# second set of port delays in one session.
PORT_INTERFACES = adc rst_n phase_code nrz axi_in axi_rst_n axi_out scan_in scan_out

port-timing:
	@mkdir -p $(RECORD_DIR)
	@for corner in ss ff; do \
	  [ -f $(VIEWS_DIR)/rcd_$$corner.lib ] || { echo "port-timing: no model $(VIEWS_DIR)/rcd_$$corner.lib"; exit 1; }; \
	  table=$(RECORD_DIR)/port_timing_$$corner.tsv; rm -f $$table; \
	  for interface in $(PORT_INTERFACES); do \
	    VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEW_CORNER=$$corner PORT_INTERFACE=$$interface PORT_TABLE=$$table \
	      sta -no_init -no_splash -exit scripts/port_timing.tcl > $(RECORD_DIR)/port_timing_$${corner}_$$interface.log 2>&1 \
	      || { tail -n 5 $(RECORD_DIR)/port_timing_$${corner}_$$interface.log; echo "port-timing: $$interface at $$corner failed"; exit 1; }; \
	  done; \
	  [ $$(wc -l < $$table) -eq $(words $(PORT_INTERFACES)) ] || { echo "port-timing: $$table lacks an interface"; exit 1; }; \
	done
	@paste $(RECORD_DIR)/port_timing_ss.tsv $(RECORD_DIR)/port_timing_ff.tsv | \
	  awk -F'\t' '{ printf "%-12s %-16s SS %7.1f %7.1f   FF %7.1f %7.1f\n", $$2, $$3, $$4, $$5, $$10, $$11 }' \
	  | tee $(RECORD_DIR)/port_timing.txt
