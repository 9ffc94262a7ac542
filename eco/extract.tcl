# ============================================================================
# extract.tcl: parasitics of a changed layout by OpenROAD
# ============================================================================

read_liberty [lindex $::env(LIB_SS) 0]
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(ECO_DEF)

# The technology LEF gives no via resistance, so the platform's figures are
# set on the cut layers before extraction.
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
