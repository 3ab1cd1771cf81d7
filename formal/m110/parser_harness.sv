// =============================================================================
// parser_harness.sv : header parser and core control, idles replaceable
// =============================================================================

module parser_harness
  import skiff_pkg::*;
#(
  parameter int GROUPS    = 8,
  parameter bit ALTERNATE = 1'b0
) (
  input logic clk,
  input logic rst_n,
  output logic dec_busy,
  output logic dec_done,
  output logic [3:0] dec_error_code,
  output logic [13:0] dec_width_m1,
  output logic [13:0] dec_height_m1,
  output logic dec_flush,
  input logic back_idle,
  input logic engine_idle,
  input logic [15:0] entropy_max,
  input logic back_error,
  input logic [3:0] back_error_code,
  input logic back_image_done,
  output xform_cfg_t xform_cfg,
  output logic [3:0] entropy_bits,
  output logic reader_start,
  output logic reader_drain,
  output logic reader_cancel,
  input logic reader_started,
  input logic reader_drained,
  input logic [63:0] window,
  input logic [7:0] window_bits,
  input logic ended,
  input logic overrun,
  input logic beat_malformed,
  output logic [5:0] take_amount,
  output logic stage_ce,
  output logic stage_we,
  output logic [7:0] stage_addr,
  output logic [127:0] stage_wd,
  input logic [127:0] stage_rd,
  output logic build_write,
  output logic [$clog2(GROUPS*1024)-4:0] build_word,
  output logic [127:0] build_data,
  output logic descriptor_write,
  output logic [3:0] descriptor_group,
  output logic [2:0] descriptor_kind,
  output logic [18:0] descriptor_data,
  output logic [4:0] descriptor_total,
  output logic decode_start,
  output logic decode_stop,
  output logic decode_clear,
  output logic [25:0] pixel_count,
  output logic use_groups,
  output logic [11:0] group_width,
  output logic [14:0] group_height,
  output logic [3:0] group_bits,
  output logic [9:0] group_row_blocks,
  input logic decode_done,
  input logic copy_error,
  output logic image_push,
  output logic [2:0] image_dest,
  output logic [13:0] image_width,
  output logic [13:0] image_height,
  output logic [3:0] image_cache_bits,
  input logic tokens_empty,
  input logic fabric_rst_n,
  input logic start_command,
  input logic abort_command,
  input logic mbist_command,
  input logic test_mbist,
  output logic mbist_mode,
  input logic [31:0] pixels_sent,
  input logic tok_valid,
  input logic tok_ready,
  input logic [1:0] tok_kind,
  input logic [2:0] tok_dest,
  output logic mbist_start,
  input logic mbist_busy,
  input logic mbist_done,
  input logic mbist_fail,
  input logic [4:0] mbist_macro,
  output logic decode_work,
  output logic mbist_work,
  output logic decode_event,
  output logic mbist_event,
  output logic [3:0] held_error_code,
  output logic [13:0] held_width_m1,
  output logic [13:0] held_height_m1,
  output logic [31:0] held_pixels,
  output logic held_mbist_fail,
  output logic [4:0] held_mbist_macro,
  input logic back_idle_alternate,
  input logic engine_idle_alternate
);

  logic dec_start;
  logic dec_abort;

  core_control u_core_control (.*);

  // The engine's idle may differ in the two cycles after a flush or reset,
  // where engine_idle is replaced, so the registered back_idle may differ in
  // the second and third.
  logic quiet_1;
  logic quiet_2;
  logic quiet_3;
  logic replace;
  logic replace_engine;

  always_ff @(posedge clk) begin
    quiet_1 <= dec_flush || !rst_n;
    quiet_2 <= quiet_1;
    quiet_3 <= quiet_2;
  end

  assign replace = ALTERNATE && (quiet_2 || quiet_3);
  assign replace_engine = ALTERNATE && (quiet_1 || quiet_2);

  header_parser #(.GROUPS(GROUPS)) u_header_parser (
    .back_idle   (replace ? back_idle_alternate : back_idle),
    .engine_idle (replace_engine ? engine_idle_alternate : engine_idle),
    .*
  );

endmodule
