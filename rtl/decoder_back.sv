// =============================================================================
// decoder_back.sv : token stream to output pixels
// =============================================================================

module decoder_back
  import skiff_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              tok_valid,
  output logic              tok_ready,
  input  logic [1:0]        tok_kind,
  input  logic [31:0]       tok_argb,
  input  logic [12:0]       tok_length,
  input  logic [19:0]       tok_distance,
  input  logic [2:0]        tok_dest,
  input  logic [13:0]       tok_width,
  input  logic [13:0]       tok_height,
  input  logic [3:0]        tok_cache_bits,
  input  xform_cfg_t        xform_cfg,
  input  logic [3:0]        entropy_bits,
  input  logic              dec_flush,
  input  logic              cache_invalidate,
  output logic              back_idle,
  output logic              engine_idle,
  output logic [15:0]       entropy_max,
  output logic              back_error,
  output logic [3:0]        back_error_code,
  output logic              back_image_done,
  output logic [31:0]       pixels_sent,
  input  logic              group_req,
  input  logic [6:0]        group_word,
  output logic              group_valid,
  output logic [127:0]      group_data,
  input  logic              stage_ce,
  input  logic              stage_we,
  input  logic [7:0]        stage_addr,
  input  logic [127:0]      stage_wd,
  output logic [127:0]      stage_rd,
  output logic [7:0]        window_ce,
  output logic [7:0]        window_we,
  output logic [7:0][7:0]   window_addr,
  output logic [7:0][127:0] window_wd,
  input  logic [7:0][127:0] window_rd,
  output logic              cache_ce,
  output logic              cache_we,
  output logic [10:0]       cache_addr,
  output logic [38:0]       cache_wd,
  input  logic [38:0]       cache_rd,
  output logic              palette_ce,
  output logic              palette_we,
  output logic [7:0]        palette_addr,
  output logic [31:0]       palette_wd,
  input  logic [31:0]       palette_rd,
  output logic [1:0]        row_ce,
  output logic [1:0]        row_we,
  output logic [1:0][7:0]   row_addr,
  output logic [1:0][127:0] row_wd,
  input  logic [1:0][127:0] row_rd,
  output logic [3:0]        subimage_ce,
  output logic [3:0]        subimage_we,
  output logic [3:0][7:0]   subimage_addr,
  output logic [3:0][127:0] subimage_wd,
  input  logic [3:0][127:0] subimage_rd,
  output logic [63:0]       m_axis_tdata,
  output logic [7:0]        m_axis_tkeep,
  output logic              m_axis_tlast,
  output logic              m_axis_tuser,
  output logic              m_axis_tvalid,
  input  logic              m_axis_tready
);

  // The main-pixel FIFO holds every pixel issued against a credit, so its
  // depth covers the seven cycles from issue to the FIFO and the pop.
  localparam int MAIN_DEPTH = 8;

  // ===========================================================================
  // Backref engine and colour cache
  // ===========================================================================

  logic        cache_ready;
  logic [6:0]  cache_next_tag;
  logic        cache_image_waiting;
  logic        cache_image_issue;
  logic        early_empty;
  logic        main_pop;
  logic        main_image_start;
  logic        slot_valid;
  logic [1:0]  slot_kind;
  logic [31:0] slot_data;
  logic [31:0] near_argb;
  logic [10:0] near_index;
  logic        pixel_valid;
  logic [31:0] pixel_argb;
  logic [10:0] pixel_index;
  logic        image_valid;
  logic [2:0]  image_dest;
  logic        backref_idle;
  logic        cache_idle;

  backref_engine #(.MAIN_CREDITS(MAIN_DEPTH)) u_backref_engine (
    .clk                 (clk),
    .rst_n               (rst_n),
    .flush               (dec_flush),
    .tok_valid           (tok_valid),
    .tok_ready           (tok_ready),
    .tok_kind            (tok_kind),
    .tok_argb            (tok_argb),
    .tok_length          (tok_length),
    .tok_distance        (tok_distance),
    .tok_dest            (tok_dest),
    .tok_width           (tok_width),
    .tok_cache_bits      (tok_cache_bits),
    .cache_ready         (cache_ready),
    .cache_next_tag      (cache_next_tag),
    .cache_image_waiting (cache_image_waiting),
    .cache_image_issue   (cache_image_issue),
    .early_empty         (early_empty),
    .main_pop            (main_pop),
    .main_image_start    (main_image_start),
    .slot_valid          (slot_valid),
    .slot_kind           (slot_kind),
    .slot_data           (slot_data),
    .near_argb           (near_argb),
    .near_index          (near_index),
    .pixel_argb          (pixel_argb),
    .pixel_index         (pixel_index),
    .error               (back_error),
    .error_code          (back_error_code),
    .stage_ce            (stage_ce),
    .stage_we            (stage_we),
    .stage_addr          (stage_addr),
    .stage_wd            (stage_wd),
    .stage_rd            (stage_rd),
    .window_ce           (window_ce),
    .window_we           (window_we),
    .window_addr         (window_addr),
    .window_wd           (window_wd),
    .window_rd           (window_rd),
    .idle                (backref_idle)
  );

  color_cache u_color_cache (
    .clk                 (clk),
    .rst_n               (rst_n),
    .flush               (dec_flush),
    .cache_invalidate    (cache_invalidate),
    .slot_valid          (slot_valid),
    .slot_kind           (slot_kind),
    .slot_data           (slot_data),
    .near_argb           (near_argb),
    .near_index          (near_index),
    .cache_image_waiting (cache_image_waiting),
    .cache_image_issue   (cache_image_issue),
    .early_empty         (early_empty),
    .cache_ready         (cache_ready),
    .cache_next_tag      (cache_next_tag),
    .pixel_valid         (pixel_valid),
    .pixel_argb          (pixel_argb),
    .pixel_index         (pixel_index),
    .image_valid         (image_valid),
    .image_dest          (image_dest),
    .cache_ce            (cache_ce),
    .cache_we            (cache_we),
    .cache_addr          (cache_addr),
    .cache_wd            (cache_wd),
    .cache_rd            (cache_rd),
    .idle                (cache_idle)
  );

  // ===========================================================================
  // Residual pixels: sub-images to the store, the main image to the FIFO
  // ===========================================================================

  logic        main_image;
  logic        main_valid;
  logic [31:0] main_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_image <= 1'b0;
    end else if (image_valid) begin
      main_image <= (image_dest == DEST_MAIN);
    end
  end

  stream_fifo #(.WIDTH(32), .DEPTH(MAIN_DEPTH)) u_main_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (dec_flush),
    .push       (pixel_valid && main_image),
    .push_data  (pixel_argb),
    .pop        (main_pop),
    .head_valid (main_valid),
    .head_data  (main_data),
    .count      ()
  );

  logic        mode_request_valid;
  logic        mode_request_ready;
  logic [11:0] mode_request_block;
  logic [9:0]  mode_request_run;
  logic        mode_response_valid;
  logic [3:0]  mode_response_value;
  logic [9:0]  mode_response_run;
  logic        multiplier_request_valid;
  logic        multiplier_request_ready;
  logic [11:0] multiplier_request_block;
  logic [9:0]  multiplier_request_run;
  logic        multiplier_response_valid;
  logic [23:0] multiplier_response_value;
  logic [9:0]  multiplier_response_run;
  logic        palette_read;
  logic [7:0]  palette_read_index;
  logic        store_idle;

  subimage_store u_subimage_store (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .flush                     (dec_flush),
    .pixel_valid               (pixel_valid && !main_image),
    .pixel_argb                (pixel_argb),
    .image_valid               (image_valid),
    .image_dest                (image_dest),
    .entropy_max               (entropy_max),
    .group_req                 (group_req),
    .group_word                (group_word),
    .group_valid               (group_valid),
    .group_data                (group_data),
    .mode_request_valid        (mode_request_valid),
    .mode_request_ready        (mode_request_ready),
    .mode_request_block        (mode_request_block),
    .mode_request_run          (mode_request_run),
    .mode_response_valid       (mode_response_valid),
    .mode_response_value       (mode_response_value),
    .mode_response_run         (mode_response_run),
    .multiplier_request_valid  (multiplier_request_valid),
    .multiplier_request_ready  (multiplier_request_ready),
    .multiplier_request_block  (multiplier_request_block),
    .multiplier_request_run    (multiplier_request_run),
    .multiplier_response_valid (multiplier_response_valid),
    .multiplier_response_value (multiplier_response_value),
    .multiplier_response_run   (multiplier_response_run),
    .palette_read              (palette_read),
    .palette_read_index        (palette_read_index),
    .subimage_ce               (subimage_ce),
    .subimage_we               (subimage_we),
    .subimage_addr             (subimage_addr),
    .subimage_wd               (subimage_wd),
    .subimage_rd               (subimage_rd),
    .palette_ce                (palette_ce),
    .palette_we                (palette_we),
    .palette_addr              (palette_addr),
    .palette_wd                (palette_wd),
    .idle                      (store_idle)
  );

  // ===========================================================================
  // Inverse transforms and output
  // ===========================================================================

  logic        sink_valid;
  logic [31:0] sink_data;
  logic        sink_take;
  logic        chain_idle;
  logic        output_idle;

  xform_chain u_xform_chain (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .flush                     (dec_flush),
    .start                     (main_image_start),
    .xform_cfg                 (xform_cfg),
    .source_valid              (main_valid),
    .source_data               (main_data),
    .source_take               (main_pop),
    .sink_valid                (sink_valid),
    .sink_data                 (sink_data),
    .sink_take                 (sink_take),
    .mode_request_valid        (mode_request_valid),
    .mode_request_ready        (mode_request_ready),
    .mode_request_block        (mode_request_block),
    .mode_request_run          (mode_request_run),
    .mode_response_valid       (mode_response_valid),
    .mode_response_value       (mode_response_value),
    .mode_response_run         (mode_response_run),
    .multiplier_request_valid  (multiplier_request_valid),
    .multiplier_request_ready  (multiplier_request_ready),
    .multiplier_request_block  (multiplier_request_block),
    .multiplier_request_run    (multiplier_request_run),
    .multiplier_response_valid (multiplier_response_valid),
    .multiplier_response_value (multiplier_response_value),
    .multiplier_response_run   (multiplier_response_run),
    .palette_read              (palette_read),
    .palette_read_index        (palette_read_index),
    .palette_rd                (palette_rd),
    .row_ce                    (row_ce),
    .row_we                    (row_we),
    .row_addr                  (row_addr),
    .row_wd                    (row_wd),
    .row_rd                    (row_rd),
    .idle                      (chain_idle)
  );

  pixel_output u_pixel_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (dec_flush),
    .start           (main_image_start),
    .image_width     (xform_cfg.image_width),
    .image_height    (xform_cfg.image_height),
    .in_valid        (sink_valid),
    .in_data         (sink_data),
    .in_take         (sink_take),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .back_image_done (back_image_done),
    .pixels_sent     (pixels_sent),
    .idle            (output_idle)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_idle <= 1'b0;
    end else begin
      back_idle <= backref_idle && cache_idle && store_idle && !main_valid &&
                   chain_idle && output_idle;
    end
  end

  assign engine_idle = backref_idle;

endmodule
