// ============================================================================
// rcd.sv: read-channel detector top level
// ============================================================================

module rcd #(
  parameter int EQ_TAPS = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  adc_data0,
  input  logic [5:0]  adc_data1,
  input  logic        adc_valid,
  output logic [6:0]  phase_code,
  output logic [1:0]  nrz_data,
  output logic        nrz_valid,

  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Core reset and samples
  logic       core_rst_n;
  logic [5:0] x0;
  logic [5:0] x1;
  logic       x_valid;
  logic       x_tag;

  // Equalized samples
  logic [7:0] y0;
  logic [7:0] y1;
  logic       y_valid;
  logic       y_tag;
  logic       eq_sat_event;

  // Timing loop status
  logic [23:0] freq;
  logic        freq_sat_event;

  // Branch metrics
  logic [32*6-1:0] q0;
  logic [32*6-1:0] q1;
  logic            q_valid;
  logic            q_tag;

  // Decisions and best state
  logic [31:0] dec;
  logic        dec_valid;
  logic        dec_start;
  logic        dec_tag;
  logic [3:0]  best_state;
  logic        best_valid;

  // Decoded bits
  logic [1:0] bits;
  logic       bits_valid;
  logic       bits_tag;

  // Register interface
  logic        axi_rst_q;
  logic        wr_en;
  logic [11:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  logic        wr_ok;
  logic        rd_en;
  logic [11:0] rd_addr;
  logic [31:0] rd_data;
  logic        rd_ok;

  // Configuration registers and load strobes
  logic [14*8-1:0] coef_cfg;
  logic [32*8-1:0] ref_cfg;
  logic [6:0]      threshold_cfg;
  logic [3:0]      kp_cfg;
  logic [3:0]      ki_cfg;
  logic            loop_enable_cfg;
  logic [14:0]     seed_cfg;
  logic [15:0]     sync_cfg;
  logic            load_eq;
  logic            load_bmu;
  logic            load_tr;
  logic            load_descr;
  logic            restart_pulse;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  rcd_adc_in u_adc_in (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .adc_data0     (adc_data0),
    .adc_data1     (adc_data1),
    .adc_valid     (adc_valid),
    .restart_pulse (restart_pulse),
    .core_rst_n    (core_rst_n),
    .x0            (x0),
    .x1            (x1),
    .x_valid       (x_valid),
    .x_tag         (x_tag)
  );

  rcd_eq #(
    .EQ_TAPS (EQ_TAPS)
  ) u_eq (
    .clk        (clk),
    .scan_en    (scan_en),
    .core_rst_n (core_rst_n),
    .x0         (x0),
    .x1         (x1),
    .x_valid    (x_valid),
    .x_tag      (x_tag),
    .coef_cfg   (coef_cfg),
    .load_cfg   (load_eq),
    .y0         (y0),
    .y1         (y1),
    .y_valid    (y_valid),
    .y_tag      (y_tag),
    .sat_event  (eq_sat_event)
  );

  rcd_tr u_tr (
    .clk             (clk),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .y0              (y0),
    .y1              (y1),
    .y_valid         (y_valid),
    .threshold_cfg   (threshold_cfg),
    .kp_cfg          (kp_cfg),
    .ki_cfg          (ki_cfg),
    .loop_enable_cfg (loop_enable_cfg),
    .load_cfg        (load_tr),
    .phase_code      (phase_code),
    .freq            (freq),
    .sat_event       (freq_sat_event)
  );

  rcd_bmu u_bmu (
    .clk        (clk),
    .scan_en    (scan_en),
    .core_rst_n (core_rst_n),
    .y0         (y0),
    .y1         (y1),
    .y_valid    (y_valid),
    .y_tag      (y_tag),
    .ref_cfg    (ref_cfg),
    .load_cfg   (load_bmu),
    .q0         (q0),
    .q1         (q1),
    .q_valid    (q_valid),
    .q_tag      (q_tag)
  );

  rcd_acs u_acs (
    .clk        (clk),
    .scan_en    (scan_en),
    .core_rst_n (core_rst_n),
    .q0         (q0),
    .q1         (q1),
    .q_valid    (q_valid),
    .q_tag      (q_tag),
    .dec        (dec),
    .dec_valid  (dec_valid),
    .dec_start  (dec_start),
    .dec_tag    (dec_tag),
    .best_state (best_state),
    .best_valid (best_valid)
  );

  rcd_pm u_pm (
    .clk        (clk),
    .scan_en    (scan_en),
    .core_rst_n (core_rst_n),
    .dec        (dec),
    .dec_valid  (dec_valid),
    .dec_start  (dec_start),
    .dec_tag    (dec_tag),
    .best_state (best_state),
    .best_valid (best_valid),
    .bits       (bits),
    .bits_valid (bits_valid),
    .bits_tag   (bits_tag)
  );

  rcd_descr u_descr (
    .clk        (clk),
    .scan_en    (scan_en),
    .core_rst_n (core_rst_n),
    .bits       (bits),
    .bits_valid (bits_valid),
    .bits_tag   (bits_tag),
    .seed_cfg   (seed_cfg),
    .sync_cfg   (sync_cfg),
    .load_cfg   (load_descr),
    .nrz_data   (nrz_data),
    .nrz_valid  (nrz_valid)
  );

  rcd_axi u_axi (
    .axi_clk       (axi_clk),
    .scan_en       (scan_en),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .axi_rst_q     (axi_rst_q),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_ok         (wr_ok),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .rd_ok         (rd_ok)
  );

  rcd_csr #(
    .EQ_TAPS (EQ_TAPS)
  ) u_csr (
    .axi_clk         (axi_clk),
    .clk             (clk),
    .scan_en         (scan_en),
    .axi_rst_q       (axi_rst_q),
    .core_rst_n      (core_rst_n),
    .wr_en           (wr_en),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_strb         (wr_strb),
    .wr_ok           (wr_ok),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .rd_ok           (rd_ok),
    .coef_cfg        (coef_cfg),
    .ref_cfg         (ref_cfg),
    .threshold_cfg   (threshold_cfg),
    .kp_cfg          (kp_cfg),
    .ki_cfg          (ki_cfg),
    .loop_enable_cfg (loop_enable_cfg),
    .seed_cfg        (seed_cfg),
    .sync_cfg        (sync_cfg),
    .load_eq         (load_eq),
    .load_bmu        (load_bmu),
    .load_tr         (load_tr),
    .load_descr      (load_descr),
    .restart_pulse   (restart_pulse),
    .pair_event      (x_valid),
    .eq_sat_event    (eq_sat_event),
    .freq_sat_event  (freq_sat_event),
    .freq            (freq)
  );

endmodule
