# ============================================================================
# grade.mk: entry points of the 1.0 GHz grade
# ============================================================================
#
# make grade-TARGET runs TARGET for the grade in build/rcd_1g: grade-final
# builds its layout, grade-checks runs the own checks on it.

GRADE_DESIGN = build/rcd_1g/design.json
GRADE_BUILD  = build/rcd_1g

.PHONY: grade-design grade-signoff grade-compare-lef pin-placement

grade-design: eco-src
	@mkdir -p $(dir $(GRADE_DESIGN))
	@python3 scripts/grade_design.py --design $(ECO_DIR)/design.json \
	  --clock clk=1.0 --clock axi_clk=2.0 --config flow/rcd_1g.mk \
	  --sdc constraints/rcd_1g_func.sdc --sdc constraints/rcd_shift.sdc --out $(GRADE_DESIGN).new
	@if cmp -s $(GRADE_DESIGN).new $(GRADE_DESIGN); then rm $(GRADE_DESIGN).new; else mv $(GRADE_DESIGN).new $(GRADE_DESIGN); fi

grade-%: grade-design
	@$(MAKE) --no-print-directory GRADE=1g $*

# Layout, views, the whole sign-off and the own checks on the same layout.
# Both run even when the first fails.
grade-signoff: grade-design
	@status=0; \
	$(MAKE) --no-print-directory GRADE=1g final views || exit 1; \
	signoff run signoff/rcd_1g.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory GRADE=1g checks check-floorplan SCAN_NETLIST=$(GRADE_BUILD)/final/rcd.v || status=1; \
	exit $$status

# The grade must drop into the place of release 1.1 on the SoC floorplan
grade-compare-lef: grade-design
	@$(MAKE) --no-print-directory eco-views
	@$(MAKE) --no-print-directory GRADE=1g views
	python3 scripts/compare_lef.py $(ECO_BUILD)/views/rcd.lef $(GRADE_BUILD)/views/rcd.lef

# The grade's pin file, written from the routed 850 MHz layout
pin-placement: final
	python3 scripts/pin_placement.py --def $(BUILD)/final/rcd.def --out flow/rcd_pins.txt
