// =============================================================================
// four_state_tb.sv : unknown control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_HALF   = 0.625;
  localparam real FABRIC_HALF = 1.25;
  localparam real DRIVE_DELAY = 0.1;

  localparam logic [31:0] ID_VALUE = 32'h534B5744;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  // reset lengths in cycles of each port's own clock
  int core_reset_cycles   = 16;
  int fabric_reset_cycles = 8;
  int check_cycles        = 200;
  int after_cycles        = 3000;
  int wait_limit          = 64;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;

  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;

  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;

  logic        test_mode = 1'b0;
  logic        test_se = 1'b0;
  logic [15:0] test_si = '0;
  logic [15:0] test_so;
  logic        test_mbist = 1'b0;
  logic        test_mbist_done;
  logic        test_mbist_fail;
  logic [4:0]  test_mbist_macro;

  // single slave on the bus
  assign hready = hreadyout;

  skiff_wld u_dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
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
  // Clocks
  // ---------------------------------------------------------------------------

  always #(CORE_HALF) core_clk = !core_clk;

  // The clocks are asynchronous, so the fabric edges are offset from the core's.
  initial begin
    #0.4;
    forever #(FABRIC_HALF) fabric_clk = !fabric_clk;
  end

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  localparam int OUTPUTS = 12;

  bit      checking = 1'b0;
  int      failures = 0;
  int      core_cycles = 0;
  bit      seen [OUTPUTS];
  string   names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast",
                               "m_axis_tuser", "m_axis_tkeep", "hreadyout", "hresp",
                               "irq", "test_mbist_done", "test_mbist_fail",
                               "test_mbist_macro", "test_so"};
  logic    unknown [OUTPUTS];

  always_comb begin
    unknown[0]  = $isunknown(s_axis_tready);
    unknown[1]  = $isunknown(m_axis_tvalid);
    unknown[2]  = $isunknown(m_axis_tlast);
    unknown[3]  = $isunknown(m_axis_tuser);
    unknown[4]  = $isunknown(m_axis_tkeep);
    unknown[5]  = $isunknown(hreadyout);
    unknown[6]  = $isunknown(hresp);
    unknown[7]  = $isunknown(irq);
    unknown[8]  = $isunknown(test_mbist_done);
    unknown[9]  = $isunknown(test_mbist_fail);
    unknown[10] = $isunknown(test_mbist_macro);
    unknown[11] = $isunknown(test_so);
  end

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0.3f ns %s", $realtime, message);
  endtask

  // Outputs are sampled mid-cycle, away from the edges of both clocks.
  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i] && !seen[i]) begin
          seen[i] = 1'b1;
          fail($sformatf("%s is unknown", names[i]));
        end
      end
    end
  end

  // The reset levels force the handshakes from the moment they are asserted.
  always @(negedge core_clk) begin
    if (!core_rst_n && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      fail($sformatf("stream handshakes not held in reset (tready %b, tvalid %b)",
                     s_axis_tready, m_axis_tvalid));
    end
    if (!fabric_rst_n && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail($sformatf("bus handshakes not held in reset (hreadyout %b, hresp %b)",
                     hreadyout, hresp));
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // The fabric clock has half the core's rate, so a reset of N core_clk
  // cycles also lasts N/2 fabric_clk cycles and the reverse.
  int core_reset_core_edges     = 0;
  int core_reset_fabric_edges   = 0;
  int fabric_reset_core_edges   = 0;
  int fabric_reset_fabric_edges = 0;

  always @(posedge fabric_clk) begin
    if (!core_rst_n) core_reset_fabric_edges++;
  end

  always @(posedge core_clk) begin
    if (!fabric_rst_n) fabric_reset_core_edges++;
  end

  // Each port is released a little after an edge of its own clock.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_core_edges++;
      if (core_reset_core_edges >= core_reset_cycles &&
          core_reset_fabric_edges >= core_reset_cycles / 2) begin
        core_rst_n <= #(DRIVE_DELAY) 1'b1;
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_reset_fabric_edges++;
      if (fabric_reset_fabric_edges >= fabric_reset_cycles &&
          fabric_reset_core_edges >= 2 * fabric_reset_cycles) begin
        fabric_rst_n <= #(DRIVE_DELAY) 1'b1;
      end
    end
  end

  always @(posedge core_rst_n) begin
    $display("INFO %0.3f ns core_rst_n released after %0d core_clk and %0d fabric_clk edges",
             $realtime, core_reset_core_edges, core_reset_fabric_edges);
  end

  always @(posedge fabric_rst_n) begin
    $display("INFO %0.3f ns fabric_rst_n released after %0d core_clk and %0d fabric_clk edges",
             $realtime, fabric_reset_core_edges, fabric_reset_fabric_edges);
  end

  // ---------------------------------------------------------------------------
  // Register transfers
  // ---------------------------------------------------------------------------

  task automatic ahb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic response,
                              output bit timed_out);
    int waits;

    timed_out = 1'b0;

    // address phase
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = 3'd2;
    waits  = 0;
    do begin
      @(negedge fabric_clk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < wait_limit);
    if (hreadyout !== 1'b1) begin
      timed_out = 1'b1;
      return;
    end

    // data phase
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write_data;
    waits  = 0;
    do begin
      @(negedge fabric_clk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < wait_limit);
    if (hreadyout !== 1'b1) begin
      timed_out = 1'b1;
      return;
    end
    read_data = hrdata;
    response  = hresp;

    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    hwdata = '0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [31:0] read_data;
  logic        response;
  bit          timed_out;
  realtime     ready_time = 0;

  // first rise of s_axis_tready after START, for the log
  always @(posedge s_axis_tready) begin
    if (checking && ready_time == 0) ready_time = $realtime;
  end

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    void'($value$plusargs("after_cycles=%d", after_cycles));

    // resets
    wait (core_rst_n && fabric_rst_n);
    checking = 1'b1;

    // idle after reset
    wait (core_cycles >= check_cycles);
    $display("INFO %0.3f ns %0d core cycles after reset checked", $realtime, core_cycles);

    // ID read
    ahb_transfer(1'b0, 12'h000, '0, read_data, response, timed_out);
    if (timed_out) begin
      fail("ID read: hreadyout never high");
    end else if (response !== 1'b0 || read_data !== ID_VALUE) begin
      fail($sformatf("ID read: response %b, data %h, expected OKAY and %h",
                     response, read_data, ID_VALUE));
    end else begin
      $display("INFO %0.3f ns ID read %h OKAY", $realtime, read_data);
    end

    // START write
    ahb_transfer(1'b1, 12'h008, 32'h1, read_data, response, timed_out);
    if (timed_out) begin
      fail("START write: hreadyout never high");
    end else if (response !== 1'b0) begin
      fail($sformatf("START write: response %b, expected OKAY", response));
    end else begin
      $display("INFO %0.3f ns START write OKAY", $realtime);
    end

    // decoder waiting for input
    wait (core_cycles >= check_cycles + after_cycles);
    if (ready_time > 0) begin
      $display("INFO %0.3f ns s_axis_tready first high after START", ready_time);
    end else begin
      $display("INFO s_axis_tready stayed low after START");
    end

    if (failures == 0) begin
      $display("FOUR-STATE PASS no control output unknown in %0d core cycles after reset",
               core_cycles);
    end else begin
      $display("FOUR-STATE FAIL failed checks: %0d in %0d core cycles after reset",
               failures, core_cycles);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2 * CORE_HALF * 100000);
    $display("FOUR-STATE FAIL simulation time-out at %0.3f ns", $realtime);
    $finish;
  end

endmodule
