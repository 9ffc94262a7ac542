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

.PHONY: move-spare move-loop-register remove-offset-buffer repeat-hold-buffers shrink-sram-gate

move-spare:
	python3 tests/faults/move_cell.py $(SPARES_DEF) '^spare_' '' 0.216

move-loop-register:
	python3 tests/faults/move_cell.py $(LOOP_DEF) '^u_tr\.' '^SDF' 40

remove-offset-buffer:
	STAGE_DB=$(BUILD)/7_eco.odb OFFSET_PORT=axi_clk $(PNR) tests/faults/remove_offset_buffer.tcl

repeat-hold-buffers:
	python3 tests/faults/repeat_hold_buffers.py $(HOLD_NETLIST) 5

shrink-sram-gate:
	STAGE_DB=$(BUILD)/7_eco.odb $(PNR) tests/faults/shrink_sram_gate.tcl

.PHONY: delay-sram-clock

delay-sram-clock:
	STAGE_DB=$(BUILD)/7_eco.odb $(PNR) tests/faults/delay_sram_clock.tcl
