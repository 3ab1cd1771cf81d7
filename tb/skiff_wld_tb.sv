// =============================================================================
// skiff_wld_tb.sv : self-checking top-level testbench of the decoder
// =============================================================================

`timescale 1ns/1ps

`include "tb/ahb_master.sv"
`include "tb/stream_source.sv"
`include "tb/pixel_sink.sv"

module skiff_wld_tb;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONFIG     = 12'h004;
  localparam logic [11:0] ADDR_CTRL       = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00c;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_IMAGE_SIZE = 12'h018;
  localparam logic [11:0] ADDR_PIXELS     = 12'h01c;

  localparam logic [31:0] ID_VALUE     = 32'h534b_5744;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_0108;

  localparam logic [31:0] CTRL_START       = 32'h1;
  localparam logic [31:0] CTRL_ABORT       = 32'h2;
  localparam logic [31:0] CTRL_MBIST_START = 32'h4;

  localparam logic [31:0] IRQ_DONE       = 32'h1;
  localparam logic [31:0] IRQ_ERROR      = 32'h2;
  localparam logic [31:0] IRQ_MBIST_DONE = 32'h4;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_RESET = 2;

  localparam int ERROR_TRUNCATED = 8;
  localparam int ERROR_ABORTED   = 9;

  // the 14-bit width field starts at byte 21 of the file
  localparam int WIDTH_BYTE = 21;

  // ---------------------------------------------------------------------------
  // Timing limits
  // ---------------------------------------------------------------------------

  localparam int CORE_RESET_CYCLES   = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int MBIST_CYCLE_LIMIT   = 45000;
  localparam int MBIST_G0_CYCLES     = 20480;
  localparam int MBIST_G1_CYCLES     = 2560;
  localparam int MBIST_G2_CYCLES     = 2560;
  localparam int MBIST_WINDOW_MARGIN = 4;
  localparam int MBIST_HOLD_CYCLES   = 4;
  localparam int MBIST_GATE_CYCLES   = 4;
  localparam int MBIST_SETTLE_CYCLES = 8;
  localparam int CACHE_CLEAR_CYCLES  = 2200;
  localparam int START_RETRIES       = 12;
  localparam int TRICKLE_SPACING     = 100;
  localparam int ERROR_LIMIT         = 10;

  // Cycles of code_sparse_lengths (40 table builds, 128 literals). No table
  // build time is specified, so this is the frozen RTL's 6,368 plus 3%.
  localparam longint SPARSE_BUDGET    = 6559;

  // Inputs driven from tasks change this long after the clock edge, because
  // in Verilator a task's write at the edge reaches that edge's flip-flops.
  localparam real DRIVE_DELAY = 0.1;

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------

  real core_period   = 1.25;
  real fabric_period = 2.5;
  real fabric_phase  = 0.37;
  real fabric_shift  = 0.0;
  bit  plusargs_read = 0;

  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic [63:0] core_cycles   = '0;
  logic [63:0] fabric_cycles = '0;

  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tkeep;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;

  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready;

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;

  logic        test_mode = 1'b0;
  logic        test_se   = 1'b0;
  logic [15:0] test_si   = '0;
  logic [15:0] test_so;
  logic        test_mbist = 1'b0;
  logic        test_mbist_done;
  logic        test_mbist_fail;
  logic [4:0]  test_mbist_macro;

  // single slave on the bus
  assign hready = hreadyout;

  initial begin
    wait (plusargs_read);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (plusargs_read);
    #(fabric_phase);
    forever begin
      #(fabric_period / 2.0);
      if (fabric_shift > 0.0) begin
        #(fabric_shift);
        fabric_shift = 0.0;
      end
      fabric_clk = ~fabric_clk;
    end
  end

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  always @(posedge fabric_clk)
    fabric_cycles <= fabric_cycles + 1;

  // ---------------------------------------------------------------------------
  // Design and bench units
  // ---------------------------------------------------------------------------

  skiff_wld dut (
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

  ahb_master u_ahb (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  stream_source u_source (
    .clk    (core_clk),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tlast  (s_axis_tlast),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready)
  );

  pixel_sink u_sink (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .cycle  (core_cycles),
    .tdata  (m_axis_tdata),
    .tkeep  (m_axis_tkeep),
    .tlast  (m_axis_tlast),
    .tuser  (m_axis_tuser),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready)
  );

  // ---------------------------------------------------------------------------
  // Errors and watchdog
  // ---------------------------------------------------------------------------

  string test_name = "";
  int    bench_errors = 0;
  longint watchdog_cycles = 200000;
  int unsigned random_state = 32'h2545_f491;

  function automatic int total_errors();
    return bench_errors + u_ahb.errors + u_source.errors + u_sink.errors;
  endfunction

  task automatic fail(input string message);
    bench_errors++;
    $display("ERROR: %0.3f ns %s: %s", $realtime, test_name, message);
  endtask

  task automatic finish_bench();
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total_errors());
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (total_errors() >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", total_errors());
      $display("BENCH FAIL");
      $finish;
    end
    if (core_cycles > 64'(watchdog_cycles)) begin
      $display("ERROR: watchdog expired after %0d core cycles in %s", core_cycles, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // ---------------------------------------------------------------------------
  // Port checks in reset
  // ---------------------------------------------------------------------------

  always @(negedge core_rst_n) begin
    #0.001;
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
      fail($sformatf("s_axis_tready %b m_axis_tvalid %b just after core_rst_n fell",
                     s_axis_tready, m_axis_tvalid));
  end

  always @(posedge core_clk) begin
    if (!core_rst_n && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail($sformatf("s_axis_tready %b m_axis_tvalid %b in core reset", s_axis_tready,
                     m_axis_tvalid));
  end

  always @(negedge fabric_rst_n) begin
    #0.001;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("hreadyout %b hresp %b just after fabric_rst_n fell", hreadyout, hresp));
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("hreadyout %b hresp %b in fabric reset", hreadyout, hresp));
  end

  // ---------------------------------------------------------------------------
  // Memory-test outputs
  // ---------------------------------------------------------------------------

  // The outputs may follow the static test_mbist pin through a synchronizer,
  // so they are judged from MBIST_GATE_CYCLES after it falls, and the hold
  // is judged from the first change after MBIST_SETTLE_CYCLES once it rises.
  // Before that the gate and the start of a pin-started run meet.
  bit         reset_done = 0;
  logic [6:0] mbist_outputs_q;
  logic       test_mbist_q = 1'b0;
  int         mbist_pin_age = 0;
  int         mbist_held = 0;
  bit         mbist_first_value = 1;

  always @(posedge core_clk) begin
    mbist_pin_age = test_mbist === test_mbist_q ? mbist_pin_age + 1 : 0;
    test_mbist_q  = test_mbist;

    if (!test_mbist) begin
      if (reset_done && mbist_pin_age >= MBIST_GATE_CYCLES &&
          {test_mbist_done, test_mbist_fail, test_mbist_macro} !== 7'b0)
        fail($sformatf("test_mbist outputs %b %b %0d while test_mbist is low", test_mbist_done,
                       test_mbist_fail, test_mbist_macro));
      mbist_first_value = 1;
      mbist_held        = 0;
    end else begin
      if (mbist_pin_age < MBIST_SETTLE_CYCLES) begin
        mbist_first_value = 1;
      end else if ({test_mbist_done, test_mbist_fail, test_mbist_macro} !== mbist_outputs_q) begin
        assert (mbist_first_value || mbist_held >= MBIST_HOLD_CYCLES)
        else fail($sformatf("test_mbist outputs held only %0d cycles", mbist_held));
        mbist_first_value = 0;
        mbist_held        = 0;
      end
      mbist_outputs_q = {test_mbist_done, test_mbist_fail, test_mbist_macro};
      mbist_held++;
    end
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output int resp);
    u_ahb.access(write, address, size, wdata, 1'b0, rdata, resp);
  endtask

  // Checked transfers run in one process, because Verilator copies a task
  // into every caller and the bench makes many of them.
  localparam int CHECK_READ  = 0;
  localparam int CHECK_WRITE = 1;
  localparam int CHECK_VALUE = 2;
  localparam int CHECK_ERROR = 3;

  bit          check_valid = 0;
  bit          check_busy  = 0;
  int          check_kind;
  logic [11:0] check_address;
  logic [31:0] check_data;
  logic [31:0] check_mask;
  logic [2:0]  check_size;
  logic [31:0] check_result;
  string       check_what;

  task automatic post_check(input int kind, input logic [11:0] address, input logic [31:0] data,
                            input logic [31:0] mask, input logic [2:0] size, input string what,
                            output logic [31:0] result);
    while (check_busy)
      @(posedge fabric_clk);
    check_busy    = 1;
    check_kind    = kind;
    check_address = address;
    check_data    = data;
    check_mask    = mask;
    check_size    = size;
    check_what    = what;
    check_valid   = 1;
    wait (!check_valid);
    result     = check_result;
    check_busy = 0;
  endtask

  task automatic serve_check();
    logic [31:0] rdata;
    int resp;

    u_ahb.access(check_kind == CHECK_WRITE || check_kind == CHECK_ERROR, check_address,
                 check_size, check_data, 1'b0, rdata, resp);
    check_result = rdata;

    case (check_kind)
      CHECK_ERROR: begin
        if (resp != RESP_ERROR)
          fail($sformatf("%s: write of %08h to 0x%03h answered %0d, expected ERROR", check_what,
                         check_data, check_address, resp));
      end
      CHECK_VALUE: begin
        if (resp != RESP_OKAY || (rdata & check_mask) !== check_data)
          fail($sformatf("%s: 0x%03h reads %08h (response %0d), expected %08h under mask %08h",
                         check_what, check_address, rdata, resp, check_data, check_mask));
      end
      default: begin
        if (resp != RESP_OKAY)
          fail($sformatf("access to 0x%03h answered %0d", check_address, resp));
      end
    endcase
  endtask

  initial begin
    forever begin
      wait (check_valid);
      serve_check();
      check_valid = 0;
    end
  end

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
    post_check(CHECK_READ, address, '0, '0, 3'd2, "", rdata);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;

    post_check(CHECK_WRITE, address, wdata, '0, 3'd2, "", rdata);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    logic [31:0] rdata;

    post_check(CHECK_VALUE, address, value, mask, 3'd2, what, rdata);
  endtask

  task automatic expect_write_error(input logic [11:0] address, input logic [31:0] wdata,
                                    input logic [2:0] size, input string what);
    logic [31:0] rdata;

    post_check(CHECK_ERROR, address, wdata, '0, size, what, rdata);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Moves to a random point inside a core cycle, for an asynchronous assertion
  task automatic async_delay();
    @(posedge core_clk);
    #(core_period * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
  endtask

  task automatic release_core_reset(input int core_min, input int fabric_min);
    int core_edges = 0;
    logic [63:0] fabric_mark;

    fabric_mark = fabric_cycles;
    forever begin
      @(posedge core_clk);
      core_edges++;
      if (core_edges >= core_min && fabric_cycles - fabric_mark >= 64'(fabric_min))
        break;
    end
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
  endtask

  task automatic release_fabric_reset(input int core_min, input int fabric_min);
    int fabric_edges = 0;
    logic [63:0] core_mark;

    core_mark = core_cycles;
    forever begin
      @(posedge fabric_clk);
      fabric_edges++;
      if (fabric_edges >= fabric_min && core_cycles - core_mark >= 64'(core_min))
        break;
    end
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b1;
  endtask

  // An access in the first cycle after the fabric reset ends
  task automatic first_access_after_fabric_reset();
    logic [31:0] rdata;
    int resp;

    u_ahb.access(1'b0, ADDR_ID, 3'd2, '0, 1'b1, rdata, resp);
    if (resp != RESP_OKAY || rdata !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after fabric reset gave %08h, response %0d",
                     rdata, resp));
  endtask

  // An access in the first fabric cycle after the core reset ends
  task automatic first_access_after_core_reset();
    logic [31:0] rdata;
    int resp;

    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    u_ahb.access(1'b0, ADDR_ID, 3'd2, '0, 1'b1, rdata, resp);
    if (resp != RESP_OKAY || rdata !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after core reset gave %08h, response %0d",
                     rdata, resp));
  endtask

  // Both resets at their minimum length, each released on its own clock
  task automatic reset_both();
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    fork
      release_core_reset(CORE_RESET_CYCLES, FABRIC_RESET_CYCLES);
      begin
        release_fabric_reset(CORE_RESET_CYCLES, FABRIC_RESET_CYCLES);
        first_access_after_fabric_reset();
      end
    join
  endtask

  task automatic power_on();
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    wait_core(4);
    reset_both();
    reset_done        = 1;
    u_sink.watch_idle = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  localparam string CASE_DIR = "tests/cases/";

  logic [63:0] start_cycle;
  real         start_ns;
  int          source_gap_percent = 0;
  int          source_spacing     = 0;
  int          sink_stall_percent = 0;

  task automatic load_case(input string name);
    bit ok;

    u_source.load({CASE_DIR, name, ".stream.hex"}, ok);
    if (!ok)
      fail($sformatf("cannot read %s%s.stream.hex", CASE_DIR, name));
    u_source.load_beats({CASE_DIR, name, ".beats.hex"});
    u_sink.load({CASE_DIR, name, ".pixels.hex"}, ok);
    if (!ok)
      fail($sformatf("cannot read %s%s.pixels.hex", CASE_DIR, name));
  endtask

  // The file is offered on s_axis before START, as a DMA set up first would
  task automatic open_case(input string name);
    load_case(name);
    u_source.gap_percent = source_gap_percent;
    u_source.spacing     = source_spacing;
    u_sink.stall_percent = sink_stall_percent;
    u_source.begin_file();
    u_sink.begin_image();
  endtask

  task automatic close_case();
    u_source.stop();
    u_sink.disarm();
    u_sink.hold = 0;
  endtask

  task automatic mark_start();
    start_cycle = core_cycles;
    start_ns    = $realtime;
    u_source.allowed = 1;
  endtask

  task automatic write_start();
    ahb_write(ADDR_CTRL, CTRL_START);
    mark_start();
  endtask

  // START just after a core reset can meet the reset still in the fabric
  // side's synchronizer and get ERROR, so it is retried for a few cycles.
  task automatic write_start_retry();
    logic [31:0] rdata;
    int resp;

    for (int attempt = 0; attempt < START_RETRIES; attempt++) begin
      ahb_access(1'b1, ADDR_CTRL, CTRL_START, 3'd2, rdata, resp);
      if (resp == RESP_OKAY) begin
        mark_start();
        return;
      end
    end
    fail("START still refused well after the reset ended");
  endtask

  task automatic clear_interrupts();
    ahb_write(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ERROR | IRQ_MBIST_DONE);
  endtask

  task automatic wait_not_busy(input string name);
    logic [31:0] status;
    int reads = 0;

    do begin
      ahb_read(ADDR_STATUS, status);
      reads++;
    end while (status[1:0] != 2'b00 && reads < 64);
    if (status[1:0] != 2'b00)
      fail($sformatf("%s: STATUS %08h stays busy", name, status));
  endtask

  // Waits for the image and the input to end. With use_irq the interrupt
  // marks the end and must not come before the last beat. Without it the
  // interrupt must stay low.
  task automatic wait_case_end(input string name, input bit use_irq, input longint limit);
    longint waited = 0;
    bit irq_seen = 0;

    while (waited < limit) begin
      @(posedge core_clk);
      waited++;
      if (irq && !irq_seen) begin
        irq_seen = 1;
        if (!use_irq)
          fail($sformatf("%s: irq high with its enables off", name));
        else if (!u_sink.closed)
          fail($sformatf("%s: interrupt before the last beat", name));
      end
      if (u_sink.closed && u_source.done && (!use_irq || irq_seen))
        break;
    end

    if (waited >= limit) begin
      fail($sformatf("%s: no end in %0d cycles (beats in %0d of %0d, pixels out %0d of %0d, irq %0b)",
                     name, limit, u_source.accepted, u_source.beat_count, u_sink.pixels,
                     u_sink.pixel_count, irq));
      return;
    end

    // BUSY falls with the event, one crossing after the last beat
    if (!use_irq)
      wait_not_busy(name);
  endtask

  function automatic longint case_limit();
    return 20000 + 64 * longint'(u_source.beat_count) + 16 * longint'(u_sink.pixel_count);
  endfunction

  task automatic check_case_end(input string name, input int error_code, input bit use_irq);
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] size;
    logic [31:0] pixels;

    ahb_read(ADDR_STATUS, status);
    if (status[0] !== 1'b0)
      fail($sformatf("%s: STATUS.BUSY still set at the end", name));
    if (status[7:4] !== 4'(error_code))
      fail($sformatf("%s: STATUS.ERROR %0d, expected %0d", name, status[7:4], error_code));

    ahb_read(ADDR_IRQ_STATUS, irq_status);
    if (error_code == 0 && irq_status[1:0] !== 2'b01)
      fail($sformatf("%s: IRQ_STATUS %03b after a good image", name, irq_status[2:0]));
    if (error_code != 0 && irq_status[1] !== 1'b1)
      fail($sformatf("%s: IRQ_STATUS %03b after error %0d", name, irq_status[2:0], error_code));

    // A file stopped before the width field reports 0. Nothing is stated for a
    // file that ends inside the width or height field, so that value is not judged.
    ahb_read(ADDR_IMAGE_SIZE, size);
    if (u_sink.width == 0 && (error_code != ERROR_TRUNCATED || u_source.byte_count <= WIDTH_BYTE) &&
        size !== 32'h0)
      fail($sformatf("%s: IMAGE_SIZE %08h with no size read", name, size));
    if (u_sink.width != 0 &&
        size !== {2'b0, 14'(u_sink.height - 1), 2'b0, 14'(u_sink.width - 1)})
      fail($sformatf("%s: IMAGE_SIZE %08h for %0dx%0d", name, size, u_sink.width,
                     u_sink.height));

    ahb_read(ADDR_PIXELS, pixels);
    if (pixels !== 32'(u_sink.pixels))
      fail($sformatf("%s: PIXELS %0d, %0d seen on m_axis", name, pixels, u_sink.pixels));

    if (u_sink.error_code == 0 && !u_sink.closed_early && u_sink.pixels != u_sink.pixel_count)
      fail($sformatf("%s: %0d pixels out of %0d", name, u_sink.pixels, u_sink.pixel_count));

    clear_interrupts();
    wait_fabric(2);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq still high after IRQ_STATUS was cleared", name));
  endtask

  task automatic report_case(input string name);
    $display("%0.3f ns %s: %s %0dx%0d, %0d pixels, error %0d, %0d cycles", $realtime, test_name,
             name, u_sink.width, u_sink.height, u_sink.pixels, u_sink.error_code,
             u_sink.last_cycle - start_cycle);
  endtask

  // Decode up to the end of both streams, without the register checks
  task automatic decode(input string name, input bit use_irq, input bit retry);
    logic [31:0] status;

    open_case(name);
    ahb_write(ADDR_IRQ_ENABLE, use_irq ? (IRQ_DONE | IRQ_ERROR) : 32'h0);
    if (retry)
      write_start_retry();
    else
      write_start();

    ahb_read(ADDR_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("%s: STATUS.BUSY low just after START", name));

    wait_case_end(name, use_irq, case_limit());
    u_source.stop();
  endtask

  // Whole cases run in one process, for the same reason as the checks
  bit    case_valid = 0;
  string case_name;
  bit    case_use_irq;
  bit    case_retry;

  task automatic run_case(input string name, input bit use_irq = 1, input bit retry = 0);
    case_name    = name;
    case_use_irq = use_irq;
    case_retry   = retry;
    case_valid   = 1;
    wait (!case_valid);
  endtask

  initial begin
    forever begin
      wait (case_valid);
      clear_interrupts();
      decode(case_name, case_use_irq, case_retry);
      account_case(case_name);
      check_costs(case_name);
      check_budget(case_name);
      check_case_end(case_name, u_sink.error_code, case_use_irq);
      u_sink.disarm();
      report_case(case_name);
      case_valid = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Throughput
  // ---------------------------------------------------------------------------

  // Copy and cache-hit runs of a case are read from NAME.runs.hex when it
  // exists: a count, then the first and last output pixel of each run, one
  // number a line. Only beats whose two pixels both belong to the run count,
  // and beats b0 to b1 taken in cycles c0 and c1 add 2(b1 - b0 + 1) pixels
  // in c1 - c0 + 2 cycles, so a steady pixel a cycle gives 1.0.
  localparam int MAX_RUNS = 32768;

  logic [31:0] copy_runs [0:2 * MAX_RUNS];

  bit     measuring       = 0;
  longint measured_pixels = 0;
  longint measured_cycles = 0;
  longint copy_pixels     = 0;
  int     copy_lists      = 0;
  longint copy_cycles     = 0;
  real    measure_first_ns;
  real    measure_last_ns;

  task automatic account_case(input string name);
    int file;
    int runs;
    int first;
    int last;
    int first_beat;
    int last_beat;

    if (!measuring)
      return;

    if (measured_cycles == 0)
      measure_first_ns = start_ns;
    measure_last_ns = $realtime;
    measured_pixels += longint'(u_sink.pixels);
    measured_cycles += longint'(u_sink.last_cycle - start_cycle);

    file = $fopen({CASE_DIR, name, ".runs.hex"}, "r");
    if (file == 0)
      return;
    $fclose(file);

    copy_runs[0] = '0;
    $readmemh({CASE_DIR, name, ".runs.hex"}, copy_runs);
    copy_lists++;
    runs = int'(copy_runs[0]);
    for (int i = 0; i < runs && i < MAX_RUNS; i++) begin
      first = int'(copy_runs[1 + 2 * i]);
      last  = int'(copy_runs[2 + 2 * i]);
      if (last < first || last >= u_sink.pixels) begin
        fail($sformatf("%s: run %0d (%0d to %0d) outside the image", name, i, first, last));
        continue;
      end
      first_beat = (first + 1) / 2;
      last_beat  = (last + 1) / 2 - 1;
      if (last_beat < first_beat)
        continue;
      copy_pixels += 2 * (longint'(last_beat) - longint'(first_beat) + 1);
      copy_cycles += longint'(u_sink.beat_cycle[last_beat] - u_sink.beat_cycle[first_beat]) + 2;
    end
  endtask

  // Stretches of back-to-back copies are read from NAME.costs.hex: a count, then
  // the first and last output pixel and the copy count of each, starting and
  // ending on whole beats. A copy may take two cycles for its length and
  // distance symbols and one more for every pixel after its first.
  localparam int MAX_STRETCHES = 32;

  logic [31:0] cost_list [0:3 * MAX_STRETCHES];

  real worst_cost = 0.0;
  int  cost_stretches = 0;

  task automatic check_costs(input string name);
    int     file;
    int     first;
    int     last;
    int     copies;
    longint cycles;
    longint allowed;

    file = $fopen({CASE_DIR, name, ".costs.hex"}, "r");
    if (file == 0)
      return;
    $fclose(file);

    cost_list[0] = '0;
    $readmemh({CASE_DIR, name, ".costs.hex"}, cost_list);
    for (int i = 0; i < int'(cost_list[0]) && i < MAX_STRETCHES; i++) begin
      first  = int'(cost_list[1 + 3 * i]);
      last   = int'(cost_list[2 + 3 * i]);
      copies = int'(cost_list[3 + 3 * i]);
      if (first % 2 != 0 || last % 2 != 1 || last >= u_sink.pixels) begin
        fail($sformatf("%s: stretch %0d (%0d to %0d) not on whole beats of the image", name, i,
                       first, last));
        continue;
      end

      cycles  = longint'(u_sink.beat_cycle[(last - 1) / 2] - u_sink.beat_cycle[first / 2]) + 2;
      allowed = longint'(last - first + 1 + copies);
      cost_stretches++;
      if (real'(cycles) / real'(allowed) > worst_cost)
        worst_cost = real'(cycles) / real'(allowed);
      $display("%s: %s pixels %0d to %0d, %0d copies in %0d cycles, %0d allowed", test_name, name,
               first, last, copies, cycles, allowed);
    end
  endtask

  // The decode of a case with a budget, from START to the last beat, may take
  // at most that many cycles.
  function automatic longint budget_of(input string name);
    if (name == "code_sparse_lengths")
      return SPARSE_BUDGET;
    return 0;
  endfunction

  task automatic check_budget(input string name);
    longint budget;
    longint cycles;

    budget = budget_of(name);
    if (budget == 0)
      return;
    cycles = longint'(u_sink.last_cycle - start_cycle);
    $display("FIGURE %s_cycles %0d", name, cycles);
    if (cycles > budget)
      fail($sformatf("%s: %0d cycles, over the budget of %0d", name, cycles, budget));
  endtask

  function automatic string ratio(input longint numerator, input longint denominator);
    if (denominator == 0)
      return "0";
    return $sformatf("%0.4f", real'(numerator) / real'(denominator));
  endfunction

  // Without run lists there is nothing to measure, and no figure is printed
  task automatic print_copy_figure(input string figure);
    if (copy_lists == 0)
      $display("%s: no copy run lists in %s, %s not measured", test_name, CASE_DIR, figure);
    else
      $display("FIGURE %s %s", figure, ratio(copy_pixels, copy_cycles));
  endtask

  task automatic measure_group(input string group);
    measuring       = 1;
    measured_pixels = 0;
    measured_cycles = 0;
    copy_pixels     = 0;
    copy_lists      = 0;
    copy_cycles     = 0;
    run_group(group);
    measuring = 0;
    $display("%s: %0d pixels in %0d cycles, %0d copy and cache-hit pixels in %0d cycles",
             test_name, measured_pixels, measured_cycles, copy_pixels, copy_cycles);
  endtask

  // ---------------------------------------------------------------------------
  // Case lists
  // ---------------------------------------------------------------------------

  string cases[$];

  function automatic void case_list(input string group);
    case (group)
      "workload": cases = '{
        "wl_window_128x80", "wl_dialog_64x48", "wl_text_64x48", "wl_icons_48x48",
        "wl_toolbar_64x24", "wl_header_64x32", "wl_list_48x64", "wl_chart_64x40",
        "wl_gallery_48x40", "wl_swatches_64x64"};
      "literals": cases = '{
        "ph_noise_64x48", "ph_texture_64x48", "ph_alpha_48x40"};
      "transforms": cases = '{
        "xf_none", "xf_subtract_green", "xf_predictor", "xf_predictor_bits9", "xf_cross_color",
        "xf_predictor_mode0", "xf_predictor_mode1", "xf_predictor_mode2", "xf_predictor_mode3",
        "xf_predictor_mode4", "xf_predictor_mode5", "xf_predictor_mode6", "xf_predictor_mode7",
        "xf_predictor_mode8", "xf_predictor_mode9", "xf_predictor_mode10",
        "xf_predictor_mode11", "xf_predictor_mode12", "xf_predictor_mode13",
        "xf_predictor_mode14", "xf_predictor_mode15", "xf_predictor_width1",
        "xf_predictor_height1", "xf_order_sg_p_cc", "xf_order_sg_p", "xf_order_p_cc",
        "xf_order_cc_p_sg", "xf_order_p_sg", "xf_order_cc_sg_p", "xf_order_ci_p",
        "xf_order_ci_sg", "xf_order_all_four", "xf_order_p_ci", "xf_palette_1",
        "xf_palette_2", "xf_palette_3", "xf_palette_4", "xf_palette_5", "xf_palette_16",
        "xf_palette_17", "xf_palette_256", "xf_palette_past_end", "xf_palette_short_unbundled",
        "enc_method0", "enc_method6", "enc_quality0", "enc_exact_alpha"};
      "cache": cases = '{
        "cache_bits1", "cache_bits2", "cache_bits3", "cache_bits4", "cache_bits5",
        "cache_bits6", "cache_bits7", "cache_bits8", "cache_bits9", "cache_bits10",
        "cache_bits11", "cache_unwritten", "cache_only_zero", "cache_subimage",
        "pool_cache11"};
      "copies": cases = '{
        "copy_distance_plane", "copy_distance_linear", "copy_map_width16", "copy_map_width3",
        "copy_long", "copy_window_meet", "copy_write_wait", "copy_total25"};
      "short copies": cases = '{
        "copy_short_mixed", "copy_short_d1", "copy_short_d11", "copy_short_d12",
        "copy_short_d8192"};
      "large": cases = '{
        "copy_large_1024x1025"};
      "copy rate": cases = '{
        "groups_copy_rate"};
      "copy rate flat": cases = '{
        "groups_copy_rate_flat"};
      "short copies entropy": cases = '{
        "groups_short_copies"};
      "codes": cases = '{
        "groups_2", "groups_8", "groups_unused", "groups_mixed_blocks", "code_simple_narrow",
        "code_simple_wide", "code_all_single", "code_normal_plain", "code_normal_runs",
        "code_15bit", "code_12bit", "code_simple_dropped", "hdr_alpha_unused",
        "limit_width_2048", "groups_wide_rows", "code_15bit_groups8", "code_sparse_lengths",
        "groups_fit_width1", "groups_fit_width2", "groups_fit_long_codes",
        "groups_fit_two_queued"};
      "errors": cases = '{
        "fmt_riff", "fmt_webp", "fmt_signature", "fmt_version", "fmt_lossy",
        "limit_width_2049", "groups_9", "groups_16", "limit_predictor_blocks",
        "limit_entropy_blocks", "copy_distance_8193", "pool_overflow",
        "bad_transform_repeat", "bad_cache_bits12", "bad_cache_bits0", "bad_code_incomplete",
        "bad_code_oversubscribed", "bad_code_empty", "bad_symbol_count",
        "bad_run_past_alphabet", "bad_copy_before_start", "bad_copy_past_end",
        "bad_copy_past_end_groups", "trunc_header",
        "trunc_codes", "trunc_data", "trunc_last_bits", "trunc_size_6", "trunc_size_8",
        "trunc_size_18", "trunc_size_20", "pool_exact_4", "pool_over_8", "pool_exact_8",
        "keep_hole", "keep_low_clear", "keep_partial", "keep_empty"};
      "stalls": cases = '{
        "wl_toolbar_64x24", "xf_order_all_four", "cache_bits11", "copy_distance_plane",
        "xf_palette_4", "trunc_data", "groups_mixed_blocks", "xf_predictor_mode0"};
      "starved": cases = '{
        "code_normal_runs", "code_normal_plain", "groups_8", "code_15bit", "pool_cache11",
        "code_simple_wide", "bad_symbol_count", "bad_run_past_alphabet"};
      "trickle": cases = '{
        "xf_order_all_four", "xf_order_p_ci", "code_15bit", "groups_9_one_block",
        "groups_unused"};
      default: cases = '{};
    endcase
  endfunction

  localparam string TINY_CASE         = "xf_predictor_mode0";
  localparam string TAG_WRITE         = "cache_tag_write";
  localparam string TAG_READ          = "cache_tag_read";
  localparam int    TAG_READS         = 200;
  localparam string TAG_LITERAL_WRITE = "cache_tag_literal_write";
  localparam string TAG_LITERAL_READ  = "cache_tag_literal_read";
  localparam int    TAG_LITERAL_READS = 40;
  localparam string MEDIUM_CASE       = "wl_toolbar_64x24";
  localparam string FORMAT_CASE       = "fmt_signature";

  task automatic run_group(input string group);
    case_list(group);
    if (cases.size() == 0)
      fail($sformatf("no cases for %s", group));
    foreach (cases[i])
      run_case(cases[i]);
  endtask

  // ---------------------------------------------------------------------------
  // Runs by stream content
  // ---------------------------------------------------------------------------

  // After a core reset the decoder clears its colour cache before the first
  // image, so the measured runs wait for that first.
  task automatic test_workload();
    watchdog_cycles = 4000000;
    power_on();
    wait_core(CACHE_CLEAR_CYCLES);

    measure_group("workload");
    $display("FIGURE pixels_per_cycle %s", ratio(measured_pixels, measured_cycles));
    print_copy_figure("copy_pixels_per_cycle");
    $display("FIGURE cycles %0d", measured_cycles);
    $display("FIGURE workload_start_ns %0d", longint'(measure_first_ns));
    $display("FIGURE workload_end_ns %0d", longint'(measure_last_ns));

    // literal-heavy images, after the power window
    measure_group("literals");
    $display("FIGURE literal_pixels_per_cycle %s", ratio(measured_pixels, measured_cycles));
  endtask

  task automatic test_copies();
    watchdog_cycles = 3000000;
    power_on();
    wait_core(CACHE_CLEAR_CYCLES);

    measure_group("copies");
    print_copy_figure("copy_sweep_pixels_per_cycle");

    run_group("short copies");
    if (cost_stretches == 0)
      fail("no stretch of short copies measured");
    else
      $display("FIGURE short_copy_cost %0.4f", worst_cost);

    // image of over 2^20 pixels
    run_group("large");
  endtask

  // The same tokens without and with an entropy image, then short copies with
  // one. The figures are judged by make entropy-rate, not here, so the run
  // passes on correct pixels.
  task automatic test_copy_rate();
    watchdog_cycles = 1000000;
    power_on();
    wait_core(CACHE_CLEAR_CYCLES);

    measure_copy_rate("copy rate flat", "flat");
    measure_copy_rate("copy rate", "entropy");

    // one- and two-pixel copies at distances 1 to 8192
    worst_cost     = 0.0;
    cost_stretches = 0;
    measure_group("short copies entropy");
    if (cost_stretches == 0)
      fail("no stretch of short copies measured with an entropy image");
    else
      $display("FIGURE entropy_short_copy_cost %0.4f", worst_cost);
    wait_core(2);
  endtask

  task automatic measure_copy_rate(input string group, input string figure);
    worst_cost     = 0.0;
    cost_stretches = 0;
    measure_group(group);
    print_copy_figure({figure, "_copy_pixels_per_cycle"});
    if (cost_stretches == 0)
      fail($sformatf("no stretch of copies measured in %s", group));
    else
      $display("FIGURE %s_copy_cost %0.4f", figure, worst_cost);

    // a probe bound in for the stall counts reports on the next edge
    wait_core(2);
  endtask

  // Each image takes the next cache tag, so the reads wrap the tags past 127
  // at least once. The entry written by the first image must then read zero,
  // and would not if a later image got its tag without a clear in between.
  task automatic test_cache();
    watchdog_cycles = 3000000;
    power_on();
    run_group("cache");
    run_case(TAG_WRITE);
    repeat (TAG_READS)
      run_case(TAG_READ);

    // A literal coded in green and red alone opens these images. Tags taken
    // in the cycles before it would move four an image, skip 127 without a
    // clear and return to the written tag within 32 images. The second write
    // covers a clear met during the first reads.
    repeat (2) begin
      run_case(TAG_LITERAL_WRITE);
      repeat (TAG_LITERAL_READS)
        run_case(TAG_LITERAL_READ);
    end
  endtask

  task automatic test_group(input string group);
    watchdog_cycles = 3000000;
    power_on();
    run_group(group);
  endtask

  task automatic test_errors();
    watchdog_cycles = 2000000;
    power_on();
    run_group("errors");
    abort_during_decode();
    run_case(TINY_CASE);
  endtask

  task automatic test_stalls();
    int gap[8]   = '{30, 60, 0, 50, 90, 10, 40, 70};
    int stall[8] = '{30, 0, 70, 50, 10, 90, 60, 40};

    watchdog_cycles = 3000000;
    power_on();
    case_list("stalls");
    foreach (cases[i]) begin
      source_gap_percent = gap[i % 8];
      sink_stall_percent = stall[i % 8];
      run_case(cases[i]);
    end

    // input far slower than the code reader, so it waits on nearly every field
    source_gap_percent = 96;
    sink_stall_percent = 0;
    run_group("starved");
    source_gap_percent = 0;

    // one beat at a time, so the window runs dry at every beat boundary and
    // the code reader meets it inside its short header fields
    source_spacing = TRICKLE_SPACING;
    run_group("trickle");
    source_spacing = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------

  // A file on offer that nothing has started must stay untaken
  task automatic expect_no_decode(input string what, input int cycles);
    open_case(TINY_CASE);
    wait_core(cycles);
    if (u_source.accepted != 0)
      fail($sformatf("%s: input taken with no START", what));
    close_case();
  endtask

  // The output is held so that the decode cannot end before the ABORT
  task automatic abort_during_decode();
    int waited = 0;

    clear_interrupts();
    open_case(MEDIUM_CASE);
    u_sink.abort_allowed = 1;
    u_sink.hold = 1;
    ahb_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
    write_start();

    while (!m_axis_tvalid && waited < 40000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!m_axis_tvalid)
      fail("abort: no output to hold");

    ahb_write(ADDR_CTRL, CTRL_ABORT);
    u_sink.hold = 0;
    wait_case_end(MEDIUM_CASE, 1, case_limit());
    u_source.stop();
    if (!u_sink.closed_early)
      fail("abort: the image ran to its end");
    check_case_end(MEDIUM_CASE, ERROR_ABORTED, 1);
    close_case();
    report_case(MEDIUM_CASE);
  endtask

  task automatic commands_while_busy();
    clear_interrupts();
    open_case(TINY_CASE);
    u_sink.hold = 1;
    ahb_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
    write_start();

    expect_write_error(ADDR_CTRL, CTRL_START, 3'd2, "START while busy");
    expect_write_error(ADDR_CTRL, CTRL_MBIST_START, 3'd2, "MBIST_START while busy");
    expect_write_error(ADDR_CTRL, CTRL_START | CTRL_MBIST_START, 3'd2, "both starts while busy");
    expect_register(ADDR_STATUS, 32'h3, 32'h1, "STATUS while busy");

    u_sink.hold = 0;
    wait_case_end(TINY_CASE, 1, case_limit());
    u_source.stop();
    check_case_end(TINY_CASE, 0, 1);
    close_case();

    // the refused commands left nothing behind
    expect_no_decode("after refused commands", 600);
    expect_register(ADDR_STATUS, 32'h3, 32'h0, "STATUS after refused commands");
    expect_register(ADDR_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS after refused commands");
  endtask

  task automatic test_registers();
    logic [31:0] rdata;
    logic [11:0] unmapped [6] = '{12'h020, 12'h024, 12'h07c, 12'h100, 12'h800, 12'hffc};
    int resp;

    watchdog_cycles = 1000000;
    power_on();

    // reset values
    expect_register(ADDR_ID, '1, ID_VALUE, "ID");
    expect_register(ADDR_CONFIG, '1, CONFIG_VALUE, "CONFIG");
    expect_register(ADDR_CTRL, '1, '0, "CTRL");
    expect_register(ADDR_STATUS, '1, '0, "STATUS after reset");
    expect_register(ADDR_IRQ_STATUS, '1, '0, "IRQ_STATUS after reset");
    expect_register(ADDR_IRQ_ENABLE, '1, '0, "IRQ_ENABLE after reset");
    expect_register(ADDR_IMAGE_SIZE, '1, '0, "IMAGE_SIZE after reset");
    expect_register(ADDR_PIXELS, '1, '0, "PIXELS after reset");

    // unmapped and read-only addresses
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hffff_ffff);
      expect_register(unmapped[i], '1, '0, "unmapped");
    end
    ahb_write(ADDR_ID, 32'h0);
    ahb_write(ADDR_CONFIG, 32'h0);
    ahb_write(ADDR_STATUS, 32'hffff_ffff);
    ahb_write(ADDR_IRQ_STATUS, 32'hffff_ffff);
    ahb_write(ADDR_IMAGE_SIZE, 32'hffff_ffff);
    ahb_write(ADDR_PIXELS, 32'hffff_ffff);
    expect_register(ADDR_ID, '1, ID_VALUE, "ID after a write");
    expect_register(ADDR_CONFIG, '1, CONFIG_VALUE, "CONFIG after a write");
    expect_register(ADDR_STATUS, '1, '0, "STATUS after a write");
    expect_register(ADDR_IRQ_STATUS, '1, '0, "IRQ_STATUS after a write");
    expect_register(ADDR_IMAGE_SIZE, '1, '0, "IMAGE_SIZE after a write");
    expect_register(ADDR_PIXELS, '1, '0, "PIXELS after a write");

    // IRQ_ENABLE, alone and overlapped with the next read
    ahb_write(ADDR_IRQ_ENABLE, 32'h5);
    expect_register(ADDR_IRQ_ENABLE, '1, 32'h5, "IRQ_ENABLE");
    ahb_write(ADDR_IRQ_ENABLE, 32'hffff_ffff);
    expect_register(ADDR_IRQ_ENABLE, '1, 32'h7, "IRQ_ENABLE upper bits");
    u_ahb.write_then_read(ADDR_IRQ_ENABLE, 32'h2, ADDR_IRQ_ENABLE, rdata);
    if (rdata !== 32'h2)
      fail($sformatf("IRQ_ENABLE read right after its write gave %08h", rdata));
    u_ahb.write_then_read(ADDR_IRQ_ENABLE, 32'h0, ADDR_ID, rdata);
    if (rdata !== ID_VALUE)
      fail($sformatf("ID read right after a write gave %08h", rdata));
    expect_register(ADDR_IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE after overlapped writes");
    if (irq !== 1'b0)
      fail("irq high with nothing pending");

    // sizes other than a word
    for (int size = 0; size < 4; size++) begin
      if (size == 2)
        continue;
      expect_write_error(ADDR_IRQ_ENABLE, 32'h7, 3'(size), "narrow write");
      expect_write_error(ADDR_CTRL, CTRL_START, 3'(size), "narrow START");
      ahb_access(1'b0, ADDR_ID, '0, 3'(size), rdata, resp);
      if (resp != RESP_ERROR)
        fail($sformatf("read with hsize %0d answered %0d", size, resp));
    end
    expect_register(ADDR_IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE after refused writes");
    expect_no_decode("after a narrow START", 400);

    // transfers the slave must ignore
    u_ahb.ignored_write(1'b0, ADDR_IRQ_ENABLE, 32'h7);
    u_ahb.ignored_write(1'b1, ADDR_IRQ_ENABLE, 32'h7);
    expect_register(ADDR_IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE after ignored transfers");

    // events with the enables off, then each enable
    clear_interrupts();
    decode(TINY_CASE, 0, 0);
    close_case();
    expect_register(ADDR_IRQ_STATUS, '1, IRQ_DONE, "IRQ_STATUS after an image");
    decode(FORMAT_CASE, 0, 0);
    close_case();
    expect_register(ADDR_IRQ_STATUS, '1, IRQ_DONE | IRQ_ERROR, "IRQ_STATUS after an error");
    expect_register(ADDR_STATUS, 32'hf3, 32'h10, "STATUS after a format error");

    ahb_write(ADDR_IRQ_ENABLE, IRQ_MBIST_DONE);
    wait_fabric(3);
    if (irq !== 1'b0)
      fail("irq high with only MBIST_DONE enabled");
    ahb_write(ADDR_IRQ_ENABLE, IRQ_DONE);
    wait_fabric(3);
    if (irq !== 1'b1)
      fail("irq low with DONE pending and enabled");
    ahb_write(ADDR_IRQ_ENABLE, IRQ_ERROR);
    wait_fabric(3);
    if (irq !== 1'b1)
      fail("irq low with ERROR pending and enabled");

    // write-one-to-clear
    ahb_write(ADDR_IRQ_STATUS, 32'h0);
    expect_register(ADDR_IRQ_STATUS, '1, IRQ_DONE | IRQ_ERROR, "IRQ_STATUS after writing 0");
    ahb_write(ADDR_IRQ_STATUS, IRQ_DONE);
    expect_register(ADDR_IRQ_STATUS, '1, IRQ_ERROR, "IRQ_STATUS after clearing DONE");
    wait_fabric(3);
    if (irq !== 1'b1)
      fail("irq fell when DONE alone was cleared");
    ahb_write(ADDR_IRQ_STATUS, IRQ_ERROR);
    expect_register(ADDR_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS after clearing ERROR");
    wait_fabric(3);
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS was cleared");

    // commands
    commands_while_busy();
    expect_write_error(ADDR_CTRL, CTRL_START | CTRL_MBIST_START, 3'd2, "both starts");
    expect_no_decode("after both starts", 400);
    expect_register(ADDR_STATUS, 32'h103, 32'h0, "STATUS after both starts");

    ahb_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR | IRQ_MBIST_DONE);
    ahb_write(ADDR_CTRL, CTRL_ABORT);
    wait_fabric(40);
    if (irq !== 1'b0)
      fail("ABORT with nothing running raised an event");
    expect_register(ADDR_STATUS, 32'hf3, 32'h0, "STATUS after an idle ABORT");

    abort_during_decode();
    run_case(TINY_CASE);
  endtask

  // ---------------------------------------------------------------------------
  // Memory test
  // ---------------------------------------------------------------------------

  // Three groups of March C- cannot take fewer cycles than they have
  // operations, so a shorter run left words or macros out.
  task automatic check_mbist_length(input longint cycles, input string what);
    longint operations;

    operations = longint'(MBIST_G0_CYCLES + MBIST_G1_CYCLES + MBIST_G2_CYCLES);
    if (cycles < operations)
      fail($sformatf("%s took %0d cycles, fewer than the %0d operations of its groups", what,
                     cycles, operations));
  endtask

  // Window of the IR-drop analysis with G1 running. Edge 1 is the first
  // core_clk edge to sample the pin and the run ends at edge cycles. Every
  // group takes at least its operation count, so G1 covers the edges from
  // G0 plus the overhead to G0 plus G1, and the window keeps a margin inside.
  task automatic print_mbist_window(input real first_edge_ns, input longint cycles);
    longint overhead;
    longint first;
    longint last;

    overhead = cycles - longint'(MBIST_G0_CYCLES + MBIST_G1_CYCLES + MBIST_G2_CYCLES);
    first    = longint'(MBIST_G0_CYCLES) + overhead + longint'(MBIST_WINDOW_MARGIN);
    last     = longint'(MBIST_G0_CYCLES + MBIST_G1_CYCLES - MBIST_WINDOW_MARGIN);
    if (overhead < 0 || first >= last) begin
      fail($sformatf("no G1 window in a run of %0d cycles", cycles));
      return;
    end
    $display("FIGURE mbist_window_start_ns %0d",
             longint'($ceil(first_edge_ns + real'(first) * core_period)));
    $display("FIGURE mbist_window_end_ns %0d",
             longint'($floor(first_edge_ns + real'(last) * core_period)));
  endtask

  task automatic test_memory_bist();
    logic [63:0] run_start;
    longint cycles;
    real first_edge_ns;

    watchdog_cycles = 400000;
    power_on();

    // started over AHB-Lite, with the test pin low
    clear_interrupts();
    ahb_write(ADDR_IRQ_ENABLE, IRQ_MBIST_DONE);
    ahb_write(ADDR_CTRL, CTRL_MBIST_START);
    run_start = core_cycles;
    expect_register(ADDR_STATUS, 32'h3, 32'h2, "STATUS.MBIST_BUSY after MBIST_START");
    expect_write_error(ADDR_CTRL, CTRL_START, 3'd2, "START during MBIST");
    expect_write_error(ADDR_CTRL, CTRL_MBIST_START, 3'd2, "MBIST_START during MBIST");
    expect_no_decode("during MBIST", 200);

    while (!irq && core_cycles - run_start < 64'(MBIST_CYCLE_LIMIT + 1000))
      @(posedge core_clk);
    cycles = longint'(core_cycles - run_start);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (!irq || cycles > longint'(MBIST_CYCLE_LIMIT))
      fail($sformatf("MBIST over AHB-Lite not done in %0d cycles", MBIST_CYCLE_LIMIT));
    check_mbist_length(cycles, "MBIST over AHB-Lite");
    expect_register(ADDR_STATUS, 32'h1f303, 32'h100, "STATUS after MBIST");
    expect_register(ADDR_IRQ_STATUS, '1, IRQ_MBIST_DONE, "IRQ_STATUS after MBIST");
    clear_interrupts();

    // the macros decode again after the run
    run_case(TINY_CASE);

    // started by the test pin
    @(posedge core_clk);
    #(DRIVE_DELAY);
    test_mbist = 1'b1;
    run_start = core_cycles;
    first_edge_ns = $realtime - DRIVE_DELAY + core_period;
    wait_core(200);
    expect_write_error(ADDR_CTRL, CTRL_START, 3'd2, "START during a pin-started MBIST");
    while (!test_mbist_done && core_cycles - run_start < 64'(MBIST_CYCLE_LIMIT + 1000))
      @(posedge core_clk);
    cycles = longint'(core_cycles - run_start);
    $display("FIGURE mbist_pin_cycles %0d", cycles);
    if (!test_mbist_done || cycles > longint'(MBIST_CYCLE_LIMIT))
      fail($sformatf("MBIST from test_mbist not done in %0d cycles", MBIST_CYCLE_LIMIT));
    check_mbist_length(cycles, "MBIST from test_mbist");
    print_mbist_window(first_edge_ns, cycles);
    if (test_mbist_fail !== 1'b0 || test_mbist_macro !== 5'd0)
      fail($sformatf("MBIST failed on macro %0d", test_mbist_macro));

    // outputs stay put while the pin stays high
    wait_core(300);
    expect_register(ADDR_STATUS, 32'h1f303, 32'h100, "STATUS after a pin-started MBIST");
    @(posedge core_clk);
    #(DRIVE_DELAY);
    test_mbist = 1'b0;
    wait_core(8);

    clear_interrupts();
    run_case(TINY_CASE);
  endtask

  // ---------------------------------------------------------------------------
  // Memory test with a stuck bit
  // ---------------------------------------------------------------------------

  // MBIST number of a macro instance, or -1 for a name that is not one
  function automatic int macro_number(input string name);
    string prefixes[6] = '{"u_table_ram", "u_window_ram", "u_row_ram", "u_subimage_ram",
                           "u_cache_ram", "u_palette_ram"};
    int    firsts[6]   = '{0, 4, 14, 16, 12, 13};
    int    counts[6]   = '{4, 8, 2, 4, 1, 1};
    int    length;
    int    index;

    for (int i = 0; i < 6; i++) begin
      length = prefixes[i].len();
      if (counts[i] == 1 && name == prefixes[i])
        return firsts[i];
      if (counts[i] > 1 && name.len() == length + 3 && name.substr(0, length - 1) == prefixes[i] &&
          name[length] == "[" && name[length + 2] == "]") begin
        index = int'(name[length + 1]) - int'("0");
        if (index >= 0 && index < counts[i])
          return firsts[i] + index;
      end
    end
    return -1;
  endfunction

  task automatic wait_mbist_event(input string what);
    logic [63:0] run_start;

    run_start = core_cycles;
    while (!irq && core_cycles - run_start < 64'(MBIST_CYCLE_LIMIT + 1000))
      @(posedge core_clk);
    if (!irq || core_cycles - run_start > 64'(MBIST_CYCLE_LIMIT))
      fail($sformatf("%s: no MBIST_DONE within %0d cycles", what, MBIST_CYCLE_LIMIT));
  endtask

  // The macro model named by +mbist_stuck holds one data bit, so every run
  // must fail on exactly that macro, over AHB-Lite and at the test pins.
  task automatic test_mbist_fault();
    string       stuck;
    int          macro;
    logic [31:0] result;
    logic [63:0] run_start;

    watchdog_cycles = 400000;
    if (!$value$plusargs("mbist_stuck=%s", stuck))
      stuck = "";
    macro = macro_number(stuck);
    if (macro < 0) begin
      fail($sformatf("+mbist_stuck=%s names no macro", stuck));
      return;
    end
    result = 32'h300 | (32'(macro) << 12);
    power_on();

    // started over AHB-Lite
    clear_interrupts();
    ahb_write(ADDR_IRQ_ENABLE, IRQ_MBIST_DONE);
    ahb_write(ADDR_CTRL, CTRL_MBIST_START);
    wait_mbist_event("first run");
    expect_register(ADDR_STATUS, 32'h1f303, result, "STATUS after a run with a stuck bit");
    expect_register(ADDR_IRQ_STATUS, '1, IRQ_MBIST_DONE, "IRQ_STATUS after a failing run");
    clear_interrupts();

    // the next run clears the result as it is accepted
    ahb_write(ADDR_CTRL, CTRL_MBIST_START);
    expect_register(ADDR_STATUS, 32'h1f303, 32'h2, "STATUS once a second run is accepted");
    wait_mbist_event("second run");
    expect_register(ADDR_STATUS, 32'h1f303, result, "STATUS after a second failing run");
    clear_interrupts();

    // started by the test pin
    @(posedge core_clk);
    #(DRIVE_DELAY);
    test_mbist = 1'b1;
    run_start = core_cycles;
    wait_core(200);
    expect_register(ADDR_STATUS, 32'h1f303, 32'h2, "STATUS during a pin-started run");
    if ({test_mbist_done, test_mbist_fail, test_mbist_macro} !== 7'b0)
      fail("test_mbist outputs kept the last result into a new run");
    while (!test_mbist_done && core_cycles - run_start < 64'(MBIST_CYCLE_LIMIT + 1000))
      @(posedge core_clk);
    if (!test_mbist_done)
      fail($sformatf("pin-started run not done in %0d cycles", MBIST_CYCLE_LIMIT));
    if (test_mbist_fail !== 1'b1 || test_mbist_macro !== 5'(macro))
      fail($sformatf("test_mbist_fail %b, test_mbist_macro %0d, expected macro %0d",
                     test_mbist_fail, test_mbist_macro, macro));
    wait_core(300);
    if (test_mbist_done !== 1'b1 || test_mbist_fail !== 1'b1 || test_mbist_macro !== 5'(macro))
      fail("test_mbist outputs changed with the pin still high");
    expect_register(ADDR_STATUS, 32'h1f303, result, "STATUS after a pin-started failing run");
    expect_register(ADDR_IRQ_STATUS, '1, IRQ_MBIST_DONE, "IRQ_STATUS after a pin-started run");

    @(posedge core_clk);
    #(DRIVE_DELAY);
    test_mbist = 1'b0;
    wait_core(8);
    clear_interrupts();
    $display("%0.3f ns %s: %s failed as macro %0d", $realtime, test_name, stuck, macro);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  localparam int KIND_CORE   = 0;
  localparam int KIND_FABRIC = 1;
  localparam int KIND_BOTH   = 2;

  function automatic string kind_name(input int kind);
    if (kind == KIND_CORE)
      return "core";
    if (kind == KIND_FABRIC)
      return "fabric";
    return "both";
  endfunction

  function automatic string response_name(input int resp);
    if (resp == RESP_OKAY)
      return "OKAY";
    if (resp == RESP_ERROR)
      return "ERROR";
    return "cut by the reset";
  endfunction

  task automatic assert_resets(input int kind);
    if (kind != KIND_FABRIC)
      core_rst_n = 1'b0;
    if (kind != KIND_CORE)
      fabric_rst_n = 1'b0;
  endtask

  task automatic release_resets(input int kind);
    case (kind)
      KIND_CORE: begin
        release_core_reset(CORE_RESET_CYCLES, FABRIC_RESET_CYCLES);
        first_access_after_core_reset();
      end
      KIND_FABRIC: begin
        release_fabric_reset(CORE_RESET_CYCLES, FABRIC_RESET_CYCLES);
        first_access_after_fabric_reset();
      end
      default: begin
        fork
          release_core_reset(CORE_RESET_CYCLES, FABRIC_RESET_CYCLES);
          begin
            release_fabric_reset(CORE_RESET_CYCLES, FABRIC_RESET_CYCLES);
            first_access_after_fabric_reset();
          end
        join
      end
    endcase
  endtask

  // A core reset ends the decode, and nothing may start again until a new
  // START. The next file is offered from the first cycle after the reset.
  task automatic recover_after_core_reset(input string what);
    wait_not_busy(what);
    clear_interrupts();
    run_case(TINY_CASE, 1, 1);
  endtask

  // With the fabric side alone in reset the decode either never saw its
  // START or goes on to a complete image or a closing beat, and drains its
  // input either way.
  task automatic recover_after_fabric_reset(input string what);
    longint waited = 0;

    while (!(u_sink.closed && u_source.done) && waited < case_limit()) begin
      if (u_source.accepted == 0 && u_sink.beats == 0 && waited >= 4000)
        break;
      @(posedge core_clk);
      waited++;
    end
    if (u_source.accepted != 0 && !(u_sink.closed && u_source.done))
      fail($sformatf("%s: decode neither ended nor closed its streams", what));
    close_case();

    wait_fabric(16);
    wait_not_busy(what);
    clear_interrupts();
    run_case(TINY_CASE);
  endtask

  task automatic recover(input int kind, input string what);
    if (kind == KIND_FABRIC)
      recover_after_fabric_reset(what);
    else
      recover_after_core_reset(what);
  endtask

  // Reset while the decode is still running its input or output
  task automatic mid_traffic_reset(input int kind, input bit on_output, input bit hold_output);
    string what;
    int target;
    longint waited = 0;

    if (hold_output)
      what = $sformatf("%s reset with the output held", kind_name(kind));
    else if (on_output)
      what = $sformatf("%s reset during output", kind_name(kind));
    else
      what = $sformatf("%s reset during input", kind_name(kind));
    clear_interrupts();
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
    sink_stall_percent = hold_output ? 0 : 30;
    open_case(MEDIUM_CASE);
    sink_stall_percent = 0;
    u_sink.abort_allowed = 1;
    u_sink.hold = hold_output;
    write_start();

    target = 1 + random_below(on_output ? 12 : u_source.beat_count / 2 + 1);
    while (waited < case_limit()) begin
      if (hold_output ? m_axis_tvalid : on_output ? u_sink.beats >= target
                                                  : u_source.accepted >= target)
        break;
      @(posedge core_clk);
      waited++;
    end
    if (waited >= case_limit())
      fail($sformatf("%s: the decode never reached the reset point", what));

    async_delay();
    assert_resets(kind);
    u_sink.hold = 0;
    if (kind != KIND_FABRIC)
      close_case();
    release_resets(kind);
    recover(kind, what);
    $display("%0.3f ns %s: %s, recovered", $realtime, test_name, what);
  endtask

  // Reset placed offset core cycles after the edge that drives START's
  // address phase, which covers the command's crossing and the first beats.
  task automatic crossing_reset(input int kind, input int offset);
    string what;
    logic [31:0] rdata;
    int resp;
    int taken;

    what = $sformatf("%s reset %0d cycles into START", kind_name(kind), offset);
    clear_interrupts();
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
    open_case(TINY_CASE);
    u_sink.abort_allowed = 1;
    u_source.allowed = 1;

    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fork
      u_ahb.access(1'b1, ADDR_CTRL, 3'd2, CTRL_START, 1'b1, rdata, resp);
      begin
        #(core_period * (real'(offset) + 0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
        assert_resets(kind);
        if (kind != KIND_FABRIC)
          close_case();
      end
    join
    if (kind == KIND_CORE && resp == RESP_RESET)
      fail($sformatf("%s: AHB-Lite transfer cut by a core reset", what));
    taken = u_source.accepted;

    release_resets(kind);
    recover(kind, what);
    $display("%0.3f ns %s: %s, START answered %s, %0d beats taken before the reset", $realtime,
             test_name, what, response_name(resp), taken);
  endtask

  // START and MBIST_START must be refused once the fabric side sees the core
  // reset, so this reset is held longer than the minimum to fit both.
  task automatic start_in_core_reset(input logic [31:0] command);
    logic [31:0] status;

    async_delay();
    core_rst_n = 1'b0;
    fork
      release_core_reset(2 * CORE_RESET_CYCLES, 2 * FABRIC_RESET_CYCLES);
      begin
        wait_fabric(4);
        expect_write_error(ADDR_CTRL, command, 3'd2, "command during core reset");
        ahb_read(ADDR_STATUS, status);
        if (status[1:0] !== 2'b00)
          fail($sformatf("STATUS %08h during core reset", status));
        if (core_rst_n !== 1'b0)
          fail("core reset ended before the refused command");
      end
    join
    expect_no_decode("after a command refused in core reset", 3000);
    expect_register(ADDR_STATUS, 32'h3, 32'h0, "STATUS after a command refused in reset");
  endtask

  // hreadyout must rise at once when the fabric reset cuts an ERROR response
  task automatic fabric_reset_in_error_response();
    logic [31:0] rdata;
    int resp;

    fork
      u_ahb.access(1'b1, ADDR_IRQ_ENABLE, 3'd0, 32'h7, 1'b0, rdata, resp);
      begin
        wait (hreadyout === 1'b0);
        #(fabric_period * 0.3);
        fabric_rst_n = 1'b0;
      end
    join
    release_fabric_reset(CORE_RESET_CYCLES, FABRIC_RESET_CYCLES);
    first_access_after_fabric_reset();
    expect_register(ADDR_IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE after the cut transfer");
  endtask

  // Both seeds' sequences run one after the other. The second seed moves the
  // fabric clock to its own phase by stretching one half cycle while idle.
  task automatic test_resets();
    int  second_seed;
    real first_phase;

    watchdog_cycles = 3000000;
    reset_sequence();
    if ($value$plusargs("second_seed=%d", second_seed)) begin
      first_phase = fabric_phase;
      seed_random(second_seed);
      fabric_shift = fabric_phase > first_phase ? fabric_phase - first_phase
                                                : fabric_phase - first_phase + fabric_period;
      $display("%s: seed %0d, fabric_clk moved by %0.3f ns", test_name, second_seed, fabric_shift);
      wait_fabric(2);
      reset_sequence();
    end
  endtask

  task automatic reset_sequence();
    power_on();

    start_in_core_reset(CTRL_START);
    start_in_core_reset(CTRL_MBIST_START);
    run_case(TINY_CASE);
    fabric_reset_in_error_response();

    for (int kind = 0; kind < 3; kind++) begin
      mid_traffic_reset(kind, 1'b0, 1'b0);
      mid_traffic_reset(kind, 1'b1, 1'b0);
      mid_traffic_reset(kind, 1'b1, 1'b1);
    end

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 16; offset++)
        crossing_reset(kind, offset);
  endtask

  // ---------------------------------------------------------------------------
  // MBIST races
  // ---------------------------------------------------------------------------

  localparam int MBIST_OPERATIONS    = MBIST_G0_CYCLES + MBIST_G1_CYCLES + MBIST_G2_CYCLES;
  localparam int CACHE_ENTRIES       = 2048;
  localparam int SEEN_CORE_CYCLES    = 4;
  localparam int EVENT_FABRIC_CYCLES = 5;
  localparam int RUN_SLACK_CYCLES    = 16;
  localparam int RACE_OFFSETS        = 13;
  localparam int RACE_STATUS_READS   = 16;
  localparam int RACE_QUIET_CYCLES   = 3000;
  localparam int HELD_LEAD_CYCLES    = 8;
  localparam int HELD_LAG_CYCLES     = 12;
  localparam int START_ATTEMPTS      = 2000;

  localparam int OUTCOME_REFUSED      = 0;
  localparam int OUTCOME_RUN_FIRST    = 1;
  localparam int OUTCOME_DECODE_FIRST = 2;

  // Pin results and input beats seen since watch_race
  bit          race_watch = 0;
  int          done_rises = 0;
  bit          done_fell  = 0;
  bit          input_seen = 0;
  logic [63:0] done_rise_cycle;
  logic [63:0] done_fall_cycle;
  logic [63:0] first_input_cycle;
  logic [63:0] last_input_cycle;
  logic        done_q = 1'b0;
  int          pin_high_cycles = 0;

  longint pin_run_cycles = 0;
  int     pin_answers [2][RACE_OFFSETS];
  int     held_outcomes [HELD_LEAD_CYCLES + HELD_LAG_CYCLES + 1];

  // The test outputs are cleared while the pin is low, but a rise within the
  // settle time is still not counted as the end of a run.
  always @(posedge core_clk) begin
    pin_high_cycles = test_mbist ? pin_high_cycles + 1 : 0;
    if (race_watch) begin
      if (test_mbist_done === 1'b1 && done_q !== 1'b1 &&
          pin_high_cycles > MBIST_SETTLE_CYCLES) begin
        done_rises++;
        done_rise_cycle = core_cycles;
      end
      if (test_mbist_done !== 1'b1 && done_q === 1'b1 && test_mbist) begin
        done_fell       = 1;
        done_fall_cycle = core_cycles;
      end
      if (s_axis_tvalid && s_axis_tready) begin
        if (!input_seen)
          first_input_cycle = core_cycles;
        input_seen       = 1;
        last_input_cycle = core_cycles;
      end
    end
    done_q = test_mbist_done;
  end

  function automatic void watch_race();
    done_rises = 0;
    done_fell  = 0;
    input_seen = 0;
    race_watch = 1;
  endfunction

  // The pin passes the core's sync_2ff and then reaches the fabric side as
  // an event does, so this is the latest the fabric side can see its run.
  function automatic real seen_ns();
    return real'(SEEN_CORE_CYCLES) * core_period + real'(EVENT_FABRIC_CYCLES) * fabric_period;
  endfunction

  function automatic longint later_of(input logic [63:0] first, input logic [63:0] second);
    return longint'(first > second ? first : second);
  endfunction

  task automatic raise_pin();
    @(posedge core_clk);
    #(DRIVE_DELAY);
    test_mbist = 1'b1;
  endtask

  task automatic lower_pin();
    @(posedge core_clk);
    #(DRIVE_DELAY);
    test_mbist = 1'b0;
    wait_core(MBIST_GATE_CYCLES + 4);
  endtask

  task automatic wait_run_end(input longint limit, input string what);
    longint waited = 0;

    while (done_rises == 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (done_rises == 0)
      fail($sformatf("%s: no test_mbist_done in %0d cycles", what, limit));
  endtask

  // Result of a good run, with its event taken and cleared
  task automatic check_run_result(input string what);
    wait_fabric(2 * EVENT_FABRIC_CYCLES);
    if (test_mbist_fail !== 1'b0 || test_mbist_macro !== 5'd0)
      fail($sformatf("%s: test_mbist_fail %b, test_mbist_macro %0d", what, test_mbist_fail,
                     test_mbist_macro));
    expect_register(ADDR_STATUS, 32'h1f302, 32'h100, {what, ": STATUS after the run"});
    expect_register(ADDR_IRQ_STATUS, IRQ_MBIST_DONE, IRQ_MBIST_DONE,
                    {what, ": IRQ_STATUS after the run"});
    ahb_write(ADDR_IRQ_STATUS, IRQ_MBIST_DONE);
  endtask

  // A second run would clear test_mbist_done as it starts and raise a
  // second event. The window covers a cache clear, which could delay it.
  task automatic quiet_window(input string what, output int events);
    logic irq_q;

    events = 1;
    irq_q  = irq;
    repeat (RACE_QUIET_CYCLES) begin
      @(posedge core_clk);
      if (irq && !irq_q)
        events++;
      irq_q = irq;
    end
    if (done_rises != 1 || (done_fell && done_fall_cycle > done_rise_cycle))
      fail($sformatf("%s: a second run (%0d ends, a start after the first end)", what,
                     done_rises));
    if (events != 1)
      fail($sformatf("%s: %0d MBIST_DONE events", what, events));
    expect_register(ADDR_STATUS, 32'h1f303, 32'h100, {what, ": STATUS after the quiet window"});
    expect_register(ADDR_IRQ_STATUS, '1, 32'h0, {what, ": IRQ_STATUS after the quiet window"});
  endtask

  // What the documents fix about a command that meets the pin: OKAY when it
  // was answered before the pin rose, ERROR once the run must have been seen.
  task automatic check_answer(input string what, input int resp, input real pin_ns,
                              input real write_ns, input real answer_ns);
    if (resp != RESP_OKAY && resp != RESP_ERROR)
      fail($sformatf("%s: answered %s", what, response_name(resp)));
    else if (answer_ns <= pin_ns && resp != RESP_OKAY)
      fail($sformatf("%s: ERROR for a write answered %0.3f ns before the pin rose", what,
                     pin_ns - answer_ns));
    else if (write_ns >= pin_ns + seen_ns() && resp != RESP_ERROR)
      fail($sformatf("%s: OKAY for a write %0.3f ns after the pin rose", what,
                     write_ns - pin_ns));
  endtask

  // Pin-started run from idle, the length the other runs are held to
  task automatic reference_run();
    logic [63:0] rise_cycle;

    clear_interrupts();
    ahb_write(ADDR_IRQ_ENABLE, IRQ_MBIST_DONE);
    watch_race();
    raise_pin();
    rise_cycle = core_cycles;
    wait_run_end(MBIST_CYCLE_LIMIT + 1000, "reference run");
    pin_run_cycles = longint'(done_rise_cycle - rise_cycle);
    check_mbist_length(pin_run_cycles, "reference run");
    check_run_result("reference run");
    $display("RACE reference: pin-started run of %0d cycles from the pin to test_mbist_done",
             pin_run_cycles);
    lower_pin();
  endtask

  // The output is held so that the pin certainly rises inside the decode
  task automatic pin_during_decode();
    string       what = "pin during a decode";
    logic [31:0] status;
    logic [63:0] rise_cycle;
    real         rise_ns;
    real         read_ns;
    real         visible_ns = -1.0;
    longint      decode_end;
    longint      run_cycles;
    int          waited = 0;
    int          events;

    clear_interrupts();
    watch_race();
    open_case(MEDIUM_CASE);
    u_sink.hold = 1;
    ahb_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR | IRQ_MBIST_DONE);
    write_start();
    while (!m_axis_tvalid && waited < 40000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!m_axis_tvalid)
      fail({what, ": no output to hold"});

    raise_pin();
    rise_cycle = core_cycles;
    rise_ns    = $realtime;

    // BUSY throughout, MBIST_BUSY once the fabric side has seen the pin
    repeat (RACE_STATUS_READS) begin
      read_ns = $realtime;
      ahb_read(ADDR_STATUS, status);
      if (status[0] !== 1'b1)
        fail($sformatf("%s: STATUS %08h with the decode held", what, status));
      if (status[1] === 1'b1 && visible_ns < 0.0)
        visible_ns = read_ns - rise_ns;
      if (read_ns >= rise_ns + seen_ns() && status[1] !== 1'b1)
        fail($sformatf("%s: MBIST_BUSY 0 in a read %0.3f ns after the pin rose", what,
                       read_ns - rise_ns));
    end
    if (done_fell)
      fail($sformatf("%s: the run started %0d cycles after the pin, with the decode held", what,
                     done_fall_cycle - rise_cycle));

    // the previous run's result is not shown again while this run waits
    if (test_mbist_done !== 1'b0)
      fail($sformatf("%s: test_mbist_done %b while the run waits for the decode", what,
                     test_mbist_done));

    u_sink.hold = 0;
    wait_case_end(MEDIUM_CASE, 1, case_limit());
    u_source.stop();
    decode_end = later_of(u_sink.last_cycle, last_input_cycle);
    check_case_end(MEDIUM_CASE, 0, 1);
    close_case();
    report_case(MEDIUM_CASE);
    expect_register(ADDR_STATUS, 32'h3, 32'h2, {what, ": STATUS after the decode"});

    wait_run_end(MBIST_CYCLE_LIMIT + 1000, what);
    run_cycles = longint'(done_rise_cycle) - decode_end;
    if (run_cycles < longint'(MBIST_OPERATIONS))
      fail($sformatf("%s: test_mbist_done only %0d cycles after the decode's end", what,
                     run_cycles));
    if (run_cycles > pin_run_cycles + RUN_SLACK_CYCLES)
      fail($sformatf("%s: run ended %0d cycles after the decode, %0d from idle", what, run_cycles,
                     pin_run_cycles));
    if (done_fell && longint'(done_fall_cycle) < decode_end)
      fail($sformatf("%s: the run started %0d cycles before the decode's end", what,
                     decode_end - longint'(done_fall_cycle)));
    check_run_result(what);
    quiet_window(what, events);
    $display("RACE a: decode bit-exact, MBIST_BUSY first read as 1 %0.3f ns after the pin",
             visible_ns);
    $display("RACE a: run ended %0d cycles after the decode (%0d from idle), %0d MBIST_DONE event",
             run_cycles, pin_run_cycles, events);
    lower_pin();
  endtask

  // The write's address phase is driven offset fabric cycles after the pin
  // rises, or before it with write_first.
  task automatic pin_and_write(input bit write_first, input int offset);
    string       what;
    logic [31:0] rdata;
    logic [63:0] first_cycle;
    longint      run_cycles;
    real         pin_ns;
    real         write_ns;
    real         answer_ns;
    int          resp;
    int          events;

    what = $sformatf("%s by %0d", write_first ? "write first" : "pin first", offset);
    clear_interrupts();
    ahb_write(ADDR_IRQ_ENABLE, IRQ_MBIST_DONE);
    watch_race();

    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    first_cycle = core_cycles;
    fork
      begin
        if (!write_first && offset > 0) begin
          repeat (offset) @(posedge fabric_clk);
          #(DRIVE_DELAY);
        end
        write_ns = $realtime;
        u_ahb.access(1'b1, ADDR_CTRL, 3'd2, CTRL_MBIST_START, 1'b1, rdata, resp);
        answer_ns = $realtime;
      end
      begin
        if (write_first && offset > 0) begin
          repeat (offset) @(posedge fabric_clk);
          #(DRIVE_DELAY);
        end
        pin_ns = $realtime;
        test_mbist = 1'b1;
      end
    join
    check_answer(what, resp, pin_ns, write_ns, answer_ns);
    pin_answers[write_first][offset] = resp;

    wait_run_end(MBIST_CYCLE_LIMIT + 1000, what);
    run_cycles = longint'(done_rise_cycle - first_cycle);
    check_mbist_length(run_cycles, what);
    check_run_result(what);
    quiet_window(what, events);
    $display("RACE b %s: MBIST_START answered %s, %0d run, %0d MBIST_DONE event, %0d cycles",
             what, response_name(resp), done_rises, events, run_cycles);
    lower_pin();
  endtask

  function automatic string answer_list(input bit write_first);
    string list = "";

    for (int offset = 0; offset < RACE_OFFSETS; offset++)
      list = {list, pin_answers[write_first][offset] == RESP_OKAY ? "O" : "E"};
    return list;
  endfunction

  function automatic string outcome_list();
    string list = "";

    foreach (held_outcomes[i])
      list = {list, held_outcomes[i] == OUTCOME_REFUSED ? "E" :
                    held_outcomes[i] == OUTCOME_RUN_FIRST ? "R" : "D"};
    return list;
  endfunction

  // The pin rises offset core cycles after START's address phase is driven
  task automatic start_before_pin(input int offset);
    string       what;
    logic [31:0] rdata;
    longint      limit;
    longint      decode_end;
    longint      gap;
    real         pin_ns;
    real         write_ns;
    real         answer_ns;
    int          resp;
    int          outcome;
    int          events;
    longint      waited = 0;

    what = $sformatf("START then pin by %0d", offset);
    clear_interrupts();
    ahb_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR | IRQ_MBIST_DONE);
    watch_race();
    open_case(TINY_CASE);

    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fork
      begin
        repeat (HELD_LEAD_CYCLES / 2) @(posedge fabric_clk);
        #(DRIVE_DELAY);
        write_ns = $realtime;
        u_ahb.access(1'b1, ADDR_CTRL, 3'd2, CTRL_START, 1'b1, rdata, resp);
        answer_ns = $realtime;
        if (resp == RESP_OKAY)
          mark_start();
      end
      begin
        #(core_period * real'(HELD_LEAD_CYCLES + offset));
        pin_ns = $realtime;
        test_mbist = 1'b1;
      end
    join
    check_answer(what, resp, pin_ns, write_ns, answer_ns);

    limit = longint'(MBIST_CYCLE_LIMIT + CACHE_CLEAR_CYCLES) + case_limit();
    while (!(done_rises > 0 && (resp != RESP_OKAY || (u_sink.closed && u_source.done))) &&
           waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: run ended %0d, image closed %0b, input read %0b after %0d cycles", what,
                     done_rises, u_sink.closed, u_source.done, limit));
    u_source.stop();

    if (resp != RESP_OKAY) begin
      outcome = OUTCOME_REFUSED;
      check_run_result(what);
      quiet_window(what, events);
      if (u_source.accepted != 0)
        fail($sformatf("%s: %0d beats taken after a refused START", what, u_source.accepted));
      close_case();
      $display("RACE c %s: START answered ERROR, %0d run, %0d MBIST_DONE event", what,
               done_rises, events);
      held_outcomes[offset + HELD_LEAD_CYCLES] = outcome;
      lower_pin();
      return;
    end

    // the decode either went first or waited for the run and the cache clear
    decode_end = later_of(u_sink.last_cycle, last_input_cycle);
    if (input_seen && first_input_cycle < done_rise_cycle) begin
      outcome = OUTCOME_DECODE_FIRST;
      gap     = longint'(done_rise_cycle) - decode_end;
      if (gap < longint'(MBIST_OPERATIONS))
        fail($sformatf("%s: test_mbist_done only %0d cycles after the decode's end", what,
                       gap));
    end else begin
      outcome = OUTCOME_RUN_FIRST;
      gap     = longint'(first_input_cycle - done_rise_cycle);
      if (gap < longint'(CACHE_ENTRIES - MBIST_HOLD_CYCLES))
        fail($sformatf("%s: first beat %0d cycles after test_mbist_done, inside the cache clear",
                       what, gap));
    end

    wait_not_busy(what);
    check_run_result(what);
    check_case_end(TINY_CASE, 0, 1);
    quiet_window(what, events);
    close_case();
    report_case(TINY_CASE);
    $display("RACE c %s: START answered OKAY, %s first, %0d cycles between, %0d run, %0d event",
             what, outcome == OUTCOME_RUN_FIRST ? "run" : "decode", gap, done_rises, events);
    held_outcomes[offset + HELD_LEAD_CYCLES] = outcome;
    lower_pin();
  endtask

  // The cache holds March C- data after a run. The first images after it
  // hit entries they never wrote, which must read as empty.
  task automatic cache_after_run();
    string       what = "cache after a pin-started run";
    logic [31:0] rdata;
    logic [63:0] done_cycle;
    logic [63:0] call_cycle;
    longint      gap;
    int          attempts = 0;
    int          resp = RESP_ERROR;

    run_case("cache_bits11");
    run_case(TAG_WRITE);

    clear_interrupts();
    ahb_write(ADDR_IRQ_ENABLE, IRQ_MBIST_DONE);
    watch_race();
    raise_pin();
    wait_run_end(MBIST_CYCLE_LIMIT + 1000, what);
    check_run_result(what);
    lower_pin();
    done_cycle = done_rise_cycle;
    run_case(TAG_READ);
    gap = longint'(first_input_cycle - done_cycle);
    if (gap < longint'(CACHE_ENTRIES - MBIST_HOLD_CYCLES))
      fail($sformatf("%s: first beat %0d cycles after test_mbist_done, inside the cache clear",
                     what, gap));
    run_case("cache_unwritten");
    run_case("cache_only_zero");
    $display("RACE d: %s, first beat of %s %0d cycles after test_mbist_done", what, TAG_READ,
             gap);

    // START repeated from just before the run's end until it is taken
    what = "cache after an early START";
    clear_interrupts();
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
    ahb_write(ADDR_CTRL, CTRL_MBIST_START);
    open_case("cache_unwritten");
    watch_race();
    wait_core(MBIST_OPERATIONS - 200);
    while (resp != RESP_OKAY && attempts < START_ATTEMPTS) begin
      call_cycle = core_cycles;
      ahb_access(1'b1, ADDR_CTRL, CTRL_START, 3'd2, rdata, resp);
      attempts++;
      if (resp != RESP_OKAY && resp != RESP_ERROR)
        fail($sformatf("%s: START answered %s", what, response_name(resp)));
    end
    if (resp != RESP_OKAY) begin
      fail($sformatf("%s: START refused %0d times", what, attempts));
      close_case();
      return;
    end
    mark_start();
    expect_register(ADDR_STATUS, 32'h1, 32'h1, {what, ": STATUS.BUSY after START"});

    // MBIST_DONE is set within five fabric cycles of the run's end
    wait_case_end("cache_unwritten", 0, case_limit() + CACHE_CLEAR_CYCLES);
    u_source.stop();
    gap = longint'(first_input_cycle - call_cycle);
    if (gap < longint'(CACHE_ENTRIES - 2 * EVENT_FABRIC_CYCLES))
      fail($sformatf("%s: first beat taken %0d cycles after START, inside the cache clear", what,
                     gap));
    expect_register(ADDR_IRQ_STATUS, IRQ_MBIST_DONE, IRQ_MBIST_DONE,
                    {what, ": IRQ_STATUS.MBIST_DONE"});
    check_case_end("cache_unwritten", 0, 0);
    close_case();
    report_case("cache_unwritten");
    $display("RACE d: %s, taken at attempt %0d, first beat %0d cycles after it", what, attempts,
             gap);
  endtask

  task automatic test_mbist_races();
    int run_first = 0;

    watchdog_cycles = 2500000;
    power_on();
    wait_core(CACHE_CLEAR_CYCLES);

    reference_run();
    pin_during_decode();

    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
      pin_and_write(1'b0, offset);
      pin_and_write(1'b1, offset);
    end
    $display("RACE b: answers by offset 0 to %0d, pin first %s, write first %s (O OKAY, E ERROR)",
             RACE_OFFSETS - 1, answer_list(1'b0), answer_list(1'b1));

    for (int offset = -HELD_LEAD_CYCLES; offset <= HELD_LAG_CYCLES; offset++)
      start_before_pin(offset);
    foreach (held_outcomes[i])
      if (held_outcomes[i] == OUTCOME_RUN_FIRST)
        run_first++;
    if (run_first == 0)
      fail("no START was accepted and then held behind the pin's run");
    $display("RACE c: outcomes by offset %0d to %0d, %s (E refused, R run first, D decode first)",
             -HELD_LEAD_CYCLES, HELD_LAG_CYCLES, outcome_list());

    cache_after_run();
  endtask

  // ---------------------------------------------------------------------------
  // Faults after an error or ABORT, and the order of faults
  // ---------------------------------------------------------------------------

  localparam int    SIZE_EXACT          = 0;
  localparam int    SIZE_WHOLE_OR_ZERO  = 1;
  localparam int    TREADY_LIMIT        = 4000;
  localparam int    QUIET_CYCLES        = 200;
  localparam int    FIRST_RELEASE       = 4;
  localparam int    LAST_RELEASE        = 13;
  localparam int    RESTART_CORE_CYCLES = 20;
  localparam int    RESTART_FIRST_LEAD  = 8;
  localparam int    RESTART_LAST_LEAD   = 2;
  localparam int    FLUSH_SPACING       = 2;
  localparam int    FLUSH_LEAD          = 19;
  localparam int    FLUSH_SPAN          = 4;
  localparam int    STALE_FIRST_LEAD    = 8;
  localparam int    STALE_LAST_LEAD     = 22;
  localparam int    WIDTH_SPACING       = 59;
  localparam int    WIDTH_BEATS         = 3;
  localparam int    WIDTH_DELAYS        = 3;
  localparam int    WIDTH_STEP          = 12;
  localparam int    ORDER_CUTS          = 8;
  localparam int    QUEUED_PIXELS       = 64;
  localparam int    ABORT_CLOSE_CYCLES  = 8;
  localparam int    TRUNCATION_LEAD     = 4;
  localparam int    TRUNCATION_SPAN     = 3;
  localparam string STALE_CASE          = "abort_pixels_16x8";
  localparam string WIDTH_CASE          = "abort_width_40";
  localparam string QUEUED_CASE         = "abort_queued_32x32";

  int    fault_points   = 0;
  int    fault_failures = 0;
  int    fault_hangs    = 0;
  string fault_first    = "";
  string point_problem  = "";
  string point_result   = "";
  bit    point_hung     = 0;
  int    close_limit    = 0;

  // Only the first problem of a point is kept, and each fault reports once
  function automatic void point_fault(input string problem);
    if (point_problem == "")
      point_problem = problem;
  endfunction

  // Far above a decode of these small files, so that a hang costs little
  function automatic longint point_limit();
    return 6000 + 64 * longint'(u_source.beat_count) + 2 * longint'(u_sink.width * u_sink.height);
  endfunction

  function automatic logic [31:0] file_size();
    return {2'b0, 14'(u_sink.height - 1), 2'b0, 14'(u_sink.width - 1)};
  endfunction

  task automatic end_point(input int fault, input string what);
    fault_points++;
    if (point_problem != "") begin
      fault_failures++;
      if (fault_first == "" || (point_hung && fault_hangs == 0))
        fault_first = {what, ": ", point_problem};
      if (point_hung)
        fault_hangs++;
      $display("%0.3f ns %s: fault %0d, %s: WRONG, %s", $realtime, test_name, fault, what,
               point_problem);
    end else begin
      $display("%0.3f ns %s: fault %0d, %s: %s", $realtime, test_name, fault, what, point_result);
    end
    point_problem = "";
    point_hung    = 0;
  endtask

  task automatic end_fault(input int fault, input string title);
    string first = "first";

    if (fault_hangs != 0)
      first = "first hang";
    if (fault_failures != 0)
      fail($sformatf("fault %0d, %s: %0d of %0d points wrong, %0d with no event, %s %s", fault,
                     title, fault_failures, fault_points, fault_hangs, first, fault_first));
    else
      $display("%s: fault %0d, %s: all %0d points right", test_name, fault, title, fault_points);
    fault_points   = 0;
    fault_failures = 0;
    fault_hangs    = 0;
    fault_first    = "";
  endtask

  task automatic open_point(input string name, input int spacing, input bit held);
    clear_interrupts();
    ahb_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
    source_spacing = spacing;
    u_source.hold  = held;
    open_case(name);
    source_spacing       = 0;
    u_sink.abort_allowed = 1;
  endtask

  task automatic wait_tready();
    int waited = 0;

    while (s_axis_tready !== 1'b1 && waited < TREADY_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1)
      point_fault($sformatf("s_axis_tready still low %0d cycles after START", TREADY_LIMIT));
  endtask

  // A decode that never ends leaves the core busy, and only the core reset
  // frees it for the next point.
  task automatic recover_hang(input string what);
    close_case();
    u_source.hold = 0;
    async_delay();
    assert_resets(KIND_CORE);
    release_resets(KIND_CORE);
    wait_not_busy(what);
    clear_interrupts();
    wait_core(CACHE_CLEAR_CYCLES);
  endtask

  // The event comes once m_axis is closed and the input is read to its tlast
  // beat, or left alone when no beat of it was taken. Nothing may follow it.
  task automatic close_point(input string what, input int code, input int size_rule,
                             input logic [31:0] size);
    longint      waited = 0;
    int          taken;
    int          events = 0;
    logic        irq_q;
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] image_size;
    logic [31:0] pixels;
    string       closed = "open";

    point_result = "";
    while (!irq && waited < point_limit()) begin
      @(posedge core_clk);
      waited++;
    end
    if (!irq) begin
      ahb_read(ADDR_STATUS, status);
      if (u_sink.closed)
        closed = "closed";
      point_hung = 1;
      point_fault({$sformatf("no event in %0d cycles, %0d of %0d beats taken, ", waited,
                             u_source.accepted, u_source.beat_count),
                   $sformatf("m_axis %s, s_axis_tready %b, STATUS %08h", closed, s_axis_tready,
                             status)});
      recover_hang(what);
      return;
    end

    if (!u_sink.closed)
      point_fault("event with m_axis still open");
    if (u_source.accepted != 0 && !u_source.done)
      point_fault($sformatf("event after %0d of %0d beats, short of the tlast beat",
                            u_source.accepted, u_source.beat_count));
    taken = u_source.accepted;

    ahb_read(ADDR_STATUS, status);
    ahb_read(ADDR_IRQ_STATUS, irq_status);
    ahb_read(ADDR_IMAGE_SIZE, image_size);
    ahb_read(ADDR_PIXELS, pixels);
    if (status[0] !== 1'b0)
      point_fault("STATUS.BUSY 1 after the event");
    if (status[7:4] !== 4'(code))
      point_fault($sformatf("STATUS.ERROR %0d, expected %0d", status[7:4], code));
    if (irq_status[1:0] !== (code == 0 ? 2'b01 : 2'b10))
      point_fault($sformatf("IRQ_STATUS %03b for code %0d", irq_status[2:0], code));
    if (image_size !== size && !(size_rule == SIZE_WHOLE_OR_ZERO && image_size === 32'h0))
      point_fault(size_rule == SIZE_WHOLE_OR_ZERO
                  ? $sformatf("IMAGE_SIZE %08h, expected 0 or %08h", image_size, size)
                  : $sformatf("IMAGE_SIZE %08h, expected %08h", image_size, size));
    if (pixels !== 32'(u_sink.pixels))
      point_fault($sformatf("PIXELS %0d, %0d seen on m_axis", pixels, u_sink.pixels));

    // no second event, no beat taken after the first
    clear_interrupts();
    wait_fabric(2);
    irq_q = irq;
    if (irq_q)
      events++;
    repeat (QUIET_CYCLES) begin
      @(posedge core_clk);
      if (irq && !irq_q)
        events++;
      irq_q = irq;
    end
    if (events != 0)
      point_fault("a second event");
    if (u_source.accepted != taken)
      point_fault($sformatf("%0d beats taken after the event", u_source.accepted - taken));
    ahb_read(ADDR_IRQ_STATUS, irq_status);
    if (irq_status !== 32'h0)
      point_fault($sformatf("IRQ_STATUS %03b after the quiet window", irq_status[2:0]));
    close_case();
    u_source.hold = 0;

    point_result = $sformatf("code %0d, %0d of %0d beats in, %0d pixels, IMAGE_SIZE %08h",
                             status[7:4], taken, u_source.beat_count, pixels, image_size);
  endtask

  // 1. The ABORT's write and the release of the first beat start from one
  // fabric_clk edge, so the beat is offered from a few core_clk edges before
  // the ABORT's wait state ends to several after, and meets the first accepts.
  // Beats taken then must be drained to tlast, with one event. The write takes
  // 8 core_clk edges, so the releases cover edges -3 to 6 from its end.
  task automatic first_beat_point(input int release_edges);
    string       what;
    logic [63:0] mark;
    int          answered = 0;

    open_point(TINY_CASE, 0, 1'b1);
    write_start();
    wait_tready();
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    mark = core_cycles;
    fork
      begin
        ahb_write(ADDR_CTRL, CTRL_ABORT);
        answered = int'(core_cycles - mark);
      end
      begin
        repeat (release_edges) @(posedge core_clk);
        #(DRIVE_DELAY);
        u_source.hold = 0;
      end
    join

    // edge 1 is the first core_clk edge after the wait state
    what = $sformatf("first beat offered at core edge %0d from the ABORT's wait state",
                     release_edges + 1 - answered);
    close_point(what, ERROR_ABORTED, SIZE_WHOLE_OR_ZERO, file_size());
    end_point(1, what);
  endtask

  // After a core reset the decode waits for the cache clear, and the reader
  // starts in the cycle the clear ends. The file is on offer from START on.
  // The ABORT is written RESTART_FIRST_LEAD to RESTART_LAST_LEAD fabric
  // cycles before s_axis_tready rises in the same decode left alone, which
  // brings it to the parser around the reader's start, and the reset is
  // released at either core_clk phase against fabric_clk.
  task automatic reader_start_point(input int phase, input int abort_cycle, output int lead);
    string  what;
    real    mark_ns;

    what = abort_cycle < 0 ? $sformatf("START after a core reset, phase %0d, alone", phase)
                           : $sformatf("START after a core reset, phase %0d, ABORT at %0d",
                                       phase, abort_cycle);
    async_delay();
    core_rst_n = 1'b0;
    repeat (RESTART_CORE_CYCLES + phase) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    mark_ns    = $realtime;
    open_point(TINY_CASE, 0, 1'b0);
    write_start_retry();

    lead = 0;
    if (abort_cycle < 0) begin
      wait_tready();
      lead = int'($floor(($realtime - mark_ns) / fabric_period));
      close_point(what, 0, SIZE_EXACT, file_size());
    end else begin
      while ($realtime < mark_ns + real'(abort_cycle) * fabric_period)
        @(posedge fabric_clk);
      ahb_write(ADDR_CTRL, CTRL_ABORT);
      close_point(what, ERROR_ABORTED, SIZE_WHOLE_OR_ZERO, file_size());
    end
    end_point(1, what);
  endtask

  task automatic fault_first_beats();
    int lead;
    int unused;

    for (int release_edges = FIRST_RELEASE; release_edges <= LAST_RELEASE; release_edges++)
      first_beat_point(release_edges);

    for (int phase = 0; phase < 2; phase++) begin
      reader_start_point(phase, -1, lead);
      for (int early = RESTART_FIRST_LEAD; early >= RESTART_LAST_LEAD; early--)
        reader_start_point(phase, lead - early, unused);
    end
    end_fault(1, "error or ABORT while the first beats are taken");
  endtask

  // 2. One beat every three cycles. The first beat is released at either
  // core_clk phase against fabric_clk, because the bad window is one core
  // cycle. The decode is first run alone for the fabric cycle of its first
  // pixel beat, and the ABORT is then written around FLUSH_LEAD cycles before.
  task automatic flush_decode(input string name, input int phase, input int abort_cycle,
                              output int lead, input int fault = 2,
                              input int spacing = FLUSH_SPACING);
    string  what;
    real    mark_ns;

    what = abort_cycle < 0 ? $sformatf("%s, phase %0d, alone", name, phase)
                           : $sformatf("%s, phase %0d, ABORT at fabric cycle %0d", name, phase,
                                       abort_cycle);
    open_point(name, spacing, 1'b1);
    write_start();
    wait_tready();
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    mark_ns = $realtime;
    if (phase != 0) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
    end
    u_source.hold = 0;

    lead_or_abort(what, abort_cycle, mark_ns, lead);
    end_point(fault, what);
  endtask

  // A whole decode measures the fabric cycles from mark_ns to its first
  // pixel beat and ends with the file's own code; otherwise the decode is
  // aborted abort_cycle cycles in.
  task automatic lead_or_abort(input string what, input int abort_cycle, input real mark_ns,
                               output int lead);
    longint waited = 0;

    lead = 0;
    if (abort_cycle < 0) begin
      while (u_sink.beats == 0 && !irq && waited < case_limit()) begin
        @(posedge core_clk);
        waited++;
      end
      lead = int'($floor(($realtime - mark_ns) / fabric_period));
      close_point(what, u_sink.error_code, SIZE_EXACT, file_size());
    end else begin
      repeat (abort_cycle) @(posedge fabric_clk);
      abort_point(what);
    end
  endtask

  // With close_limit set, m_axis must be closed within that many core cycles
  // of the ABORT's answer. ABORT_CLOSE_CYCLES allows the four cycles of the
  // crossing, the three in which the end of a decode raises its event, and
  // the output register.
  task automatic abort_point(input string what);
    logic [63:0] answered;
    int          pixels;
    bit          late = 0;
    string       problem;
    string       after;

    ahb_write(ADDR_CTRL, CTRL_ABORT);
    answered = core_cycles;
    pixels   = u_sink.pixels;
    if (close_limit > 0) begin
      while (!u_sink.closed && core_cycles - answered < 64'(close_limit))
        @(posedge core_clk);
      late = !u_sink.closed;
    end

    close_point(what, ERROR_ABORTED, SIZE_EXACT, file_size());
    after = $sformatf("%0d cycles and %0d pixels after the ABORT",
                      u_sink.last_cycle - answered, u_sink.pixels - pixels);
    if (late) begin
      problem = $sformatf("m_axis open %0d cycles after the ABORT", close_limit);
      if (u_sink.closed)
        problem = {problem, ", closed ", after};
      point_problem = point_problem == "" ? problem : {problem, ", ", point_problem};
    end else if (close_limit > 0) begin
      point_result = {point_result, ", closed ", after};
    end
  endtask

  task automatic fault_flush_start();
    string names[2] = '{"abort_flush_predictor", "abort_flush_cross_color"};
    int    lead;
    int    unused;

    foreach (names[i]) begin
      for (int phase = 0; phase < 2; phase++) begin
        flush_decode(names[i], phase, -1, lead);
        for (int offset = -FLUSH_SPAN; offset <= FLUSH_SPAN; offset++)
          flush_decode(names[i], phase, lead - FLUSH_LEAD + offset, unused);
      end
    end
    end_fault(2, "error or ABORT whose flush meets the main image's start");
  endtask

  // 3. Full rate. A whole decode leaves PIXELS at 128, then the same file is
  // aborted lead fabric cycles before its first pixel beat would come.
  task automatic stale_decode(input int abort_cycle, output int lead);
    string  what;
    real    mark_ns;

    what = abort_cycle < 0 ? "whole decode"
                           : $sformatf("ABORT at fabric cycle %0d after START", abort_cycle);
    open_point(STALE_CASE, 0, 1'b0);
    write_start();
    mark_ns = $realtime;

    lead_or_abort(what, abort_cycle, mark_ns, lead);
    end_point(3, what);
  endtask

  task automatic fault_stale_pixels();
    int first;
    int unused;

    stale_decode(-1, first);
    for (int lead = STALE_FIRST_LEAD; lead <= STALE_LAST_LEAD; lead++) begin
      if (lead > STALE_FIRST_LEAD)
        stale_decode(-1, unused);
      stale_decode(first - lead, unused);
    end
    end_fault(3, "PIXELS after a decode that ends before its first pixel");
  endtask

  // 4. One beat every 60 cycles, ABORT after the third beat (bytes 16 to 23,
  // the width field and the start of the height field) and before the fourth.
  task automatic fault_width_alone();
    string what;
    int    waited;

    for (int step = 0; step < WIDTH_DELAYS; step++) begin
      what = $sformatf("ABORT %0d cycles after beat %0d", step * WIDTH_STEP, WIDTH_BEATS);
      open_point(WIDTH_CASE, WIDTH_SPACING, 1'b0);
      write_start();
      waited = 0;
      while (u_source.accepted < WIDTH_BEATS && waited < TREADY_LIMIT) begin
        @(posedge core_clk);
        waited++;
      end
      wait_core(step * WIDTH_STEP);
      ahb_write(ADDR_CTRL, CTRL_ABORT);
      wait_core(SEEN_CORE_CYCLES);
      if (u_source.accepted != WIDTH_BEATS)
        point_fault($sformatf("%0d beats taken by the time the ABORT was seen, expected %0d",
                              u_source.accepted, WIDTH_BEATS));
      close_point(what, ERROR_ABORTED, SIZE_EXACT, 32'h0);
      end_point(4, what);
    end
    end_fault(4, "IMAGE_SIZE after an ABORT between the width and height fields");
  endtask

  // 5. The packet ends 0 to 7 bytes after a faulty copy, and the copy's code
  // (7 before the first pixel, 5 beyond the window) comes first in stream
  // order. A copy beyond the window needs 8,200 pixels before it, so that
  // file is cut at four points only.
  task automatic order_point(input int fault, input string name);
    open_point(name, 0, 1'b0);
    write_start();
    close_point(name, u_sink.error_code, SIZE_EXACT, file_size());
    end_point(fault, name);
  endtask

  task automatic fault_copy_order();
    int distant_cuts[4] = '{0, 2, 4, 7};

    for (int cut = 0; cut < ORDER_CUTS; cut++)
      order_point(5, $sformatf("order_copy_start_cut%0d", cut));
    foreach (distant_cuts[i])
      order_point(5, $sformatf("order_copy_8193_cut%0d", distant_cuts[i]));
    end_fault(5, "copy fault in the last bytes of an early packet end");
  endtask

  // 6. A faulty copy waits behind a copy of 1,040 pixels or more while the
  // front end reads on to a fault of its own, and the copy's code must win:
  // 7 from before pixel 0 of a predictor image, then a cross-color or entropy
  // image over 4,096 blocks (4), the predictor given again or a main cache of
  // 12 bits (7, which shows no order), and 5 at distance 8,193 in the main
  // image, then a copy past its last pixel (7).
  task automatic fault_late_copy_order();
    string names[5] = '{"order_late_start_size", "order_late_start_entropy",
                        "order_late_start_repeat", "order_late_start_cache",
                        "order_late_8193_past_end"};

    foreach (names[i])
      order_point(6, names[i]);
    end_fault(6, "copy fault checked after a later fault of the front end");
  endtask

  // 7. The packet ends inside its last copies, so the read past its end is
  // found while the copies before it wait in the engine, and their pixels
  // take about 900 cycles. An ABORT once QUEUED_PIXELS pixels have been sent
  // must close m_axis at once with code 9.
  task automatic queued_abort_point();
    string what;
    int    waited = 0;

    what = $sformatf("%s, ABORT after %0d pixels", QUEUED_CASE, QUEUED_PIXELS);
    open_point(QUEUED_CASE, 0, 1'b0);
    write_start();
    while (u_sink.pixels < QUEUED_PIXELS && !irq && waited < point_limit()) begin
      @(posedge core_clk);
      waited++;
    end
    abort_point(what);
    end_point(7, what);
  endtask

  task automatic fault_queued_abort();
    order_point(7, QUEUED_CASE);
    close_limit = ABORT_CLOSE_CYCLES;
    queued_abort_point();
    close_limit = 0;
    end_fault(7, "ABORT while the copies before a packet end wait in the engine");
  endtask

  // 8. Beats back to back, the first released at either core_clk phase
  // against fabric_clk, and ABORTs one fabric cycle apart around the read
  // past the packet's end, TRUNCATION_LEAD cycles before the first pixel beat
  task automatic fault_truncation_abort();
    int lead;
    int unused;

    close_limit = ABORT_CLOSE_CYCLES;
    for (int phase = 0; phase < 2; phase++) begin
      flush_decode(QUEUED_CASE, phase, -1, lead, 8, 0);
      for (int offset = -TRUNCATION_SPAN; offset <= TRUNCATION_SPAN; offset++)
        flush_decode(QUEUED_CASE, phase, lead - TRUNCATION_LEAD + offset, unused, 8, 0);
    end
    close_limit = 0;
    end_fault(8, "ABORT in the cycle in which the packet's end is found");
  endtask

  // The watchdog counts from here, because this test can follow another in one run
  task automatic test_faults();
    watchdog_cycles = longint'(core_cycles) + 1000000;
    power_on();
    wait_core(CACHE_CLEAR_CYCLES);

    fault_first_beats();
    fault_flush_start();
    fault_stale_pixels();
    fault_width_alone();
    fault_copy_order();
    fault_late_copy_order();
    fault_queued_abort();
    fault_truncation_abort();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  task automatic seed_random(input int seed);
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    u_source.random_state = random_word() | 1;
    u_sink.random_state   = random_word() | 1;
    fabric_phase = 0.31 + 0.9 * real'(random_below(1000)) / 1000.0;
  endtask

  task automatic run_test();
    case (test_name)
      "workload":    test_workload();
      "transforms":  test_group("transforms");
      "cache":       test_cache();
      "codes":       test_group("codes");
      "copies":      test_copies();
      "copy_rate":   test_copy_rate();
      "errors":      test_errors();
      "stalls":      test_stalls();
      "resets":      test_resets();
      "registers":   test_registers();
      "mbist":       test_memory_bist();
      "mbist_fault": test_mbist_fault();
      "mbist_races": test_mbist_races();
      "faults":      test_faults();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // +test may list several tests, separated by commas, which run in turn
  initial begin
    int    seed;
    int    first = 0;
    string tests;

    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    if (!$value$plusargs("test=%s", tests))
      tests = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    plusargs_read = 1;

    $display("%s: core_clk %0.3f ns, fabric_clk %0.3f ns from %0.3f ns, seed %0d", tests,
             core_period, fabric_period, fabric_phase, seed);

    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        test_name = tests.substr(first, i - 1);
        first     = i + 1;
        run_test();
      end
    end

    finish_bench();
  end

endmodule
