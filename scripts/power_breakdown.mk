# ============================================================================
# power_breakdown.mk: sign-off power by class and by unit
# ============================================================================

# The level's own sign-off run by default. Two runs, each with its
# configuration in the same order, are printed side by side:
#   make power-breakdown POWER_BREAKDOWN_RUN="build/signoff/A build/signoff/B" \
#     POWER_BREAKDOWN_CONFIG="signoff/A.toml signoff/B.toml"
POWER_BREAKDOWN_LEVEL  = rcd$(if $(GRADE),_$(GRADE))
POWER_BREAKDOWN_RUN    ?= build/signoff/$(POWER_BREAKDOWN_LEVEL)
POWER_BREAKDOWN_CONFIG ?= signoff/$(POWER_BREAKDOWN_LEVEL).toml

# Largest difference from sign-off's power_mw (%)
POWER_BREAKDOWN_TOLERANCE = 0.5

# A level whose SRAM clocks are gated may bound their edges a second
SRAM_CLOCK_EDGES_MAX ?=

.PHONY: power-breakdown

power-breakdown:
	python3 scripts/power_breakdown.py $(foreach run,$(POWER_BREAKDOWN_RUN),--run $(run)) \
	  $(foreach config,$(POWER_BREAKDOWN_CONFIG),--config $(config)) --tolerance $(POWER_BREAKDOWN_TOLERANCE) \
	  $(if $(SRAM_CLOCK_EDGES_MAX),--sram-edges-max $(SRAM_CLOCK_EDGES_MAX))
