# ============================================================================
# grade_b.mk: entry points of revision B of the 1.0 GHz grade
# ============================================================================
#
# Revision B (release 1.4) is a new layout of the release 1.3 function in
# the grade's outline and pins; release 1.5 recovers its power. Its sources
# are the 1.0 tree with the release 1.1, 1.3, 1.4 and 1.5 patches applied
# in turn, in a copy of their own (build/rcd_15/src); its folder is build/rcd_1g_b and its settings
# flow/rcd_1g_b.mk. make revb-TARGET runs TARGET for it: revb-final builds
# its layout, revb-checks runs the own checks on it.

REVB_SRC_DIR = build/rcd_15
REVB_SRC     = $(REVB_SRC_DIR)/src
REVB_PATCHES = eco/rcd_1_1.patch eco/rcd_1_3.patch eco/rcd_1_4.patch eco/rcd_1_5.patch
REVB_BUILD   = build/rcd_1g_b
REVB_DESIGN  = $(REVB_BUILD)/design.json

revb_design = $(shell python3 -c 'import json; d = json.load(open("$(REVB_DESIGN)")); print($(1))' 2>/dev/null)

.PHONY: revb-src revb-signoff revb-compare-lef

# The design description has the grade's clocks and constraints
revb-src:
	@$(MAKE) --no-print-directory eco-src ECO_DIR=$(REVB_SRC_DIR) ECO_PATCH='$(REVB_PATCHES)'
	@mkdir -p $(REVB_BUILD)
	@python3 scripts/grade_design.py --design $(REVB_SRC_DIR)/design.json \
	  --clock clk=1.0 --clock axi_clk=2.0 --config flow/rcd_1g_b.mk \
	  --sdc constraints/rcd_1g_func.sdc --sdc constraints/rcd_shift.sdc --out $(REVB_DESIGN).new
	@if cmp -s $(REVB_DESIGN).new $(REVB_DESIGN); then rm $(REVB_DESIGN).new; else mv $(REVB_DESIGN).new $(REVB_DESIGN); fi

# Layout, views, the whole sign-off and the own checks on the same layout,
# with the plan's checks of revision B. All run even when one fails.
revb-signoff: revb-src
	@status=0; \
	$(MAKE) --no-print-directory GRADE=1g_b final views || exit 1; \
	signoff run signoff/rcd_1g_b.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory GRADE=1g_b checks check-floorplan SCAN_NETLIST=$(REVB_BUILD)/final/rcd.v || status=1; \
	$(MAKE) --no-print-directory GRADE=1g_b check-clocks check-loop-region check-spares check-hold-buffers || status=1; \
	exit $$status

# Revision B must drop into the place of the grade on the SoC floorplan
revb-compare-lef: revb-src
	@$(MAKE) --no-print-directory grade-views
	@$(MAKE) --no-print-directory GRADE=1g_b views
	python3 scripts/compare_lef.py build/rcd_1g/views/rcd.lef $(REVB_BUILD)/views/rcd.lef

revb-%: revb-src
	@$(MAKE) --no-print-directory GRADE=1g_b $*

# The layouts of earlier releases must come out of the flow byte for byte as
# released, whatever revision B added to the stage scripts
LAYOUT_HASHES = flow/layout_hashes.txt

.PHONY: check-layout-hashes

check-layout-hashes:
	@status=0; \
	while read -r def release hash; do \
	  case "$$def" in "#"*|"") continue ;; esac; \
	  [ -f $$def ] || { echo "release $$release: $$def is missing"; status=1; continue; }; \
	  found=$$(sha256sum $$def | cut -c1-64); \
	  if [ "$$found" = "$$hash" ]; then echo "release $$release: $$def $${hash:0:8}, as released"; \
	  else echo "release $$release: $$def $${found:0:8}, released as $${hash:0:8}"; status=1; fi; \
	done < $(LAYOUT_HASHES); \
	exit $$status
