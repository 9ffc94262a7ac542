// ============================================================================
// rcd_csr.sv: configuration and status register file
// ============================================================================

module rcd_csr #(
  parameter int EQ_TAPS = 12
) (
  input  logic            axi_clk,
  input  logic            clk,
  input  logic            scan_en,
  input  logic            axi_rst_q,
  input  logic            core_rst_n,

  input  logic            wr_en,
  input  logic [11:0]     wr_addr,
  input  logic [31:0]     wr_data,
  input  logic [3:0]      wr_strb,
  output logic            wr_ok,
  input  logic            rd_en,
  input  logic [11:0]     rd_addr,
  output logic [31:0]     rd_data,
  output logic            rd_ok,

  output logic [14*8-1:0] coef_cfg,
  output logic [32*8-1:0] ref_cfg,
  output logic [6:0]      threshold_cfg,
  output logic [3:0]      kp_cfg,
  output logic [3:0]      ki_cfg,
  output logic            loop_enable_cfg,
  output logic [14:0]     seed_cfg,
  output logic [15:0]     sync_cfg,
  output logic            load_eq,
  output logic            load_bmu,
  output logic            load_tr,
  output logic            load_descr,
  output logic            restart_pulse,

  input  logic            pair_event,
  input  logic            eq_sat_event,
  input  logic            freq_sat_event,
  input  logic [23:0]     freq
);

  // Word addresses
  localparam logic [9:0] ID_WORD     = 10'h000;
  localparam logic [9:0] CTRL_WORD   = 10'h001;
  localparam logic [9:0] SLICER_WORD = 10'h002;
  localparam logic [9:0] GAINS_WORD  = 10'h003;
  localparam logic [9:0] SEED_WORD   = 10'h004;
  localparam logic [9:0] SYNC_WORD   = 10'h005;
  localparam logic [9:0] STATUS_WORD = 10'h008;
  localparam logic [9:0] FREQ_WORD   = 10'h009;
  localparam logic [9:0] PAIRS_WORD  = 10'h00A;
  localparam logic [5:0] COEF_BLOCK  = 6'h01;
  localparam logic [4:0] REF_BLOCK   = 5'h01;

  localparam logic [4:0]  TAP_COUNT = 5'(EQ_TAPS);
  localparam logic [31:0] ID_VALUE  = {16'h5243, 8'(EQ_TAPS), 8'h02};

  // ==========================================================================
  // Write decode
  // ==========================================================================

  logic [9:0]         wr_word;
  logic               wr_coef;
  logic               wr_ref;
  logic               ctrl_write;
  logic               slicer_write;
  logic               kp_write;
  logic               ki_write;
  logic               seed_low_write;
  logic               seed_high_write;
  logic               sync_low_write;
  logic               sync_high_write;
  logic [EQ_TAPS-1:0] coef_write;
  logic [31:0]        ref_write;
  logic               restart_request;
  logic               clear_request;

  assign wr_word = wr_addr[11:2];
  assign wr_coef = (wr_word[9:4] == COEF_BLOCK) & ({1'b0, wr_word[3:0]} < TAP_COUNT);
  assign wr_ref  = (wr_word[9:5] == REF_BLOCK);

  assign wr_ok = (wr_word == CTRL_WORD)
               | (wr_word == SLICER_WORD)
               | (wr_word == GAINS_WORD)
               | (wr_word == SEED_WORD)
               | (wr_word == SYNC_WORD)
               | wr_coef
               | wr_ref;

  // Register writes, one per strobed byte lane
  assign ctrl_write      = wr_en & (wr_word == CTRL_WORD) & wr_strb[0];
  assign slicer_write    = wr_en & (wr_word == SLICER_WORD) & wr_strb[0];
  assign kp_write        = wr_en & (wr_word == GAINS_WORD) & wr_strb[0];
  assign ki_write        = wr_en & (wr_word == GAINS_WORD) & wr_strb[1];
  assign seed_low_write  = wr_en & (wr_word == SEED_WORD) & wr_strb[0];
  assign seed_high_write = wr_en & (wr_word == SEED_WORD) & wr_strb[1];
  assign sync_low_write  = wr_en & (wr_word == SYNC_WORD) & wr_strb[0];
  assign sync_high_write = wr_en & (wr_word == SYNC_WORD) & wr_strb[1];

  for (genvar i = 0; i < EQ_TAPS; i++) begin : g_coef_write
    assign coef_write[i] = wr_en & wr_coef & (wr_word[3:0] == 4'(i)) & wr_strb[0];
  end

  for (genvar i = 0; i < 32; i++) begin : g_ref_write
    assign ref_write[i] = wr_en & wr_ref & (wr_word[4:0] == 5'(i)) & wr_strb[0];
  end

  assign restart_request = ctrl_write & wr_data[0];
  assign clear_request   = ctrl_write & wr_data[2];

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  // Equalizer coefficients
  for (genvar i = 0; i < 14; i++) begin : g_coef
    if (i < EQ_TAPS) begin : g_tap
      logic       coef_clk;
      logic [7:0] coef;

      rcd_cg u_cg (
        .clk     (axi_clk),
        .en      (coef_write[i] | !axi_rst_q),
        .scan_en (scan_en),
        .gclk    (coef_clk)
      );

      always_ff @(posedge coef_clk) begin
        if (!axi_rst_q) begin
          coef <= (i == 0) ? 8'h40 : 8'h00;
        end else begin
          coef <= wr_data[7:0];
        end
      end

      assign coef_cfg[8*i +: 8] = coef;
    end else begin : g_absent
      assign coef_cfg[8*i +: 8] = 8'h00;
    end
  end

  // Reference levels
  for (genvar i = 0; i < 32; i++) begin : g_ref
    logic       ref_clk;
    logic [7:0] level;

    rcd_cg u_cg (
      .clk     (axi_clk),
      .en      (ref_write[i] | !axi_rst_q),
      .scan_en (scan_en),
      .gclk    (ref_clk)
    );

    always_ff @(posedge ref_clk) begin
      if (!axi_rst_q) begin
        level <= 8'h00;
      end else begin
        level <= wr_data[7:0];
      end
    end

    assign ref_cfg[8*i +: 8] = level;
  end

  // Loop enable
  logic ctrl_clk;

  rcd_cg u_ctrl_cg (
    .clk     (axi_clk),
    .en      (ctrl_write | !axi_rst_q),
    .scan_en (scan_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!axi_rst_q) begin
      loop_enable_cfg <= 1'b0;
    end else begin
      loop_enable_cfg <= wr_data[1];
    end
  end

  // Slicer threshold
  logic slicer_clk;

  rcd_cg u_slicer_cg (
    .clk     (axi_clk),
    .en      (slicer_write | !axi_rst_q),
    .scan_en (scan_en),
    .gclk    (slicer_clk)
  );

  always_ff @(posedge slicer_clk) begin
    if (!axi_rst_q) begin
      threshold_cfg <= 7'h10;
    end else begin
      threshold_cfg <= wr_data[6:0];
    end
  end

  // Loop gains
  logic kp_clk;
  logic ki_clk;

  rcd_cg u_kp_cg (
    .clk     (axi_clk),
    .en      (kp_write | !axi_rst_q),
    .scan_en (scan_en),
    .gclk    (kp_clk)
  );

  always_ff @(posedge kp_clk) begin
    if (!axi_rst_q) begin
      kp_cfg <= 4'hA;
    end else begin
      kp_cfg <= wr_data[3:0];
    end
  end

  rcd_cg u_ki_cg (
    .clk     (axi_clk),
    .en      (ki_write | !axi_rst_q),
    .scan_en (scan_en),
    .gclk    (ki_clk)
  );

  always_ff @(posedge ki_clk) begin
    if (!axi_rst_q) begin
      ki_cfg <= 4'h2;
    end else begin
      ki_cfg <= wr_data[11:8];
    end
  end

  // Descrambler seed
  logic       seed_low_clk;
  logic       seed_high_clk;
  logic [7:0] seed_low;
  logic [6:0] seed_high;

  rcd_cg u_seed_low_cg (
    .clk     (axi_clk),
    .en      (seed_low_write | !axi_rst_q),
    .scan_en (scan_en),
    .gclk    (seed_low_clk)
  );

  always_ff @(posedge seed_low_clk) begin
    if (!axi_rst_q) begin
      seed_low  <= 8'hFF;
    end else begin
      seed_low  <= wr_data[7:0];
    end
  end

  rcd_cg u_seed_high_cg (
    .clk     (axi_clk),
    .en      (seed_high_write | !axi_rst_q),
    .scan_en (scan_en),
    .gclk    (seed_high_clk)
  );

  always_ff @(posedge seed_high_clk) begin
    if (!axi_rst_q) begin
      seed_high <= 7'h7F;
    end else begin
      seed_high <= wr_data[14:8];
    end
  end

  assign seed_cfg = {seed_high, seed_low};

  // Sync mark
  logic       sync_low_clk;
  logic       sync_high_clk;
  logic [7:0] sync_low;
  logic [7:0] sync_high;

  rcd_cg u_sync_low_cg (
    .clk     (axi_clk),
    .en      (sync_low_write | !axi_rst_q),
    .scan_en (scan_en),
    .gclk    (sync_low_clk)
  );

  always_ff @(posedge sync_low_clk) begin
    if (!axi_rst_q) begin
      sync_low  <= 8'h00;
    end else begin
      sync_low  <= wr_data[7:0];
    end
  end

  rcd_cg u_sync_high_cg (
    .clk     (axi_clk),
    .en      (sync_high_write | !axi_rst_q),
    .scan_en (scan_en),
    .gclk    (sync_high_clk)
  );

  always_ff @(posedge sync_high_clk) begin
    if (!axi_rst_q) begin
      sync_high <= 8'h00;
    end else begin
      sync_high <= wr_data[15:8];
    end
  end

  assign sync_cfg = {sync_high, sync_low};

  // ==========================================================================
  // Load strobes
  // ==========================================================================

  // Each strobe is high for the axi_clk cycle after a write to its group, and
  // after every cycle of AXI reset, so the core copies take the defaults.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_q) begin
      load_eq    <= 1'b1;
      load_bmu   <= 1'b1;
      load_tr    <= 1'b1;
      load_descr <= 1'b1;
    end else begin
      load_eq    <= |coef_write;
      load_bmu   <= |ref_write;
      load_tr    <= ctrl_write | slicer_write | kp_write | ki_write;
      load_descr <= seed_low_write | seed_high_write | sync_low_write | sync_high_write;
    end
  end

  // ==========================================================================
  // Core pulses
  // ==========================================================================

  logic write_seen;
  logic clear_pulse;

  // A write request lasts one axi_clk cycle and never comes in two cycles in
  // a row, so a request already seen at the previous core edge marks the core
  // edge that performs the write.
  always_ff @(posedge clk) begin
    write_seen    <= wr_en;
    restart_pulse <= write_seen & restart_request;
    clear_pulse   <= write_seen & clear_request;
  end

  // ==========================================================================
  // Status registers
  // ==========================================================================

  logic        eq_saturated;
  logic        freq_saturated;
  logic        pairs_low_clk;
  logic        pairs_high_clk;
  logic [15:0] pairs_low;
  logic [15:0] pairs_high;
  logic        low_carry;

  // Sticky flags, set wins over clear
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      eq_saturated   <= 1'b0;
      freq_saturated <= 1'b0;
    end else begin
      eq_saturated   <= eq_sat_event | (eq_saturated & !clear_pulse);
      freq_saturated <= freq_sat_event | (freq_saturated & !clear_pulse);
    end
  end

  // Accepted pairs. The count is split into halves, with the low half's
  // carry kept in a register, so that no 32-bit carry chain has to fit in
  // one core cycle.
  rcd_cg u_pairs_low_cg (
    .clk     (clk),
    .en      (pair_event | !core_rst_n),
    .scan_en (scan_en),
    .gclk    (pairs_low_clk)
  );

  always_ff @(posedge pairs_low_clk) begin
    if (!core_rst_n) begin
      pairs_low <= '0;
      low_carry <= 1'b0;
    end else begin
      pairs_low <= pairs_low + 16'd1;
      low_carry <= (pairs_low == 16'hFFFE);
    end
  end

  rcd_cg u_pairs_high_cg (
    .clk     (clk),
    .en      ((pair_event & low_carry) | !core_rst_n),
    .scan_en (scan_en),
    .gclk    (pairs_high_clk)
  );

  always_ff @(posedge pairs_high_clk) begin
    if (!core_rst_n) begin
      pairs_high <= '0;
    end else begin
      pairs_high <= pairs_high + 16'd1;
    end
  end

  // ==========================================================================
  // Read decode
  // ==========================================================================

  logic [9:0]  rd_word;
  logic        rd_coef;
  logic        rd_ref;
  logic [7:0]  coef_read;
  logic [7:0]  ref_read;
  logic [31:0] status_read;
  logic [31:0] freq_read;
  logic [31:0] pairs_read;

  // Reads have no side effect, and no register reaches the upper lanes
  logic [22:0] unused_request;
  assign unused_request = {rd_en, rd_addr[1:0], wr_addr[1:0], wr_strb[3:2], wr_data[31:16]};

  assign rd_word = rd_addr[11:2];
  assign rd_coef = (rd_word[9:4] == COEF_BLOCK) & ({1'b0, rd_word[3:0]} < TAP_COUNT);
  assign rd_ref  = (rd_word[9:5] == REF_BLOCK);

  always_comb begin
    coef_read = 8'h00;
    for (int i = 0; i < EQ_TAPS; i++) begin
      if (rd_word[3:0] == 4'(i)) begin
        coef_read = coef_cfg[8*i +: 8];
      end
    end
  end

  assign ref_read = ref_cfg[8*rd_word[4:0] +: 8];

  // Status reads as zero in every core reset cycle, because the registers
  // take their reset values only at the edge that ends the first one.
  assign status_read = core_rst_n ? {30'b0, freq_saturated, eq_saturated} : 32'b0;
  assign freq_read   = core_rst_n ? {{8{freq[23]}}, freq} : 32'b0;
  assign pairs_read  = core_rst_n ? {pairs_high, pairs_low} : 32'b0;

  always_comb begin
    rd_ok   = 1'b1;
    rd_data = 32'b0;
    case (rd_word)
      ID_WORD:     rd_data = ID_VALUE;
      CTRL_WORD:   rd_data = {30'b0, loop_enable_cfg, 1'b0};
      SLICER_WORD: rd_data = {25'b0, threshold_cfg};
      GAINS_WORD:  rd_data = {20'b0, ki_cfg, 4'b0, kp_cfg};
      SEED_WORD:   rd_data = {17'b0, seed_cfg};
      SYNC_WORD:   rd_data = {16'b0, sync_cfg};
      STATUS_WORD: rd_data = status_read;
      FREQ_WORD:   rd_data = freq_read;
      PAIRS_WORD:  rd_data = pairs_read;
      default: begin
        if (rd_coef) begin
          rd_data = {24'b0, coef_read};
        end else if (rd_ref) begin
          rd_data = {24'b0, ref_read};
        end else begin
          rd_ok = 1'b0;
        end
      end
    endcase
  end

endmodule
