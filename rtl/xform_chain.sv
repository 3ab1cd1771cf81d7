// =============================================================================
// xform_chain.sv : inverse transforms in reverse of the bitstream order
// =============================================================================

module xform_chain
  import skiff_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              start,
  input  xform_cfg_t        xform_cfg,

  // residual pixels of the main image
  input  logic              source_valid,
  input  logic [31:0]       source_data,
  output logic              source_take,

  // image pixels
  output logic              sink_valid,
  output logic [31:0]       sink_data,
  input  logic              sink_take,

  // sub-image store
  output logic              mode_request_valid,
  input  logic              mode_request_ready,
  output logic [11:0]       mode_request_block,
  output logic [9:0]        mode_request_run,
  input  logic              mode_response_valid,
  input  logic [3:0]        mode_response_value,
  input  logic [9:0]        mode_response_run,
  output logic              multiplier_request_valid,
  input  logic              multiplier_request_ready,
  output logic [11:0]       multiplier_request_block,
  output logic [9:0]        multiplier_request_run,
  input  logic              multiplier_response_valid,
  input  logic [23:0]       multiplier_response_value,
  input  logic [9:0]        multiplier_response_run,
  output logic              palette_read,
  output logic [7:0]        palette_read_index,
  input  logic [31:0]       palette_rd,

  // row above
  output logic [1:0]        row_ce,
  output logic [1:0]        row_we,
  output logic [1:0][7:0]   row_addr,
  output logic [1:0][127:0] row_wd,
  input  logic [1:0][127:0] row_rd,

  output logic              idle
);

  // Stream sources: 0 the residual pixels, 1 + transform kind a unit output.
  localparam logic [2:0] SOURCE_RESIDUAL = 3'd0;

  // ===========================================================================
  // Routing, fixed for the image
  // ===========================================================================

  logic [2:0]       count;
  logic [3:0][1:0]  kind;
  logic [3:0][13:0] width;
  logic [3:0][2:0]  unit_source;
  logic [3:0][2:0]  unit_source_next;
  logic [3:0]       unit_member;
  logic [3:0]       unit_member_next;
  logic [3:0][13:0] unit_width;
  logic [3:0][13:0] unit_width_next;
  logic [2:0]       sink_source;
  logic [3:0]       unit_start;

  assign count = xform_cfg.count;
  assign kind  = xform_cfg.kind;
  assign width = xform_cfg.width;

  // The unit of bitstream transform i reads the output of transform i + 1,
  // the last one reads the residual pixels and transform 0 feeds the sink.
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      unit_member_next[u] = 1'b0;
      unit_source_next[u] = SOURCE_RESIDUAL;
      unit_width_next[u]  = width[0];
      for (int i = 0; i < 4; i++) begin
        if (3'(i) < count && kind[i] == 2'(u)) begin
          unit_member_next[u] = 1'b1;
          unit_width_next[u]  = width[i];
          if (3'(i) + 3'd1 < count) begin
            unit_source_next[u] = 3'(kind[(i + 1) % 4]) + 3'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      unit_source <= '0;
      unit_member <= '0;
      sink_source <= SOURCE_RESIDUAL;
    end else if (start) begin
      unit_source <= unit_source_next;
      unit_member <= unit_member_next;
      sink_source <= (count == 3'd0) ? SOURCE_RESIDUAL : 3'(kind[0]) + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      unit_width <= unit_width_next;
    end
  end

  // Units out of the chain are not started and stay idle. A start that meets
  // the flush is dropped with the routing.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      unit_start <= '0;
    end else begin
      for (int u = 0; u < 4; u++) begin
        unit_start[u] <= start && unit_member_next[u];
      end
    end
  end

  // ===========================================================================
  // Unit streams
  // ===========================================================================

  logic [4:0]       stream_valid;
  logic [4:0][31:0] stream_data;
  logic [4:0]       stream_pop;
  logic [3:0]       unit_in_valid;
  logic [3:0][31:0] unit_in_data;
  logic [3:0]       unit_take;
  logic [3:0]       unit_idle;

  assign stream_valid[0] = source_valid;
  assign stream_data[0]  = source_data;
  assign source_take     = stream_pop[0];

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      unit_in_valid[u] = stream_valid[unit_source[u]] && unit_member[u];
      unit_in_data[u]  = stream_data[unit_source[u]];
    end
    sink_valid = stream_valid[sink_source];
    sink_data  = stream_data[sink_source];
    for (int s = 0; s < 5; s++) begin
      stream_pop[s] = sink_take && (sink_source == 3'(s));
      for (int u = 0; u < 4; u++) begin
        if (unit_source[u] == 3'(s) && unit_take[u]) begin
          stream_pop[s] = 1'b1;
        end
      end
    end
  end

  // ===========================================================================
  // Units
  // ===========================================================================

  xform_predictor u_predictor (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (flush),
    .start               (unit_start[TRANSFORM_PREDICTOR]),
    .width               (unit_width[TRANSFORM_PREDICTOR]),
    .height              (xform_cfg.image_height),
    .size_code           (xform_cfg.predictor_bits),
    .in_valid            (unit_in_valid[TRANSFORM_PREDICTOR]),
    .in_data             (unit_in_data[TRANSFORM_PREDICTOR]),
    .in_take             (unit_take[TRANSFORM_PREDICTOR]),
    .out_valid           (stream_valid[1 + TRANSFORM_PREDICTOR]),
    .out_data            (stream_data[1 + TRANSFORM_PREDICTOR]),
    .out_pop             (stream_pop[1 + TRANSFORM_PREDICTOR]),
    .mode_request_valid  (mode_request_valid),
    .mode_request_ready  (mode_request_ready),
    .mode_request_block  (mode_request_block),
    .mode_request_run    (mode_request_run),
    .mode_response_valid (mode_response_valid),
    .mode_response_value (mode_response_value),
    .mode_response_run   (mode_response_run),
    .row_ce              (row_ce),
    .row_we              (row_we),
    .row_addr            (row_addr),
    .row_wd              (row_wd),
    .row_rd              (row_rd),
    .idle                (unit_idle[TRANSFORM_PREDICTOR])
  );

  xform_cross_color u_cross_color (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .clear                     (flush),
    .start                     (unit_start[TRANSFORM_CROSS_COLOR]),
    .width                     (unit_width[TRANSFORM_CROSS_COLOR]),
    .height                    (xform_cfg.image_height),
    .size_code                 (xform_cfg.color_bits),
    .in_valid                  (unit_in_valid[TRANSFORM_CROSS_COLOR]),
    .in_data                   (unit_in_data[TRANSFORM_CROSS_COLOR]),
    .in_take                   (unit_take[TRANSFORM_CROSS_COLOR]),
    .out_valid                 (stream_valid[1 + TRANSFORM_CROSS_COLOR]),
    .out_data                  (stream_data[1 + TRANSFORM_CROSS_COLOR]),
    .out_pop                   (stream_pop[1 + TRANSFORM_CROSS_COLOR]),
    .multiplier_request_valid  (multiplier_request_valid),
    .multiplier_request_ready  (multiplier_request_ready),
    .multiplier_request_block  (multiplier_request_block),
    .multiplier_request_run    (multiplier_request_run),
    .multiplier_response_valid (multiplier_response_valid),
    .multiplier_response_value (multiplier_response_value),
    .multiplier_response_run   (multiplier_response_run),
    .idle                      (unit_idle[TRANSFORM_CROSS_COLOR])
  );

  xform_green u_green (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (flush),
    .in_valid  (unit_in_valid[TRANSFORM_SUBTRACT_GREEN]),
    .in_data   (unit_in_data[TRANSFORM_SUBTRACT_GREEN]),
    .in_take   (unit_take[TRANSFORM_SUBTRACT_GREEN]),
    .out_valid (stream_valid[1 + TRANSFORM_SUBTRACT_GREEN]),
    .out_data  (stream_data[1 + TRANSFORM_SUBTRACT_GREEN]),
    .out_pop   (stream_pop[1 + TRANSFORM_SUBTRACT_GREEN]),
    .idle      (unit_idle[TRANSFORM_SUBTRACT_GREEN])
  );

  xform_palette u_palette (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (flush),
    .start              (unit_start[TRANSFORM_COLOR_INDEXING]),
    .width              (unit_width[TRANSFORM_COLOR_INDEXING]),
    .palette_size       (xform_cfg.palette_size),
    .bundle_bits        (xform_cfg.bundle_bits),
    .in_valid           (unit_in_valid[TRANSFORM_COLOR_INDEXING]),
    .in_data            (unit_in_data[TRANSFORM_COLOR_INDEXING]),
    .in_take            (unit_take[TRANSFORM_COLOR_INDEXING]),
    .out_valid          (stream_valid[1 + TRANSFORM_COLOR_INDEXING]),
    .out_data           (stream_data[1 + TRANSFORM_COLOR_INDEXING]),
    .out_pop            (stream_pop[1 + TRANSFORM_COLOR_INDEXING]),
    .palette_read       (palette_read),
    .palette_read_index (palette_read_index),
    .palette_rd         (palette_rd),
    .idle               (unit_idle[TRANSFORM_COLOR_INDEXING])
  );

  assign idle = &unit_idle;

endmodule
