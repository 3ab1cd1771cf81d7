// =============================================================================
// pixel_output.sv : two pixels a beat onto the output stream
// =============================================================================

module pixel_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        start,
  input  logic [13:0] image_width,
  input  logic [13:0] image_height,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_take,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        back_image_done,
  output logic [31:0] pixels_sent,
  output logic        idle
);

  // beat: {tuser, tlast, tkeep, tdata}
  localparam int BEAT_BITS = 74;

  logic [13:0]          column;
  logic [13:0]          row;
  logic                 last_pixel;
  logic                 half_valid;
  logic [31:0]          half_data;
  logic                 first_beat;
  logic                 beat_push;
  logic [BEAT_BITS-1:0] beat;
  logic                 skid_valid;
  logic                 skid_live;
  logic [BEAT_BITS-1:0] skid;
  logic                 out_accept;
  logic                 close_pending;
  logic                 closed;

  assign out_accept = m_axis_tvalid && m_axis_tready;
  assign last_pixel = (column == image_width - 14'd1) && (row == image_height - 14'd1);
  assign in_take    = in_valid && !skid_valid && !close_pending && !flush;

  // position of the next pixel
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      column <= '0;
      row    <= '0;
    end else if (in_take) begin
      if (column == image_width - 14'd1) begin
        column <= '0;
        row    <= row + 14'd1;
      end else begin
        column <= column + 14'd1;
      end
    end
  end

  // pairing
  always_ff @(posedge clk) begin
    if (!rst_n || flush || start) begin
      half_valid <= 1'b0;
    end else if (in_take) begin
      half_valid <= !half_valid && !last_pixel;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take && !half_valid) begin
      half_data <= in_data;
    end
  end

  // A flush adds no closing beat while a last beat is shown or taken, or was
  // taken in the cycle before, so a flush racing the end of an image is quiet.
  assign closed = (out_accept && m_axis_tlast) || back_image_done ||
                  (m_axis_tvalid && m_axis_tlast);

  always_comb begin
    beat_push = 1'b0;
    beat      = '0;
    if (close_pending && !skid_valid && (!m_axis_tvalid || out_accept)) begin
      beat_push = 1'b1;
      beat      = {first_beat, 1'b1, 8'h00, 64'd0};
    end else if (in_take && half_valid) begin
      beat_push = 1'b1;
      beat      = {first_beat, last_pixel, 8'hff, in_data, half_data};
    end else if (in_take && last_pixel) begin
      beat_push = 1'b1;
      beat      = {first_beat, 1'b1, 8'h0f, 32'd0, in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
    end else if (flush && !closed) begin
      close_pending <= 1'b1;
    end else if (beat_push && close_pending) begin
      close_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_beat <= 1'b1;
    end else if (out_accept && m_axis_tlast) begin
      first_beat <= 1'b1;
    end else if (beat_push) begin
      first_beat <= 1'b0;
    end
  end

  // output register and skid buffer; a flush drops the beat not yet shown
  assign skid_live = skid_valid && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      if (!m_axis_tvalid || out_accept) begin
        m_axis_tvalid <= skid_live || beat_push;
      end
      if (flush) begin
        skid_valid <= 1'b0;
      end else if (beat_push && m_axis_tvalid && !out_accept) begin
        skid_valid <= 1'b1;
      end else if (out_accept) begin
        skid_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!m_axis_tvalid || out_accept) begin
      {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata} <= skid_live ? skid : beat;
    end
    if (beat_push && m_axis_tvalid && !out_accept) begin
      skid <= beat;
    end
  end

  // image end and pixel count
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      back_image_done <= 1'b0;
    end else begin
      back_image_done <= out_accept && m_axis_tlast && (m_axis_tkeep != 8'h00);
    end
  end

  // A flush before the image's first beat clears the count, so a decode that
  // stops before its main image starts does not report the previous image.
  always_ff @(posedge clk) begin
    if (!rst_n || start || (flush && first_beat && !back_image_done)) begin
      pixels_sent <= '0;
    end else if (out_accept) begin
      pixels_sent <= pixels_sent + {30'd0, m_axis_tkeep[7], m_axis_tkeep[0] && !m_axis_tkeep[7]};
    end
  end

  assign idle = !half_valid && !m_axis_tvalid && !skid_valid && !close_pending;

endmodule
