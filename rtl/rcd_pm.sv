// ============================================================================
// rcd_pm.sv: path memory, traceback and output LIFO
// ============================================================================

module rcd_pm (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic [31:0] dec,
  input  logic        dec_valid,
  input  logic        dec_start,
  input  logic        dec_tag,
  input  logic [3:0]  best_state,
  input  logic        best_valid,
  output logic [1:0]  bits,
  output logic        bits_valid,
  output logic        bits_tag
);

  // --------------------------------------------------------------------------
  // Clock counter
  // --------------------------------------------------------------------------

  logic [6:0] count;
  logic [1:0] phase;
  logic [4:0] address;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count <= '0;
    end else begin
      count <= count + 7'd1;
    end
  end

  assign phase = count[6:5];
  assign address = count[4:0];

  // --------------------------------------------------------------------------
  // Newest best state
  // --------------------------------------------------------------------------

  logic       best_clk;
  logic       best_enable;
  logic [3:0] best_last;
  logic [3:0] start_state;
  logic [3:0] saved_state;

  assign best_enable = best_valid || !core_rst_n;

  rcd_cg u_cg_best (
    .clk     (clk),
    .en      (best_enable),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (!core_rst_n) begin
      best_last <= '0;
    end else begin
      best_last <= best_state;
    end
  end

  // The best state of the last word of a phase arrives in the first
  // pre-traceback step and bypasses best_last. Starting a cycle later would
  // push the decode reads into the next write phase of their bank.
  assign start_state = best_valid ? best_state : best_last;

  // A read start's word is written at least two cycles after the previous
  // read's last word, and with exactly two its best state arrives in the
  // cycle of the write, so the saved state takes the same bypass.
  assign saved_state = dec_start ? start_state : 4'd0;

  // --------------------------------------------------------------------------
  // SRAM banks
  // --------------------------------------------------------------------------

  logic [45:0] write_word;
  logic [45:0] bank_rdata [4];

  assign write_word = {7'd0, dec_tag, saved_state, dec_start, dec_valid, dec};

  // Both traceback banks read from word 31 down while the write bank counts
  // up. The bank two phases behind the write bank stays idle.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       bank_write;
    logic       bank_enable;
    logic [4:0] bank_addr;

    assign bank_write = core_rst_n && phase == 2'(b);
    assign bank_enable = core_rst_n && phase != 2'(b + 2);
    assign bank_addr = phase == 2'(b) ? address : ~address;

    rcd_ram u_ram (
      .clk   (clk),
      .ce    (bank_enable),
      .we    (bank_write),
      .addr  (bank_addr),
      .wdata (write_word),
      .rdata (bank_rdata[b])
    );
  end

  // --------------------------------------------------------------------------
  // Bank written flags
  // --------------------------------------------------------------------------

  // The SRAMs keep their words through a core reset, so a bank counts as
  // written only once a whole write phase has ended since the reset.
  logic [3:0] written;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      written <= '0;
    end else if (address == 5'd31) begin
      written[phase] <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Traceback step control
  // --------------------------------------------------------------------------

  // Set in the read cycle for the step that uses the read data. The selects
  // are one-hot, leave out unwritten banks and come straight from flops,
  // because they fan out to every bit of the word muxes.
  logic [3:0] pre_select;
  logic [3:0] decode_select;
  logic       step_first;
  logic [4:0] step_index;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pre_select <= '0;
      decode_select <= '0;
      step_first <= 1'b1;
      step_index <= '0;
    end else begin
      pre_select <= written & (4'b0001 << (phase - 2'd1));
      decode_select <= written & (4'b0001 << (phase + 2'd1));
      step_first <= address == 5'd0;
      step_index <= phase[0] ? ~address : address;
    end
  end

  // --------------------------------------------------------------------------
  // Word muxes
  // --------------------------------------------------------------------------

  logic [37:0] pre_word;
  logic [38:0] decode_word;

  always_comb begin
    pre_word = '0;
    decode_word = '0;
    for (int b = 0; b < 4; b++) begin
      pre_word = pre_word | (bank_rdata[b][37:0] & {38{pre_select[b]}});
      decode_word = decode_word | (bank_rdata[b][38:0] & {39{decode_select[b]}});
    end
  end

  // --------------------------------------------------------------------------
  // Pre-traceback
  // --------------------------------------------------------------------------

  logic [15:0][1:0] pre_decision;
  logic             pre_valid;
  logic             pre_start;
  logic [3:0]       pre_saved;
  logic [3:0]       pre_from;
  logic [3:0]       pre_back;
  logic [3:0]       pre_next;
  logic             pre_clk;
  logic             pre_enable;
  logic [3:0]       pre_state;

  assign pre_decision = pre_word[31:0];
  assign pre_valid = pre_word[32];
  assign pre_start = pre_word[33];
  assign pre_saved = pre_word[37:34];
  assign pre_from = step_first ? start_state : pre_state;
  assign pre_back = {pre_decision[pre_from], pre_from[3:2]};
  assign pre_next = pre_start ? pre_saved : pre_back;
  assign pre_enable = pre_valid || step_first;

  rcd_cg u_cg_pre (
    .clk     (clk),
    .en      (pre_enable),
    .scan_en (scan_en),
    .gclk    (pre_clk)
  );

  always_ff @(posedge pre_clk) begin
    pre_state <= pre_valid ? pre_next : start_state;
  end

  // --------------------------------------------------------------------------
  // Decode traceback
  // --------------------------------------------------------------------------

  // In its first step the decode traceback takes the state that the previous
  // phase's pre-traceback reached, which pre_state still holds.
  logic [15:0][1:0] decode_decision;
  logic             decode_valid;
  logic             decode_start;
  logic [3:0]       decode_saved;
  logic             decode_tag;
  logic [3:0]       decode_from;
  logic [3:0]       decode_back;
  logic [3:0]       decode_next;
  logic             decode_clk;
  logic             decode_enable;
  logic [3:0]       decode_state;

  assign decode_decision = decode_word[31:0];
  assign decode_valid = decode_word[32];
  assign decode_start = decode_word[33];
  assign decode_saved = decode_word[37:34];
  assign decode_tag = decode_word[38];
  assign decode_from = step_first ? pre_state : decode_state;
  assign decode_back = {decode_decision[decode_from], decode_from[3:2]};
  assign decode_next = decode_start ? decode_saved : decode_back;
  assign decode_enable = decode_valid || step_first;

  rcd_cg u_cg_decode (
    .clk     (clk),
    .en      (decode_enable),
    .scan_en (scan_en),
    .gclk    (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_state <= decode_valid ? decode_next : pre_state;
  end

  // --------------------------------------------------------------------------
  // LIFO entry
  // --------------------------------------------------------------------------

  logic       entry_valid;
  logic [4:0] entry_index;
  logic       entry_clk;
  logic [1:0] entry_bits;
  logic       entry_tag;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_valid <= 1'b0;
      entry_index <= '0;
    end else begin
      entry_valid <= decode_valid;
      entry_index <= step_index;
    end
  end

  rcd_cg u_cg_entry (
    .clk     (clk),
    .en      (decode_valid),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  // Bit 1 of the state is the earlier bit of the step
  always_ff @(posedge entry_clk) begin
    entry_bits <= {decode_from[0], decode_from[1]};
    entry_tag <= decode_tag;
  end

  // --------------------------------------------------------------------------
  // LIFO
  // --------------------------------------------------------------------------

  // Each entry is read in the cycle in which it is overwritten, and the
  // index runs the other way in the next phase, so a phase's entries leave
  // in the order of their clocks.
  logic [31:0]      lifo_valid;
  logic [31:0][1:0] lifo_bits;
  logic [31:0]      lifo_tag;

  for (genvar e = 0; e < 32; e++) begin : g_lifo
    logic       slot_clk;
    logic       slot_enable;
    logic       slot_valid;
    logic [1:0] slot_bits;
    logic       slot_tag;

    assign slot_enable = entry_index == 5'(e) || !core_rst_n;

    rcd_cg u_cg_slot (
      .clk     (clk),
      .en      (slot_enable),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!core_rst_n) begin
        slot_valid <= 1'b0;
      end else begin
        slot_valid <= entry_valid;
      end
    end

    always_ff @(posedge slot_clk) begin
      slot_bits <= entry_bits;
      slot_tag <= entry_tag;
    end

    assign lifo_valid[e] = slot_valid;
    assign lifo_bits[e] = slot_bits;
    assign lifo_tag[e] = slot_tag;
  end

  // --------------------------------------------------------------------------
  // Read alignment and output
  // --------------------------------------------------------------------------

  // Two registers after the LIFO read bring the bits to the fixed latency.
  logic       pop_valid;
  logic       align_valid;
  logic       pop_clk;
  logic       align_clk;
  logic       out_clk;
  logic [1:0] pop_bits;
  logic [1:0] align_bits;
  logic       pop_tag;
  logic       align_tag;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pop_valid <= 1'b0;
      align_valid <= 1'b0;
      bits_valid <= 1'b0;
    end else begin
      pop_valid <= lifo_valid[entry_index];
      align_valid <= pop_valid;
      bits_valid <= align_valid;
    end
  end

  rcd_cg u_cg_pop (
    .clk     (clk),
    .en      (lifo_valid[entry_index]),
    .scan_en (scan_en),
    .gclk    (pop_clk)
  );

  rcd_cg u_cg_align (
    .clk     (clk),
    .en      (pop_valid),
    .scan_en (scan_en),
    .gclk    (align_clk)
  );

  rcd_cg u_cg_out (
    .clk     (clk),
    .en      (align_valid),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge pop_clk) begin
    pop_bits <= lifo_bits[entry_index];
    pop_tag <= lifo_tag[entry_index];
  end

  always_ff @(posedge align_clk) begin
    align_bits <= pop_bits;
    align_tag <= pop_tag;
  end

  always_ff @(posedge out_clk) begin
    bits <= align_bits;
    bits_tag <= align_tag;
  end

endmodule
