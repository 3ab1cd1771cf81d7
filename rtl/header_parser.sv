// =============================================================================
// header_parser.sv : headers, code rebuild and decode sequencing
// =============================================================================

module header_parser
  import skiff_pkg::*;
#(
  parameter int GROUPS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // control
  input  logic                                  dec_start,
  input  logic                                  dec_abort,
  output logic                                  dec_busy,
  output logic                                  dec_done,
  output logic [3:0]                            dec_error_code,
  output logic [13:0]                           dec_width_m1,
  output logic [13:0]                           dec_height_m1,

  // back end
  output logic                                  dec_flush,
  input  logic                                  back_idle,
  input  logic                                  engine_idle,
  input  logic [15:0]                           entropy_max,
  input  logic                                  back_error,
  input  logic [3:0]                            back_error_code,
  input  logic                                  back_image_done,
  output xform_cfg_t                            xform_cfg,
  output logic [3:0]                            entropy_bits,

  // bit reader
  output logic                                  reader_start,
  output logic                                  reader_drain,
  output logic                                  reader_cancel,
  input  logic                                  reader_started,
  input  logic                                  reader_drained,
  input  logic [63:0]                           window,
  input  logic [7:0]                            window_bits,
  input  logic                                  ended,
  input  logic                                  overrun,
  input  logic                                  beat_malformed,
  output logic [5:0]                            take_amount,

  // code-length staging
  output logic                                  stage_ce,
  output logic                                  stage_we,
  output logic [7:0]                            stage_addr,
  output logic [127:0]                          stage_wd,
  input  logic [127:0]                          stage_rd,

  // table rebuild
  output logic                                  build_write,
  output logic [$clog2(GROUPS*1024)-4:0]        build_word,
  output logic [127:0]                          build_data,
  output logic                                  descriptor_write,
  output logic [3:0]                            descriptor_group,
  output logic [2:0]                            descriptor_kind,
  output logic [18:0]                           descriptor_data,
  output logic [4:0]                            descriptor_total,

  // symbol loop
  output logic                                  decode_start,
  output logic                                  decode_stop,
  output logic                                  decode_clear,
  output logic [25:0]                           pixel_count,
  output logic                                  use_groups,
  output logic [11:0]                           group_width,
  output logic [14:0]                           group_height,
  output logic [3:0]                            group_bits,
  output logic [9:0]                            group_row_blocks,
  input  logic                                  decode_done,
  input  logic                                  copy_error,

  // image tokens
  output logic                                  image_push,
  output logic [2:0]                            image_dest,
  output logic [13:0]                           image_width,
  output logic [13:0]                           image_height,
  output logic [3:0]                            image_cache_bits,
  input  logic                                  tokens_empty
);

  typedef enum logic [4:0] {
    IDLE,
    WAIT_BACK,
    HEADER,
    TRANSFORM,
    TRANSFORM_KIND,
    BLOCK_BITS,
    BLOCK_SIZE,
    PALETTE_SIZE,
    PALETTE_PACK,
    MULTIPLY,
    CACHE_FLAG,
    CACHE_BITS,
    META_FLAG,
    META_BITS,
    GROUP_CHECK,
    CODES_WAIT,
    CODE_READ,
    CODE_BUILD,
    IMAGE_TOKEN,
    DATA,
    FINISH,
    HALT,
    HALT_WAIT,
    CHECK_WAIT
  } state_t;

  state_t state;
  state_t after_multiply;

  function automatic logic have(input logic [7:0] bits, input logic at_end, input logic [5:0] need);
    return at_end || (bits >= {2'd0, need});
  endfunction

  // ---------------------------------------------------------------------------
  // Field reads
  // ---------------------------------------------------------------------------

  logic [3:0]  header_field;
  logic [5:0]  field_width;
  logic        field_state;
  logic        field_ready;
  logic        field_short;
  logic [31:0] field;
  logic [5:0]  code_take;

  always_comb begin
    field_state = 1'b1;
    case (state)
      HEADER: begin
        case (header_field)
          4'd5: field_width = 6'd8;
          4'd6, 4'd7: field_width = 6'd14;
          4'd8: field_width = 6'd1;
          4'd9: field_width = 6'd3;
          default: field_width = 6'd32;
        endcase
      end
      TRANSFORM, CACHE_FLAG, META_FLAG: field_width = 6'd1;
      TRANSFORM_KIND: field_width = 6'd2;
      BLOCK_BITS, META_BITS: field_width = 6'd3;
      CACHE_BITS: field_width = 6'd4;
      PALETTE_SIZE: field_width = 6'd8;
      default: begin
        field_width = 6'd0;
        field_state = 1'b0;
      end
    endcase
    for (int b = 0; b < 32; b++) begin
      field[b] = window[b] & (b < int'(field_width));
    end
  end

  assign field_ready = field_state & have(window_bits, ended, field_width);
  assign field_short = field_state & ended & (window_bits < {2'd0, field_width});
  assign take_amount = (field_ready ? field_width : 6'd0) | code_take;

  // ---------------------------------------------------------------------------
  // Image being read
  // ---------------------------------------------------------------------------

  logic [13:0] read_width_m1;
  logic [11:0] frame_width;
  logic [14:0] frame_height;
  logic [2:0]  image_kind;
  logic [11:0] sub_width;
  logic [14:0] sub_height;
  logic [3:0]  cache_bits;
  logic [3:0]  main_cache_bits;
  logic [4:0]  group_total;
  logic [3:0]  code_group;
  logic [2:0]  code_kind;
  logic [3:0]  seen;
  logic [1:0]  transform_index;
  logic [3:0][1:0]  kinds_next;
  logic [3:0][13:0] widths_next;

  // transform list with the one being read added
  always_comb begin
    kinds_next = xform_cfg.kind;
    widths_next = xform_cfg.width;
    kinds_next[transform_index] = field[1:0];
    widths_next[transform_index] = {2'd0, frame_width};
  end
  logic [3:0]  block_bits;

  // sub-image size of the frame in blocks of 1 << bits
  function automatic logic [11:0] blocks_across(input logic [11:0] size, input logic [3:0] bits);
    return 12'(({1'b0, size} + ((13'd1 << bits) - 13'd1)) >> bits);
  endfunction

  function automatic logic [14:0] blocks_down(input logic [14:0] size, input logic [3:0] bits);
    return 15'(({1'b0, size} + ((16'd1 << bits) - 16'd1)) >> bits);
  endfunction

  // ---------------------------------------------------------------------------
  // Multiplier for pixel and block counts
  // ---------------------------------------------------------------------------

  logic [26:0] product;
  logic [26:0] multiplicand;
  logic [14:0] multiplier;

  // ---------------------------------------------------------------------------
  // Code reader and table builder
  // ---------------------------------------------------------------------------

  logic              halt;
  logic              code_start;
  logic              code_done;
  logic              code_error;
  logic [11:0]       alphabet;
  logic [15:1][11:0] length_count;
  logic [11:0]       used_count;
  logic [3:0]        max_length;
  logic [11:0]       last_symbol;
  logic              reader_stage_ce;
  logic              reader_stage_we;
  logic [7:0]        reader_stage_addr;
  logic              build_start;
  logic              build_done;
  logic              build_malformed;
  logic              build_overflow;
  logic              pool_clear;
  logic [6:0]        codes_after;
  logic              builder_stage_ce;
  logic [7:0]        builder_stage_addr;
  logic [18:0]       descriptor;

  always_comb begin
    case (code_kind)
      3'd0: alphabet = 12'd280 + ((cache_bits == 4'd0) ? 12'd0 : (12'd1 << cache_bits));
      3'd4: alphabet = 12'd40;
      default: alphabet = 12'd256;
    endcase
    codes_after = 7'(group_total) * 7'd5 - 7'(code_group) * 7'd5 - 7'(code_kind) - 7'd1;
  end

  code_reader u_code_reader (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (code_start),
    .stop         (halt),
    .alphabet     (alphabet),
    .done         (code_done),
    .error        (code_error),
    .window       (window),
    .window_bits  (window_bits),
    .ended        (ended),
    .take_amount  (code_take),
    .stage_ce     (reader_stage_ce),
    .stage_we     (reader_stage_we),
    .stage_addr   (reader_stage_addr),
    .stage_wd     (stage_wd),
    .length_count (length_count),
    .used_count   (used_count),
    .max_length   (max_length),
    .last_symbol  (last_symbol)
  );

  table_builder #(
    .GROUPS (GROUPS)
  ) u_table_builder (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (build_start),
    .stop             (halt),
    .pool_clear       (pool_clear),
    .alphabet         (alphabet),
    .is_green         (code_kind == 3'd0),
    .is_distance      (code_kind == 3'd4),
    .codes_after      (codes_after),
    .done             (build_done),
    .error_malformed  (build_malformed),
    .error_overflow   (build_overflow),
    .descriptor       (descriptor),
    .longest_total    (descriptor_total),
    .length_count     (length_count),
    .used_count       (used_count),
    .max_length       (max_length),
    .last_symbol      (last_symbol),
    .stage_ce         (builder_stage_ce),
    .stage_addr       (builder_stage_addr),
    .stage_rd         (stage_rd),
    .write_valid      (build_write),
    .write_word       (build_word),
    .write_data       (build_data)
  );

  assign stage_ce = reader_stage_ce | builder_stage_ce;
  assign stage_we = reader_stage_we;
  assign stage_addr = reader_stage_ce ? reader_stage_addr : builder_stage_addr;

  assign descriptor_write = build_done;
  assign descriptor_group = code_group;
  assign descriptor_kind = code_kind;
  assign descriptor_data = descriptor;

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  // The first error stops the decode. A read past the last byte wins over
  // anything found in the zeros read there.
  logic        running;
  logic        fail;
  logic        deferred;
  logic [3:0]  fail_code;
  logic        format_field;
  logic        format_bad;
  logic [31:0] format_expected;
  logic [31:0] field_present;
  logic [1:0]  transform_kind;
  logic        image_done_seen;

  // A file that ends inside a tag is judged on the bytes it has, as the
  // reference model does, so a wrong first byte gives code 1 and not 8.
  always_comb begin
    format_field = 1'b1;
    format_expected = 32'd0;
    case (header_field)
      4'd0: format_expected = 32'h4646_4952;
      4'd2: format_expected = 32'h5042_4557;
      4'd3: format_expected = 32'h4C38_5056;
      4'd5: format_expected = 32'h0000_002F;
      4'd9: format_expected = 32'h0000_0000;
      default: format_field = 1'b0;
    endcase
    for (int b = 0; b < 32; b++) begin
      field_present[b] = ~field_short | (b < int'(window_bits));
    end
    format_bad = format_field & (((field ^ format_expected) & field_present) != 32'd0);
  end

  assign transform_kind = field[1:0];

  // back_idle is registered, so in the cycle after the back end takes the
  // last token it still shows the idle state from before that token. The
  // waits also require the queue to have been empty one cycle earlier.
  logic tokens_were_empty;
  logic back_drained;
  logic tokens_checked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens_were_empty <= 1'b0;
      tokens_checked <= 1'b0;
    end else begin
      tokens_were_empty <= tokens_empty;
      tokens_checked <= tokens_empty & engine_idle;
    end
  end

  assign back_drained = back_idle & tokens_empty & tokens_were_empty;

  // A fault found by the front end after its first token stops the front end
  // but keeps the tokens before it, and is reported once the engine has
  // checked them, so that a copy fault among them comes first. The wait is on
  // the engine and not on back_idle, because the transforms and the output of
  // a cut image wait for pixels that never come. An ABORT ends the wait, and
  // wins over a fault found in its own cycle, since neither has stopped the
  // decode yet.
  always_comb begin
    fail = 1'b0;
    deferred = 1'b0;
    fail_code = ERROR_NONE;
    if (running) begin
      if (state == CHECK_WAIT) begin
        if (dec_abort) begin
          fail = 1'b1;
          fail_code = ERROR_ABORTED;
        end else if (back_error) begin
          fail = 1'b1;
          fail_code = back_error_code;
        end else if (tokens_checked) begin
          fail = 1'b1;
          fail_code = dec_error_code;
        end
      end else if (state == HEADER && field_short && format_bad) begin
        fail = 1'b1;
        fail_code = ERROR_FORMAT;
      end else if (dec_abort) begin
        fail = 1'b1;
        fail_code = ERROR_ABORTED;
      end else if (overrun || field_short) begin
        deferred = 1'b1;
        fail_code = beat_malformed ? ERROR_MALFORMED : ERROR_TRUNCATED;
      end else if (state == HEADER && field_ready && format_bad) begin
        fail = 1'b1;
        fail_code = ERROR_FORMAT;
      end else if (state == HEADER && field_ready && header_field == 4'd9 && dec_width_m1 >= 14'd2048) begin
        fail = 1'b1;
        fail_code = ERROR_WIDTH;
      end else if (state == TRANSFORM_KIND && field_ready && seen[transform_kind]) begin
        deferred = 1'b1;
        fail_code = ERROR_MALFORMED;
      end else if (state == CACHE_BITS && field_ready && (field[3:0] == 4'd0 || field[3:0] > 4'd11)) begin
        deferred = 1'b1;
        fail_code = ERROR_MALFORMED;
      end else if (state == MULTIPLY && multiplier == 15'd0 && image_kind != DEST_MAIN && product > 27'd4096) begin
        deferred = 1'b1;
        fail_code = ERROR_SUBIMAGE;
      end else if (state == GROUP_CHECK && back_drained && ({1'b0, entropy_max} >= 17'(GROUPS))) begin
        fail = 1'b1;
        fail_code = ERROR_GROUPS;
      end else if (code_error || build_malformed || copy_error) begin
        deferred = 1'b1;
        fail_code = ERROR_MALFORMED;
      end else if (build_overflow) begin
        deferred = 1'b1;
        fail_code = ERROR_TABLE_POOL;
      end else if (back_error) begin
        fail = 1'b1;
        fail_code = back_error_code;
      end else if (state == FINISH && image_done_seen && beat_malformed) begin
        fail = 1'b1;
        fail_code = ERROR_MALFORMED;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic [1:0] settle;

  // The units stop one cycle after the error is seen, so the stop does not
  // hang off the error checks. Anything they emit in that cycle is flushed.
  // A deferred fault stops them as well, but the token queue is cleared only
  // with the error.
  logic halt_q;
  logic stop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halt_q <= 1'b0;
      stop_q <= 1'b0;
    end else begin
      halt_q <= fail;
      stop_q <= fail | deferred;
    end
  end

  // An ABORT in the start cycle leaves the reader closed, so no beat is taken
  assign reader_start = (state == WAIT_BACK) & back_idle & ~dec_abort;
  assign halt = stop_q;
  assign decode_stop = stop_q;
  assign decode_clear = halt_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      running <= 1'b0;
      dec_busy <= 1'b0;
      dec_done <= 1'b0;
      dec_error_code <= ERROR_NONE;
      dec_width_m1 <= 14'd0;
      dec_height_m1 <= 14'd0;
      dec_flush <= 1'b0;
      reader_drain <= 1'b0;
      reader_cancel <= 1'b0;
      code_start <= 1'b0;
      build_start <= 1'b0;
      pool_clear <= 1'b0;
      decode_start <= 1'b0;
      image_push <= 1'b0;
      xform_cfg <= '0;
      entropy_bits <= 4'd0;
      image_done_seen <= 1'b0;
    end else begin
      dec_done <= 1'b0;
      dec_flush <= 1'b0;
      reader_drain <= 1'b0;
      reader_cancel <= 1'b0;
      code_start <= 1'b0;
      build_start <= 1'b0;
      pool_clear <= 1'b0;
      decode_start <= 1'b0;
      image_push <= 1'b0;

      if (back_image_done) begin
        image_done_seen <= 1'b1;
      end

      begin
        case (state)
          IDLE: begin
            if (dec_start) begin
              dec_busy <= 1'b1;
              running <= 1'b1;
              dec_error_code <= ERROR_NONE;
              dec_width_m1 <= 14'd0;
              dec_height_m1 <= 14'd0;
              xform_cfg <= '0;
              entropy_bits <= 4'd0;
              seen <= 4'd0;
              transform_index <= 2'd0;
              header_field <= 4'd0;
              image_done_seen <= 1'b0;
              state <= WAIT_BACK;
            end
          end

          WAIT_BACK: begin
            if (back_idle) begin
              state <= HEADER;
            end
          end

          // RIFF, WEBP and VP8L tags, sizes, signature, image size, version
          HEADER: begin
            if (field_ready) begin
              header_field <= header_field + 4'd1;
              // the size is kept only when both fields are whole
              if (header_field == 4'd6) begin
                read_width_m1 <= field[13:0];
              end
              if (header_field == 4'd7 && !field_short) begin
                dec_width_m1 <= read_width_m1;
                dec_height_m1 <= field[13:0];
              end
              if (header_field == 4'd9) begin
                frame_width <= dec_width_m1[11:0] + 12'd1;
                frame_height <= {1'b0, dec_height_m1} + 15'd1;
                xform_cfg.image_width <= dec_width_m1 + 14'd1;
                xform_cfg.image_height <= dec_height_m1 + 14'd1;
                state <= TRANSFORM;
              end
            end
          end

          // transforms in bitstream order
          TRANSFORM: begin
            if (field_ready) begin
              if (field[0]) begin
                state <= TRANSFORM_KIND;
              end else begin
                state <= CACHE_FLAG;
              end
              image_kind <= DEST_MAIN;
            end
          end

          TRANSFORM_KIND: begin
            if (field_ready) begin
              seen[transform_kind] <= 1'b1;
              xform_cfg.kind <= kinds_next;
              xform_cfg.width <= widths_next;
              xform_cfg.count <= 3'(transform_index) + 3'd1;
              transform_index <= transform_index + 2'd1;
              case (transform_kind)
                TRANSFORM_PREDICTOR: begin
                  image_kind <= DEST_PREDICTOR;
                  state <= BLOCK_BITS;
                end
                TRANSFORM_CROSS_COLOR: begin
                  image_kind <= DEST_CROSS_COLOR;
                  state <= BLOCK_BITS;
                end
                TRANSFORM_COLOR_INDEXING: begin
                  image_kind <= DEST_PALETTE;
                  state <= PALETTE_SIZE;
                end
                default: state <= TRANSFORM;
              endcase
            end
          end

          BLOCK_BITS: begin
            if (field_ready) begin
              if (image_kind == DEST_PREDICTOR) begin
                xform_cfg.predictor_bits <= field[2:0];
              end else begin
                xform_cfg.color_bits <= field[2:0];
              end
              block_bits <= 4'(field[2:0]) + 4'd2;
              state <= BLOCK_SIZE;
            end
          end

          // sub-image size in blocks
          BLOCK_SIZE: begin
            sub_width <= blocks_across(frame_width, block_bits);
            sub_height <= blocks_down(frame_height, block_bits);
            multiplicand <= 27'(blocks_across(frame_width, block_bits));
            multiplier <= blocks_down(frame_height, block_bits);
            product <= 27'd0;
            after_multiply <= CACHE_FLAG;
            state <= MULTIPLY;
          end

          PALETTE_SIZE: begin
            if (field_ready) begin
              xform_cfg.palette_size <= 9'(field[7:0]) + 9'd1;
              state <= PALETTE_PACK;
            end
          end

          // the packed width follows from the palette size
          PALETTE_PACK: begin
            sub_width <= 12'(xform_cfg.palette_size);
            sub_height <= 15'd1;
            multiplicand <= 27'(xform_cfg.palette_size);
            multiplier <= 15'd1;
            product <= 27'd0;
            if (xform_cfg.palette_size <= 9'd2) begin
              xform_cfg.bundle_bits <= 2'd3;
              frame_width <= blocks_across(frame_width, 4'd3);
            end else if (xform_cfg.palette_size <= 9'd4) begin
              xform_cfg.bundle_bits <= 2'd2;
              frame_width <= blocks_across(frame_width, 4'd2);
            end else if (xform_cfg.palette_size <= 9'd16) begin
              xform_cfg.bundle_bits <= 2'd1;
              frame_width <= blocks_across(frame_width, 4'd1);
            end else begin
              xform_cfg.bundle_bits <= 2'd0;
            end
            after_multiply <= CACHE_FLAG;
            state <= MULTIPLY;
          end

          // shift and add, one multiplier bit a cycle
          MULTIPLY: begin
            if (multiplier == 15'd0) begin
              pixel_count <= product[25:0];
              state <= after_multiply;
            end else begin
              if (multiplier[0]) begin
                product <= product + multiplicand;
              end
              multiplicand <= multiplicand << 1;
              multiplier <= multiplier >> 1;
            end
          end

          // color cache of the image being read
          CACHE_FLAG: begin
            if (field_ready) begin
              cache_bits <= 4'd0;
              if (field[0]) begin
                state <= CACHE_BITS;
              end else if (image_kind == DEST_MAIN) begin
                state <= META_FLAG;
              end else begin
                group_total <= 5'd1;
                state <= CODES_WAIT;
              end
            end
          end

          CACHE_BITS: begin
            if (field_ready) begin
              cache_bits <= field[3:0];
              if (image_kind == DEST_MAIN) begin
                state <= META_FLAG;
              end else begin
                group_total <= 5'd1;
                state <= CODES_WAIT;
              end
            end
          end

          // meta prefix codes: the entropy image comes first
          META_FLAG: begin
            if (field_ready) begin
              main_cache_bits <= cache_bits;
              if (field[0]) begin
                state <= META_BITS;
              end else begin
                group_total <= 5'd1;
                multiplicand <= 27'(frame_width);
                multiplier <= frame_height;
                product <= 27'd0;
                after_multiply <= CODES_WAIT;
                state <= MULTIPLY;
              end
            end
          end

          META_BITS: begin
            if (field_ready) begin
              entropy_bits <= 4'(field[2:0]) + 4'd2;
              block_bits <= 4'(field[2:0]) + 4'd2;
              image_kind <= DEST_ENTROPY;
              state <= BLOCK_SIZE;
            end
          end

          // group count from the entropy image
          GROUP_CHECK: begin
            if (back_drained) begin
              group_total <= 5'(entropy_max) + 5'd1;
              image_kind <= DEST_MAIN;
              cache_bits <= main_cache_bits;
              multiplicand <= 27'(frame_width);
              multiplier <= frame_height;
              product <= 27'd0;
              after_multiply <= CODES_WAIT;
              state <= MULTIPLY;
            end
          end

          // staging is only free while the back end is idle
          CODES_WAIT: begin
            if (back_drained) begin
              pool_clear <= 1'b1;
              code_group <= 4'd0;
              code_kind <= 3'd0;
              code_start <= 1'b1;
              state <= CODE_READ;
            end
          end

          CODE_READ: begin
            if (code_done) begin
              build_start <= 1'b1;
              state <= CODE_BUILD;
            end
          end

          CODE_BUILD: begin
            if (build_done) begin
              if (code_kind != 3'd4) begin
                code_kind <= code_kind + 3'd1;
                code_start <= 1'b1;
                state <= CODE_READ;
              end else if (5'(code_group) + 5'd1 != group_total) begin
                code_kind <= 3'd0;
                code_group <= code_group + 4'd1;
                code_start <= 1'b1;
                state <= CODE_READ;
              end else begin
                state <= IMAGE_TOKEN;
              end
            end
          end

          IMAGE_TOKEN: begin
            image_push <= 1'b1;
            image_dest <= image_kind;
            image_cache_bits <= cache_bits;
            if (image_kind == DEST_MAIN) begin
              image_width <= {2'd0, frame_width};
              image_height <= frame_height[13:0];
            end else begin
              image_width <= {2'd0, sub_width};
              image_height <= sub_height[13:0];
            end
            decode_start <= 1'b1;
            state <= DATA;
          end

          DATA: begin
            if (decode_done) begin
              case (image_kind)
                DEST_MAIN: begin
                  reader_drain <= 1'b1;
                  state <= FINISH;
                end
                DEST_ENTROPY: state <= GROUP_CHECK;
                default: state <= TRANSFORM;
              endcase
            end
          end

          // output closed and input drained
          FINISH: begin
            if (image_done_seen && reader_drained) begin
              running <= 1'b0;
              dec_busy <= 1'b0;
              dec_done <= 1'b1;
              state <= IDLE;
            end
          end

          // The back end may need a few cycles after the flush to drop
          // back_idle, so the wait for it starts three cycles later.
          HALT: begin
            if (settle != 2'd0) begin
              settle <= settle - 2'd1;
            end else begin
              state <= HALT_WAIT;
            end
          end

          HALT_WAIT: begin
            if (back_idle && (reader_drained || !reader_started)) begin
              dec_busy <= 1'b0;
              dec_done <= 1'b1;
              state <= IDLE;
            end
          end

          // the error below ends the wait
          CHECK_WAIT: begin
          end

          default: state <= IDLE;
        endcase
      end

      // a deferred fault waits for the tokens read before it
      if (deferred) begin
        dec_error_code <= fail_code;
        reader_drain <= 1'b0;
        code_start <= 1'b0;
        build_start <= 1'b0;
        pool_clear <= 1'b0;
        decode_start <= 1'b0;
        image_push <= 1'b0;
        state <= CHECK_WAIT;
      end

      // errors take over from whatever the step above set
      if (fail) begin
        running <= 1'b0;
        dec_error_code <= fail_code;
        // an output closed by the image's last beat gets no closing beat
        dec_flush <= !(image_done_seen || back_image_done);
        // the reader drains instead if a beat of the file is in
        reader_drain <= 1'b0;
        reader_cancel <= 1'b1;
        code_start <= 1'b0;
        build_start <= 1'b0;
        pool_clear <= 1'b0;
        decode_start <= 1'b0;
        image_push <= 1'b0;
        dec_busy <= 1'b1;
        dec_done <= 1'b0;
        settle <= 2'd3;
        state <= HALT;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol loop set-up
  // ---------------------------------------------------------------------------

  always_comb begin
    use_groups = (image_kind == DEST_MAIN) && (entropy_bits != 4'd0);
    group_width = frame_width;
    group_height = frame_height;
    group_bits = entropy_bits;
    group_row_blocks = 10'(blocks_across(frame_width, entropy_bits));
  end

endmodule
