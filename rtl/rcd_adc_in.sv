// ============================================================================
// rcd_adc_in.sv: ADC port registers, core reset and restart tag
// ============================================================================

module rcd_adc_in (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic [5:0] adc_data0,
  input  logic [5:0] adc_data1,
  input  logic       adc_valid,
  input  logic       restart_pulse,
  output logic       core_rst_n,
  output logic [5:0] x0,
  output logic [5:0] x1,
  output logic       x_valid,
  output logic       x_tag
);

  // Core reset register
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // A pair is dropped when the core enters reset in the next cycle, so that
  // no unit is handed a pair while it is itself in reset.
  logic accept;

  assign accept = adc_valid & rst_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= accept;
    end
  end

  // Restart tag, carried by the first pair accepted while a restart is
  // pending
  logic restart_pending;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      restart_pending <= 1'b1;
      x_tag <= 1'b0;
    end else begin
      restart_pending <= restart_pulse | (restart_pending & !accept);
      x_tag <= accept & restart_pending;
    end
  end

  // Sample registers
  logic pair_clk;

  rcd_cg u_cg_pair (
    .clk     (clk),
    .en      (adc_valid),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    x0 <= adc_data0;
    x1 <= adc_data1;
  end

endmodule
