// ============================================================================
// rcd_pm_scan_tb.sv: path memory bank clocks in scan shift
// ============================================================================

module rcd_pm_scan_tb;

  logic        clk;
  logic        scan_en;
  logic        core_rst_n;
  logic [1:0]  bits;
  logic        bits_valid;
  logic        bits_tag;

  rcd_pm dut (
    .clk        (clk),
    .scan_en    (scan_en),
    .core_rst_n (core_rst_n),
    .dec        (32'd0),
    .dec_valid  (1'b0),
    .dec_start  (1'b0),
    .dec_tag    (1'b0),
    .best_state (4'd0),
    .best_valid (1'b0),
    .bits       (bits),
    .bits_valid (bits_valid),
    .bits_tag   (bits_tag)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Scan shift in a core reset, then in every phase of each bank. The bound
  // bank check expects an edge at every bank in each cycle of shift.
  initial begin
    scan_en    = 1'b0;
    core_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b0;
    core_rst_n = 1'b1;
    for (int cycle = 0; cycle < 288; cycle++) begin
      @(negedge clk);
      scan_en = cycle % 24 >= 20;
    end
    scan_en = 1'b0;
    repeat (2) @(negedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
