// =============================================================================
// decoder_front.sv : bit reader, header parser and symbol loop
// =============================================================================

module decoder_front #(
  parameter int GROUPS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // bitstream
  input  logic [63:0]                 s_axis_tdata,
  input  logic [7:0]                  s_axis_tkeep,
  input  logic                        s_axis_tlast,
  input  logic                        s_axis_tvalid,
  output logic                        s_axis_tready,

  // control
  input  logic                        dec_start,
  input  logic                        dec_abort,
  output logic                        dec_busy,
  output logic                        dec_done,
  output logic [3:0]                  dec_error_code,
  output logic [13:0]                 dec_width_m1,
  output logic [13:0]                 dec_height_m1,

  // tokens and configuration
  output logic                        tok_valid,
  input  logic                        tok_ready,
  output logic [1:0]                  tok_kind,
  output logic [31:0]                 tok_argb,
  output logic [12:0]                 tok_length,
  output logic [19:0]                 tok_distance,
  output logic [2:0]                  tok_dest,
  output logic [13:0]                 tok_width,
  output logic [13:0]                 tok_height,
  output logic [3:0]                  tok_cache_bits,
  output skiff_pkg::xform_cfg_t       xform_cfg,
  output logic [3:0]                  entropy_bits,
  output logic                        dec_flush,
  input  logic                        back_idle,
  input  logic                        engine_idle,
  input  logic [15:0]                 entropy_max,
  input  logic                        back_error,
  input  logic [3:0]                  back_error_code,
  input  logic                        back_image_done,

  // entropy group lookups
  output logic                        group_req,
  output logic [6:0]                  group_word,
  input  logic                        group_valid,
  input  logic [127:0]                group_data,

  // code-length staging in window macro 0
  output logic                        stage_ce,
  output logic                        stage_we,
  output logic [7:0]                  stage_addr,
  output logic [127:0]                stage_wd,
  input  logic [127:0]                stage_rd,

  // prefix tables
  output logic [GROUPS/2-1:0]         table_ce,
  output logic [GROUPS/2-1:0]         table_we,
  output logic [GROUPS/2-1:0][7:0]    table_addr,
  output logic [GROUPS/2-1:0][127:0]  table_wd,
  input  logic [GROUPS/2-1:0][127:0]  table_rd
);

  localparam int POOL_BITS = $clog2(GROUPS * 1024);

  // bit reader
  logic        reader_start;
  logic        reader_drain;
  logic        reader_cancel;
  logic        reader_started;
  logic        reader_drained;
  logic [5:0]  header_take;
  logic [5:0]  loop_take;
  logic        take_table;
  logic [4:0]  table_len;
  logic        table_hold;
  logic [63:0] window;
  logic [7:0]  window_bits;
  logic        ended;
  logic        overrun_seen;
  logic        beat_malformed;

  // rebuild and loop
  logic                   build_write;
  logic [POOL_BITS-4:0]   build_word;
  logic [127:0]           build_data;
  logic                   descriptor_write;
  logic [3:0]             descriptor_group;
  logic [2:0]             descriptor_kind;
  logic [18:0]            descriptor_data;
  logic [4:0]             descriptor_total;
  logic                   decode_start;
  logic                   decode_stop;
  logic                   decode_clear;
  logic [25:0]            pixel_count;
  logic                   use_groups;
  logic [11:0]            group_width;
  logic [14:0]            group_height;
  logic [3:0]             group_bits;
  logic [9:0]             group_row_blocks;
  logic                   decode_done;
  logic                   copy_error;
  logic                   image_push;
  logic [2:0]             image_dest;
  logic [13:0]            image_width;
  logic [13:0]            image_height;
  logic [3:0]             image_cache_bits;
  logic                   tokens_empty;

  bit_reader u_bit_reader (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .start         (reader_start),
    .drain         (reader_drain),
    .cancel        (reader_cancel),
    .started       (reader_started),
    .drained       (reader_drained),
    .take_amount   (header_take | loop_take),
    .take_table    (take_table),
    .table_len     (table_len),
    .table_hold    (table_hold),
    .window        (window),
    .window_bits   (window_bits),
    .ended         (ended),
    .overrun       (overrun_seen),
    .beat_malformed (beat_malformed)
  );

  header_parser #(
    .GROUPS (GROUPS)
  ) u_header_parser (
    .clk              (clk),
    .rst_n            (rst_n),
    .dec_start        (dec_start),
    .dec_abort        (dec_abort),
    .dec_busy         (dec_busy),
    .dec_done         (dec_done),
    .dec_error_code   (dec_error_code),
    .dec_width_m1     (dec_width_m1),
    .dec_height_m1    (dec_height_m1),
    .dec_flush        (dec_flush),
    .back_idle        (back_idle),
    .engine_idle      (engine_idle),
    .entropy_max      (entropy_max),
    .back_error       (back_error),
    .back_error_code  (back_error_code),
    .back_image_done  (back_image_done),
    .xform_cfg        (xform_cfg),
    .entropy_bits     (entropy_bits),
    .reader_start     (reader_start),
    .reader_drain     (reader_drain),
    .reader_cancel    (reader_cancel),
    .reader_started   (reader_started),
    .reader_drained   (reader_drained),
    .window           (window),
    .window_bits      (window_bits),
    .ended            (ended),
    .overrun          (overrun_seen),
    .beat_malformed   (beat_malformed),
    .take_amount      (header_take),
    .stage_ce         (stage_ce),
    .stage_we         (stage_we),
    .stage_addr       (stage_addr),
    .stage_wd         (stage_wd),
    .stage_rd         (stage_rd),
    .build_write      (build_write),
    .build_word       (build_word),
    .build_data       (build_data),
    .descriptor_write (descriptor_write),
    .descriptor_group (descriptor_group),
    .descriptor_kind  (descriptor_kind),
    .descriptor_data  (descriptor_data),
    .descriptor_total (descriptor_total),
    .decode_start     (decode_start),
    .decode_stop      (decode_stop),
    .decode_clear     (decode_clear),
    .pixel_count      (pixel_count),
    .use_groups       (use_groups),
    .group_width      (group_width),
    .group_height     (group_height),
    .group_bits       (group_bits),
    .group_row_blocks (group_row_blocks),
    .decode_done      (decode_done),
    .copy_error       (copy_error),
    .image_push       (image_push),
    .image_dest       (image_dest),
    .image_width      (image_width),
    .image_height     (image_height),
    .image_cache_bits (image_cache_bits),
    .tokens_empty     (tokens_empty)
  );

  prefix_decoder #(
    .GROUPS (GROUPS)
  ) u_prefix_decoder (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (decode_start),
    .stop             (decode_stop),
    .clear            (decode_clear),
    .pixel_count      (pixel_count),
    .use_groups       (use_groups),
    .group_width      (group_width),
    .group_height     (group_height),
    .group_bits       (group_bits),
    .group_row_blocks (group_row_blocks),
    .image_done       (decode_done),
    .copy_error       (copy_error),
    .descriptor_write (descriptor_write),
    .descriptor_group (descriptor_group),
    .descriptor_kind  (descriptor_kind),
    .descriptor_data  (descriptor_data),
    .descriptor_total (descriptor_total),
    .image_push       (image_push),
    .image_dest       (image_dest),
    .image_width      (image_width),
    .image_height     (image_height),
    .image_cache_bits (image_cache_bits),
    .tokens_empty     (tokens_empty),
    .window           (window[45:0]),
    .window_bits      (window_bits),
    .ended            (ended),
    .overrun          (overrun_seen),
    .take_table       (take_table),
    .table_len        (table_len),
    .table_hold       (table_hold),
    .take_amount      (loop_take),
    .build_write      (build_write),
    .build_word       (build_word),
    .build_data       (build_data),
    .table_ce         (table_ce),
    .table_we         (table_we),
    .table_addr       (table_addr),
    .table_wd         (table_wd),
    .table_rd         (table_rd),
    .group_req        (group_req),
    .group_word       (group_word),
    .group_valid      (group_valid),
    .group_data       (group_data),
    .tok_valid        (tok_valid),
    .tok_ready        (tok_ready),
    .tok_kind         (tok_kind),
    .tok_argb         (tok_argb),
    .tok_length       (tok_length),
    .tok_distance     (tok_distance),
    .tok_dest         (tok_dest),
    .tok_width        (tok_width),
    .tok_height       (tok_height),
    .tok_cache_bits   (tok_cache_bits)
  );

endmodule
