// ============================================================================
// rcd_bmu.sv: clipped squared errors against reference levels
// ============================================================================

module rcd_bmu (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            core_rst_n,
  input  logic [7:0]      y0,
  input  logic [7:0]      y1,
  input  logic            y_valid,
  input  logic            y_tag,
  input  logic [32*8-1:0] ref_cfg,
  input  logic            load_cfg,
  output logic [32*6-1:0] q0,
  output logic [32*6-1:0] q1,
  output logic            q_valid,
  output logic            q_tag
);

  // --------------------------------------------------------------------------
  // Clipped squared error
  // --------------------------------------------------------------------------

  // A difference outside -7 .. 7 squares to 64 or more, so only the low three
  // bits of its magnitude reach the square.
  function automatic logic [5:0] clipped_square(logic [7:0] sample, logic [7:0] level);
    logic [8:0] diff;
    logic       near;
    logic [2:0] magnitude;
    logic [5:0] square;
    diff = {sample[7], sample} - {level[7], level};
    near = (diff[8:3] == 6'b000000) || ((diff[8:3] == 6'b111111) && (diff[2:0] != 3'b000));
    magnitude = diff[8] ? (3'b000 - diff[2:0]) : diff[2:0];
    square = {3'b000, magnitude} * {3'b000, magnitude};
    return near ? square : 6'd63;
  endfunction

  // --------------------------------------------------------------------------
  // Reference level copy
  // --------------------------------------------------------------------------

  logic            ref_clk;
  logic [32*8-1:0] ref_copy;

  rcd_cg u_cg_ref (
    .clk     (clk),
    .en      (load_cfg),
    .scan_en (scan_en),
    .gclk    (ref_clk)
  );

  always_ff @(posedge ref_clk) begin
    ref_copy <= ref_cfg;
  end

  // --------------------------------------------------------------------------
  // Errors of both samples
  // --------------------------------------------------------------------------

  logic [32*6-1:0] error0;
  logic [32*6-1:0] error1;

  for (genvar i = 0; i < 32; i++) begin : g_level
    assign error0[6*i +: 6] = clipped_square(y0, ref_copy[8*i +: 8]);
    assign error1[6*i +: 6] = clipped_square(y1, ref_copy[8*i +: 8]);
  end

  // --------------------------------------------------------------------------
  // Metric registers
  // --------------------------------------------------------------------------

  logic q_clk;

  rcd_cg u_cg_q (
    .clk     (clk),
    .en      (y_valid),
    .scan_en (scan_en),
    .gclk    (q_clk)
  );

  always_ff @(posedge q_clk) begin
    q0 <= error0;
    q1 <= error1;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      q_valid <= 1'b0;
      q_tag   <= 1'b0;
    end else begin
      q_valid <= y_valid;
      q_tag   <= y_tag;
    end
  end

endmodule
