# ============================================================================
# rcd_1g_func.sdc: functional mode constraints of the 1.0 GHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Hold scan_en low so that the clock gates and scan muxes stay in their
# functional state. The shift mode has its own file.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so it gets twice the cell margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_32x46]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set west_inputs  [get_ports {clk rst_n adc_data0* adc_data1* adc_valid scan_en scan_in*}]
set west_outputs [get_ports {phase_code*}]
set east_inputs  [get_ports {axi_clk axi_rst_n s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set east_outputs [get_ports {nrz_data* nrz_valid scan_out* s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $west_inputs $east_inputs]
set_load 4  $west_outputs
set_load 10 $east_outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock  [at_mean_arrival axi_clk]

# ADC, core reset and phase code (west)
set adc_inputs [get_ports {rst_n adc_data0* adc_data1* adc_valid}]
set_input_delay  {*}$core_clock -min 0   $adc_inputs
set_input_delay  {*}$core_clock -max 470 $adc_inputs
set_output_delay {*}$core_clock -min 0   [get_ports phase_code*]
set_output_delay {*}$core_clock -max 470 [get_ports phase_code*]

# Decoded bits (east)
set nrz_outputs [get_ports {nrz_data* nrz_valid}]
set_output_delay {*}$core_clock -min 0   $nrz_outputs
set_output_delay {*}$core_clock -max 590 $nrz_outputs

# AXI4-Lite slave and AXI reset (east)
set axi_inputs  [get_ports {axi_rst_n s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay  {*}$bus_clock -min 0    $axi_inputs
set_input_delay  {*}$bus_clock -max 1180 $axi_inputs
set_output_delay {*}$bus_clock -min 0    $axi_outputs
set_output_delay {*}$bus_clock -max 1180 $axi_outputs

# Scan ports, chains 0 to 6 on clk and chain 7 on axi_clk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock -min 0   [concat [get_ports scan_en] $core_scan_in]
set_input_delay  {*}$core_clock -max 470 [concat [get_ports scan_en] $core_scan_in]
set_input_delay  {*}$bus_clock  -min 0   [get_ports {scan_in[7]}]
set_input_delay  {*}$bus_clock  -max 470 [get_ports {scan_in[7]}]
set_output_delay {*}$core_clock -min 0   $core_scan_out
set_output_delay {*}$core_clock -max 470 $core_scan_out
set_output_delay {*}$bus_clock  -min 0   [get_ports {scan_out[7]}]
set_output_delay {*}$bus_clock  -max 470 [get_ports {scan_out[7]}]
