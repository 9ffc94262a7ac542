// ============================================================================
// rcd_eq.sv: two-way parallel transposed FIR equalizer
// ============================================================================

module rcd_eq #(
  parameter int EQ_TAPS = 12
) (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            core_rst_n,
  input  logic [5:0]      x0,
  input  logic [5:0]      x1,
  input  logic            x_valid,
  input  logic            x_tag,
  input  logic [14*8-1:0] coef_cfg,
  input  logic            load_cfg,
  output logic [7:0]      y0,
  output logic [7:0]      y1,
  output logic            y_valid,
  output logic            y_tag,
  output logic            sat_event
);

  // The exact sum of 14 taps stays within 17 bits, and every partial sum
  // is kept modulo 2^17.
  localparam int WIDTH = 17;

  typedef logic [WIDTH-1:0] word_t;

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  // Radix-4 Booth digit from bits 2i+1, 2i and 2i-1, as {negative, two, one}
  function automatic logic [2:0] booth_digit(logic [2:0] bits);
    logic negative;
    logic two;
    logic one;
    negative = bits[2];
    two = (bits == 3'b100) || (bits == 3'b011);
    one = bits[1] ^ bits[0];
    return {negative, two, one};
  endfunction

  // A negative digit gives the ones' complement here. The missing one is
  // added in a free low bit of another row.
  function automatic word_t booth_row(logic [7:0] coef, logic [2:0] digit);
    word_t multiple;
    if (digit[0]) begin
      multiple = {{(WIDTH-8){coef[7]}}, coef};
    end else if (digit[1]) begin
      multiple = {{(WIDTH-9){coef[7]}}, coef, 1'b0};
    end else begin
      multiple = '0;
    end
    return digit[2] ? ~multiple : multiple;
  endfunction

  function automatic word_t csa_sum(word_t a, word_t b, word_t c);
    return a ^ b ^ c;
  endfunction

  // Carry of a 3:2 compressor before its shift into the next bit
  function automatic logic [WIDTH-2:0] csa_carry(logic [WIDTH-2:0] a, logic [WIDTH-2:0] b, logic [WIDTH-2:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // --------------------------------------------------------------------------
  // Coefficient copy
  // --------------------------------------------------------------------------

  logic       coef_clk;
  logic [7:0] coef [EQ_TAPS];

  rcd_cg u_cg_coef (
    .clk     (clk),
    .en      (load_cfg),
    .scan_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    for (int i = 0; i < EQ_TAPS; i++) begin
      coef[i] <= coef_cfg[8*i +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Booth digits of the pair
  // --------------------------------------------------------------------------

  logic [2:0] digit0 [3];
  logic [2:0] digit1 [3];

  for (genvar i = 0; i < 3; i++) begin : g_digit
    if (i == 0) begin : g_low
      assign digit0[i] = booth_digit({x0[1:0], 1'b0});
      assign digit1[i] = booth_digit({x1[1:0], 1'b0});
    end else begin : g_high
      assign digit0[i] = booth_digit(x0[2*i+1 : 2*i-1]);
      assign digit1[i] = booth_digit(x1[2*i+1 : 2*i-1]);
    end
  end

  // --------------------------------------------------------------------------
  // Tap chain
  // --------------------------------------------------------------------------

  // Tap t holds, in carry-save form, the part of a later output that
  // coefficient t gives to x0 and coefficient t-1 gives to x1. Taps 0 and 1
  // are the even and odd outputs, and each tap receives tap t+2.

  logic  tap_clk;
  logic  tap_valid;
  logic  tap_tag;
  word_t tap_sum   [EQ_TAPS+1];
  word_t tap_carry [EQ_TAPS+1];

  rcd_cg u_cg_tap (
    .clk     (clk),
    .en      (x_valid | ~core_rst_n),
    .scan_en (scan_en),
    .gclk    (tap_clk)
  );

  for (genvar t = 0; t <= EQ_TAPS; t++) begin : g_tap
    logic [2:0]         digit_a [3];
    logic [2:0]         digit_b [3];
    logic [7:0]         coef_a;
    logic [7:0]         coef_b;
    word_t              product_a [3];
    word_t              product_b [3];
    word_t              row [9];
    word_t              incoming_sum;
    word_t              incoming_carry;
    word_t              level1_sum [3];
    word_t              level1_carry [3];
    word_t              level2_sum [2];
    word_t              level2_carry [2];
    word_t              level3_sum;
    word_t              level3_carry;
    word_t              next_sum;
    logic [WIDTH-1:2]   next_carry;
    word_t              sum_q;
    logic [WIDTH-1:2]   carry_q;

    // Products present at this tap
    for (genvar i = 0; i < 3; i++) begin : g_select
      if (t < EQ_TAPS) begin : g_a
        assign digit_a[i] = digit0[i];
      end else begin : g_no_a
        assign digit_a[i] = 3'b000;
      end
      if (t > 0) begin : g_b
        assign digit_b[i] = digit1[i];
      end else begin : g_no_b
        assign digit_b[i] = 3'b000;
      end
    end

    if (t < EQ_TAPS) begin : g_coef_a
      assign coef_a = coef[t];
    end else begin : g_no_coef_a
      assign coef_a = '0;
    end

    if (t > 0) begin : g_coef_b
      assign coef_b = coef[t-1];
    end else begin : g_no_coef_b
      assign coef_b = '0;
    end

    // Partial product rows
    for (genvar i = 0; i < 3; i++) begin : g_product
      assign product_a[i] = booth_row(coef_a, digit_a[i]);
      assign product_b[i] = booth_row(coef_b, digit_b[i]);
    end

    // Carry-save pair from the next tap of the same phase
    if (t + 2 <= EQ_TAPS) begin : g_chain
      assign incoming_sum   = tap_sum[t+2];
      assign incoming_carry = tap_carry[t+2];
    end else begin : g_chain_end
      assign incoming_sum   = '0;
      assign incoming_carry = '0;
    end

    // Rows in compression order
    assign row[0] = product_a[0];
    assign row[1] = {product_a[1][WIDTH-3:0], 1'b0, digit_a[0][2]};
    assign row[2] = {product_a[2][WIDTH-5:0], 1'b0, digit_a[1][2], 2'b00};
    assign row[3] = product_b[0];
    assign row[4] = {product_b[1][WIDTH-3:0], 1'b0, digit_b[0][2]};
    assign row[5] = incoming_sum;
    assign row[6] = {product_b[2][WIDTH-5:0], 1'b0, digit_b[1][2], 2'b00};
    assign row[7] = {{(WIDTH-6){1'b0}}, digit_a[2][2] & digit_b[2][2], digit_a[2][2] ^ digit_b[2][2], 4'b0000};
    assign row[8] = incoming_carry;

    // Compression of nine rows to two
    for (genvar i = 0; i < 3; i++) begin : g_level1
      assign level1_sum[i]   = csa_sum(row[3*i], row[3*i+1], row[3*i+2]);
      assign level1_carry[i] = {csa_carry(row[3*i][WIDTH-2:0], row[3*i+1][WIDTH-2:0], row[3*i+2][WIDTH-2:0]), 1'b0};
    end

    assign level2_sum[0]   = csa_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
    assign level2_carry[0] = {csa_carry(level1_sum[0][WIDTH-2:0], level1_carry[0][WIDTH-2:0], level1_sum[1][WIDTH-2:0]), 1'b0};
    assign level2_sum[1]   = csa_sum(level1_carry[1], level1_sum[2], level1_carry[2]);
    assign level2_carry[1] = {csa_carry(level1_carry[1][WIDTH-2:0], level1_sum[2][WIDTH-2:0], level1_carry[2][WIDTH-2:0]), 1'b0};

    assign level3_sum   = csa_sum(level2_carry[0], level2_sum[1], level2_carry[1]);
    assign level3_carry = {csa_carry(level2_carry[0][WIDTH-2:0], level2_sum[1][WIDTH-2:0], level2_carry[1][WIDTH-2:0]), 1'b0};

    // With this order of rows, bits 0 and 1 of the final carry stay zero at
    // every tap, the ends of the chain included, so they are not stored.
    assign next_sum   = csa_sum(level3_sum, level3_carry, level2_sum[0]);
    assign next_carry = (level3_sum[WIDTH-2:1] & level3_carry[WIDTH-2:1])
                      | (level3_sum[WIDTH-2:1] & level2_sum[0][WIDTH-2:1])
                      | (level3_carry[WIDTH-2:1] & level2_sum[0][WIDTH-2:1]);

    // Tap register
    always_ff @(posedge tap_clk) begin
      if (!core_rst_n) begin
        sum_q   <= '0;
        carry_q <= '0;
      end else begin
        sum_q   <= next_sum;
        carry_q <= next_carry;
      end
    end

    assign tap_sum[t]   = sum_q;
    assign tap_carry[t] = {carry_q, 2'b00};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tap_valid <= 1'b0;
      tap_tag   <= 1'b0;
    end else begin
      tap_valid <= x_valid;
      tap_tag   <= x_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Round and saturate
  // --------------------------------------------------------------------------

  logic             out_clk;
  word_t            rounded   [2];
  logic [WIDTH-7:0] level     [2];
  logic             saturated [2];
  logic [7:0]       clamped   [2];

  for (genvar p = 0; p < 2; p++) begin : g_out
    assign rounded[p]   = tap_sum[p] + tap_carry[p] + word_t'(32);
    assign level[p]     = rounded[p][WIDTH-1:6];
    assign saturated[p] = level[p][WIDTH-8:7] != {(WIDTH-14){level[p][WIDTH-7]}};
    assign clamped[p]   = saturated[p] ? {level[p][WIDTH-7], {7{~level[p][WIDTH-7]}}} : level[p][7:0];
  end

  rcd_cg u_cg_out (
    .clk     (clk),
    .en      (tap_valid),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    y0 <= clamped[0];
    y1 <= clamped[1];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      y_valid   <= 1'b0;
      y_tag     <= 1'b0;
      sat_event <= 1'b0;
    end else begin
      y_valid   <= tap_valid;
      y_tag     <= tap_tag;
      sat_event <= tap_valid & (saturated[0] | saturated[1]);
    end
  end

endmodule
