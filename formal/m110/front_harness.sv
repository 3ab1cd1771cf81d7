// =============================================================================
// front_harness.sv : decoder front, token order after a flush or reset
// =============================================================================

module front_harness
  import skiff_pkg::*;
#(
  parameter int GROUPS = 8
) (
  input logic clk,
  input logic rst_n,
  input logic [63:0] s_axis_tdata,
  input logic [7:0] s_axis_tkeep,
  input logic s_axis_tlast,
  input logic s_axis_tvalid,
  output logic s_axis_tready,
  input logic dec_start,
  input logic dec_abort,
  output logic dec_busy,
  output logic dec_done,
  output logic [3:0] dec_error_code,
  output logic [13:0] dec_width_m1,
  output logic [13:0] dec_height_m1,
  output logic tok_valid,
  input logic tok_ready,
  output logic [1:0] tok_kind,
  output logic [31:0] tok_argb,
  output logic [12:0] tok_length,
  output logic [19:0] tok_distance,
  output logic [2:0] tok_dest,
  output logic [13:0] tok_width,
  output logic [13:0] tok_height,
  output logic [3:0] tok_cache_bits,
  output skiff_pkg::xform_cfg_t xform_cfg,
  output logic [3:0] entropy_bits,
  output logic dec_flush,
  input logic back_idle,
  input logic engine_idle,
  input logic [15:0] entropy_max,
  input logic back_error,
  input logic [3:0] back_error_code,
  input logic back_image_done,
  output logic group_req,
  output logic [6:0] group_word,
  input logic group_valid,
  input logic [127:0] group_data,
  output logic stage_ce,
  output logic stage_we,
  output logic [7:0] stage_addr,
  output logic [127:0] stage_wd,
  input logic [127:0] stage_rd,
  output logic [GROUPS/2-1:0] table_ce,
  output logic [GROUPS/2-1:0] table_we,
  output logic [GROUPS/2-1:0][7:0] table_addr,
  output logic [GROUPS/2-1:0][127:0] table_wd,
  input logic [GROUPS/2-1:0][127:0] table_rd
);

  // The back end's inputs are left free, engine_idle with back_idle and
  // back_error, so the order holds whatever the back end does.
  decoder_front #(.GROUPS(GROUPS)) u_decoder_front (.*);

  // set by a flush or reset, cleared when the back end takes an image token
  logic need_image = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n || dec_flush) begin
      need_image <= 1'b1;
    end else if (tok_valid && tok_ready && tok_kind == TOKEN_IMAGE) begin
      need_image <= 1'b0;
    end
  end

  always_comb begin
    if (rst_n && need_image && tok_valid) begin
      assert (tok_kind == TOKEN_IMAGE);
    end
  end

endmodule
