// ============================================================================
// rcd_axi.sv: AXI4-Lite slave and AXI reset register
// ============================================================================

module rcd_axi (
  input  logic        axi_clk,
  input  logic        scan_en,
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

  output logic        axi_rst_q,
  output logic        wr_en,
  output logic [11:0] wr_addr,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_strb,
  input  logic        wr_ok,
  output logic        rd_en,
  output logic [11:0] rd_addr,
  input  logic [31:0] rd_data,
  input  logic        rd_ok
);

  // ==========================================================================
  // AXI reset
  // ==========================================================================

  always_ff @(posedge axi_clk) begin
    axi_rst_q <= axi_rst_n;
  end

  // ==========================================================================
  // Write channels
  // ==========================================================================

  logic       aw_full;
  logic       aw_ready;
  logic       aw_accept;
  logic       aw_clk;
  logic [9:0] aw_word;

  logic        w_full;
  logic        w_ready;
  logic        w_accept;
  logic        w_clk;
  logic [15:0] w_data;
  logic [1:0]  w_strb;

  logic b_valid;
  logic b_error;

  // Address buffer
  assign aw_ready  = !aw_full & axi_rst_q;
  assign aw_accept = s_axi_awvalid & aw_ready;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_q) begin
      aw_full <= 1'b0;
    end else if (aw_accept) begin
      aw_full <= 1'b1;
    end else if (wr_en) begin
      aw_full <= 1'b0;
    end
  end

  rcd_cg u_aw_cg (
    .clk     (axi_clk),
    .en      (aw_accept),
    .scan_en (scan_en),
    .gclk    (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_word <= s_axi_awaddr[11:2];
  end

  // Data buffer
  assign w_ready  = !w_full & axi_rst_q;
  assign w_accept = s_axi_wvalid & w_ready;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_q) begin
      w_full <= 1'b0;
    end else if (w_accept) begin
      w_full <= 1'b1;
    end else if (wr_en) begin
      w_full <= 1'b0;
    end
  end

  rcd_cg u_w_cg (
    .clk     (axi_clk),
    .en      (w_accept),
    .scan_en (scan_en),
    .gclk    (w_clk)
  );

  // No writable field lies above bit 15, so only the two low lanes are held
  always_ff @(posedge w_clk) begin
    w_data <= s_axi_wdata[15:0];
    w_strb <= s_axi_wstrb[1:0];
  end

  // Byte offsets and the upper lanes are ignored
  logic [21:0] unused_input;
  assign unused_input = {s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wstrb[3:2], s_axi_wdata[31:16]};

  // Write request
  assign wr_en   = aw_full & w_full & !b_valid & axi_rst_q;
  assign wr_addr = {aw_word, 2'b00};
  assign wr_data = {16'b0, w_data};
  assign wr_strb = {2'b0, w_strb};

  // Write response
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_q) begin
      b_valid <= 1'b0;
    end else if (wr_en) begin
      b_valid <= 1'b1;
    end else if (s_axi_bready) begin
      b_valid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_q) begin
      b_error <= 1'b0;
    end else if (wr_en) begin
      b_error <= !wr_ok;
    end
  end

  // ==========================================================================
  // Read channels
  // ==========================================================================

  logic       ar_full;
  logic       ar_ready;
  logic       ar_accept;
  logic       ar_clk;
  logic [9:0] ar_word;

  logic        r_valid;
  logic        r_clk;
  logic [31:0] r_data;
  logic        r_error;

  // Address buffer
  assign ar_ready  = !ar_full & axi_rst_q;
  assign ar_accept = s_axi_arvalid & ar_ready;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_q) begin
      ar_full <= 1'b0;
    end else if (ar_accept) begin
      ar_full <= 1'b1;
    end else if (rd_en) begin
      ar_full <= 1'b0;
    end
  end

  rcd_cg u_ar_cg (
    .clk     (axi_clk),
    .en      (ar_accept),
    .scan_en (scan_en),
    .gclk    (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_word <= s_axi_araddr[11:2];
  end

  // Read request
  assign rd_en   = ar_full & !r_valid & axi_rst_q;
  assign rd_addr = {ar_word, 2'b00};

  // Read data
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_q) begin
      r_valid <= 1'b0;
    end else if (rd_en) begin
      r_valid <= 1'b1;
    end else if (s_axi_rready) begin
      r_valid <= 1'b0;
    end
  end

  rcd_cg u_r_cg (
    .clk     (axi_clk),
    .en      (rd_en | !axi_rst_q),
    .scan_en (scan_en),
    .gclk    (r_clk)
  );

  always_ff @(posedge r_clk) begin
    if (!axi_rst_q) begin
      r_data  <= '0;
      r_error <= 1'b0;
    end else begin
      r_data  <= rd_data;
      r_error <= !rd_ok;
    end
  end

  // ==========================================================================
  // Port outputs
  // ==========================================================================

  // The state registers clear one edge after the registered reset falls, so
  // ready and valid are also masked by it to drop in the first reset cycle.
  assign s_axi_awready = aw_ready;
  assign s_axi_wready  = w_ready;
  assign s_axi_bvalid  = b_valid & axi_rst_q;
  assign s_axi_bresp   = {b_error, 1'b0};
  assign s_axi_arready = ar_ready;
  assign s_axi_rvalid  = r_valid & axi_rst_q;
  assign s_axi_rdata   = r_data;
  assign s_axi_rresp   = {r_error, 1'b0};

endmodule
