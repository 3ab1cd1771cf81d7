// =============================================================================
// staging_harness.sv : decoder front and engine, staging use
// =============================================================================

module staging_harness
  import skiff_pkg::*;
#(
  parameter int GROUPS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [63:0]                 s_axis_tdata,
  input  logic [7:0]                  s_axis_tkeep,
  input  logic                        s_axis_tlast,
  input  logic                        s_axis_tvalid,
  input  logic                        dec_start,
  input  logic                        dec_abort,
  input  logic [15:0]                 entropy_max,
  input  logic                        back_image_done,
  input  logic                        group_valid,
  input  logic [127:0]                group_data,
  input  logic [GROUPS/2-1:0][127:0]  table_rd,
  input  logic                        cache_ready,
  input  logic [6:0]                  cache_next_tag,
  input  logic                        main_pop,
  input  logic [31:0]                 pixel_argb,
  input  logic [10:0]                 pixel_index,
  input  logic [7:0][127:0]           window_rd,
  input  logic                        others_idle,
  input  logic [7:0]                  tracked_row
);

  // ---------------------------------------------------------------------------
  // Decoder front and backref engine
  // ---------------------------------------------------------------------------

  logic                       s_axis_tready;
  logic                       dec_busy;
  logic                       dec_done;
  logic [3:0]                 dec_error_code;
  logic [13:0]                dec_width_m1;
  logic [13:0]                dec_height_m1;
  logic                       tok_valid;
  logic                       tok_ready;
  logic [1:0]                 tok_kind;
  logic [31:0]                tok_argb;
  logic [12:0]                tok_length;
  logic [19:0]                tok_distance;
  logic [2:0]                 tok_dest;
  logic [13:0]                tok_width;
  logic [13:0]                tok_height;
  logic [3:0]                 tok_cache_bits;
  xform_cfg_t                 xform_cfg;
  logic [3:0]                 entropy_bits;
  logic                       dec_flush;
  logic                       back_idle;
  logic                       engine_idle;
  logic                       back_error;
  logic [3:0]                 back_error_code;
  logic                       group_req;
  logic [6:0]                 group_word;
  logic                       stage_ce;
  logic                       stage_we;
  logic [7:0]                 stage_addr;
  logic [127:0]               stage_wd;
  logic [127:0]               stage_rd;
  logic [GROUPS/2-1:0]        table_ce;
  logic [GROUPS/2-1:0]        table_we;
  logic [GROUPS/2-1:0][7:0]   table_addr;
  logic [GROUPS/2-1:0][127:0] table_wd;

  decoder_front #(.GROUPS(GROUPS)) u_front (.*);

  logic              cache_image_waiting;
  logic              cache_image_issue;
  logic              early_empty;
  logic              main_image_start;
  logic              slot_valid;
  logic [1:0]        slot_kind;
  logic [31:0]       slot_data;
  logic [31:0]       near_argb;
  logic [10:0]       near_index;
  logic [7:0]        window_ce;
  logic [7:0]        window_we;
  logic [7:0][7:0]   window_addr;
  logic [7:0][127:0] window_wd;

  backref_engine #(.MAIN_CREDITS(8)) u_engine (
    .clk, .rst_n, .flush (dec_flush), .tok_valid, .tok_ready, .tok_kind, .tok_argb,
    .tok_length, .tok_distance, .tok_dest, .tok_width, .tok_cache_bits, .cache_ready,
    .cache_next_tag, .cache_image_waiting, .cache_image_issue, .early_empty, .main_pop,
    .main_image_start, .slot_valid, .slot_kind, .slot_data, .near_argb, .near_index,
    .pixel_argb, .pixel_index, .error (back_error), .error_code (back_error_code),
    .stage_ce, .stage_we, .stage_addr, .stage_wd, .stage_rd, .window_ce, .window_we,
    .window_addr, .window_wd, .window_rd, .idle (engine_idle)
  );

  // The rest of the back end is reduced to one free idle term, as in
  // decoder_back, where back_idle registers the AND of every unit's idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_idle <= 1'b0;
    end else begin
      back_idle <= engine_idle && others_idle;
    end
  end

  // ---------------------------------------------------------------------------
  // Staging use
  // ---------------------------------------------------------------------------

  logic after_1;
  logic after_2;

  always_ff @(posedge clk) begin
    after_1 <= !rst_n || dec_flush;
    after_2 <= after_1;
  end

  logic stage_write;
  logic stage_read;
  logic staged;
  logic staged_last;

  assign stage_write = stage_ce && stage_we && stage_addr == tracked_row;
  assign stage_read  = stage_ce && !stage_we && stage_addr == tracked_row;

  always_ff @(posedge clk) begin
    if (!rst_n || dec_flush || after_1 || after_2) begin
      staged <= 1'b0;
    end else if (stage_write) begin
      staged <= 1'b1;
    end
    staged_last <= staged;
  end

  // One word, chosen freely and held
  logic       started;
  logic [7:0] tracked;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    tracked <= tracked_row;
  end

  always_comb begin
    assume (!started || tracked_row == tracked);
  end

  // ---------------------------------------------------------------------------
  // Induction strengthening
  // ---------------------------------------------------------------------------

  // parser and table builder states
  localparam logic [4:0] PARSE_IDLE        = 5'd0;
  localparam logic [4:0] PARSE_WAIT_BACK   = 5'd1;
  localparam logic [4:0] PARSE_MULTIPLY    = 5'd9;
  localparam logic [4:0] PARSE_CACHE_FLAG  = 5'd10;
  localparam logic [4:0] PARSE_CODES_WAIT  = 5'd15;
  localparam logic [4:0] PARSE_CODE_READ   = 5'd16;
  localparam logic [4:0] PARSE_CODE_BUILD  = 5'd17;
  localparam logic [4:0] PARSE_DATA        = 5'd19;
  localparam logic [4:0] PARSE_HALT        = 5'd21;
  localparam logic [4:0] PARSE_HALT_WAIT   = 5'd22;
  localparam logic [4:0] PARSE_CHECK_WAIT  = 5'd23;
  localparam logic [3:0] BUILD_SCAN        = 4'd8;
  localparam logic [3:0] BUILD_PASS_END    = 4'd9;

  logic [4:0] parse_state;
  logic [3:0] read_state;
  logic [3:0] build_state;
  logic       running;
  logic       halting;
  logic       stopping;
  logic       code_start;
  logic       reader_done;
  logic       loop_busy;
  logic       tokens_none;
  logic       in_codes;
  logic       code_live;
  logic [6:0] word_index;
  logic [6:0] word_total;

  assign parse_state = u_front.u_header_parser.state;
  assign read_state  = u_front.u_header_parser.u_code_reader.state;
  assign build_state = u_front.u_header_parser.u_table_builder.state;
  assign running     = u_front.u_header_parser.running;
  assign halting     = u_front.u_header_parser.halt_q;
  assign stopping    = u_front.u_header_parser.stop_q;
  assign code_start  = u_front.u_header_parser.code_start;
  assign reader_done = u_front.u_header_parser.u_code_reader.done;
  assign word_index  = u_front.u_header_parser.u_code_reader.word_index;
  assign word_total  = u_front.u_header_parser.u_code_reader.word_total;
  assign loop_busy   = u_front.u_prefix_decoder.step_valid || u_front.u_prefix_decoder.entry_valid ||
                       u_front.u_prefix_decoder.pending_valid;
  assign tokens_none = u_front.u_prefix_decoder.token_count == 3'd0 && !u_front.u_prefix_decoder.pending_valid;
  assign in_codes    = parse_state == PARSE_CODE_READ || parse_state == PARSE_CODE_BUILD;
  assign code_live   = read_state != 4'd0 || build_state != 4'd0 || parse_state == PARSE_CODE_BUILD ||
                       (parse_state == PARSE_CODE_READ && !code_start);

  // parser sequencing
  always_comb begin
    assert (parse_state <= PARSE_CHECK_WAIT);
    assert (parse_state != PARSE_MULTIPLY || u_front.u_header_parser.after_multiply == PARSE_CACHE_FLAG ||
            u_front.u_header_parser.after_multiply == PARSE_CODES_WAIT);
    assert (parse_state == PARSE_IDLE || parse_state == PARSE_HALT || parse_state == PARSE_HALT_WAIT || running);
    assert (!halting || (parse_state == PARSE_HALT && !running && u_front.u_header_parser.settle == 2'd3));
    assert (!stopping || halting || (parse_state == PARSE_CHECK_WAIT && running));
    assert (!dec_flush || halting);
    assert (!u_front.u_header_parser.image_push ||
            (parse_state == PARSE_DATA && u_front.u_header_parser.decode_start));
    assert (!u_front.u_header_parser.decode_start || parse_state == PARSE_DATA);
    assert (!code_start || (parse_state == PARSE_CODE_READ && read_state == 4'd0));
    assert (!u_front.u_header_parser.build_start || (parse_state == PARSE_CODE_BUILD && build_state == 4'd0));
    assert (!(after_1 || after_2) || (read_state == 4'd0 && build_state == 4'd0 &&
            (parse_state == PARSE_IDLE || parse_state == PARSE_WAIT_BACK || parse_state == PARSE_HALT)));
  end

  // Symbol loop only while the image data is read. The units stop on stop_q,
  // which a deferred fault raises without halt_q and leaves in CHECK_WAIT.
  always_comb begin
    assert (!u_front.u_prefix_decoder.entry_valid ||
            (u_front.u_prefix_decoder.step_valid && u_front.u_prefix_decoder.step <= 3'd4));
    assert (!(u_front.u_prefix_decoder.step_valid && u_front.u_prefix_decoder.step <= 3'd3) ||
            u_front.u_prefix_decoder.follow_step <= 3'd3);
    assert (!loop_busy || parse_state == PARSE_DATA || stopping);
    assert (!u_front.u_prefix_decoder.image_done || parse_state == PARSE_DATA || parse_state == PARSE_HALT ||
            parse_state == PARSE_CHECK_WAIT);
    assert (!u_front.u_header_parser.decode_start || !loop_busy);
  end

  // Code reader and table builder only while codes are read. A code fault is
  // deferred, so the reader stops in CHECK_WAIT and its last write lands there.
  always_comb begin
    assert (read_state == 4'd0 || parse_state == PARSE_CODE_READ || stopping);
    assert (build_state == 4'd0 || parse_state == PARSE_CODE_BUILD || halting);
    assert (!u_front.u_header_parser.u_code_reader.stage_ce || parse_state == PARSE_CODE_READ ||
            parse_state == PARSE_HALT || parse_state == PARSE_CHECK_WAIT);
    assert (!u_front.u_header_parser.u_table_builder.stage_ce || parse_state == PARSE_CODE_BUILD ||
            parse_state == PARSE_HALT);
  end

  // no token moves while codes are read
  always_comb begin
    if (in_codes || read_state != 4'd0 || build_state != 4'd0 ||
        u_front.u_header_parser.u_code_reader.stage_ce || u_front.u_header_parser.u_table_builder.stage_ce) begin
      assert (engine_idle && tokens_none && !loop_busy);
      assert (!u_front.u_header_parser.image_push && !u_front.u_header_parser.decode_start);
    end
    if (parse_state == PARSE_CODES_WAIT && back_idle && tokens_none) begin
      assert (engine_idle);
    end
  end

  // words the code reader has written
  always_comb begin
    assert (!u_front.u_header_parser.u_code_reader.stage_ce ||
            u_front.u_header_parser.u_code_reader.stage_addr == {1'b0, word_index - 7'd1});
    if (code_live && !tracked_row[7] && tracked_row[6:0] < word_index) begin
      assert (staged || (u_front.u_header_parser.u_code_reader.stage_ce &&
                         u_front.u_header_parser.u_code_reader.stage_addr == tracked_row));
    end
    if ((parse_state == PARSE_CODE_BUILD || reader_done) && read_state == 4'd0 &&
        u_front.u_header_parser.u_code_reader.used_count >= 12'd2) begin
      assert (word_index == word_total);
    end
    assert (!(parse_state == PARSE_CODE_BUILD || reader_done) || !u_front.u_header_parser.u_code_reader.count_valid);
    assert (build_state == 4'd0 || u_front.u_header_parser.u_code_reader.used_count >= 12'd2);
  end

  // reads of the table builder
  always_comb begin
    if (build_state == BUILD_SCAN || build_state == BUILD_PASS_END) begin
      assert (u_front.u_header_parser.u_table_builder.read_word <= word_total);
    end
    if (u_front.u_header_parser.u_table_builder.stage_ce) begin
      assert (!u_front.u_header_parser.u_table_builder.stage_addr[7] &&
              u_front.u_header_parser.u_table_builder.stage_addr[6:0] < word_total);
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

`ifdef STAGING_COVER
  // The last cover is the read that the first form of the staging assumption
  // excluded: the builder's read issued in the cycle of the flush that stops it.
  always_comb begin
    cover (stage_write);
    cover (stage_read && staged);
    cover (stage_read && after_1 && !staged);
  end
`else
  always_comb begin
    assert (!stage_ce || engine_idle);
    assert (!stage_read || staged || (after_1 && staged_last));
  end
`endif

endmodule
