// ============================================================================
// rcd_descr.sv: sync-mark search, PRBS15 descrambler and NRZ port registers
// ============================================================================

module rcd_descr (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic [1:0]  bits,
  input  logic        bits_valid,
  input  logic        bits_tag,
  input  logic [14:0] seed_cfg,
  input  logic [15:0] sync_cfg,
  input  logic        load_cfg,
  output logic [1:0]  nrz_data,
  output logic        nrz_valid
);

  // --------------------------------------------------------------------------
  // Seed and mark copy
  // --------------------------------------------------------------------------

  logic        config_clk;
  logic [14:0] seed;
  logic [15:0] mark;

  rcd_cg u_cg_config (
    .clk     (clk),
    .en      (load_cfg),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    seed <= seed_cfg;
    mark <= sync_cfg;
  end

  // --------------------------------------------------------------------------
  // Mark search
  // --------------------------------------------------------------------------

  // The window holds the 15 bits before the pair, the newest in bit 0, and
  // the count holds the pairs since the tag, up to 8. A tagged pair starts a
  // new search with no bits before it, so it cannot complete a match. The
  // tag is read only with bits_valid, because it holds through gaps.
  logic        search_clk;
  logic        search_enable;
  logic        searching;
  logic [3:0]  count;
  logic [14:0] window;
  logic        seed_due;
  logic        descrambling;
  logic        seen_early;
  logic        seen_late;
  logic        match_early;
  logic        match_late;

  assign descrambling = !searching && !bits_tag;
  assign seen_early = count[3];
  assign seen_late = count[3] || (count[2:0] == 3'd7);
  assign match_early = searching && !bits_tag && seen_early && ({window, bits[0]} == mark);
  assign match_late = searching && !bits_tag && seen_late && ({window[13:0], bits[0], bits[1]} == mark) && !match_early;
  assign search_enable = bits_valid || !core_rst_n;

  rcd_cg u_cg_search (
    .clk     (clk),
    .en      (search_enable),
    .scan_en (scan_en),
    .gclk    (search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (!core_rst_n) begin
      searching <= 1'b1;
      count <= '0;
    end else begin
      searching <= bits_tag || (searching && !match_early && !match_late);
      count <= bits_tag ? 4'd1 : count + {3'd0, !count[3]};
    end
  end

  // A match on the later bit leaves the first data bit to the next pair,
  // which takes the seed that the copy holds then.
  always_ff @(posedge search_clk) begin
    window <= {window[12:0], bits[0], bits[1]};
    seed_due <= match_late;
  end

  // --------------------------------------------------------------------------
  // Sequence generator
  // --------------------------------------------------------------------------

  // A match on the earlier bit makes the later bit the first data bit, so
  // while searching the sequence always starts from the seed.
  logic [14:0] prbs;
  logic [14:0] prbs_from;
  logic [1:0]  feedback;
  logic [1:0]  scramble;
  logic        prbs_clk;
  logic        prbs_enable;

  assign prbs_from = (seed_due || searching) ? seed : prbs;
  assign feedback[0] = prbs_from[14] ^ prbs_from[13];
  assign feedback[1] = prbs_from[13] ^ prbs_from[12];
  assign scramble[0] = descrambling && feedback[0];
  assign scramble[1] = descrambling ? feedback[1] : (match_early && feedback[0]);
  assign prbs_enable = bits_valid && (descrambling || match_early);

  rcd_cg u_cg_prbs (
    .clk     (clk),
    .en      (prbs_enable),
    .scan_en (scan_en),
    .gclk    (prbs_clk)
  );

  always_ff @(posedge prbs_clk) begin
    if (descrambling) begin
      prbs <= {prbs_from[12:0], feedback[0], feedback[1]};
    end else begin
      prbs <= {prbs_from[13:0], feedback[0]};
    end
  end

  // --------------------------------------------------------------------------
  // NRZ port registers
  // --------------------------------------------------------------------------

  logic       nrz_clk;
  logic       nrz_enable;
  logic       nrz_valid_q;
  logic [1:0] nrz_data_q;

  assign nrz_enable = bits_valid || nrz_valid_q || !core_rst_n;

  rcd_cg u_cg_nrz (
    .clk     (clk),
    .en      (nrz_enable),
    .scan_en (scan_en),
    .gclk    (nrz_clk)
  );

  always_ff @(posedge nrz_clk) begin
    if (!core_rst_n) begin
      nrz_valid_q <= 1'b0;
      nrz_data_q <= '0;
    end else begin
      nrz_valid_q <= bits_valid;
      nrz_data_q <= bits_valid ? bits ^ scramble : 2'b00;
    end
  end

  // The registers clear only at the end of the first reset cycle, so the
  // ports are also gated by the reset to stay low in that cycle.
  assign nrz_valid = nrz_valid_q && core_rst_n;
  assign nrz_data = core_rst_n ? nrz_data_q : 2'b00;

endmodule
