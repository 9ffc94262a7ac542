# ============================================================================
# spares.mk: spare cells of the routed layout against the plan
# ============================================================================

SPARES_DEF        ?= $(BUILD)/final/rcd.def
SPARES_PLACED_DEF ?= $(BUILD)/4_place.def

# Cells and flops of the specification's pool, ties included ("366 39"), and
# the flavour of every spare
SPARE_POOL        ?=
SPARE_FLAVOUR      = R

.PHONY: check-spares

# The placed DEF is the reference for places and masters, because the spares
# are made at placement and every later stage must leave them alone
check-spares:
	@python3 scripts/check_spares.py \
	  --def $(SPARES_DEF) \
	  --placed $(SPARES_PLACED_DEF) \
	  --lef $(CELL_LEFS) \
	  --groups '$(strip $(SPARE_GROUPS))' \
	  --logic '$(strip $(SPARE_LOGIC))' \
	  --flops '$(strip $(SPARE_FLOPS))' \
	  --extra '$(strip $(SPARE_EXTRA))' \
	  --ties '$(strip $(SPARE_TIES))' \
	  --pool '$(strip $(SPARE_POOL))' \
	  --flavour $(SPARE_FLAVOUR)
