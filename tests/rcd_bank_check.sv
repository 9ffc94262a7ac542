// ============================================================================
// rcd_bank_check.sv: path memory bank clock checks
// ============================================================================

module rcd_bank_check (
  input logic       clk,
  input logic       scan_en,
  input logic       core_rst_n,
  input logic [3:0] ram_clk,
  input logic [3:0] ram_ce
);

  bit stopped;

  // Phase counter of the bank rotation, kept here from the core reset alone
  logic [6:0] count;

  always @(posedge clk) begin
    if (core_rst_n !== 1'b1) begin
      count <= '0;
    end else begin
      count <= count + 7'd1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    int   edges;
    logic enable;
    logic active;
    logic shifting;
    int   enabled_cycles;
    int   idle_cycles;
    int   held_cycles;

    initial begin
      edges = 0;
      enable = 1'bx;
      active = 1'bx;
      shifting = 1'bx;
      enabled_cycles = 0;
      idle_cycles = 0;
      held_cycles = 0;
    end

    // An X at the gate output counts as an edge
    always @(posedge ram_clk[b]) begin
      edges++;
      if (clk === 1'b0) begin
        stopped = 1;
        $fatal(1, "bank %0d: clock edge while clk is low", b);
      end
    end

    // Chip enable as the SRAM samples it, and the bank's role from the
    // rotation: held two phases behind the write bank, and idle in a core
    // reset. In scan shift the gate passes every edge.
    always @(posedge clk) begin
      enable <= ram_ce[b] | scan_en;
      shifting <= scan_en;
      if (core_rst_n === 1'b0) begin
        active <= 1'b0;
      end else if (core_rst_n === 1'b1) begin
        active <= count[6:5] != 2'(b + 2);
      end else begin
        active <= 1'bx;
      end
    end

    // Edges since the last falling edge against the enable and the role at
    // the rising one
    always @(negedge clk) begin
      if (enable === 1'b1) begin
        enabled_cycles++;
        if (edges != 1) begin
          stopped = 1;
          $fatal(1, "bank %0d: %0d clock edges in a cycle with chip or scan enable", b, edges);
        end
      end else if (enable === 1'b0) begin
        idle_cycles++;
        if (edges != 0) begin
          stopped = 1;
          $fatal(1, "bank %0d: %0d clock edges in a cycle without chip or scan enable", b, edges);
        end
      end
      if (shifting === 1'b0 && active === 1'b1 && edges != 1) begin
        stopped = 1;
        $fatal(1, "bank %0d: %0d clock edges in a cycle of its write or read phases", b, edges);
      end
      if (shifting === 1'b0 && active === 1'b0) begin
        held_cycles++;
        if (edges != 0) begin
          stopped = 1;
          $fatal(1, "bank %0d: %0d clock edges in a cycle of its held phase or a core reset", b, edges);
        end
      end
      edges = 0;
    end

    // A run that reached no enabled, idle or held cycle has not checked the bank
    final begin
      if (!stopped && (enabled_cycles == 0 || idle_cycles == 0 || held_cycles == 0)) begin
        $error("bank %0d: checked %0d enabled, %0d idle and %0d held cycles", b,
               enabled_cycles, idle_cycles, held_cycles);
      end
    end
  end

endmodule

bind rcd_pm rcd_bank_check u_bank_check (
  .clk        (clk),
  .scan_en    (scan_en),
  .core_rst_n (core_rst_n),
  .ram_clk    ({g_bank[3].u_ram.clk, g_bank[2].u_ram.clk, g_bank[1].u_ram.clk, g_bank[0].u_ram.clk}),
  .ram_ce     ({g_bank[3].u_ram.ce, g_bank[2].u_ram.ce, g_bank[1].u_ram.ce, g_bank[0].u_ram.ce})
);
