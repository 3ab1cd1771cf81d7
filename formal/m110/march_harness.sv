// =============================================================================
// march_harness.sv : window March C-, every read after a write
// =============================================================================

module march_harness (
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input logic [7:0] tracked_address
);

  // ---------------------------------------------------------------------------
  // Window controller as built in skiff_wld
  // ---------------------------------------------------------------------------

  logic       busy;
  logic [7:0] test_active;
  logic       test_ce;
  logic       test_we;
  logic [7:0] test_addr;
  logic       test_wd;
  logic       test_expect;
  logic       test_compare;

  mbist_controller #(
    .MACROS     (8),
    .ADDR_WIDTH (8)
  ) u_controller (
    .clk, .rst_n, .start, .select (8'hFF), .busy, .test_active, .test_ce, .test_we,
    .test_addr, .test_wd, .test_expect, .test_compare
  );

  // ---------------------------------------------------------------------------
  // One address, chosen freely and held
  // ---------------------------------------------------------------------------

  logic       started;
  logic [7:0] tracked;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    tracked <= tracked_address;
  end

  always_comb begin
    assume (!started || tracked_address == tracked);
  end

  logic test_write;
  logic test_read;
  logic written;

  assign test_write = test_ce && test_we && test_addr == tracked_address && test_active == 8'hFF;
  assign test_read  = test_ce && !test_we && test_addr == tracked_address;

  // written by this run of the test
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      written <= 1'b0;
    end else if (test_write) begin
      written <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Induction strengthening
  // ---------------------------------------------------------------------------

  always_comb begin
    if (test_ce) begin
      assert (test_active == 8'hFF);
      assert (u_controller.element <= 3'd5);
      assert (test_we == (u_controller.element == 3'd0 || u_controller.phase));
      assert (!u_controller.phase || (u_controller.element != 3'd0 && u_controller.element != 3'd5));
      assert (u_controller.element == 3'd0 || written);
      assert (!(u_controller.element == 3'd0 && test_addr > tracked_address) || written);
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

`ifdef MARCH_COVER
  always_comb begin
    cover (test_read && u_controller.element == 3'd1);
  end
`else
  // A compare follows exactly the read of the cycle before it.
  logic read_last;

  always_ff @(posedge clk) begin
    read_last <= test_ce && !test_we && !start && rst_n;
  end

  always_comb begin
    assert (!test_read || written);
    assert (test_compare == read_last);
  end
`endif

endmodule
