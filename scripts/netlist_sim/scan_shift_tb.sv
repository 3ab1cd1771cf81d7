// =============================================================================
// scan_shift_tb.sv : shift test through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS       = 16;
  localparam int PATTERN_BITS = 64;
  localparam int MAX_LENGTH   = 4096;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic        core_clk     = 1'b0;
  logic        fabric_clk   = 1'b0;
  logic        core_rst_n   = 1'b1;
  logic        fabric_rst_n = 1'b1;
  logic        test_mode    = 1'b1;
  logic        test_se      = 1'b1;
  logic        test_mbist   = 1'b0;
  logic [15:0] test_si      = '0;
  logic [15:0] test_so;

  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tvalid;
  logic        s_axis_tready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;
  logic        test_mbist_done;
  logic        test_mbist_fail;
  logic [4:0]  test_mbist_macro;

  skiff_wld dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .s_axis_tdata     (64'h0),
    .s_axis_tkeep     (8'h0),
    .s_axis_tlast     (1'b0),
    .s_axis_tvalid    (1'b0),
    .s_axis_tready    (s_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (1'b0),
    .hsel             (1'b0),
    .haddr            (12'h0),
    .htrans           (2'b00),
    .hwrite           (1'b0),
    .hsize            (3'b010),
    .hwdata           (32'h0),
    .hready           (1'b1),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .irq              (irq),
    .test_mode        (test_mode),
    .test_se          (test_se),
    .test_si          (test_si),
    .test_so          (test_so),
    .test_mbist       (test_mbist),
    .test_mbist_done  (test_mbist_done),
    .test_mbist_fail  (test_mbist_fail),
    .test_mbist_macro (test_mbist_macro)
  );

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // A one walking through zeros, at a position of its own in each chain so
  // that swapped chains show, then alternating bits and a run of ones.
  function automatic logic pattern_bit(input int chain, input int position);
    if (position < 24)
      return logic'(position == 4 + chain);
    if (position < 56)
      return logic'(position % 2);
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  int          lengths      [CHAINS];
  logic [31:0] length_words [CHAINS];
  int          errors       [CHAINS];
  int          checked      [CHAINS];
  int          cycles;
  int          failed;
  logic        expected;
  string       lengths_file;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FAIL: no +lengths=FILE given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      length_words[chain] = 32'hffff_ffff;
    $readmemh(lengths_file, length_words);

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = int'(length_words[chain]);
      errors[chain]  = 0;
      checked[chain] = 0;
      if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d has no usable length in %s", chain, lengths_file);
        $finish;
      end
      if (lengths[chain] + PATTERN_BITS > cycles)
        cycles = lengths[chain] + PATTERN_BITS;
    end

    // Both clocks at 100 MHz, in phase, low for the first half of a cycle.
    // The scan inputs change at the start of the cycle and the outputs are
    // strobed 1 ns before the rising edge.
    #20;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        test_si[chain] = cycle < PATTERN_BITS ? pattern_bit(chain, cycle) : 1'b0;
      #4;

      // Every flip-flop inverts from SI to QN, so an odd chain inverts.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain] && cycle < lengths[chain] + PATTERN_BITS) begin
          expected = pattern_bit(chain, cycle - lengths[chain]) ^ logic'(lengths[chain] % 2);
          checked[chain]++;
          if (test_so[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("chain %0d: cycle %0d, test_so %b, expected %b", chain, cycle,
                       test_so[chain], expected);
            errors[chain]++;
          end
        end
      end

      #1;
      core_clk   = 1'b1;
      fabric_clk = 1'b1;
      #5;
      core_clk   = 1'b0;
      fabric_clk = 1'b0;
    end

    // Verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %4d  bits %3d  mismatches %3d  %s", chain, lengths[chain],
               checked[chain], errors[chain],
               errors[chain] == 0 && checked[chain] == PATTERN_BITS ? "PASS" : "FAIL");
      if (errors[chain] != 0 || checked[chain] != PATTERN_BITS)
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
