# ============================================================================
# power.mk: workload power of the layout at three corners
# ============================================================================

POWER_DIR     = $(BUILD)/power
POWER_CORNERS = SS TT FF

# Inputs, each can be given on the command line
POWER_NETLIST ?= $(BUILD)/final/rcd.v
POWER_DB      ?= $(BUILD)/7_eco.odb
POWER_SPEF    ?= $(BUILD)/7_eco.spef
POWER_SDC     ?= $(FUNC_SDC)
POWER_DESIGN  ?= $(DESIGN_JSON)
POWER_CYCLES  ?= 0
ifeq ($(GRADE),1g)
POWER_LIMITS  ?= signoff/rcd_1g.limits.toml
else
POWER_LIMITS  ?= signoff/rcd.limits.toml
endif

# The SRAM model is typical-only, so its Liberty power is the same at every
# corner. Each SRAM is counted as sign-off counts it, at that power plus the
# specification's allowance (the limits' macro_mw).
POWER_MACRO       = fakeram_32x46
POWER_MACRO_COUNT = 4

# The activity window is either run, the whole workload run as sign-off
# takes it, or stream, the steady stream of the bench's rate window
POWER_WINDOW ?= run

# Run that the rst table names
POWER_RUN ?=

# Share of pins without activity of their own that fails the table (%)
POWER_UNANNOTATED_LIMIT = 1

# Power analysis spends most of its time in one thread
power-table eco-power-table: PNR_THREADS = 2

.PHONY: power-table eco-power-table

# ----------------------------------------------------------------------------
# Workload of the layout's folder
# ----------------------------------------------------------------------------

power_design = $(shell python3 -c 'import json; d = json.load(open("$(POWER_DESIGN)")); print($(1))' 2>/dev/null)

POWER_BENCH      = $(call power_design," ".join(d["bench"]["files"]))
POWER_PERIOD     = $(call power_design,d["clocks"][0]["period_ns"])
POWER_PLUSARGS   = $(call power_design,next(p for p in d["bench"]["plusargs"] if p.split()[0] == "+test=workload"))
POWER_CASES      = $(or $(patsubst +cases=%,%,$(filter +cases=%,$(POWER_PLUSARGS))),tests/cases)
POWER_SRAM_MODEL = $(dir $(firstword $(POWER_BENCH)))models/$(POWER_MACRO).sv

# The release 1.1 layout, with the patched sources that made it
eco-power-table: BUILD        = $(ECO_BUILD)
eco-power-table: POWER_SDC    = $(ECO_SRC)/constraints/rcd_func.sdc
eco-power-table: POWER_DESIGN = $(ECO_BUILD)/design.json

# ----------------------------------------------------------------------------
# Activity, power at each corner and the table
# ----------------------------------------------------------------------------

# The netlist starts with every register unknown, and registers outside
# the reset (the scan chains' last flops among them) make the bench fail
# its known-output check. SIM_KNOWN_START holds the simulator's option for
# registers that start at zero.
power-table eco-power-table:
	@missing=""; \
	for file in $(POWER_NETLIST) $(POWER_DB) $(POWER_SPEF) $(POWER_SDC) $(POWER_DESIGN) $(POWER_LIMITS) \
	  $(POWER_BENCH) $(POWER_SRAM_MODEL) $(POWER_CASES)/workload.stim; do \
	  [ -s $$file ] || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "$@: missing$$missing"; exit 1; fi
	@[ -n "$(POWER_PLUSARGS)" ] || { echo "$@: $(POWER_DESIGN) lists no workload run"; exit 1; }
	@case '$(POWER_WINDOW)' in run|stream) ;; *) echo "$@: POWER_WINDOW is '$(POWER_WINDOW)', not run or stream"; exit 1;; esac
	@[ -n '$(strip $(SIM_KNOWN_START))' ] || { echo "$@: the tools include sets no SIM_KNOWN_START"; exit 1; }
	@mkdir -p $(POWER_DIR)/activity
	@dir=$(POWER_DIR)/activity; \
	key=$$({ cat $(POWER_NETLIST) $(POWER_BENCH) $(POWER_SRAM_MODEL) $(POWER_CASES)/workload.* scripts/power_tb.sv; \
	  echo '$(SIM) $(SIM_KNOWN_START) $(POWER_PLUSARGS) $(POWER_PERIOD) $(POWER_WINDOW) $(POWER_CYCLES)'; } | sha1sum | cut -c1-12); \
	if [ -f $$dir/activity.$$key.stamp ] && [ -s $$dir/window.txt ] && [ -s $$dir/workload.vcd ]; then \
	  echo "$@: activity is up to date ($$key)"; \
	else \
	  rm -f $$dir/*; \
	  python3 scripts/netlist.py --netlist $(POWER_NETLIST) --models $(CELL_MODELS) \
	    --extra $(POWER_SRAM_MODEL) --out $$dir || exit 1; \
	  timeout 1800 $(SIM) power_tb $(SIM_KNOWN_START) -f $$dir/cells.f $(POWER_NETLIST) $(POWER_BENCH) scripts/power_tb.sv \
	    $(POWER_PLUSARGS) +period_ns=$(POWER_PERIOD) +window=$(POWER_WINDOW) +cycles=$(POWER_CYCLES) \
	    +vcd=$$dir/workload.vcd +window_file=$$dir/window.txt > $$dir/sim.log 2>&1; status=$$?; \
	  last=$$(grep -v -e '^- ' -e '^power-activity: ' -e '^\s*$$' $$dir/sim.log | tail -n 1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$dir/sim.log || [ ! -s $$dir/window.txt ]; then \
	    echo "$@: the workload run on $(POWER_NETLIST) did not pass (exit $$status), see $$dir/sim.log"; exit 1; \
	  fi; \
	  touch $$dir/activity.$$key.stamp; \
	fi; \
	grep '^power-activity: ' $$dir/sim.log
	@status=0; \
	$(foreach corner,$(POWER_CORNERS), \
	  rm -rf $(POWER_DIR)/$(corner); mkdir -p $(POWER_DIR)/$(corner); \
	  POWER_CORNER=$(corner) POWER_LIBS='$(strip $(LIB_$(corner)))' POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) \
	    POWER_SDC=$(POWER_SDC) POWER_VCD=$(POWER_DIR)/activity/workload.vcd POWER_WINDOW_FILE=$(POWER_DIR)/activity/window.txt \
	    POWER_SCOPE=power_tb/bench/dut POWER_MACRO=$(POWER_MACRO) POWER_NO_MODEL='$(FILL_CELLS) $(TAP_CELL)' \
	    POWER_OUT=$(POWER_DIR)/$(corner) timeout 1200 $(PNR) scripts/power_table.tcl > $(POWER_DIR)/$(corner)/power.log 2>&1 \
	    || { echo "$@: $(corner) failed, see $(POWER_DIR)/$(corner)/power.log"; grep '^power-table: ' $(POWER_DIR)/$(corner)/power.log; status=1; };) \
	python3 scripts/power_table.py --dir $(POWER_DIR) --corners $(POWER_CORNERS) \
	  $(foreach corner,$(POWER_CORNERS),--liberty $(corner) $(call asap7_libs,$(corner))) \
	  --limits $(POWER_LIMITS) --macro $(POWER_MACRO) --macro-count $(POWER_MACRO_COUNT) \
	  --unannotated-limit $(POWER_UNANNOTATED_LIMIT) --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) \
	  --sdc $(POWER_SDC) --layout $(BUILD) --run '$(POWER_RUN)' --out $(POWER_DIR) || status=1; \
	exit $$status
