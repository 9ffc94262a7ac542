# ============================================================================
# faults.mk: built files damaged for the sign-off faults
# ============================================================================

# Read after the Makefile, so that each target damages the file that its
# check reads: make -f Makefile -f tests/faults/faults.mk TARGET

.PHONY: cut-scan-link tie-scan-enable slow-stage slvt-swap move-macros

cut-scan-link:
	python3 tests/faults/tie_scan_pin.py $(SCAN_NETLIST) SI

tie-scan-enable:
	python3 tests/faults/tie_scan_pin.py $(SCAN_NETLIST) SE

slow-stage:
	LIB_SS='$(strip $(LIB_SS))' FUNC_SDC=$(STAGE_SDC) STAGE_DB=$(STAGE_DB) STAGE_SPEF='$(STAGE_SPEF)' \
	  PLATFORM_DIR=$(ASAP7) $(PNR) tests/faults/slow_stage.tcl

slvt-swap:
	python3 tests/faults/slvt_swap.py $(SLVT_DESIGN)

move-macros:
	python3 tests/faults/move_macros.py $(FLOORPLAN_DEF)
