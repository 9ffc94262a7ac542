# ============================================================================
# Makefile: rcd build, test and sign-off targets
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD          = build/rcd
FUNC_SDC       = constraints/rcd_func.sdc
SHIFT_SDC      = constraints/rcd_shift.sdc
DESIGN_JSON    = design.json
SIGNOFF_CONFIG = signoff/rcd.toml

# The 1.0 GHz grade (make GRADE=1g, or the grade-* targets) builds the release
# 1.1 sources in a folder of its own, with its own clocks and layout settings.
GRADE ?=
ifeq ($(GRADE),1g)
BUILD          = build/rcd_1g
FUNC_SDC       = constraints/rcd_1g_func.sdc
DESIGN_JSON    = build/rcd_1g/design.json
SIGNOFF_CONFIG = signoff/rcd_1g.toml
endif

# Revision B of the grade (make GRADE=1g_b, or the revb-* targets) builds the
# release 1.4 sources with the grade's clocks, in build/rcd_1g_b.
ifeq ($(GRADE),1g_b)
BUILD          = build/rcd_1g_b
FUNC_SDC       = constraints/rcd_1g_func.sdc
DESIGN_JSON    = build/rcd_1g_b/design.json
SIGNOFF_CONFIG = signoff/rcd_1g_b.toml
endif

# Revision C (make GRADE=1g_c, or the revc-* targets) builds the release 1.5
# sources of revision B in a smaller outline, in build/rcd_1g_c.
ifeq ($(GRADE),1g_c)
BUILD          = build/rcd_1g_c
FUNC_SDC       = constraints/rcd_1g_func.sdc
DESIGN_JSON    = build/rcd_1g_c/design.json
SIGNOFF_CONFIG = signoff/rcd_1g_c.toml
endif

design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')

RTL         := $(call design," ".join(d["files"]))
BENCH_TOP   := $(call design,d["bench"]["top"])
BENCH_FILES := $(call design," ".join(d["bench"]["files"]))
BENCH_CLOCK := $(call design,d["clocks"][0]["period_ns"])
TIMESCALE   := $(call design,d["bench"].get("timescale") or "1ns/1ps")
TB_MODELS   := $(filter-out $(BENCH_FILES),$(wildcard tb/models/*.sv))

.DEFAULT_GOAL := all

include tools/tools.mk
-include flow/flow.mk

# Hash of file contents and settings. Stages restart when this key changes,
# never because a file was only touched.
content_key = $(shell { cat $(1); echo '$(2)'; } | sha1sum | cut -c1-12)

.PHONY: all synth equiv-synth equiv-gpl equiv-place equiv-route test test-verilator test-sim early signoff eco-signoff release clean

all: synth

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR     = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/rcd.v
SYNTH_KEY    := $(call content_key,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH) $(RTL))
SYNTH_STAMP   = $(SYNTH_DIR)/inputs.$(SYNTH_KEY)

synth: $(SYNTH_NETLIST)

$(SYNTH_STAMP):
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/inputs.*
	touch $@

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(SYNTH) $(SYNTH_DIR) $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/area.txt

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------

# Run as: $(call prove,NETLIST,NAME)
define prove
	@mkdir -p $(BUILD)
	@key=$$(cat $(1) $(RTL) $(EQUIV_FILES) | sha1sum | cut -c1-12); \
	if [ -f $(BUILD)/$(2).$$key.pass ]; then \
	  echo "$(1) was proved equal to the RTL before ($$key)"; \
	else \
	  rm -f $(BUILD)/$(2).*.pass; \
	  $(EQUIV) $(3) --netlist $(1) --work $(BUILD)/$(2) --hints $(SYNTH_DIR)/hints $(RTL) && touch $(BUILD)/$(2).$$key.pass; \
	fi
endef

equiv-synth: $(SYNTH_NETLIST)
	$(call prove,$(SYNTH_NETLIST),equiv-synth)

equiv-gpl: place
	$(call prove,$(BUILD)/4_gpl.v,equiv-gpl)

equiv-place: place
	$(call prove,$(BUILD)/4_place.v,equiv-place,$(EQUIV_COPIES))

equiv-route: final
	$(call prove,$(BUILD)/final/rcd.v,equiv-route,$(EQUIV_COPIES))

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

TEST_DIR     = $(BUILD)/test
BENCH_DESIGN = $(DESIGN_JSON)

# Run as: $(call run_bench,NAME,COMMAND); one log for each plusargs entry.
# The simulator's own closing lines start with a dash and are skipped when
# the last line of the bench is read.
define run_bench
	@mkdir -p $(TEST_DIR)/$(1)
	@python3 -c 'import json; [print(p) for p in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]]' > $(TEST_DIR)/$(1)/plusargs.txt
	@[ -s $(TEST_DIR)/$(1)/plusargs.txt ] || { echo "$(1): $(BENCH_DESIGN) lists no bench run"; exit 1; }
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g; s|/|_|g'); \
	  log=$(TEST_DIR)/$(1)/$$name.log; \
	  timeout 600 $(2) $$plusargs +period_ns=$(BENCH_CLOCK) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "$(1) $$name: pass"; \
	  else \
	    echo "$(1) $$name: FAIL, see $$log"; failed=1; \
	  fi; \
	done < $(TEST_DIR)/$(1)/plusargs.txt; \
	exit $$failed
endef

test: test-verilator test-sim

test-verilator:
	@mkdir -p $(TEST_DIR)/verilator
	verilator --binary --timing -Wno-fatal -j 4 --timescale $(TIMESCALE) --top-module $(BENCH_TOP) \
	  --Mdir $(TEST_DIR)/verilator/obj -o $(BENCH_TOP) $(RTL) $(TB_MODELS) $(BENCH_FILES) \
	  > $(TEST_DIR)/verilator/build.log 2>&1 || { tail -20 $(TEST_DIR)/verilator/build.log; exit 1; }
	$(call run_bench,verilator,$(TEST_DIR)/verilator/obj/$(BENCH_TOP))

test-sim:
	$(call run_bench,sim,$(SIM) $(BENCH_TOP) $(RTL) $(TB_MODELS) $(BENCH_FILES))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Constraints and taps of the level against its own sign-off configuration
early: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST)

# The whole sign-off, then the project's own checks on the same layout. Both
# run even when the first fails, and the target fails if either did.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

signoff: final views
	@status=0; \
	signoff run signoff/rcd.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks check-floorplan SCAN_NETLIST=$(BUILD)/final/rcd.v || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory grade-signoff || status=1; \
	$(MAKE) --no-print-directory metal-signoff || status=1; \
	$(MAKE) --no-print-directory revb-signoff || status=1; \
	$(MAKE) --no-print-directory revc-signoff || status=1; \
	exit $$status

# The release 1.1 change on the 1.0 layout, its own sign-off and the own
# checks on its layout
eco-signoff:
	@status=0; \
	$(MAKE) --no-print-directory eco-final eco-views || exit 1; \
	signoff run signoff/rcd_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

# Every result from the checkout, for the 850 MHz layout, its release 1.1
# change, the 1.0 GHz grade, its release 1.3 correction, its revision B of
# release 1.5 and its revision C of release 1.6: the testbenches
# in both simulators, the mutants, the bank clock checks, the layouts and
# their views, the power breakdown of revision B, the whole
# sign-offs with the release bars, the own checks, the routed netlists
# against the RTL, the views against the sign-off's timing, the hand-off
# constraints against the project's own, the abstracts against the releases
# they replace, the spares against their plan, and the excerpts and tables
# for the run records.
release:
	@status=0; \
	$(MAKE) --no-print-directory test || status=1; \
	$(MAKE) --no-print-directory eco-test || status=1; \
	$(MAKE) --no-print-directory eco-mutants || status=1; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory equiv-route || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory compare-views || status=1; \
	$(MAKE) --no-print-directory eco-compare-views || status=1; \
	$(MAKE) --no-print-directory check-views-sdc || status=1; \
	$(MAKE) --no-print-directory eco-check-views-sdc || status=1; \
	$(MAKE) --no-print-directory eco-compare-lef || status=1; \
	$(MAKE) --no-print-directory timing-excerpt || status=1; \
	$(MAKE) --no-print-directory eco-timing-excerpt || status=1; \
	$(MAKE) --no-print-directory eco-changed-paths || status=1; \
	$(MAKE) --no-print-directory grade-test || status=1; \
	$(MAKE) --no-print-directory grade-equiv-route || status=1; \
	$(MAKE) --no-print-directory grade-compare-views || status=1; \
	$(MAKE) --no-print-directory grade-check-views-sdc || status=1; \
	$(MAKE) --no-print-directory grade-compare-lef || status=1; \
	$(MAKE) --no-print-directory grade-timing-excerpt || status=1; \
	$(MAKE) --no-print-directory grade-vt-units || status=1; \
	$(MAKE) --no-print-directory eco-power-table || status=1; \
	$(MAKE) --no-print-directory grade-power-table || status=1; \
	$(MAKE) --no-print-directory metal-test || status=1; \
	$(MAKE) --no-print-directory metal-mutants || status=1; \
	$(MAKE) --no-print-directory metal-map-check || status=1; \
	$(MAKE) --no-print-directory metal-equiv || status=1; \
	$(MAKE) --no-print-directory metal-compare-views || status=1; \
	$(MAKE) --no-print-directory metal-check-views-sdc || status=1; \
	$(MAKE) --no-print-directory metal-compare-lef || status=1; \
	$(MAKE) --no-print-directory metal-timing-excerpt || status=1; \
	$(MAKE) --no-print-directory metal-changed-paths || status=1; \
	$(MAKE) --no-print-directory metal-power-table || status=1; \
	$(MAKE) --no-print-directory revb-test || status=1; \
	$(MAKE) --no-print-directory revb-test-old || status=1; \
	$(MAKE) --no-print-directory revb-mutants || status=1; \
	$(MAKE) --no-print-directory revb-mutants-1-5 || status=1; \
	$(MAKE) --no-print-directory revb-bank-check-mutants || status=1; \
	$(MAKE) --no-print-directory revb-power-breakdown || status=1; \
	$(MAKE) --no-print-directory revb-rtl-diff || status=1; \
	$(MAKE) --no-print-directory revb-equiv-route || status=1; \
	$(MAKE) --no-print-directory revb-compare-views || status=1; \
	$(MAKE) --no-print-directory revb-check-views-sdc || status=1; \
	$(MAKE) --no-print-directory revb-compare-lef || status=1; \
	$(MAKE) --no-print-directory revb-timing-excerpt || status=1; \
	$(MAKE) --no-print-directory revb-vt-units || status=1; \
	$(MAKE) --no-print-directory revb-power-table || status=1; \
	$(MAKE) --no-print-directory revb-hold-classes || status=1; \
	$(MAKE) --no-print-directory revb-clock-offset OFFSET_STAGE=7_eco || status=1; \
	$(MAKE) --no-print-directory revb-loop-distance || status=1; \
	$(MAKE) --no-print-directory revb-port-timing || status=1; \
	$(MAKE) --no-print-directory grade-port-timing || status=1; \
	$(MAKE) --no-print-directory revc-equiv-route || status=1; \
	$(MAKE) --no-print-directory revc-compare-views || status=1; \
	$(MAKE) --no-print-directory revc-check-views-sdc || status=1; \
	$(MAKE) --no-print-directory revc-compare-lef || status=1; \
	$(MAKE) --no-print-directory revc-timing-excerpt || status=1; \
	$(MAKE) --no-print-directory revc-vt-units || status=1; \
	$(MAKE) --no-print-directory revc-power-table || status=1; \
	$(MAKE) --no-print-directory revc-hold-classes || status=1; \
	$(MAKE) --no-print-directory revc-clock-offset OFFSET_STAGE=7_eco || status=1; \
	$(MAKE) --no-print-directory revc-loop-distance || status=1; \
	$(MAKE) --no-print-directory revc-port-timing || status=1; \
	$(MAKE) --no-print-directory check-layout-hashes || status=1; \
	if [ $$status -eq 0 ]; then echo "release: every step passed"; else echo "release: FAIL"; fi; \
	exit $$status

clean:
	rm -rf $(BUILD)

-include scripts/checks.mk
-include scripts/records.mk
-include scripts/power.mk
-include scripts/power_breakdown.mk
-include flow/views.mk
-include flow/eco_layout.mk
-include eco/eco.mk
-include eco/metal.mk
-include flow/metal_layout.mk
-include flow/grade.mk
-include flow/grade_b.mk
-include flow/grade_c.mk
-include eco/rev_b.mk
-include scripts/layout_plan.mk
-include scripts/spares.mk

# The grade's settings come last, so that they take the place of flow.mk's
ifeq ($(GRADE),1g)
include flow/rcd_1g.mk
endif
ifeq ($(GRADE),1g_b)
include flow/rcd_1g_b.mk
endif
ifeq ($(GRADE),1g_c)
include flow/rcd_1g_c.mk
endif
