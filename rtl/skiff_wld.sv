// =============================================================================
// skiff_wld.sv : WebP lossless decoder top level
// =============================================================================

module skiff_wld #(
  parameter int GROUPS = 8
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  // bitstream in
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // pixels out
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // registers
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  // scan
  input  logic        test_mode,
  input  logic        test_se,
  input  logic [15:0] test_si,
  output logic [15:0] test_so,

  // memory test
  input  logic        test_mbist,
  output logic        test_mbist_done,
  output logic        test_mbist_fail,
  output logic [4:0]  test_mbist_macro
);

  localparam int TABLES = GROUPS / 2;
  localparam int MACROS = TABLES + 16;

  // macro numbers
  localparam int WINDOW_BASE   = TABLES;
  localparam int CACHE_NUMBER  = TABLES + 8;
  localparam int PALETTE_BASE  = TABLES + 9;
  localparam int ROW_BASE      = TABLES + 10;
  localparam int SUBIMAGE_BASE = TABLES + 12;

  // ---------------------------------------------------------------------------
  // Resets across the domains
  // ---------------------------------------------------------------------------

  // Core reset release register. The port's budget leaves no time for a
  // tree to nine thousand flip-flops, so the core logic leaves reset one cycle
  // after the port; the stream handshakes still follow the port directly.
  logic core_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  logic fabric_core_rst_n;
  logic core_fabric_rst_n;

  cdc_reset u_core_reset_sync (
    .clk          (fabric_clk),
    .source_rst_n (core_rst_n),
    .rst_n        (fabric_core_rst_n)
  );

  cdc_reset u_fabric_reset_sync (
    .clk          (core_clk),
    .source_rst_n (fabric_rst_n),
    .rst_n        (core_fabric_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Registers and crossings
  // ---------------------------------------------------------------------------

  logic        hreadyout_reg;
  logic        hresp_reg;
  logic        start_request;
  logic        abort_request;
  logic        mbist_request;
  logic        start_command;
  logic        abort_command;
  logic        mbist_command;
  logic        decode_done;
  logic        decode_error;
  logic        mbist_finished;
  logic        core_decode_busy;
  logic        core_mbist_busy;
  logic [3:0]  status_error_code;
  logic [13:0] status_width_m1;
  logic [13:0] status_height_m1;
  logic [31:0] status_pixels;
  logic        status_mbist_done;
  logic        status_mbist_fail;
  logic [4:0]  status_mbist_macro;
  logic        decode_work;
  logic        mbist_work;
  logic        decode_event;
  logic        mbist_event;
  logic [3:0]  held_error_code;
  logic [13:0] held_width_m1;
  logic [13:0] held_height_m1;
  logic [31:0] held_pixels;
  logic        held_mbist_fail;
  logic [4:0]  held_mbist_macro;

  ahb_regs #(
    .GROUPS (GROUPS)
  ) u_ahb_regs (
    .clk              (fabric_clk),
    .rst_n            (fabric_rst_n),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout_reg),
    .hrdata           (hrdata),
    .hresp            (hresp_reg),
    .irq              (irq),
    .core_rst_n       (fabric_core_rst_n),
    .start_request    (start_request),
    .abort_request    (abort_request),
    .mbist_request    (mbist_request),
    .decode_done      (decode_done),
    .decode_error     (decode_error),
    .mbist_finished   (mbist_finished),
    .core_decode_busy (core_decode_busy),
    .core_mbist_busy  (core_mbist_busy),
    .error_code       (status_error_code),
    .width_m1         (status_width_m1),
    .height_m1        (status_height_m1),
    .pixels           (status_pixels),
    .mbist_done       (status_mbist_done),
    .mbist_fail       (status_mbist_fail),
    .mbist_macro      (status_mbist_macro)
  );

  // The reset level itself holds the bus handshake idle, so no transfer is
  // taken in the cycle between a reset's assertion and the next clock edge.
  assign hreadyout = hreadyout_reg || !fabric_rst_n;
  assign hresp     = hresp_reg && fabric_rst_n;

  cdc_command u_cdc_command (
    .fabric_clk        (fabric_clk),
    .fabric_core_rst_n (fabric_core_rst_n),
    .start_request     (start_request),
    .abort_request     (abort_request),
    .mbist_request     (mbist_request),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .start_command     (start_command),
    .abort_command     (abort_command),
    .mbist_command     (mbist_command)
  );

  cdc_status u_cdc_status (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .core_fabric_rst_n (core_fabric_rst_n),
    .decode_work       (decode_work),
    .mbist_work        (mbist_work),
    .decode_event      (decode_event),
    .mbist_event       (mbist_event),
    .held_error_code   (held_error_code),
    .held_width_m1     (held_width_m1),
    .held_height_m1    (held_height_m1),
    .held_pixels       (held_pixels),
    .held_mbist_fail   (held_mbist_fail),
    .held_mbist_macro  (held_mbist_macro),
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .mbist_clear       (mbist_request),
    .decode_done       (decode_done),
    .decode_error      (decode_error),
    .mbist_finished    (mbist_finished),
    .decode_busy       (core_decode_busy),
    .mbist_busy        (core_mbist_busy),
    .error_code        (status_error_code),
    .width_m1          (status_width_m1),
    .height_m1         (status_height_m1),
    .pixels            (status_pixels),
    .mbist_done        (status_mbist_done),
    .mbist_fail        (status_mbist_fail),
    .mbist_macro       (status_mbist_macro)
  );

  // ---------------------------------------------------------------------------
  // Decoder
  // ---------------------------------------------------------------------------

  // control
  logic                         dec_start;
  logic                         dec_abort;
  logic                         dec_busy;
  logic                         dec_done;
  logic [3:0]                   dec_error_code;
  logic [13:0]                  dec_width_m1;
  logic [13:0]                  dec_height_m1;
  logic [31:0]                  pixels_sent;
  logic                         mbist_mode;
  logic                         mbist_start;
  logic                         mbist_busy;
  logic                         mbist_done;
  logic                         mbist_fail;
  logic [4:0]                   mbist_macro;
  logic                         mbist_port_done;
  logic                         mbist_port_fail;
  logic [4:0]                   mbist_port_macro;

  // units
  logic                         front_tready;
  logic                         back_tvalid;
  logic                         tok_valid;
  logic                         tok_ready;
  logic [1:0]                   tok_kind;
  logic [31:0]                  tok_argb;
  logic [12:0]                  tok_length;
  logic [19:0]                  tok_distance;
  logic [2:0]                   tok_dest;
  logic [13:0]                  tok_width;
  logic [13:0]                  tok_height;
  logic [3:0]                   tok_cache_bits;
  skiff_pkg::xform_cfg_t        xform_cfg;
  logic [3:0]                   entropy_bits;
  logic                         dec_flush;
  logic                         back_idle;
  logic                         engine_idle;
  logic [15:0]                  entropy_max;
  logic                         back_error;
  logic [3:0]                   back_error_code;
  logic                         back_image_done;
  logic                         group_req;
  logic [6:0]                   group_word;
  logic                         group_valid;
  logic [127:0]                 group_data;
  logic                         stage_ce;
  logic                         stage_we;
  logic [7:0]                   stage_addr;
  logic [127:0]                 stage_wd;
  logic [127:0]                 stage_rd;
  logic                         cache_invalidate;

  // functional macro ports
  logic [TABLES-1:0]            table_ce;
  logic [TABLES-1:0]            table_we;
  logic [TABLES-1:0][7:0]       table_addr;
  logic [TABLES-1:0][127:0]     table_wd;
  logic [TABLES-1:0][127:0]     table_rd;
  logic [7:0]                   window_ce;
  logic [7:0]                   window_we;
  logic [7:0][7:0]              window_addr;
  logic [7:0][127:0]            window_wd;
  logic [7:0][127:0]            window_rd;
  logic                         cache_ce;
  logic                         cache_we;
  logic [10:0]                  cache_addr;
  logic [38:0]                  cache_wd;
  logic [38:0]                  cache_rd;
  logic                         palette_ce;
  logic                         palette_we;
  logic [7:0]                   palette_addr;
  logic [31:0]                  palette_wd;
  logic [31:0]                  palette_rd;
  logic [1:0]                   row_ce;
  logic [1:0]                   row_we;
  logic [1:0][7:0]              row_addr;
  logic [1:0][127:0]            row_wd;
  logic [1:0][127:0]            row_rd;
  logic [3:0]                   subimage_ce;
  logic [3:0]                   subimage_we;
  logic [3:0][7:0]              subimage_addr;
  logic [3:0][127:0]            subimage_wd;
  logic [3:0][127:0]            subimage_rd;

  decoder_front #(
    .GROUPS (GROUPS)
  ) u_decoder_front (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (front_tready),
    .dec_start       (dec_start),
    .dec_abort       (dec_abort),
    .dec_busy        (dec_busy),
    .dec_done        (dec_done),
    .dec_error_code  (dec_error_code),
    .dec_width_m1    (dec_width_m1),
    .dec_height_m1   (dec_height_m1),
    .tok_valid       (tok_valid),
    .tok_ready       (tok_ready),
    .tok_kind        (tok_kind),
    .tok_argb        (tok_argb),
    .tok_length      (tok_length),
    .tok_distance    (tok_distance),
    .tok_dest        (tok_dest),
    .tok_width       (tok_width),
    .tok_height      (tok_height),
    .tok_cache_bits  (tok_cache_bits),
    .xform_cfg       (xform_cfg),
    .entropy_bits    (entropy_bits),
    .dec_flush       (dec_flush),
    .back_idle       (back_idle),
    .engine_idle     (engine_idle),
    .entropy_max     (entropy_max),
    .back_error      (back_error),
    .back_error_code (back_error_code),
    .back_image_done (back_image_done),
    .group_req       (group_req),
    .group_word      (group_word),
    .group_valid     (group_valid),
    .group_data      (group_data),
    .stage_ce        (stage_ce),
    .stage_we        (stage_we),
    .stage_addr      (stage_addr),
    .stage_wd        (stage_wd),
    .stage_rd        (stage_rd),
    .table_ce        (table_ce),
    .table_we        (table_we),
    .table_addr      (table_addr),
    .table_wd        (table_wd),
    .table_rd        (table_rd)
  );

  decoder_back u_decoder_back (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .tok_valid        (tok_valid),
    .tok_ready        (tok_ready),
    .tok_kind         (tok_kind),
    .tok_argb         (tok_argb),
    .tok_length       (tok_length),
    .tok_distance     (tok_distance),
    .tok_dest         (tok_dest),
    .tok_width        (tok_width),
    .tok_height       (tok_height),
    .tok_cache_bits   (tok_cache_bits),
    .xform_cfg        (xform_cfg),
    .entropy_bits     (entropy_bits),
    .dec_flush        (dec_flush),
    .cache_invalidate (cache_invalidate),
    .back_idle        (back_idle),
    .engine_idle      (engine_idle),
    .entropy_max      (entropy_max),
    .back_error       (back_error),
    .back_error_code  (back_error_code),
    .back_image_done  (back_image_done),
    .pixels_sent      (pixels_sent),
    .group_req        (group_req),
    .group_word       (group_word),
    .group_valid      (group_valid),
    .group_data       (group_data),
    .stage_ce         (stage_ce),
    .stage_we         (stage_we),
    .stage_addr       (stage_addr),
    .stage_wd         (stage_wd),
    .stage_rd         (stage_rd),
    .window_ce        (window_ce),
    .window_we        (window_we),
    .window_addr      (window_addr),
    .window_wd        (window_wd),
    .window_rd        (window_rd),
    .cache_ce         (cache_ce),
    .cache_we         (cache_we),
    .cache_addr       (cache_addr),
    .cache_wd         (cache_wd),
    .cache_rd         (cache_rd),
    .palette_ce       (palette_ce),
    .palette_we       (palette_we),
    .palette_addr     (palette_addr),
    .palette_wd       (palette_wd),
    .palette_rd       (palette_rd),
    .row_ce           (row_ce),
    .row_we           (row_we),
    .row_addr         (row_addr),
    .row_wd           (row_wd),
    .row_rd           (row_rd),
    .subimage_ce      (subimage_ce),
    .subimage_we      (subimage_we),
    .subimage_addr    (subimage_addr),
    .subimage_wd      (subimage_wd),
    .subimage_rd      (subimage_rd),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tvalid    (back_tvalid),
    .m_axis_tready    (m_axis_tready)
  );

  // stream handshakes held idle by the reset level
  assign s_axis_tready = front_tready && core_rst_n;
  assign m_axis_tvalid = back_tvalid && core_rst_n;

  // The SDC drops the port-to-port timing of the release, which relies on this
  always_ff @(posedge core_clk) begin
    if (core_rst_n && !core_reset_n) begin
      assert (!front_tready && !back_tvalid);
    end
  end

  // ---------------------------------------------------------------------------
  // Core control
  // ---------------------------------------------------------------------------

  core_control u_core_control (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .fabric_rst_n      (core_fabric_rst_n),
    .start_command     (start_command),
    .abort_command     (abort_command),
    .mbist_command     (mbist_command),
    .test_mbist        (test_mbist),
    .mbist_mode        (mbist_mode),
    .dec_start         (dec_start),
    .dec_abort         (dec_abort),
    .dec_busy          (dec_busy),
    .dec_done          (dec_done),
    .dec_error_code    (dec_error_code),
    .dec_width_m1      (dec_width_m1),
    .dec_height_m1     (dec_height_m1),
    .pixels_sent       (pixels_sent),
    .tok_valid         (tok_valid),
    .tok_ready         (tok_ready),
    .tok_kind          (tok_kind),
    .tok_dest          (tok_dest),
    .mbist_start       (mbist_start),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .mbist_macro       (mbist_macro),
    .decode_work       (decode_work),
    .mbist_work        (mbist_work),
    .decode_event      (decode_event),
    .mbist_event       (mbist_event),
    .held_error_code   (held_error_code),
    .held_width_m1     (held_width_m1),
    .held_height_m1    (held_height_m1),
    .held_pixels       (held_pixels),
    .held_mbist_fail   (held_mbist_fail),
    .held_mbist_macro  (held_mbist_macro)
  );

  // ---------------------------------------------------------------------------
  // Memory test sequencer and clock
  // ---------------------------------------------------------------------------

  logic              mbist_clock_enable;
  logic              mbist_clk;
  logic              test_clear;
  logic              tables_start;
  logic              window_start;
  logic              cache_start;
  logic [4:0]        cache_select;
  logic              row_start;
  logic [3:0]        controller_busy;
  logic [MACROS-1:0] macro_fail;

  mbist_sequencer #(
    .GROUPS (GROUPS)
  ) u_mbist_sequencer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .start            (mbist_start),
    .mode             (mbist_mode),
    .busy             (mbist_busy),
    .done             (mbist_done),
    .result_fail      (mbist_fail),
    .result_macro     (mbist_macro),
    .clock_enable     (mbist_clock_enable),
    .test_clear       (test_clear),
    .tables_start     (tables_start),
    .window_start     (window_start),
    .cache_start      (cache_start),
    .cache_select     (cache_select),
    .row_start        (row_start),
    .controller_busy  (controller_busy),
    .macro_fail       (macro_fail),
    .test_mbist_done  (mbist_port_done),
    .test_mbist_fail  (mbist_port_fail),
    .test_mbist_macro (mbist_port_macro)
  );

  // The pin gates the result registers, so the outputs are constant in the
  // modes without memory test and case analysis can see it.
  assign test_mbist_done  = mbist_port_done & test_mbist;
  assign test_mbist_fail  = mbist_port_fail & test_mbist;
  assign test_mbist_macro = mbist_port_macro & {5{test_mbist}};

  // the cache forgets its tags once the test has overwritten it
  assign cache_invalidate = mbist_done;

  // controllers and collar compare flops
  clock_gate u_mbist_clock_gate (
    .clk         (core_clk),
    .enable      (mbist_clock_enable),
    .test_enable (test_se || test_mode),
    .gated_clk   (mbist_clk)
  );

  // ---------------------------------------------------------------------------
  // Prefix tables
  // ---------------------------------------------------------------------------

  logic [TABLES-1:0] tables_active;
  logic              tables_ce;
  logic              tables_we;
  logic [7:0]        tables_addr;
  logic              tables_wd;
  logic              tables_expect;
  logic              tables_compare;

  mbist_controller #(
    .MACROS     (TABLES),
    .ADDR_WIDTH (8)
  ) u_mbist_tables (
    .clk          (mbist_clk),
    .rst_n        (core_reset_n),
    .start        (tables_start),
    .select       ({TABLES{1'b1}}),
    .busy         (controller_busy[0]),
    .test_active  (tables_active),
    .test_ce      (tables_ce),
    .test_we      (tables_we),
    .test_addr    (tables_addr),
    .test_wd      (tables_wd),
    .test_expect  (tables_expect),
    .test_compare (tables_compare)
  );

  for (genvar i = 0; i < TABLES; i++) begin : u_table_ram
    logic         ram_ce;
    logic         ram_we;
    logic [7:0]   ram_addr;
    logic [127:0] ram_wd;
    logic [127:0] ram_rd;

    mbist_collar #(
      .ADDR_WIDTH (8),
      .DATA_WIDTH (128)
    ) u_collar (
      .clk          (mbist_clk),
      .func_ce      (table_ce[i]),
      .func_we      (table_we[i]),
      .func_addr    (table_addr[i]),
      .func_wd      (table_wd[i]),
      .func_rd      (table_rd[i]),
      .test_active  (tables_active[i]),
      .test_clear   (test_clear),
      .test_ce      (tables_ce),
      .test_we      (tables_we),
      .test_addr    (tables_addr),
      .test_wd      (tables_wd),
      .test_expect  (tables_expect),
      .test_compare (tables_compare),
      .fail         (macro_fail[i]),
      .ram_ce       (ram_ce),
      .ram_we       (ram_we),
      .ram_addr     (ram_addr),
      .ram_wd       (ram_wd),
      .ram_rd       (ram_rd)
    );

    sram_256x128 u_sram (
      .clk  (core_clk),
      .ce   (ram_ce),
      .we   (ram_we),
      .addr (ram_addr),
      .wd   (ram_wd),
      .rd   (ram_rd)
    );
  end

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------

  logic [7:0] window_active;
  logic       window_test_ce;
  logic       window_test_we;
  logic [7:0] window_test_addr;
  logic       window_test_wd;
  logic       window_expect;
  logic       window_compare;

  mbist_controller #(
    .MACROS     (8),
    .ADDR_WIDTH (8)
  ) u_mbist_window (
    .clk          (mbist_clk),
    .rst_n        (core_reset_n),
    .start        (window_start),
    .select       (8'hFF),
    .busy         (controller_busy[1]),
    .test_active  (window_active),
    .test_ce      (window_test_ce),
    .test_we      (window_test_we),
    .test_addr    (window_test_addr),
    .test_wd      (window_test_wd),
    .test_expect  (window_expect),
    .test_compare (window_compare)
  );

  for (genvar i = 0; i < 8; i++) begin : u_window_ram
    logic         ram_ce;
    logic         ram_we;
    logic [7:0]   ram_addr;
    logic [127:0] ram_wd;
    logic [127:0] ram_rd;

    mbist_collar #(
      .ADDR_WIDTH (8),
      .DATA_WIDTH (128)
    ) u_collar (
      .clk          (mbist_clk),
      .func_ce      (window_ce[i]),
      .func_we      (window_we[i]),
      .func_addr    (window_addr[i]),
      .func_wd      (window_wd[i]),
      .func_rd      (window_rd[i]),
      .test_active  (window_active[i]),
      .test_clear   (test_clear),
      .test_ce      (window_test_ce),
      .test_we      (window_test_we),
      .test_addr    (window_test_addr),
      .test_wd      (window_test_wd),
      .test_expect  (window_expect),
      .test_compare (window_compare),
      .fail         (macro_fail[WINDOW_BASE+i]),
      .ram_ce       (ram_ce),
      .ram_we       (ram_we),
      .ram_addr     (ram_addr),
      .ram_wd       (ram_wd),
      .ram_rd       (ram_rd)
    );

    sram_256x128 u_sram (
      .clk  (core_clk),
      .ce   (ram_ce),
      .we   (ram_we),
      .addr (ram_addr),
      .wd   (ram_wd),
      .rd   (ram_rd)
    );
  end

  // ---------------------------------------------------------------------------
  // Color cache and sub-images
  // ---------------------------------------------------------------------------

  // controller macro 0 is the cache, 1 to 4 the sub-image macros
  localparam logic [54:0] CACHE_LAST_ADDRESSES = {{4{11'd255}}, 11'd2047};

  logic [4:0]  cache_active;
  logic        cache_test_ce;
  logic        cache_test_we;
  logic [10:0] cache_test_addr;
  logic        cache_test_wd;
  logic        cache_expect;
  logic        cache_compare;
  logic        cache_ram_ce;
  logic        cache_ram_we;
  logic [10:0] cache_ram_addr;
  logic [38:0] cache_ram_wd;
  logic [38:0] cache_ram_rd;

  mbist_controller #(
    .MACROS         (5),
    .ADDR_WIDTH     (11),
    .LAST_ADDRESSES (CACHE_LAST_ADDRESSES)
  ) u_mbist_cache (
    .clk          (mbist_clk),
    .rst_n        (core_reset_n),
    .start        (cache_start),
    .select       (cache_select),
    .busy         (controller_busy[2]),
    .test_active  (cache_active),
    .test_ce      (cache_test_ce),
    .test_we      (cache_test_we),
    .test_addr    (cache_test_addr),
    .test_wd      (cache_test_wd),
    .test_expect  (cache_expect),
    .test_compare (cache_compare)
  );

  mbist_collar #(
    .ADDR_WIDTH (11),
    .DATA_WIDTH (39)
  ) u_cache_collar (
    .clk          (mbist_clk),
    .func_ce      (cache_ce),
    .func_we      (cache_we),
    .func_addr    (cache_addr),
    .func_wd      (cache_wd),
    .func_rd      (cache_rd),
    .test_active  (cache_active[0]),
    .test_clear   (test_clear),
    .test_ce      (cache_test_ce),
    .test_we      (cache_test_we),
    .test_addr    (cache_test_addr),
    .test_wd      (cache_test_wd),
    .test_expect  (cache_expect),
    .test_compare (cache_compare),
    .fail         (macro_fail[CACHE_NUMBER]),
    .ram_ce       (cache_ram_ce),
    .ram_we       (cache_ram_we),
    .ram_addr     (cache_ram_addr),
    .ram_wd       (cache_ram_wd),
    .ram_rd       (cache_ram_rd)
  );

  sram_2048x39 u_cache_ram (
    .clk  (core_clk),
    .ce   (cache_ram_ce),
    .we   (cache_ram_we),
    .addr (cache_ram_addr),
    .wd   (cache_ram_wd),
    .rd   (cache_ram_rd)
  );

  for (genvar i = 0; i < 4; i++) begin : u_subimage_ram
    logic         ram_ce;
    logic         ram_we;
    logic [7:0]   ram_addr;
    logic [127:0] ram_wd;
    logic [127:0] ram_rd;

    mbist_collar #(
      .ADDR_WIDTH (8),
      .DATA_WIDTH (128)
    ) u_collar (
      .clk          (mbist_clk),
      .func_ce      (subimage_ce[i]),
      .func_we      (subimage_we[i]),
      .func_addr    (subimage_addr[i]),
      .func_wd      (subimage_wd[i]),
      .func_rd      (subimage_rd[i]),
      .test_active  (cache_active[1+i]),
      .test_clear   (test_clear),
      .test_ce      (cache_test_ce),
      .test_we      (cache_test_we),
      .test_addr    (cache_test_addr[7:0]),
      .test_wd      (cache_test_wd),
      .test_expect  (cache_expect),
      .test_compare (cache_compare),
      .fail         (macro_fail[SUBIMAGE_BASE+i]),
      .ram_ce       (ram_ce),
      .ram_we       (ram_we),
      .ram_addr     (ram_addr),
      .ram_wd       (ram_wd),
      .ram_rd       (ram_rd)
    );

    sram_256x128 u_sram (
      .clk  (core_clk),
      .ce   (ram_ce),
      .we   (ram_we),
      .addr (ram_addr),
      .wd   (ram_wd),
      .rd   (ram_rd)
    );
  end

  // ---------------------------------------------------------------------------
  // Row above and palette
  // ---------------------------------------------------------------------------

  // controller macros 0 and 1 are the row macros, 2 the palette
  logic [2:0]  row_active;
  logic        row_test_ce;
  logic        row_test_we;
  logic [7:0]  row_test_addr;
  logic        row_test_wd;
  logic        row_expect;
  logic        row_compare;
  logic        palette_ram_ce;
  logic        palette_ram_we;
  logic [7:0]  palette_ram_addr;
  logic [31:0] palette_ram_wd;
  logic [31:0] palette_ram_rd;

  mbist_controller #(
    .MACROS     (3),
    .ADDR_WIDTH (8)
  ) u_mbist_row (
    .clk          (mbist_clk),
    .rst_n        (core_reset_n),
    .start        (row_start),
    .select       (3'b111),
    .busy         (controller_busy[3]),
    .test_active  (row_active),
    .test_ce      (row_test_ce),
    .test_we      (row_test_we),
    .test_addr    (row_test_addr),
    .test_wd      (row_test_wd),
    .test_expect  (row_expect),
    .test_compare (row_compare)
  );

  for (genvar i = 0; i < 2; i++) begin : u_row_ram
    logic         ram_ce;
    logic         ram_we;
    logic [7:0]   ram_addr;
    logic [127:0] ram_wd;
    logic [127:0] ram_rd;

    mbist_collar #(
      .ADDR_WIDTH (8),
      .DATA_WIDTH (128)
    ) u_collar (
      .clk          (mbist_clk),
      .func_ce      (row_ce[i]),
      .func_we      (row_we[i]),
      .func_addr    (row_addr[i]),
      .func_wd      (row_wd[i]),
      .func_rd      (row_rd[i]),
      .test_active  (row_active[i]),
      .test_clear   (test_clear),
      .test_ce      (row_test_ce),
      .test_we      (row_test_we),
      .test_addr    (row_test_addr),
      .test_wd      (row_test_wd),
      .test_expect  (row_expect),
      .test_compare (row_compare),
      .fail         (macro_fail[ROW_BASE+i]),
      .ram_ce       (ram_ce),
      .ram_we       (ram_we),
      .ram_addr     (ram_addr),
      .ram_wd       (ram_wd),
      .ram_rd       (ram_rd)
    );

    sram_256x128 u_sram (
      .clk  (core_clk),
      .ce   (ram_ce),
      .we   (ram_we),
      .addr (ram_addr),
      .wd   (ram_wd),
      .rd   (ram_rd)
    );
  end

  mbist_collar #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32)
  ) u_palette_collar (
    .clk          (mbist_clk),
    .func_ce      (palette_ce),
    .func_we      (palette_we),
    .func_addr    (palette_addr),
    .func_wd      (palette_wd),
    .func_rd      (palette_rd),
    .test_active  (row_active[2]),
    .test_clear   (test_clear),
    .test_ce      (row_test_ce),
    .test_we      (row_test_we),
    .test_addr    (row_test_addr),
    .test_wd      (row_test_wd),
    .test_expect  (row_expect),
    .test_compare (row_compare),
    .fail         (macro_fail[PALETTE_BASE]),
    .ram_ce       (palette_ram_ce),
    .ram_we       (palette_ram_we),
    .ram_addr     (palette_ram_addr),
    .ram_wd       (palette_ram_wd),
    .ram_rd       (palette_ram_rd)
  );

  sram_256x32 u_palette_ram (
    .clk  (core_clk),
    .ce   (palette_ram_ce),
    .we   (palette_ram_we),
    .addr (palette_ram_addr),
    .wd   (palette_ram_wd),
    .rd   (palette_ram_rd)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // chains are stitched after synthesis
  assign test_so = '0;

endmodule
