// =============================================================================
// engine_miter.sv : backref engine against its mutant 110 copy
// =============================================================================

module engine_miter
  import skiff_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              tok_valid,
  input  logic [1:0]        tok_kind,
  input  logic [31:0]       tok_argb,
  input  logic [12:0]       tok_length,
  input  logic [19:0]       tok_distance,
  input  logic [2:0]        tok_dest,
  input  logic [13:0]       tok_width,
  input  logic [3:0]        tok_cache_bits,
  input  logic              cache_ready,
  input  logic [6:0]        cache_next_tag,
  input  logic              main_pop,
  input  logic [31:0]       pixel_argb,
  input  logic [10:0]       pixel_index,
  input  logic              stage_ce,
  input  logic              stage_we,
  input  logic [7:0]        stage_addr,
  input  logic [127:0]      stage_wd,
  input  logic [7:0][127:0] window_rd,
  input  logic [10:0]       tracked_word
);

  // ---------------------------------------------------------------------------
  // Two copies on the same inputs
  // ---------------------------------------------------------------------------

  logic              tok_ready           [2];
  logic              cache_image_waiting [2];
  logic              cache_image_issue   [2];
  logic              early_empty         [2];
  logic              main_image_start    [2];
  logic              slot_valid          [2];
  logic [1:0]        slot_kind           [2];
  logic [31:0]       slot_data           [2];
  logic [31:0]       near_argb           [2];
  logic [10:0]       near_index          [2];
  logic              error               [2];
  logic [3:0]        error_code          [2];
  logic [127:0]      stage_rd            [2];
  logic [7:0]        window_ce           [2];
  logic [7:0]        window_we           [2];
  logic [7:0][7:0]   window_addr         [2];
  logic [7:0][127:0] window_wd           [2];
  logic              idle                [2];

  backref_engine #(.MAIN_CREDITS(8)) original (
    .clk, .rst_n, .flush, .tok_valid, .tok_ready (tok_ready[0]), .tok_kind, .tok_argb,
    .tok_length, .tok_distance, .tok_dest, .tok_width, .tok_cache_bits, .cache_ready,
    .cache_next_tag, .cache_image_waiting (cache_image_waiting[0]),
    .cache_image_issue (cache_image_issue[0]), .early_empty (early_empty[0]), .main_pop,
    .main_image_start (main_image_start[0]), .slot_valid (slot_valid[0]),
    .slot_kind (slot_kind[0]), .slot_data (slot_data[0]), .near_argb (near_argb[0]),
    .near_index (near_index[0]), .pixel_argb, .pixel_index, .error (error[0]),
    .error_code (error_code[0]), .stage_ce, .stage_we, .stage_addr, .stage_wd,
    .stage_rd (stage_rd[0]), .window_ce (window_ce[0]), .window_we (window_we[0]),
    .window_addr (window_addr[0]), .window_wd (window_wd[0]), .window_rd,
    .idle (idle[0])
  );

  backref_engine_m110 #(.MAIN_CREDITS(8)) mutant (
    .clk, .rst_n, .flush, .tok_valid, .tok_ready (tok_ready[1]), .tok_kind, .tok_argb,
    .tok_length, .tok_distance, .tok_dest, .tok_width, .tok_cache_bits, .cache_ready,
    .cache_next_tag, .cache_image_waiting (cache_image_waiting[1]),
    .cache_image_issue (cache_image_issue[1]), .early_empty (early_empty[1]), .main_pop,
    .main_image_start (main_image_start[1]), .slot_valid (slot_valid[1]),
    .slot_kind (slot_kind[1]), .slot_data (slot_data[1]), .near_argb (near_argb[1]),
    .near_index (near_index[1]), .pixel_argb, .pixel_index, .error (error[1]),
    .error_code (error_code[1]), .stage_ce, .stage_we, .stage_addr, .stage_wd,
    .stage_rd (stage_rd[1]), .window_ce (window_ce[1]), .window_we (window_we[1]),
    .window_addr (window_addr[1]), .window_wd (window_wd[1]), .window_rd,
    .idle (idle[1])
  );

  // ---------------------------------------------------------------------------
  // Token order after a flush or reset
  // ---------------------------------------------------------------------------

  // After a flush or reset the first token taken is an image token, as
  // front.sby proves of the decoder front.
  logic taken;
  logic need_image = 1'b1;

  assign taken = tok_valid && tok_ready[0] && !error[0] && rst_n && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      need_image <= 1'b1;
    end else if (taken && tok_kind == TOKEN_IMAGE) begin
      need_image <= 1'b0;
    end
  end

  always_comb begin
    assume (!(need_image && taken && tok_kind != TOKEN_IMAGE));
  end

  // ---------------------------------------------------------------------------
  // Cycles after a flush or reset
  // ---------------------------------------------------------------------------

  logic after_1;
  logic after_2;
  logic exempt;

  always_ff @(posedge clk) begin
    after_1 <= !rst_n || flush;
    after_2 <= after_1;
  end

  assign exempt = !rst_n || after_1 || after_2;

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  always_comb begin
    assert (tok_ready[0]           == tok_ready[1]);
    assert (cache_image_waiting[0] == cache_image_waiting[1]);
    assert (cache_image_issue[0]   == cache_image_issue[1]);
    assert (early_empty[0]         == early_empty[1]);
    assert (main_image_start[0]    == main_image_start[1]);
    assert (slot_valid[0]          == slot_valid[1]);
    assert (slot_kind[0]           == slot_kind[1]);
    assert (slot_data[0]           == slot_data[1]);
    assert (near_argb[0]           == near_argb[1]);
    assert (near_index[0]          == near_index[1]);
    assert (error[0]               == error[1]);
    assert (error_code[0]          == error_code[1]);
    assert (stage_rd[0]            == stage_rd[1]);
    assert (exempt || idle[0] == idle[1]);
  end

  // Macro accesses match, except that in the two cycles after a flush or
  // reset the mutant may write where the original does nothing.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      if (window_ce[0][m]) begin
        assert (window_ce[1][m]);
        assert (window_we[0][m] == window_we[1][m]);
        assert (window_addr[0][m] == window_addr[1][m]);
        assert (!window_we[0][m] || window_wd[0][m] == window_wd[1][m]);
      end else if (window_ce[1][m]) begin
        assert (exempt && window_we[1][m]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Induction strengthening
  // ---------------------------------------------------------------------------

  // The image mark that ends the stale state after a flush or reset
  logic stale = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stale <= 1'b1;
    end else if (original.resolve_image) begin
      stale <= 1'b0;
    end
  end

  // pixels assembled since that mark, up to a whole word
  logic [2:0] assembled;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      assembled <= 3'd0;
    end else if (original.resolve_image) begin
      assembled <= 3'd0;
    end else if (!stale && original.assemble_valid && assembled != 3'd4) begin
      assembled <= assembled + 3'd1;
    end
  end

  `define SAME(name) assert (original.name == mutant.name);

  // state outside the write combiner
  always_comb begin
    `SAME(u_intake.entry)
    `SAME(u_intake.read_pointer)
    `SAME(u_intake.write_pointer)
    `SAME(u_intake.count)
    `SAME(map_valid)
    `SAME(map_kind)
    `SAME(map_payload)
    `SAME(map_is_offset)
    `SAME(map_offset)
    `SAME(map_code_distance)
    `SAME(map_width)
    `SAME(active_valid)
    `SAME(active_kind)
    `SAME(active_data)
    `SAME(active_left)
    `SAME(active_distance)
    `SAME(active_near)
    `SAME(active_outside)
    `SAME(active_before_start)
    `SAME(active_first)
    `SAME(copy_source)
    `SAME(window_position)
    `SAME(image_position)
    `SAME(issue_dest)
    `SAME(main_reserved)
    `SAME(error)
    `SAME(error_code)
    `SAME(main_image_start)
    `SAME(read_valid)
    `SAME(read_issued)
    `SAME(read_kind)
    `SAME(read_data)
    `SAME(read_window)
    `SAME(read_macro)
    `SAME(read_lane)
    `SAME(read_near)
    `SAME(read_word)
    `SAME(select_valid)
    `SAME(select_kind)
    `SAME(select_data)
    `SAME(select_window)
    `SAME(select_lane)
    `SAME(select_near)
    `SAME(slot_valid)
    `SAME(slot_kind)
    `SAME(slot_data)
    `SAME(slot_near)
    `SAME(hash_pixel)
    `SAME(hash_image)
    `SAME(hash_near)
    `SAME(resolve_pixel)
    `SAME(resolve_image)
    `SAME(resolve_near)
    `SAME(recent_argb)
    `SAME(recent_index)
    `SAME(write_position)
    `SAME(assemble_position)
    `SAME(pending_waited)
  end

  // write combiner
  always_comb begin
    assert (original.assemble_valid == mutant.assemble_valid || after_1);
    assert (!after_1 || !original.assemble_valid);
    assert (original.pending_valid == mutant.pending_valid || (after_2 && !original.pending_valid));
    assert (!original.pending_valid || after_2 ||
            (original.pending_word == mutant.pending_word && original.pending_data == mutant.pending_data));
    assert (!original.assemble_valid || original.assemble_position + 13'd1 == original.write_position);
    assert (!stale || !original.assemble_valid);
    assert (!stale || !original.pending_valid);
    assert (!stale || !original.resolve_pixel);
    assert (assembled <= 3'd4);
    assert (!stale || assembled == 3'd0);
    assert (stale || assembled == 3'd4 ||
            original.write_position == 13'(assembled) + 13'(original.assemble_valid));
    for (int k = 0; k < 3; k++) begin
      assert (original.assembly[k] == mutant.assembly[k] || stale || assembled <= 3'(k));
    end
  end

  // Nothing but the image mark leads the pipeline while stale.
  logic image_first;

  always_comb begin
    image_first = 1'b0;
    if (original.resolve_image) begin
      image_first = 1'b1;
    end else if (original.resolve_pixel) begin
      image_first = 1'b0;
    end else if (original.hash_image) begin
      image_first = 1'b1;
    end else if (original.hash_pixel) begin
      image_first = 1'b0;
    end else if (original.slot_valid) begin
      image_first = (original.slot_kind == 2'd3);
    end else if (original.select_valid) begin
      image_first = (original.select_kind == 2'd3);
    end else if (original.read_valid) begin
      image_first = (original.read_kind == 2'd3);
    end else if (original.active_valid) begin
      image_first = (original.active_kind == TOKEN_IMAGE);
    end else if (original.map_valid) begin
      image_first = (original.map_kind == TOKEN_IMAGE);
    end else if (original.intake_valid) begin
      image_first = (original.intake_data[34:33] == TOKEN_IMAGE);
    end
  end

  always_comb begin
    if (stale && need_image) begin
      assert (!original.intake_valid && !original.map_valid && !original.active_valid);
      assert (!original.read_valid && !original.select_valid && !original.slot_valid);
      assert (!original.hash_pixel && !original.hash_image);
      assert (!original.resolve_pixel && !original.resolve_image);
    end
    if (stale && !need_image) begin
      assert (image_first);
    end
    assert (!need_image || stale);
  end

  // intake pointers
  always_comb begin
    assert (original.u_intake.count <= 2'd2);
    assert (original.u_intake.write_pointer ==
            original.u_intake.read_pointer + 1'(original.u_intake.count));
  end

  // ---------------------------------------------------------------------------
  // One window word, chosen freely and held
  // ---------------------------------------------------------------------------

  logic        started;
  logic [10:0] tracked;
  logic [2:0]  tracked_macro;
  logic [7:0]  tracked_row;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    tracked <= tracked_word;
  end

  always_comb begin
    assume (!started || tracked_word == tracked);
  end

  assign tracked_macro = tracked_word[2:0];
  assign tracked_row   = tracked_word[10:3];

  logic write_original;
  logic write_mutant;
  logic stage_write;
  logic stage_read;
  logic engine_write;
  logic engine_read;

  assign write_original = window_ce[0][tracked_macro] && window_we[0][tracked_macro] &&
                          window_addr[0][tracked_macro] == tracked_row;
  assign write_mutant   = window_ce[1][tracked_macro] && window_we[1][tracked_macro] &&
                          window_addr[1][tracked_macro] == tracked_row;
  assign stage_write    = stage_ce && stage_we && tracked_macro == 3'd0 && stage_addr == tracked_row;
  assign stage_read     = stage_ce && !stage_we && tracked_macro == 3'd0 && stage_addr == tracked_row;
  assign engine_write   = write_original && !(stage_ce && tracked_macro == 3'd0);
  assign engine_read    = original.issue_read && original.source[12:2] == tracked_word;

  // The copies' contents of the word differ from the mutant's extra write
  // until both write it again.
  logic differs;

  always_ff @(posedge clk) begin
    if (write_original && write_mutant &&
        window_wd[0][tracked_macro] == window_wd[1][tracked_macro]) begin
      differs <= 1'b0;
    end else if (write_original || write_mutant) begin
      differs <= 1'b1;
    end
  end

  // written by the engine since the last image mark, flush or reset
  logic fresh;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || original.resolve_image) begin
      fresh <= 1'b0;
    end else if (engine_write) begin
      fresh <= 1'b1;
    end
  end

  // Staging is used only while the engine is idle, and the table builder reads
  // only words that the code reader wrote after the second cycle that follows
  // a flush or reset. The one exception is the read that the builder issues in
  // the cycle of the flush that stops it, which reaches the macro in the next
  // cycle and reads a word written before the flush. Both are proved by
  // staging.sby on the decoder front and the engine.
  logic staged;
  logic staged_last;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || after_1 || after_2) begin
      staged <= 1'b0;
    end else if (stage_write) begin
      staged <= 1'b1;
    end
    staged_last <= staged;
  end

  always_comb begin
    assume (!stage_ce || idle[0]);
    assume (!stage_read || staged || (after_1 && staged_last));
  end

  always_comb begin
    assert (!engine_read || !differs);
    assert (!stage_read || !differs);
    assert (!fresh || !differs);
    assert (!staged || !differs || fresh);
  end

  // pixels resolved since the image mark, saturating
  localparam logic [13:0] RESOLVED_MAX = '1;

  logic [13:0] resolved;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || original.resolve_image) begin
      resolved <= '0;
    end else if (original.resolve_pixel && resolved != RESOLVED_MAX) begin
      resolved <= resolved + 14'd1;
    end
  end

  // pixels and marks between issue and resolution
  logic [2:0] behind_mark;
  logic [2:0] in_flight;
  logic       mark_in_flight;

  always_comb begin
    in_flight = 3'(original.read_valid && original.read_kind != 2'd3) +
                3'(original.select_valid && original.select_kind != 2'd3) +
                3'(original.slot_valid && original.slot_kind != 2'd3) +
                3'(original.hash_pixel) + 3'(original.resolve_pixel);
    mark_in_flight = (original.read_valid && original.read_kind == 2'd3) ||
                     (original.select_valid && original.select_kind == 2'd3) ||
                     (original.slot_valid && original.slot_kind == 2'd3) ||
                     original.hash_image || original.resolve_image;
    // pixels younger than the youngest mark, which is where the count restarted
    behind_mark = 3'd0;
    if (original.read_valid && original.read_kind != 2'd3) begin
      behind_mark = behind_mark + 3'd1;
    end
    if (!(original.read_valid && original.read_kind == 2'd3)) begin
      if (original.select_valid && original.select_kind != 2'd3) begin
        behind_mark = behind_mark + 3'd1;
      end
      if (!(original.select_valid && original.select_kind == 2'd3)) begin
        if (original.slot_valid && original.slot_kind != 2'd3) begin
          behind_mark = behind_mark + 3'd1;
        end
        if (!(original.slot_valid && original.slot_kind == 2'd3)) begin
          behind_mark = behind_mark + 3'(original.hash_pixel);
        end
      end
    end
  end

  logic image_full;

  assign image_full = (original.image_position == '1);

  always_comb begin
    if (!stale && !mark_in_flight && !image_full) begin
      assert (resolved == RESOLVED_MAX ||
              21'(resolved) + 21'(in_flight) == original.image_position);
      assert (resolved != RESOLVED_MAX || original.image_position >= 21'(RESOLVED_MAX));
    end
    if (!stale && !mark_in_flight && image_full) begin
      assert (resolved == RESOLVED_MAX);
    end
    if (mark_in_flight) begin
      assert (21'(behind_mark) == original.image_position);
    end
    if (!image_full) begin
      assert (original.window_position == original.image_position[12:0]);
    end
    assert (!(!stale && resolved >= 14'(tracked) * 14'd4 + 14'd4) || fresh ||
            (original.assemble_valid && original.assemble_position == 13'(tracked) * 13'd4 + 13'd3) ||
            (original.pending_valid && original.pending_word == tracked));
    assert (!(!stale && resolved >= 14'(tracked) * 14'd4 + 14'd7) || fresh);
    assert (stale || resolved == RESOLVED_MAX || original.write_position == resolved[12:0]);
    if (original.active_valid && original.active_is_copy && !original.active_near &&
        !original.active_first) begin
      assert (original.copy_source == original.window_position - original.active_distance[12:0]);
    end
    if (original.active_valid && original.active_is_copy && !original.active_first) begin
      assert (21'(original.active_distance) <= original.image_position);
    end
    if (original.active_valid && original.active_is_copy && original.active_first &&
        !original.active_before_start) begin
      assert (21'(original.active_distance) <= original.image_position);
    end
    if (original.map_valid && !original.map_is_offset) begin
      assert (original.map_code_distance != 20'd0);
    end
    if (original.active_valid && original.active_is_copy) begin
      assert (original.active_distance >= 20'd1);
      assert (original.active_near == (original.active_distance <= 20'd11));
    end
  end

  // ---------------------------------------------------------------------------
  // Reachability of the mutant's effects
  // ---------------------------------------------------------------------------

  always_comb begin
    cover (idle[0] != idle[1] && rst_n);
    cover (write_mutant && !write_original && rst_n);
  end

endmodule
