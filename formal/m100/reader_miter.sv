// =============================================================================
// reader_miter.sv : bit reader against its mutant 100 copy
// =============================================================================

module reader_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  input  logic        start,
  input  logic        drain,
  input  logic        cancel,
  input  logic [5:0]  take_amount,
  input  logic        take_table,
  input  logic [4:0]  table_len,
  input  logic        table_hold
);

  // ---------------------------------------------------------------------------
  // Two copies on the same inputs
  // ---------------------------------------------------------------------------

  logic        tready         [2];
  logic        started        [2];
  logic        drained        [2];
  logic [63:0] window         [2];
  logic [7:0]  window_bits    [2];
  logic        ended          [2];
  logic        overrun        [2];
  logic        beat_malformed [2];

  bit_reader original (
    .clk, .rst_n, .s_axis_tdata, .s_axis_tkeep, .s_axis_tlast, .s_axis_tvalid,
    .s_axis_tready (tready[0]), .start, .drain, .cancel, .started (started[0]),
    .drained (drained[0]), .take_amount, .take_table, .table_len, .table_hold,
    .window (window[0]), .window_bits (window_bits[0]), .ended (ended[0]),
    .overrun (overrun[0]), .beat_malformed (beat_malformed[0])
  );

  bit_reader_m100 mutant (
    .clk, .rst_n, .s_axis_tdata, .s_axis_tkeep, .s_axis_tlast, .s_axis_tvalid,
    .s_axis_tready (tready[1]), .start, .drain, .cancel, .started (started[1]),
    .drained (drained[1]), .take_amount, .take_table, .table_len, .table_hold,
    .window (window[1]), .window_bits (window_bits[1]), .ended (ended[1]),
    .overrun (overrun[1]), .beat_malformed (beat_malformed[1])
  );

  // ---------------------------------------------------------------------------
  // Power-up reset
  // ---------------------------------------------------------------------------

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------------------
  // The header parser and the symbol loop
  // ---------------------------------------------------------------------------

  // Both are proved of the decoder front by front.sby. A start only finds a
  // closed reader, and a drained reader is given no takes until the next
  // start. Without the first, a start over a buffered beat lets a drain end
  // on a stale tlast with tready still open.
  always_comb begin
    if (!first && rst_n) begin
      assume (!(drained[0] && !start && (take_amount != 6'd0 || take_table)));
`ifndef START_CONTROL
      assume (!start || !original.active);
`endif
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  always_comb begin
    if (!first) begin
      assert (tready[0]         == tready[1]);
      assert (started[0]        == started[1]);
      assert (drained[0]        == drained[1]);
      assert (window[0]         == window[1]);
      assert (window_bits[0]    == window_bits[1]);
      assert (ended[0]          == ended[1]);
      assert (overrun[0]        == overrun[1]);
      assert (beat_malformed[0] == beat_malformed[1]);
    end
  end

endmodule
