// =============================================================================
// front_harness.sv : decoder front, bit reader starts and drained takes
// =============================================================================

module front_harness
  import skiff_pkg::*;
#(
  parameter int GROUPS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [63:0]                s_axis_tdata,
  input  logic [7:0]                 s_axis_tkeep,
  input  logic                       s_axis_tlast,
  input  logic                       s_axis_tvalid,
  output logic                       s_axis_tready,
  input  logic                       dec_start,
  input  logic                       dec_abort,
  output logic                       dec_busy,
  output logic                       dec_done,
  output logic [3:0]                 dec_error_code,
  output logic [13:0]                dec_width_m1,
  output logic [13:0]                dec_height_m1,
  output logic                       tok_valid,
  input  logic                       tok_ready,
  output logic [1:0]                 tok_kind,
  output logic [31:0]                tok_argb,
  output logic [12:0]                tok_length,
  output logic [19:0]                tok_distance,
  output logic [2:0]                 tok_dest,
  output logic [13:0]                tok_width,
  output logic [13:0]                tok_height,
  output logic [3:0]                 tok_cache_bits,
  output skiff_pkg::xform_cfg_t      xform_cfg,
  output logic [3:0]                 entropy_bits,
  output logic                       dec_flush,
  input  logic                       back_idle,
  input  logic                       engine_idle,
  input  logic [15:0]                entropy_max,
  input  logic                       back_error,
  input  logic [3:0]                 back_error_code,
  input  logic                       back_image_done,
  output logic                       group_req,
  output logic [6:0]                 group_word,
  input  logic                       group_valid,
  input  logic [127:0]               group_data,
  output logic                       stage_ce,
  output logic                       stage_we,
  output logic [7:0]                 stage_addr,
  output logic [127:0]               stage_wd,
  input  logic [127:0]               stage_rd,
  output logic [GROUPS/2-1:0]        table_ce,
  output logic [GROUPS/2-1:0]        table_we,
  output logic [GROUPS/2-1:0][7:0]   table_addr,
  output logic [GROUPS/2-1:0][127:0] table_wd,
  input  logic [GROUPS/2-1:0][127:0] table_rd
);

  // Every input is free, the core's control, the back end and the macros
  // included, so the properties hold whatever drives the front end.
  decoder_front #(.GROUPS(GROUPS)) u_decoder_front (.*);

  // ---------------------------------------------------------------------------
  // Power-up reset
  // ---------------------------------------------------------------------------

  // Registers start at any value, and core_reset_n is held low after
  // power-up before the core runs.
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
  // Reader inputs that reader.sby assumes
  // ---------------------------------------------------------------------------

  logic take_any;

  assign take_any = (u_decoder_front.header_take | u_decoder_front.loop_take) != 6'd0 ||
                    u_decoder_front.take_table;

  always_comb begin
    if (!first && rst_n) begin
`ifdef DRAIN_CONTROL
      // wrong on purpose, for the check's own test
      assert (!(u_decoder_front.reader_started && !u_decoder_front.reader_start && take_any));
`else
      assert (!(u_decoder_front.reader_drained && !u_decoder_front.reader_start && take_any));
`endif
      assert (!u_decoder_front.reader_start || !u_decoder_front.u_bit_reader.active);
    end
  end

  // ---------------------------------------------------------------------------
  // Covers of a drained reader
  // ---------------------------------------------------------------------------

  // A reader closed by its drain, where the mutant stays open, reached by a
  // later cancel, by a new decode and by a beat offered after tlast
  logic drained_closed;

  assign drained_closed = u_decoder_front.reader_drained && !u_decoder_front.u_bit_reader.active && rst_n;

  always_comb begin
    if (!first) begin
      cover (drained_closed && u_decoder_front.reader_cancel);
      cover (drained_closed && dec_start && !dec_busy);
      cover (drained_closed && s_axis_tvalid && u_decoder_front.u_bit_reader.last_accepted);
    end
  end

  // ---------------------------------------------------------------------------
  // Induction strengthening
  // ---------------------------------------------------------------------------

  // parser states, in the order of header_parser's state_t
  localparam logic [4:0] PARSE_IDLE       = 5'd0;
  localparam logic [4:0] PARSE_WAIT_BACK  = 5'd1;
  localparam logic [4:0] PARSE_MULTIPLY   = 5'd9;
  localparam logic [4:0] PARSE_CACHE_FLAG = 5'd10;
  localparam logic [4:0] PARSE_CODES_WAIT = 5'd15;
  localparam logic [4:0] PARSE_CODE_READ  = 5'd16;
  localparam logic [4:0] PARSE_DATA       = 5'd19;
  localparam logic [4:0] PARSE_FINISH     = 5'd20;
  localparam logic [4:0] PARSE_HALT       = 5'd21;
  localparam logic [4:0] PARSE_HALT_WAIT  = 5'd22;
  localparam logic [4:0] PARSE_CHECK_WAIT = 5'd23;

  // symbol loop steps, as in prefix_decoder
  localparam logic [2:0] STEP_ALPHA      = 3'd3;
  localparam logic [2:0] STEP_DIST       = 3'd4;
  localparam logic [2:0] STEP_LEN_EXTRA  = 3'd5;
  localparam logic [2:0] STEP_DIST_EXTRA = 3'd6;
  localparam logic [2:0] STEP_FIRST      = 3'd7;

  logic [4:0] parse_state;
  logic [4:0] after_multiply;
  logic [1:0] settle;
  logic       running;
  logic       stop_q;
  logic       code_idle;
  logic       code_start;
  logic       code_end;
  logic       step_valid;
  logic       entry_valid;
  logic [2:0] step;
  logic [2:0] follow_step;
  logic       reader_active;
  logic       draining;
  logic       units_idle;
  logic       closing;

  assign parse_state    = u_decoder_front.u_header_parser.state;
  assign after_multiply = u_decoder_front.u_header_parser.after_multiply;
  assign settle         = u_decoder_front.u_header_parser.settle;
  assign running        = u_decoder_front.u_header_parser.running;
  assign stop_q         = u_decoder_front.u_header_parser.stop_q;
  assign code_idle      = u_decoder_front.u_header_parser.u_code_reader.state == 4'd0;
  assign code_start     = u_decoder_front.u_header_parser.code_start;
  assign code_end       = u_decoder_front.u_header_parser.code_done || u_decoder_front.u_header_parser.code_error;
  assign step_valid     = u_decoder_front.u_prefix_decoder.step_valid;
  assign entry_valid    = u_decoder_front.u_prefix_decoder.entry_valid;
  assign step           = u_decoder_front.u_prefix_decoder.step;
  assign follow_step    = u_decoder_front.u_prefix_decoder.follow_step;
  assign reader_active  = u_decoder_front.u_bit_reader.active;
  assign draining       = u_decoder_front.u_bit_reader.draining;

  assign units_idle = code_idle && !step_valid && !entry_valid;
  assign closing    = parse_state inside {PARSE_IDLE, PARSE_WAIT_BACK, PARSE_FINISH, PARSE_HALT,
                                          PARSE_HALT_WAIT, PARSE_CHECK_WAIT};

  // parser
  always_comb begin
    if (!first) begin
      assert (parse_state <= PARSE_CHECK_WAIT);
      assert (parse_state != PARSE_MULTIPLY || after_multiply inside {PARSE_CACHE_FLAG, PARSE_CODES_WAIT});
      assert (parse_state != PARSE_WAIT_BACK || running);
      assert (!stop_q || parse_state inside {PARSE_HALT, PARSE_CHECK_WAIT});
      assert (!u_decoder_front.reader_cancel || parse_state == PARSE_HALT);
      assert (!u_decoder_front.reader_drain || parse_state == PARSE_FINISH);
    end
  end

  // code reader and symbol loop
  always_comb begin
    if (!first) begin
      assert (code_idle || parse_state == PARSE_CODE_READ || stop_q);
      assert (!code_end || code_idle);
      assert (!code_start || (parse_state == PARSE_CODE_READ && code_idle));
      assert (!step_valid || parse_state == PARSE_DATA || stop_q);
      assert (!entry_valid || step_valid);
      assert (!entry_valid || step <= STEP_DIST);
      assert (!u_decoder_front.decode_start || (parse_state == PARSE_DATA && !step_valid && !entry_valid));
      assert (!u_decoder_front.decode_start || !u_decoder_front.decode_done);
      assert (!u_decoder_front.decode_done || !step_valid);
      assert (parse_state != PARSE_FINISH || units_idle);
      if (step_valid) begin
        case (step)
          STEP_DIST:      assert (follow_step == STEP_DIST_EXTRA);
          STEP_LEN_EXTRA: assert (follow_step == STEP_DIST);
          STEP_FIRST:     ;
          default:        assert (follow_step <= STEP_ALPHA);
        endcase
      end
    end
  end

  // bit reader
  always_comb begin
    if (!first) begin
      assert (!draining || closing);
      assert (!draining || units_idle);
      assert (!(parse_state inside {PARSE_IDLE, PARSE_WAIT_BACK}) || !reader_active);
      assert (!(parse_state == PARSE_HALT_WAIT || (parse_state == PARSE_HALT && settle != 2'd3)) ||
              !reader_active || u_decoder_front.reader_started);
    end
  end

endmodule
