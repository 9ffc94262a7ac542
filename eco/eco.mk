# ============================================================================
# eco.mk: release 1.1 change on the routed 1.0 layout
# ============================================================================

ECO_DIR     = build/rcd_eco
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCH   = eco/rcd_1_1.patch
ECO_SOURCES = rtl tb model tests constraints design.json

# The 1.0 layout that the change starts from
ECO_BASE_DB      = $(BUILD)/7_eco.odb
ECO_BASE_NETLIST = $(BUILD)/final/rcd.v
ECO_BASE_DEF     = $(BUILD)/final/rcd.def

# A spare serves a new gate when its group lies within this Manhattan
# distance of the gate's place, about two thirds of the block's height.
ECO_SPARE_DISTANCE = 20

# An input port that 1.0 left unread gets this buffer at its pin, as the
# placement stage gives every port that it finds in use
ECO_PORT_BUFFER = BUFx2_ASAP7_75t_R

ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))'))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_ENV = $(FLOW_ENV) RESULTS_DIR=$(ECO_DIR) ECO_DIR=$(ECO_DIR) ECO_BASE_DB=$(ECO_BASE_DB) \
  ECO_CROSSING='$(ECO_CROSSING)' ECO_WINDOW=$(ECO_WINDOW) ECO_HOLD_MARGIN_NEW=$(ECO_HOLD_MARGIN_NEW) \
  ECO_HOLD_ENDPOINTS=$(ECO_DIR)/hold_endpoints.txt

.PHONY: eco-src eco-synth eco-changes eco-layout eco-final eco-equiv eco-selftest

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The copy is made anew when a source or a patch changes. The patches are
# applied in the order listed. A patch that does not apply exactly stops the
# build, and so does a patch with no hunk that is not empty.
eco-src:
	@mkdir -p $(ECO_DIR)
	@key=$$({ find $(ECO_SOURCES) -type f | sort | xargs sha1sum; cat $(ECO_PATCH) eco/design.py; } | sha1sum | cut -c1-12); \
	if [ -f $(ECO_DIR)/src.$$key.stamp ] && [ -d $(ECO_SRC) ]; then \
	  echo "eco-src is up to date ($$key)"; \
	else \
	  rm -rf $(ECO_SRC) $(ECO_DIR)/src.*.stamp; \
	  mkdir -p $(ECO_SRC); \
	  cp -r $(ECO_SOURCES) $(ECO_SRC)/; \
	  for patch in $(ECO_PATCH); do \
	    if [ -s $$patch ]; then \
	      grep -q '^@@' $$patch || { echo "eco-src: $$patch holds no hunk"; exit 1; }; \
	      patch -p1 -F0 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch \
	        > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; echo "eco-src: $$patch does not apply"; exit 1; }; \
	      ! grep -q -i -E 'offset|fuzz|reject' $(ECO_DIR)/patch.log || { cat $(ECO_DIR)/patch.log; echo "eco-src: $$patch does not apply exactly"; exit 1; }; \
	      cat $(ECO_DIR)/patch.log; \
	    else \
	      echo "eco-src: $$patch is empty, the copy is left as it was"; \
	    fi; \
	  done; \
	  python3 eco/design.py --design $(ECO_SRC)/design.json --root $(ECO_SRC) --out $(ECO_DIR)/design.json || exit 1; \
	  touch $(ECO_DIR)/src.$$key.stamp; \
	fi

# ----------------------------------------------------------------------------
# Synthesis of the copy
# ----------------------------------------------------------------------------

eco-synth: FUNC_SDC = $(ECO_SRC)/constraints/rcd_func.sdc
eco-synth: eco-src
	@mkdir -p $(ECO_SYNTH_DIR)
	@key=$$(cat $(ECO_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk | sha1sum | cut -c1-12); \
	if [ -f $(ECO_SYNTH_DIR)/inputs.$$key ] && [ -f $(ECO_SYNTH_DIR)/rcd.v ]; then \
	  echo "eco-synth is up to date ($$key)"; \
	else \
	  rm -rf $(ECO_SYNTH_DIR)/inputs.* $(ECO_SYNTH_DIR)/rcd.v $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/hints; \
	  $(SYNTH) $(ECO_SYNTH_DIR) $(ECO_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }; \
	  [ -s $(ECO_SYNTH_DIR)/rcd.v ] || { echo "eco-synth: no netlist written"; exit 1; }; \
	  cat $(ECO_SYNTH_DIR)/area.txt; \
	  touch $(ECO_SYNTH_DIR)/inputs.$$key; \
	fi

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

ECO_CONES = python3 eco/cones.py --liberty $(LIB_SS) --constant scan_en=0 --ignore-output scan_out \
  --chains $(SCAN_CHAINS) --spare-distance $(ECO_SPARE_DISTANCE) --port-buffer $(ECO_PORT_BUFFER)

eco-changes: eco-synth final
	@key=$$({ cat $(ECO_BASE_NETLIST) $(ECO_BASE_DEF) $(ECO_SYNTH_DIR)/rcd.v eco/cones.py; \
	  echo '$(ECO_CONES)'; } | sha1sum | cut -c1-12); \
	if [ -f $(ECO_DIR)/changes.$$key.stamp ] && [ -f $(ECO_DIR)/changes.tcl ]; then \
	  echo "eco-changes is up to date ($$key)"; \
	else \
	  rm -f $(ECO_DIR)/changes.*; \
	  $(ECO_CONES) --old $(ECO_BASE_NETLIST) --old-def $(ECO_BASE_DEF) --new $(ECO_SYNTH_DIR)/rcd.v \
	    --work $(ECO_DIR)/cones --json $(ECO_DIR)/changes.json --tcl $(ECO_DIR)/changes.tcl | tee $(ECO_DIR)/changes.txt || exit 1; \
	  touch $(ECO_DIR)/changes.$$key.stamp; \
	fi

# With the 1.0 synthesized netlist in place of the new one, nothing may
# differ from the layout.
eco-selftest: final
	@mkdir -p $(ECO_DIR)/selftest
	$(ECO_CONES) --old $(ECO_BASE_NETLIST) --old-def $(ECO_BASE_DEF) --new $(SYNTH_NETLIST) \
	  --work $(ECO_DIR)/selftest --json $(ECO_DIR)/selftest/changes.json --tcl $(ECO_DIR)/selftest/changes.tcl --expect-none

# ----------------------------------------------------------------------------
# Layout change
# ----------------------------------------------------------------------------

# Timing is taken on OpenROAD's own extraction of the DEF, the one that
# sign-off runs. The first timing session repairs only what fails there and
# routes its own edits; the second times the result on a new extraction.
ECO_LAYOUT_SCRIPTS = eco/layout.tcl eco/timing.tcl eco/incremental.tcl flow/extract.tcl flow/setup.tcl

# The change's flops that take data from the other clock (the descrambler's
# copy of SYNC.skip, loaded from axi_clk registers), and the least hold at FF
# of the 1.0 paths from axi_clk to clk, which sets the axi_clk window (ps)
ECO_CROSSING    = u_descr.skip*
ECO_WINDOW      = 29

# Hold margin of the paths that the change made or rewired (ps), just above
# the least hold at FF of the 1.0 layout
ECO_HOLD_MARGIN_NEW = 12
ECO_LAYOUT_VARS     = $(ECO_VARS) ECO_CROSSING ECO_WINDOW ECO_HOLD_MARGIN_NEW

# Run as: $(call eco_extract,DEF,SPEF,LOG)
eco_extract = EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) $(ECO_ENV) $(EXTRACT) > $(3) 2>&1 || { tail -20 $(3); exit 1; }

eco-layout: eco-changes
	@key=$$({ cat $(ECO_BASE_DB) $(ECO_DIR)/changes.tcl $(FUNC_SDC) $(SHIFT_SDC) $(ECO_LAYOUT_SCRIPTS); \
	  echo "$(call settings,$(COMMON_VARS) $(ECO_LAYOUT_VARS))"; } | sha1sum | cut -c1-12); \
	if [ -f $(ECO_DIR)/7_eco.$$key.stamp ] && [ -f $(ECO_DIR)/7_eco.odb ]; then \
	  echo "eco-layout is up to date ($$key)"; \
	else \
	  rm -f $(ECO_DIR)/7_eco.* $(ECO_DIR)/eco_*; \
	  start=$$(date +%s); \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    names = {r["instance"] for r in d["rewires"] if r["pin"] in ("D", "ENA", "SI")}; \
	    names |= {c["name"] for c in d["cells"] if c["role"] == "flop"}; \
	    print("\n".join(sorted(names)))' $(ECO_DIR)/changes.json > $(ECO_DIR)/hold_endpoints.txt || exit 1; \
	  [ -s $(ECO_DIR)/hold_endpoints.txt ] || { echo "eco-layout: the change list names no endpoint"; exit 1; }; \
	  $(ECO_ENV) ECO_CHANGES=$(ECO_DIR)/changes.tcl $(PNR) eco/layout.tcl > $(ECO_DIR)/eco_layout.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/eco_layout.log; exit 1; }; \
	  $(call eco_extract,$(ECO_DIR)/eco_layout.def,$(ECO_DIR)/eco_layout.spef,$(ECO_DIR)/eco_extract.log); \
	  $(ECO_ENV) ECO_STAGE=eco_layout ECO_REPAIR=1 ECO_OUT=7_eco $(PNR) eco/timing.tcl > $(ECO_DIR)/eco_repair.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/eco_repair.log; exit 1; }; \
	  $(call eco_extract,$(ECO_DIR)/7_eco.def,$(ECO_DIR)/7_eco.spef,$(ECO_DIR)/7_eco_extract.log); \
	  $(ECO_ENV) ECO_STAGE=7_eco ECO_REPAIR=0 $(PNR) eco/timing.tcl > $(ECO_DIR)/eco_timing.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/eco_timing.log; exit 1; }; \
	  cat $(ECO_DIR)/changes.txt $(ECO_DIR)/eco_layout.txt $(ECO_DIR)/eco_repair.txt $(ECO_DIR)/eco_timing.txt \
	    > $(ECO_DIR)/eco_report.txt; \
	  grep -E '^(summary|timing)' $(ECO_DIR)/eco_report.txt; \
	  echo "eco-layout: $$(( $$(date +%s) - start )) s, report in $(ECO_DIR)/eco_report.txt"; \
	  touch $(ECO_DIR)/7_eco.$$key.stamp; \
	fi

# The 1.0 final stage and GDS merge, unchanged, on the changed database
eco-final: eco-layout
	@mkdir -p $(ECO_DIR)/final
	@key=$$({ cat $(ECO_DIR)/7_eco.odb $(ECO_DIR)/7_eco.spef flow/setup.tcl flow/final.tcl flow/merge_gds.py; \
	  echo "$(call settings,$(COMMON_VARS) $(FINAL_VARS))"; } | sha1sum | cut -c1-12); \
	if [ -f $(ECO_DIR)/final/rcd.$$key.stamp ] && [ -f $(ECO_DIR)/final/rcd.gds ]; then \
	  echo "eco-final is up to date ($$key)"; \
	else \
	  rm -f $(ECO_DIR)/final/rcd.*; \
	  $(ECO_ENV) $(PNR) flow/final.tcl > $(ECO_DIR)/final/final.log 2>&1 || { tail -20 $(ECO_DIR)/final/final.log; exit 1; }; \
	  $(PYTHON_EXE) flow/merge_gds.py --def $(ECO_DIR)/final/rcd.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --gds $(CELL_GDS) --allow-empty 'fakeram_.*' \
	    --output $(ECO_DIR)/final/rcd.gds 2>&1 | tee $(ECO_DIR)/final/merge.log || exit 1; \
	  touch $(ECO_DIR)/final/rcd.$$key.stamp; \
	fi

# ----------------------------------------------------------------------------
# Equivalence with the patched RTL
# ----------------------------------------------------------------------------

# The changed layout keeps the 1.0 register copies, so it is proved through
# the same netlist with every copy folded into its original, as the 1.0
# layout is through the netlist before its copies. The synthesized netlist
# of the copy can't take that place: with no structure in common with the
# layout, the proof finds no relation between the registers.
ECO_UNCOPIED = $(ECO_DIR)/rcd_uncopied.v

eco-equiv: eco-final
	@key=$$(cat $(ECO_DIR)/final/rcd.v $(ECO_RTL) $(ECO_SYNTH_DIR)/hints/* eco/uncopied.py eco/cones.py $(EQUIV_FILES) \
	  | sha1sum | cut -c1-12); \
	if [ -f $(ECO_DIR)/equiv.$$key.pass ]; then \
	  echo "$(ECO_DIR)/final/rcd.v was proved equal to the patched RTL before ($$key)"; \
	else \
	  rm -f $(ECO_DIR)/equiv.*.pass; \
	  python3 eco/uncopied.py --netlist $(ECO_DIR)/final/rcd.v --liberty $(LIB_SS) --out $(ECO_UNCOPIED) || exit 1; \
	  $(EQUIV) --before-copies $(ECO_UNCOPIED) --netlist $(ECO_DIR)/final/rcd.v --work $(ECO_DIR)/equiv \
	    --hints $(ECO_SYNTH_DIR)/hints $(ECO_RTL) && touch $(ECO_DIR)/equiv.$$key.pass; \
	fi

# ----------------------------------------------------------------------------
# Bench, mutants and timing excerpt of the change
# ----------------------------------------------------------------------------

# The patched bench in both simulators, run from the project's root with the
# design description that sign-off reads, which names the copy's cases
eco_root_design = $(shell python3 -c 'import json; d = json.load(open("$(ECO_DIR)/design.json")); print($(1))')

.PHONY: eco-test eco-mutants eco-timing-excerpt eco-changed-paths

eco-test: eco-src
	@$(MAKE) --no-print-directory test BENCH_DESIGN=$(ECO_DIR)/design.json TEST_DIR=$(ECO_DIR)/test \
	  RTL='$(call eco_root_design," ".join(d["files"]))' \
	  BENCH_FILES='$(call eco_root_design," ".join(d["bench"]["files"]))' \
	  TB_MODELS='$(filter-out %/rcd_tb.sv,$(wildcard $(ECO_SRC)/tb/models/*.sv))'

# Every new or changed line of the patch, each mutant to be caught
eco-mutants: eco-src
	python3 eco/mutants.py --src $(ECO_SRC) --work $(ECO_DIR)/mutants

# Worst paths and clock trees of the change's sign-off
eco-timing-excerpt:
	@$(MAKE) --no-print-directory timing-excerpt BUILD=$(ECO_DIR) SIGNOFF_OUT=build/signoff/rcd_eco

# Worst setup and hold at the endpoints of the changed logic, in the 1.0
# sign-off and in the change's, on each one's own parasitics and
# constraints. The 1.0 layout has only the changed endpoints, the change
# also its new flops.
ECO_PATHS_DIR = $(ECO_DIR)/records

eco-changed-paths:
	@mkdir -p $(ECO_PATHS_DIR)
	@sed -n 's/^changed *[a-z]*://p' $(ECO_DIR)/changes.txt > $(ECO_PATHS_DIR)/changed.txt
	@sed -n 's/^\(changed\|added\) *[a-z]*://p' $(ECO_DIR)/changes.txt > $(ECO_PATHS_DIR)/all.txt
	@[ -s $(ECO_PATHS_DIR)/changed.txt ] && [ -s $(ECO_PATHS_DIR)/all.txt ] || { echo "eco-changed-paths: no endpoint in $(ECO_DIR)/changes.txt"; exit 1; }
	@tables=""; \
	for layout in 1.0 1.1; do \
	  if [ $$layout = 1.0 ]; then out=build/signoff/rcd; netlist=$(BUILD)/final/rcd.v; list=changed; \
	  else out=build/signoff/rcd_eco; netlist=$(ECO_DIR)/final/rcd.v; list=all; fi; \
	  for mode in func shift; do for corner in SS FF; do \
	    table=$(ECO_PATHS_DIR)/paths_$${layout}_$${mode}_$$corner.tsv; \
	    if [ $$corner = SS ]; then libs='$(strip $(LIB_SS))'; else libs='$(strip $(LIB_FF))'; fi; \
	    CORNER_LIBS="$$libs" NETLIST=$$netlist ENDPOINTS=$(ECO_PATHS_DIR)/$$list.txt TABLE=$$table \
	      CORNER_SDC=$$out/timing/$$mode/$$corner/effective.sdc CORNER_SPEF=$$out/parasitics/$$corner.spef \
	      timeout 900 sta -no_init -no_splash -exit eco/changed_paths.tcl > $$table.log 2>&1 \
	      || { tail -5 $$table.log; echo "eco-changed-paths: $$layout $$mode $$corner failed"; exit 1; }; \
	    tables="$$tables --table $$layout:$$mode:$$corner:$$table"; \
	  done; done; \
	done; \
	python3 eco/changed_paths.py $$tables --out $(ECO_PATHS_DIR)/changed_paths.rst
