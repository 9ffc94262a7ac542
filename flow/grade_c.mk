# ============================================================================
# grade_c.mk: entry points of revision C of the 1.0 GHz grade
# ============================================================================
#
# Revision C (release 1.6) is the release 1.5 function of revision B laid
# out anew in a smaller outline of the same shape and pin sides. Its sources
# are revision B's copy (build/rcd_15/src), its folder build/rcd_1g_c and its
# settings flow/rcd_1g_c.mk. make revc-TARGET runs TARGET for it.

REVC_BUILD  = build/rcd_1g_c
REVC_DESIGN = $(REVC_BUILD)/design.json

.PHONY: revc-src revc-signoff revc-compare-lef pin-outline

revc-src:
	@$(MAKE) --no-print-directory eco-src ECO_DIR=$(REVB_SRC_DIR) ECO_PATCH='$(REVB_PATCHES)'
	@mkdir -p $(REVC_BUILD)
	@python3 scripts/grade_design.py --design $(REVB_SRC_DIR)/design.json \
	  --clock clk=1.0 --clock axi_clk=2.0 --config flow/rcd_1g_c.mk \
	  --sdc constraints/rcd_1g_func.sdc --sdc constraints/rcd_shift.sdc --out $(REVC_DESIGN).new
	@if cmp -s $(REVC_DESIGN).new $(REVC_DESIGN); then rm $(REVC_DESIGN).new; else mv $(REVC_DESIGN).new $(REVC_DESIGN); fi

# Layout, views, the whole sign-off and the own checks on the same layout,
# with the plan's checks. All run even when one fails.
revc-signoff: revc-src
	@status=0; \
	$(MAKE) --no-print-directory GRADE=1g_c final views || exit 1; \
	signoff run signoff/rcd_1g_c.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory GRADE=1g_c checks check-floorplan SCAN_NETLIST=$(REVC_BUILD)/final/rcd.v || status=1; \
	$(MAKE) --no-print-directory GRADE=1g_c check-clocks check-loop-region check-spares check-hold-buffers || status=1; \
	exit $$status

# Revision C's abstract against the grade's: only the outline, the pin
# positions and the obstructions may differ
revc-compare-lef: revc-src
	@$(MAKE) --no-print-directory grade-views
	@$(MAKE) --no-print-directory GRADE=1g_c views
	python3 scripts/compare_lef.py --new-outline build/rcd_1g/views/rcd.lef $(REVC_BUILD)/views/rcd.lef

# The pin file of a smaller outline, from the grade's (make revc-pin-outline)
pin-outline:
	python3 scripts/pin_outline.py --pins flow/rcd_pins.txt --die $(FLOORPLAN_OUTLINE) \
	  --step $(PIN_SHIFT_STEP) --out $(PIN_PLACEMENT)

revc-%: revc-src
	@$(MAKE) --no-print-directory GRADE=1g_c $*
