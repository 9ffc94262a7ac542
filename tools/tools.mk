# ============================================================================
# tools.mk: team tool commands and ASAP7 library lists
# ============================================================================

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

SYNTH_THREADS ?= 4
PNR_THREADS   ?= 8

# Run as: $(SYNTH) OUTPUT_FOLDER RTL_FILES..
SYNTH = SYNTH_LIBS='$(strip $(LIB_SS))' SYNTH_SDC='$(FUNC_SDC)' SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl

# Run as: $(PNR) SCRIPT.tcl
PNR = laypnr -threads $(PNR_THREADS) -exit

# The tree builder bounds skew at 10% of the period unless told; 5% keeps
# the port registers well inside sign-off's 30 ps window.
CTS_TOOL_ARGS = -max_skew 5%

# Four-state simulation, compiled and run at once: $(SIM) TOP FILES.. +PLUSARGS
SIM = poppy sim --threads 4 --timescale $(TIMESCALE) --top

# Registers and unknown values start at zero, for the netlist's workload run
# that gives the power table its activity
SIM_KNOWN_START = --x-initial 0 -initreg 0

# Equivalence with the RTL in functional mode, scan outputs left out:
# $(EQUIV) --netlist NETLIST --work FOLDER --hints FOLDER RTL_FILES..
EQUIV_BUDGET ?= 3600
EQUIV_THREADS ?= 4
EQUIV_FILES   = tools/eqcheck/run.py tools/tools.mk
EQUIV = python3 tools/eqcheck/run.py --libs '$(strip $(LIB_SS))' \
  --clock clk --clock axi_clk --constant scan_en=0 --remove-port scan_out --tie-open SI=0 \
  --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS)

# Netlists with register copies are proved through the netlist before the
# copies, which then also keys the result
EQUIV_COPIES = --before-copies $(BUILD)/4_gpl.v
equiv-place equiv-route: EQUIV_FILES += $(BUILD)/4_gpl.v

# ----------------------------------------------------------------------------
# ASAP7 libraries
# ----------------------------------------------------------------------------

ASAP7      = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB  = $(ASAP7)/lib/NLDM
ASAP7_VT   = R L

asap7_libs = $(foreach vt,$(ASAP7_VT), \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)

MACRO_LIB = $(ASAP7_LIB)/fakeram_32x46.lib

# The SRAM comes last because the first file sets the time unit
LIB_SS = $(call asap7_libs,SS) $(MACRO_LIB)
LIB_FF = $(call asap7_libs,FF) $(MACRO_LIB)
LIB_TT = $(call asap7_libs,TT) $(MACRO_LIB)

TECH_LEF  = $(ASAP7)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(ASAP7_VT),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF = $(ASAP7)/lef/fakeram_32x46.lef
