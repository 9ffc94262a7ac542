// ============================================================================
// power_tb.sv: workload activity of a gate netlist
// ============================================================================

`timescale 1ns / 1ps

module power_tb;

  rcd_tb bench ();

  // --------------------------------------------------------------------------
  // Activity window
  // --------------------------------------------------------------------------

  // +window=run takes the whole run, from time 0 to the bench's $finish,
  // which comes at the falling edge that drives the last word of the case.
  // That is the span sign-off takes, so the end is read in the final block.
  //
  // +window=stream takes the bench's own rate window (stimulus bit 94), from
  // the falling edge that starts its first cycle to the one that ends its
  // last. Its dump stops a quarter period later, so that the unknown values
  // that end a dump fall outside the window, and the bench then runs on to
  // its closing checks.
  string window;
  string vcd;
  string window_file;
  int    handle;
  int    words;
  int    first;
  int    last;
  int    limit;
  bit    end_at_finish;
  real   start_ns;
  real   end_ns;

  initial begin : dump
    if (!$value$plusargs("vcd=%s", vcd) || !$value$plusargs("window_file=%s", window_file)) begin
      $error("power-activity: +vcd=FILE and +window_file=FILE must be given");
      $finish;
    end
    if (!$value$plusargs("window=%s", window)) begin
      window = "run";
    end
    if (window != "run" && window != "stream") begin
      $error("power-activity: +window=%s, not run or stream", window);
      $finish;
    end

    if (window == "run") begin
      start_ns = $realtime;
      $dumpfile(vcd);
      $dumpvars(1, bench.dut);
    end

    // Cycle N of the case is driven at falling edge N. Edges are counted
    // from the first rising one, because clk falls from unknown at time 0.
    @(posedge bench.clk);
    words = 0;
    while (words < bench.DEPTH && bench.stim[words][95] === 1'b1) begin
      words++;
    end
    if (words < 2) begin
      $error("power-activity: the case has fewer than two words");
      $finish;
    end

    if (window == "run") begin
      first = 0;
      last  = words - 2;
    end else begin
      first = -1;
      last  = -1;
      for (int index = 0; index < words; index++) begin
        if (bench.stim[index][94] === 1'b1) begin
          if (first < 0) begin
            first = index;
          end
          last = index;
        end
      end
      if (first < 1) begin
        $error("power-activity: the case has no steady stream after its first cycle");
        $finish;
      end
    end

    // A shorter window can be asked for with +cycles=N
    if ($value$plusargs("cycles=%d", limit) && limit > 0 && first + limit - 1 < last) begin
      last = first + limit - 1;
    end

    if (window == "stream") begin
      repeat (first) @(negedge bench.clk);
      start_ns = $realtime;
      $dumpfile(vcd);
      $dumpvars(1, bench.dut);
    end

    if (window == "run" && last == words - 2) begin
      end_at_finish = 1'b1;
    end else begin
      repeat (last - first + 1) @(negedge bench.clk);
      end_ns = $realtime;
      #(bench.period_ns / 4.0);
      $dumpoff;
      $dumpflush;
      write_window();
    end
  end

  final begin
    if (end_at_finish) begin
      end_ns = $realtime;
      write_window();
    end
  end

  function automatic void write_window();
    handle = $fopen(window_file, "w");
    $fdisplay(handle, "%s %0d %0d %0d %0.3f %0.3f", window, first, last, last - first + 1, start_ns, end_ns);
    $fclose(handle);
    $display("power-activity: %s window, cycles %0d to %0d, %0d cycles, %0.3f to %0.3f ns",
             window, first, last, last - first + 1, start_ns, end_ns);
  endfunction

endmodule
