// ============================================================================
// rcd_acs.sv: radix-4 compare-select-add detector and best state
// ============================================================================

module rcd_acs (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            core_rst_n,
  input  logic [32*6-1:0] q0,
  input  logic [32*6-1:0] q1,
  input  logic            q_valid,
  input  logic            q_tag,
  output logic [31:0]     dec,
  output logic            dec_valid,
  output logic            dec_start,
  output logic            dec_tag,
  output logic [3:0]      best_state,
  output logic            best_valid
);

  // --------------------------------------------------------------------------
  // Modulo comparison
  // --------------------------------------------------------------------------

  // Bit 9 of a - b, from the borrow out of the low nine bits
  function automatic logic less(logic [9:0] a, logic [9:0] b);
    return a[9] ^ b[9] ^ (a[8:0] < b[8:0]);
  endfunction

  // The six comparisons run side by side and drive a one-hot select, because
  // a tournament of muxes would not close the loop. Ties go to the lower index.
  function automatic logic [3:0] pick_least(logic [3:0][9:0] value);
    logic       less10;
    logic       less20;
    logic       less30;
    logic       less21;
    logic       less31;
    logic       less32;
    logic [3:0] pick;
    less10 = less(value[1], value[0]);
    less20 = less(value[2], value[0]);
    less30 = less(value[3], value[0]);
    less21 = less(value[2], value[1]);
    less31 = less(value[3], value[1]);
    less32 = less(value[3], value[2]);
    pick[0] = !less10 && !less20 && !less30;
    pick[1] = less10 && !less21 && !less31;
    pick[2] = less20 && less21 && !less32;
    pick[3] = less30 && less31 && less32;
    return pick;
  endfunction

  function automatic logic [9:0] select(logic [3:0][9:0] value, logic [3:0] pick);
    logic [9:0] least;
    least = '0;
    for (int i = 0; i < 4; i++) begin
      least = least | ({10{pick[i]}} & value[i]);
    end
    return least;
  endfunction

  function automatic logic [1:0] encode(logic [3:1] pick);
    return {pick[3] || pick[2], pick[3] || pick[1]};
  endfunction

  // --------------------------------------------------------------------------
  // Valid flags
  // --------------------------------------------------------------------------

  logic cand_valid;
  logic cand_tag;
  logic group_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cand_valid  <= 1'b0;
      cand_tag    <= 1'b0;
      dec_valid   <= 1'b0;
      dec_tag     <= 1'b0;
      group_valid <= 1'b0;
      best_valid  <= 1'b0;
    end else begin
      cand_valid  <= q_valid;
      cand_tag    <= q_tag;
      dec_valid   <= cand_valid;
      dec_tag     <= cand_tag;
      group_valid <= dec_valid;
      best_valid  <= group_valid;
    end
  end

  // A step starts a read when no step came in the cycle before it, which
  // group_valid still shows. A core reset clears both flags.
  assign dec_start = dec_valid && !group_valid;

  // --------------------------------------------------------------------------
  // Compare and select
  // --------------------------------------------------------------------------

  logic [15:0][3:0][9:0] cand;
  logic [15:0][3:0]      pick;
  logic [15:0][9:0]      metric;
  logic [15:0][1:0]      decision;

  for (genvar t = 0; t < 16; t++) begin : g_select
    assign pick[t] = pick_least(cand[t]);
    assign metric[t] = select(cand[t], pick[t]);
    assign decision[t] = encode(pick[t][3:1]);
  end

  // --------------------------------------------------------------------------
  // Add and candidate registers
  // --------------------------------------------------------------------------

  // States 4g .. 4g+3 share the predecessors g, g+4, g+8 and g+12, so each
  // group of four states is one butterfly with its own clock gate.
  //
  // The candidates clear in the cycle after a read's last step, at the edge
  // that takes its decisions and metrics, so the next read's first step
  // sees every metric as zero. The clear comes from flops and uses the
  // synchronous reset, which keeps the loop free of an extra gate.
  logic cand_enable;
  logic cand_load;

  assign cand_enable = q_valid || cand_valid || !core_rst_n;
  assign cand_load = q_valid && core_rst_n;

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic                 cand_clk;
    logic [3:0][3:0][9:0] cand_next;
    logic [3:0][3:0][9:0] cand_q;

    for (genvar u = 0; u < 4; u++) begin : g_state
      localparam int T = 4*g + u;

      for (genvar p = 0; p < 4; p++) begin : g_branch
        localparam int S  = 4*p + g;
        localparam int I0 = 8*p + T/2;
        localparam int I1 = 16*(p%2) + T;

        logic [6:0] branch;

        assign branch = {1'b0, q0[6*I0 +: 6]} + {1'b0, q1[6*I1 +: 6]};
        assign cand_next[u][p] = metric[S] + {3'b000, branch};
      end
    end

    rcd_cg u_cg_cand (
      .clk     (clk),
      .en      (cand_enable),
      .scan_en (scan_en),
      .gclk    (cand_clk)
    );

    always_ff @(posedge cand_clk) begin
      if (!cand_load) begin
        cand_q <= '0;
      end else begin
        cand_q <= cand_next;
      end
    end

    assign cand[4*g +: 4] = cand_q;
  end

  // --------------------------------------------------------------------------
  // Decision word and metrics
  // --------------------------------------------------------------------------

  logic             dec_clk;
  logic             dec_enable;
  logic [15:0][9:0] metric_q;

  assign dec_enable = cand_valid || !core_rst_n;

  rcd_cg u_cg_dec (
    .clk     (clk),
    .en      (dec_enable),
    .scan_en (scan_en),
    .gclk    (dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    if (!core_rst_n) begin
      dec <= '0;
    end else begin
      dec <= decision;
    end
  end

  always_ff @(posedge dec_clk) begin
    metric_q <= metric;
  end

  // --------------------------------------------------------------------------
  // Best state, first stage
  // --------------------------------------------------------------------------

  logic            group_clk;
  logic [3:0][3:0] group_pick;
  logic [3:0][9:0] group_metric;
  logic [3:0][1:0] group_index;

  for (genvar g = 0; g < 4; g++) begin : g_quarter
    assign group_pick[g] = pick_least(metric_q[4*g +: 4]);
  end

  rcd_cg u_cg_group (
    .clk     (clk),
    .en      (dec_valid),
    .scan_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int g = 0; g < 4; g++) begin
      group_metric[g] <= select(metric_q[4*g +: 4], group_pick[g]);
      group_index[g]  <= encode(group_pick[g][3:1]);
    end
  end

  // --------------------------------------------------------------------------
  // Best state, second stage
  // --------------------------------------------------------------------------

  logic       best_clk;
  logic [3:0] best_pick;
  logic [1:0] best_index;

  assign best_pick = pick_least(group_metric);

  always_comb begin
    best_index = '0;
    for (int g = 0; g < 4; g++) begin
      best_index = best_index | ({2{best_pick[g]}} & group_index[g]);
    end
  end

  rcd_cg u_cg_best (
    .clk     (clk),
    .en      (group_valid),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_state <= {encode(best_pick[3:1]), best_index};
  end

endmodule
