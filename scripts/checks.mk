# ============================================================================
# checks.mk: scan, X, fanout, stage and Vt checks
# ============================================================================

CHECK_DIR   = $(BUILD)/checks
CELL_MODELS = $(ASAP7)/verilog/stdcell
SRAM_MODEL  = tb/models/fakeram_32x46.sv

# Inputs, each can be given on the command line
SCAN_NETLIST   ?= $(BUILD)/4_place.v
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_RUNS    ?= core_reset axi_reset
XCHECK_CASES   ?=
FANOUT_DB      ?= $(BUILD)/4_place.odb
STAGE_DB       ?= $(BUILD)/7_eco.odb
STAGE_SPEF     ?= $(BUILD)/7_eco.spef
STAGE_SDC      ?= $(FUNC_SDC)
SLVT_DESIGN    ?= $(BUILD)/final/rcd.def

# Targets of the specification
FANOUT_LIMIT  = 16
STAGE_MARGIN  = 150
SLVT_LIMIT    = 25
CHAIN_COUNT   = 8

.PHONY: checks scan-shift xcheck fanout stage-balance slvt-share

checks: scan-shift xcheck fanout stage-balance slvt-share

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

scan-shift eco-scan-shift:
	@mkdir -p $(CHECK_DIR)/scan_shift
	@rm -f $(CHECK_DIR)/scan_shift/files.f $(CHECK_DIR)/scan_shift/sim.log
	@python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --models $(CELL_MODELS) \
	  --sram $(SRAM_MODEL) --out $(CHECK_DIR)/scan_shift
	@log=$(CHECK_DIR)/scan_shift/sim.log; \
	timeout 600 $(SIM) scan_shift_tb -f $(CHECK_DIR)/scan_shift/files.f > $$log 2>&1; status=$$?; \
	grep '^scan-shift: ' $$log; \
	if [ $$status -ne 0 ] || ! grep -q '^scan-shift: .*, pass$$' $$log; then \
	  echo "scan-shift: FAIL (simulator exit $$status), see $$log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Known outputs after reset
# ----------------------------------------------------------------------------

# The testbench on the RTL checks that no output is unknown from cycle 4 on.
# The netlist starts with every register and SRAM word unknown.
xcheck eco-xcheck:
	@mkdir -p $(CHECK_DIR)/xcheck
	@rm -f $(CHECK_DIR)/xcheck/*.log
	@failures=0; \
	for run in $(XCHECK_RUNS); do \
	  log=$(CHECK_DIR)/xcheck/rtl_$$run.log; \
	  timeout 600 $(SIM) $(BENCH_TOP) $(RTL) $(TB_MODELS) $(BENCH_FILES) +test=$$run $(XCHECK_CASES) +period_ns=$(BENCH_CLOCK) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
	  if [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then \
	    echo "xcheck: RTL run $$run: $$(grep -m 1 -E 'expected|error' $$log), see $$log"; \
	    failures=$$((failures + 1)); \
	  fi; \
	done; \
	python3 scripts/netlist.py --netlist $(XCHECK_NETLIST) --models $(CELL_MODELS) \
	  --extra $(SRAM_MODEL) --out $(CHECK_DIR)/xcheck || exit 1; \
	log=$(CHECK_DIR)/xcheck/netlist.log; \
	timeout 600 $(SIM) xcheck_tb -f $(CHECK_DIR)/xcheck/cells.f $(XCHECK_NETLIST) scripts/xcheck_tb.sv \
	  +period_ns=$(BENCH_CLOCK) > $$log 2>&1; status=$$?; \
	grep '^xcheck: ' $$log; \
	failures=$$((failures + $$(grep -c '^xcheck: ' $$log))); \
	summary=$$(grep '^netlist: .*, pass$$' $$log); \
	if [ $$status -ne 0 ] || [ -z "$$summary" ]; then \
	  echo "xcheck: netlist run gave no pass (simulator exit $$status), see $$log"; \
	  failures=$$((failures + 1)); \
	  summary="netlist failed"; \
	fi; \
	echo "xcheck: RTL runs $(XCHECK_RUNS), $$summary, $$failures failures"; \
	[ $$failures -eq 0 ]

# ----------------------------------------------------------------------------
# Register fanout
# ----------------------------------------------------------------------------

fanout eco-fanout:
	@mkdir -p $(CHECK_DIR)
	@log=$(CHECK_DIR)/fanout.log; \
	FANOUT_DB=$(FANOUT_DB) FANOUT_LIMIT=$(FANOUT_LIMIT) FANOUT_TABLE=$(CHECK_DIR)/fanout.tsv \
	  $(PNR) scripts/fanout.tcl > $$log 2>&1; status=$$?; \
	grep '^fanout: ' $$log; \
	if ! grep -q '^fanout: .* registers drive more than' $$log; then \
	  echo "fanout: no result (exit $$status), see $$log"; exit 1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Stage balance
# ----------------------------------------------------------------------------

stage-balance eco-stage-balance:
	@mkdir -p $(CHECK_DIR)
	@log=$(CHECK_DIR)/stage_balance.log; \
	LIB_SS='$(strip $(LIB_SS))' FUNC_SDC=$(STAGE_SDC) STAGE_DB=$(STAGE_DB) STAGE_SPEF='$(STAGE_SPEF)' PLATFORM_DIR=$(ASAP7) \
	  STAGE_MARGIN=$(STAGE_MARGIN) $(PNR) scripts/stage_balance.tcl > $$log 2>&1; status=$$?; \
	grep '^stage-balance: ' $$log; \
	if ! grep -q '^stage-balance: .* stages, slowest' $$log; then \
	  echo "stage-balance: no result (exit $$status), see $$log"; exit 1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------

slvt-share eco-slvt-share:
	@python3 scripts/slvt_share.py $(SLVT_DESIGN) --limit $(SLVT_LIMIT)
