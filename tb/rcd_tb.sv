// ============================================================================
// rcd_tb.sv: self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module rcd_tb;

  localparam int DEPTH       = 8192;
  localparam int ERROR_LIMIT = 8;
  localparam int LATENCY     = 140;
  localparam int LAG_LOW     = 132;
  localparam int LAG_HIGH    = 152;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic [5:0]  adc_data0;
  logic [5:0]  adc_data1;
  logic        adc_valid;
  logic [6:0]  phase_code;
  logic [1:0]  nrz_data;
  logic        nrz_valid;
  logic        axi_clk;
  logic        axi_rst_n;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  rcd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .adc_data0     (adc_data0),
    .adc_data1     (adc_data1),
    .adc_valid     (adc_valid),
    .phase_code    (phase_code),
    .nrz_data      (nrz_data),
    .nrz_valid     (nrz_valid),
    .axi_clk       (axi_clk),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // axi_clk toggles on every clk rising edge, in the same time step, so
  // both domains sample at exactly the same instant.
  real period_ns;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  logic [95:0] stim [DEPTH];
  logic [63:0] expect_word [DEPTH];
  string       test;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end

    // Words past the end of a case must read as absent, whatever state the
    // simulator starts the arrays in
    for (int index = 0; index < DEPTH; index++) begin
      stim[index] = '0;
      expect_word[index] = '0;
    end
    $readmemh({"tests/cases/", test, ".stim"}, stim);
    $readmemh({"tests/cases/", test, ".exp"}, expect_word);
  end

  // --------------------------------------------------------------------------
  // Checking
  // --------------------------------------------------------------------------

  int errors;

  task automatic mismatch(input int cycle, input string name,
                          input logic [31:0] expected, input logic [31:0] got);
    errors++;
    $error("cycle %0d: %s expected %0h got %0h", cycle, name, expected, got);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic compare(input int cycle, input string name,
                         input logic [31:0] expected, input logic [31:0] got);
    if (got !== expected) begin
      mismatch(cycle, name, expected, got);
    end
  endtask

  task automatic check_outputs(input int cycle, input logic [63:0] word);
    logic check_core;
    logic check_axi;
    check_core = word[62];
    check_axi  = word[61];

    if (check_core) begin
      if ($isunknown({phase_code, nrz_valid, nrz_data, scan_out})) begin
        mismatch(cycle, "known core outputs", 0, 32'hx);
      end
      compare(cycle, "phase_code", 32'(word[54:48]), 32'(phase_code));
      compare(cycle, "nrz_valid", 32'(word[58]), 32'(nrz_valid));
      compare(cycle, "nrz_data", 32'(word[57:56]), 32'(nrz_data));
    end

    if (check_axi) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready,
                      s_axi_bvalid, s_axi_rvalid})) begin
        mismatch(cycle, "known AXI handshake outputs", 0, 32'hx);
      end
      compare(cycle, "s_axi_awready", 32'(word[47]), 32'(s_axi_awready));
      compare(cycle, "s_axi_wready", 32'(word[46]), 32'(s_axi_wready));
      compare(cycle, "s_axi_arready", 32'(word[45]), 32'(s_axi_arready));
      compare(cycle, "s_axi_bvalid", 32'(word[43]), 32'(s_axi_bvalid));
      compare(cycle, "s_axi_rvalid", 32'(word[39]), 32'(s_axi_rvalid));
      if (word[43] && s_axi_bvalid === 1'b1) begin
        compare(cycle, "s_axi_bresp", 32'(word[41:40]), 32'(s_axi_bresp));
      end
      if (word[39] && s_axi_rvalid === 1'b1) begin
        compare(cycle, "s_axi_rresp", 32'(word[37:36]), 32'(s_axi_rresp));
        compare(cycle, "s_axi_rdata", word[31:0], s_axi_rdata);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Measurements
  // --------------------------------------------------------------------------

  int accepted [$];
  int latency_min;
  int latency_max;
  int rate_cycles;
  int rate_valid;
  int probe_cycle;
  int phase_latency;
  int lag_seen [LAG_LOW:LAG_HIGH];
  int lag_wrong [LAG_LOW:LAG_HIGH];
  logic [6:0] phase_at_probe;

  task automatic measure(input int cycle);
    logic [95:0] word;
    logic [95:0] earlier;
    word = stim[cycle];

    // Pairs in flight when the core enters reset never leave
    if (cycle >= 1 && stim[cycle - 1][91] == 1'b0) begin
      accepted.delete();
    end

    // Outputs count only once reset has acted, as in check_outputs
    if (nrz_valid === 1'b1 && expect_word[cycle][62]) begin
      if (accepted.size() == 0) begin
        mismatch(cycle, "nrz_valid without an accepted pair", 0, 1);
      end else begin
        int latency;
        latency = cycle - accepted.pop_front();
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
    end

    if (word[94]) begin
      rate_cycles++;
      if (nrz_valid === 1'b1) rate_valid++;
    end

    if (probe_cycle >= 0 && phase_latency < 0 && cycle > probe_cycle) begin
      if (phase_code !== phase_at_probe) begin
        phase_latency = cycle - probe_cycle;
      end
    end

    // Written data against the NRZ bits at every candidate latency
    for (int lag = LAG_LOW; lag <= LAG_HIGH; lag++) begin
      if (cycle >= lag) begin
        earlier = stim[cycle - lag];
        if (earlier[89]) begin
          lag_seen[lag]++;
          if (nrz_valid !== 1'b1 || nrz_data !== earlier[85:84]) begin
            lag_wrong[lag]++;
          end
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic drive(input logic [95:0] word);
    rst_n         = word[91];
    adc_valid     = word[90];
    adc_data1     = word[83:78];
    adc_data0     = word[77:72];
    axi_rst_n     = word[71];
    s_axi_awvalid = word[70];
    s_axi_wvalid  = word[69];
    s_axi_bready  = word[68];
    s_axi_arvalid = word[67];
    s_axi_rready  = word[66];
    s_axi_wstrb   = word[63:60];
    s_axi_awaddr  = word[59:48];
    s_axi_araddr  = word[47:36];
    s_axi_wdata   = word[31:0];
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin : watchdog
    #1;
    #((DEPTH + 200) * period_ns);
    $error("watchdog: the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : run
    int cycle;
    int data_lag;
    int expected_lag;

    scan_en     = 1'b0;
    scan_in     = '0;
    errors      = 0;
    latency_min = 1 << 30;
    latency_max = -1;
    rate_cycles = 0;
    rate_valid  = 0;
    probe_cycle = -1;
    phase_latency = -1;
    for (int lag = LAG_LOW; lag <= LAG_HIGH; lag++) begin
      lag_seen[lag]  = 0;
      lag_wrong[lag] = 0;
    end

    #0;
    if (stim[0][95] !== 1'b1 || expect_word[0][63] !== 1'b1) begin
      $error("no case files for test %s", test);
      $display("BENCH FAIL");
      $finish;
    end

    // Inputs change at the falling edge, half a period from either sampling edge
    cycle = 0;
    while (cycle < DEPTH && stim[cycle][95] === 1'b1) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      check_outputs(cycle, expect_word[cycle]);
      measure(cycle);
      drive(stim[cycle]);
      if (stim[cycle][93]) begin
        probe_cycle    = cycle;
        phase_at_probe = phase_code;
      end
      if (stim[cycle][90] && cycle >= 1 && stim[cycle - 1][91]) begin
        accepted.push_back(cycle);
      end
      cycle++;
    end

    // Latency of every pair
    if (latency_max >= 0 && (latency_min != LATENCY || latency_max != LATENCY)) begin
      mismatch(cycle, "pair latency", LATENCY, latency_max);
    end

    // Written data
    case (test)
      "main_tap8": expected_lag = LATENCY + 4;
      "main_tap6": expected_lag = LATENCY + 3;
      default:     expected_lag = LATENCY;
    endcase
    data_lag = -1;
    for (int lag = LAG_LOW; lag <= LAG_HIGH; lag++) begin
      if (data_lag < 0 && lag_seen[lag] > 0 && lag_wrong[lag] == 0) begin
        data_lag = lag;
      end
    end
    if (lag_seen[expected_lag] > 0) begin
      if (data_lag != expected_lag) begin
        mismatch(cycle, "written data latency", expected_lag, data_lag);
      end else begin
        $display("data latency %0d cycles, %0d pairs equal to the written data",
                 data_lag, lag_seen[data_lag]);
      end
    end

    if (test == "workload") begin
      if (rate_cycles == 0 || rate_valid != rate_cycles) begin
        mismatch(cycle, "valid NRZ pairs in the steady stream", rate_cycles, rate_valid);
      end
      if (phase_latency < 0 || phase_latency > 12) begin
        mismatch(cycle, "phase latency within 12 cycles", 12, phase_latency);
      end
      $display("FIGURE bits_per_clock %0.3f", 2.0 * rate_valid / rate_cycles);
      $display("FIGURE bit_latency_cycles %0d", latency_max);
      $display("FIGURE bit_latency_spread_cycles %0d", latency_max - latency_min);
      $display("FIGURE phase_latency_cycles %0d", phase_latency);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
