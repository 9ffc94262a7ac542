# ============================================================================
# rev_b.mk: revision B bench, bank check, mutants and RTL difference
# ============================================================================

.PHONY: revb-old-src revb-test revb-test-old revb-mutants revb-mutants-1-5 revb-bank-check-mutants
.PHONY: revb-14-src revb-rtl-diff revb-rtl-diff-run

REVB_RTL = $(call revb_design," ".join(d["files"]))

# Run as: $(call revb_bench,TARGETS,TEST_FOLDER,RTL_FILES[,CHECK_FILES])
revb_bench = $(MAKE) --no-print-directory $(1) BENCH_DESIGN=$(REVB_DESIGN) TEST_DIR=$(2) RTL='$(3)' \
  BENCH_FILES='$(call revb_design," ".join(d["bench"]["files"])) $(4)' \
  BENCH_CLOCK='$(call revb_design,d["clocks"][0]["period_ns"])' \
  TB_MODELS='$(filter-out %/rcd_tb.sv,$(wildcard $(REVB_SRC)/tb/models/*.sv))'

# ----------------------------------------------------------------------------
# Release 1.3 sources
# ----------------------------------------------------------------------------

# A copy of its own, so that the release 1.3 build folders stay untouched
REVB_OLD_DIR = $(REVB_SRC_DIR)/rtl_1_3
REVB_OLD_RTL = $(REVB_OLD_DIR)/src/rtl

revb-old-src:
	@$(MAKE) --no-print-directory eco-src ECO_DIR=$(REVB_OLD_DIR) ECO_PATCH='$(METAL_PATCHES)'

# ----------------------------------------------------------------------------
# Release 1.4 sources
# ----------------------------------------------------------------------------

# The 1.4 RTL without the release 1.5 patch, for the RTL difference of 1.4
# against 1.3, which the bank clock gates of 1.5 would otherwise enter
REVB_14_DIR = $(REVB_SRC_DIR)/rtl_1_4

revb-14-src:
	@$(MAKE) --no-print-directory eco-src ECO_DIR=$(REVB_14_DIR) ECO_PATCH='$(filter-out eco/rcd_1_5.patch,$(REVB_PATCHES))'

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The patched bench in both simulators at the grade's clock, with the bank
# check bound into the path memory. The check reaches inside the design, so
# it stays out of the sign-off bench.
REVB_BANK_CHECK = tests/rcd_bank_check.sv

revb-test: revb-src
	@$(call revb_bench,test,$(REVB_BUILD)/test,$(REVB_RTL),$(REVB_BANK_CHECK))

# ----------------------------------------------------------------------------
# Bench on the release 1.3 RTL
# ----------------------------------------------------------------------------

# The 1.4 bench against the 1.3 RTL must fail in exactly the runs whose cases
# read the 1.4 ID, each only on that value, and pass in every other run.
# REVB_OLD_RTL may name another RTL folder, such as the 1.4 one, on which
# the target fails.
REVB_ID       = 52430e04
REVB_OLD_ID   = 52430e03
REVB_OLD_TEST = $(REVB_BUILD)/test/rtl_1_3

# Runs whose expected words check a read that returns REVB_ID
REVB_ID_RUNS = python3 -c 'import json, re, sys; \
  runs = [re.search(r"\+test=(\S+)", plusargs)[1] for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]]; \
  words = lambda run: [int(line, 16) for line in open(f"{sys.argv[2]}/{run}.exp") if line.strip() and not line.startswith("//")]; \
  print(" ".join(run for run in runs if any(word >> 61 & 1 and word >> 39 & 1 and word & 0xFFFFFFFF == int(sys.argv[3], 16) \
    for word in words(run))))' $(REVB_DESIGN) $(REVB_SRC)/tests/cases $(REVB_ID)

revb-test-old: revb-src revb-old-src
	@rm -rf $(REVB_OLD_TEST)
	@-$(call revb_bench,test-verilator,$(REVB_OLD_TEST),$(patsubst $(REVB_SRC)/rtl/%,$(REVB_OLD_RTL)/%,$(REVB_RTL)))
	@-$(call revb_bench,test-sim,$(REVB_OLD_TEST),$(patsubst $(REVB_SRC)/rtl/%,$(REVB_OLD_RTL)/%,$(REVB_RTL)))
	@id_runs=$$($(REVB_ID_RUNS)) || exit 1; \
	[ -n "$$id_runs" ] || { echo "revb-test-old: no run reads ID $(REVB_ID)"; exit 1; }; \
	echo "revb-test-old: runs that read ID: $$id_runs"; \
	revision="s_axi_rdata expected $(REVB_ID) got $(REVB_OLD_ID)"; \
	status=0; \
	for simulator in verilator sim; do \
	  while read -r plusargs; do \
	    run=$$(echo "$$plusargs" | sed 's/.*+test=\([^ ]*\).*/\1/'); \
	    log=$(REVB_OLD_TEST)/$$simulator/$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g; s|/|_|g').log; \
	    if [ ! -s $$log ]; then \
	      echo "$$simulator $$run: WRONG, no log"; status=1; continue; \
	    fi; \
	    last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
	    seen=$$(grep -c ": $$revision$$" $$log); \
	    others=$$(grep -E 'cycle [0-9]+: |watchdog: |no case files' $$log | grep -v -c ": $$revision$$"); \
	    case " $$id_runs " in \
	      *" $$run "*) \
	        if [ "$$last" = "BENCH PASS" ]; then \
	          echo "$$simulator $$run: WRONG, passes although it reads ID"; status=1; \
	        elif [ $$seen -gt 0 ] && [ $$others -eq 0 ]; then \
	          echo "$$simulator $$run: fails on the ID alone ($$seen mismatches), as it must"; \
	        else \
	          echo "$$simulator $$run: WRONG, $$seen reads of the old ID and $$others other errors, see $$log"; status=1; \
	        fi ;; \
	      *) \
	        if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	          echo "$$simulator $$run: pass"; \
	        else \
	          echo "$$simulator $$run: WRONG, fails, see $$log"; status=1; \
	        fi ;; \
	    esac; \
	  done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(REVB_DESIGN)); \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Every changed RTL line of release 1.4, each mutant to be caught. The whole
# bench runs on each, so the log names every run that catches it.
revb-mutants: revb-src
	python3 eco/mutants.py --list 1.4 --every-run --src $(REVB_SRC) --work $(REVB_SRC_DIR)/mutants

# Every changed RTL line of release 1.5, each mutant to be caught in both
# simulators by the bench with the bank check. The bench never raises
# scan_en, so a unit bench of the path memory shifts in every bank phase
# and in a core reset, with the same check bound.
REVB_MUTANTS_1_5_WORK ?= $(REVB_SRC_DIR)/mutants_1_5
REVB_SCAN_BENCH        = tests/rcd_pm_scan_tb.sv

revb-mutants-1-5: revb-src
	python3 eco/mutants.py --list 1.5 --every-run --check $(REVB_BANK_CHECK) --unit $(REVB_SCAN_BENCH) \
	  --sim '$(SIM)' --bench-alone \
	  --src $(REVB_SRC) --work $(REVB_MUTANTS_1_5_WORK)

# The bank check must stop a short run with its own message when a bank
# clock runs in an idle cycle and when it stops in a write cycle
REVB_CHECK_WORK ?= $(REVB_SRC_DIR)/bank_check
REVB_CHECK_RUNS  = --run +test=core_reset --run +test=workload

revb-bank-check-mutants: revb-src
	python3 eco/mutants.py --list bank-check --check $(REVB_BANK_CHECK) --sim '$(SIM)' --bench-alone \
	  --expect 'clock edges in a cycle' $(REVB_CHECK_RUNS) --src $(REVB_SRC) --work $(REVB_CHECK_WORK)

# ----------------------------------------------------------------------------
# RTL difference
# ----------------------------------------------------------------------------

# The 1.3 netlist must be proved equal to the 1.3 RTL and to the 1.4 RTL
# with its revision put back to 3, and must differ from the 1.4 RTL as it
# stands at a read data bit that 3 to 4 changes. The checker names only the
# first difference, so the put-back proof is what shows that nothing else
# differs.
REVB_DIFF_DIR     = $(REVB_SRC_DIR)/rtl_diff
REVB_DIFF_RTL     = $(REVB_14_DIR)/src/rtl
REVB_DIFF_NETLIST = $(REVB_DIFF_DIR)/synth/rcd.v
REVB_DIFF_BITS    = s_axi_rdata[0] s_axi_rdata[1] s_axi_rdata[2]
REVB_REVISION     = 8'(EQ_TAPS), 8'h04}
REVB_OLD_REVISION = 8'(EQ_TAPS), 8'h03}

revb_diff_files = $(patsubst $(REVB_SRC)/rtl/%,$(1)/%,$(REVB_RTL))

revb-rtl-diff: revb-src revb-old-src revb-14-src
	@$(MAKE) --no-print-directory GRADE=1g_b BUILD=$(REVB_DIFF_DIR) DESIGN_JSON=$(REVB_OLD_DIR)/design.json synth
	@$(MAKE) --no-print-directory GRADE=1g_b revb-rtl-diff-run

revb-rtl-diff-run:
	@start=$$(date +%s); \
	$(EQUIV) --netlist $(REVB_DIFF_NETLIST) --work $(REVB_DIFF_DIR)/equiv_1_3 --hints $(REVB_DIFF_DIR)/synth/hints \
	  $(call revb_diff_files,$(REVB_OLD_RTL)) || { echo "revb-rtl-diff: the 1.3 netlist is not proved equal to the 1.3 RTL"; exit 1; }; \
	\
	rm -rf $(REVB_DIFF_DIR)/rtl_put_back; \
	cp -r $(REVB_DIFF_RTL) $(REVB_DIFF_DIR)/rtl_put_back; \
	[ "$$(grep -c -F "$(REVB_REVISION)" $(REVB_DIFF_DIR)/rtl_put_back/rcd_csr.sv)" = 1 ] \
	  || { echo "revb-rtl-diff: the revision of ID is not found once in $(REVB_DIFF_RTL)/rcd_csr.sv"; exit 1; }; \
	sed -i "s/$(REVB_REVISION)/$(REVB_OLD_REVISION)/" $(REVB_DIFF_DIR)/rtl_put_back/rcd_csr.sv; \
	$(EQUIV) --netlist $(REVB_DIFF_NETLIST) --work $(REVB_DIFF_DIR)/equiv_put_back --hints $(REVB_DIFF_DIR)/synth/hints \
	  $(call revb_diff_files,$(REVB_DIFF_DIR)/rtl_put_back) \
	  || { echo "revb-rtl-diff: with the revision put back, the 1.4 RTL differs from the 1.3 netlist"; exit 1; }; \
	\
	if $(EQUIV) --differences $(REVB_DIFF_DIR)/differences.txt --netlist $(REVB_DIFF_NETLIST) \
	  --work $(REVB_DIFF_DIR)/equiv_1_4 --hints $(REVB_DIFF_DIR)/synth/hints $(call revb_diff_files,$(REVB_DIFF_RTL)); then \
	  echo "revb-rtl-diff: the 1.4 RTL is proved equal to the 1.3 netlist, so the revision is not seen"; exit 1; \
	fi; \
	[ -s $(REVB_DIFF_DIR)/differences.txt ] || { echo "revb-rtl-diff: no answer against the 1.4 RTL"; exit 1; }; \
	while read -r point; do \
	  case " $(REVB_DIFF_BITS) " in \
	    *" $$point "*) ;; \
	    *) echo "revb-rtl-diff: the 1.4 RTL differs at $$point, which the revision does not change"; exit 1 ;; \
	  esac; \
	done < $(REVB_DIFF_DIR)/differences.txt; \
	echo "revb-rtl-diff: the 1.4 RTL differs from the 1.3 RTL only in the ID revision, seen at" \
	  "$$(paste -s -d ' ' $(REVB_DIFF_DIR)/differences.txt) ($$(( $$(date +%s) - start )) s)"

# ----------------------------------------------------------------------------
# Main-tap change
# ----------------------------------------------------------------------------

# Decoded bits of reads after every ordered pair of main taps from 0 to 8,
# in the model of the 1.5 sources
TAP_CHANGE_JOBS ?= 8

.PHONY: tap-change

tap-change: revb-src
	python3 scripts/tap_change.py --model $(REVB_SRC)/model --reads 2000 --jobs $(TAP_CHANGE_JOBS) \
	  --out $(REVB_SRC_DIR)/tap_change.txt
