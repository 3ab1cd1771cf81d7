// =============================================================================
// backref_engine.sv : token intake, distance map and window copies
// =============================================================================

module backref_engine
  import skiff_pkg::*;
#(
  parameter int MAIN_CREDITS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,

  // tokens
  input  logic              tok_valid,
  output logic              tok_ready,
  input  logic [1:0]        tok_kind,
  input  logic [31:0]       tok_argb,
  input  logic [12:0]       tok_length,
  input  logic [19:0]       tok_distance,
  input  logic [2:0]        tok_dest,
  input  logic [13:0]       tok_width,
  input  logic [3:0]        tok_cache_bits,

  // colour cache control
  input  logic              cache_ready,
  input  logic [6:0]        cache_next_tag,
  output logic              cache_image_waiting,
  output logic              cache_image_issue,
  output logic              early_empty,

  // main pixel credits and image start
  input  logic              main_pop,
  output logic              main_image_start,

  // pixel slots to the colour cache
  output logic              slot_valid,
  output logic [1:0]        slot_kind,
  output logic [31:0]       slot_data,

  // short copies, resolved beside the cache
  output logic [31:0]       near_argb,
  output logic [10:0]       near_index,

  // resolved pixels from the colour cache
  input  logic [31:0]       pixel_argb,
  input  logic [10:0]       pixel_index,

  // errors
  output logic              error,
  output logic [3:0]        error_code,

  // code-length staging on window macro 0
  input  logic              stage_ce,
  input  logic              stage_we,
  input  logic [7:0]        stage_addr,
  input  logic [127:0]      stage_wd,
  output logic [127:0]      stage_rd,

  // window macros
  output logic [7:0]        window_ce,
  output logic [7:0]        window_we,
  output logic [7:0][7:0]   window_addr,
  output logic [7:0][127:0] window_wd,
  input  logic [7:0][127:0] window_rd,

  output logic              idle
);

  // Copies up to this distance take their pixels from the recent-pixel file.
  // A word is readable 9 cycles after its last pixel was issued (6 to the
  // resolved-pixel register, 1 into the write combiner, 2 for a write that
  // loses to a read). That pixel lies up to 3 after the source pixel, so the
  // macros serve every distance from 12 on.
  localparam int NEAR_DISTANCE = 11;

  // slot kinds towards the colour cache
  localparam logic [1:0] SLOT_VALUE  = 2'd0;
  localparam logic [1:0] SLOT_NEAR   = 2'd1;
  localparam logic [1:0] SLOT_LOOKUP = 2'd2;
  localparam logic [1:0] SLOT_IMAGE  = 2'd3;

  // ===========================================================================
  // Distance map
  // ===========================================================================

  // {dx[4:0] signed, dy[2:0]} of distance codes 1 to 120
  function automatic logic [7:0] distance_offset(input logic [6:0] code);
    case (code)
      7'd1:   return {5'sd0,  3'd1};
      7'd2:   return {5'sd1,  3'd0};
      7'd3:   return {5'sd1,  3'd1};
      7'd4:   return {-5'sd1, 3'd1};
      7'd5:   return {5'sd0,  3'd2};
      7'd6:   return {5'sd2,  3'd0};
      7'd7:   return {5'sd1,  3'd2};
      7'd8:   return {-5'sd1, 3'd2};
      7'd9:   return {5'sd2,  3'd1};
      7'd10:  return {-5'sd2, 3'd1};
      7'd11:  return {5'sd2,  3'd2};
      7'd12:  return {-5'sd2, 3'd2};
      7'd13:  return {5'sd0,  3'd3};
      7'd14:  return {5'sd3,  3'd0};
      7'd15:  return {5'sd1,  3'd3};
      7'd16:  return {-5'sd1, 3'd3};
      7'd17:  return {5'sd3,  3'd1};
      7'd18:  return {-5'sd3, 3'd1};
      7'd19:  return {5'sd2,  3'd3};
      7'd20:  return {-5'sd2, 3'd3};
      7'd21:  return {5'sd3,  3'd2};
      7'd22:  return {-5'sd3, 3'd2};
      7'd23:  return {5'sd0,  3'd4};
      7'd24:  return {5'sd4,  3'd0};
      7'd25:  return {5'sd1,  3'd4};
      7'd26:  return {-5'sd1, 3'd4};
      7'd27:  return {5'sd4,  3'd1};
      7'd28:  return {-5'sd4, 3'd1};
      7'd29:  return {5'sd3,  3'd3};
      7'd30:  return {-5'sd3, 3'd3};
      7'd31:  return {5'sd2,  3'd4};
      7'd32:  return {-5'sd2, 3'd4};
      7'd33:  return {5'sd4,  3'd2};
      7'd34:  return {-5'sd4, 3'd2};
      7'd35:  return {5'sd0,  3'd5};
      7'd36:  return {5'sd3,  3'd4};
      7'd37:  return {-5'sd3, 3'd4};
      7'd38:  return {5'sd4,  3'd3};
      7'd39:  return {-5'sd4, 3'd3};
      7'd40:  return {5'sd5,  3'd0};
      7'd41:  return {5'sd1,  3'd5};
      7'd42:  return {-5'sd1, 3'd5};
      7'd43:  return {5'sd5,  3'd1};
      7'd44:  return {-5'sd5, 3'd1};
      7'd45:  return {5'sd2,  3'd5};
      7'd46:  return {-5'sd2, 3'd5};
      7'd47:  return {5'sd5,  3'd2};
      7'd48:  return {-5'sd5, 3'd2};
      7'd49:  return {5'sd4,  3'd4};
      7'd50:  return {-5'sd4, 3'd4};
      7'd51:  return {5'sd3,  3'd5};
      7'd52:  return {-5'sd3, 3'd5};
      7'd53:  return {5'sd5,  3'd3};
      7'd54:  return {-5'sd5, 3'd3};
      7'd55:  return {5'sd0,  3'd6};
      7'd56:  return {5'sd6,  3'd0};
      7'd57:  return {5'sd1,  3'd6};
      7'd58:  return {-5'sd1, 3'd6};
      7'd59:  return {5'sd6,  3'd1};
      7'd60:  return {-5'sd6, 3'd1};
      7'd61:  return {5'sd2,  3'd6};
      7'd62:  return {-5'sd2, 3'd6};
      7'd63:  return {5'sd6,  3'd2};
      7'd64:  return {-5'sd6, 3'd2};
      7'd65:  return {5'sd4,  3'd5};
      7'd66:  return {-5'sd4, 3'd5};
      7'd67:  return {5'sd5,  3'd4};
      7'd68:  return {-5'sd5, 3'd4};
      7'd69:  return {5'sd3,  3'd6};
      7'd70:  return {-5'sd3, 3'd6};
      7'd71:  return {5'sd6,  3'd3};
      7'd72:  return {-5'sd6, 3'd3};
      7'd73:  return {5'sd0,  3'd7};
      7'd74:  return {5'sd7,  3'd0};
      7'd75:  return {5'sd1,  3'd7};
      7'd76:  return {-5'sd1, 3'd7};
      7'd77:  return {5'sd5,  3'd5};
      7'd78:  return {-5'sd5, 3'd5};
      7'd79:  return {5'sd7,  3'd1};
      7'd80:  return {-5'sd7, 3'd1};
      7'd81:  return {5'sd4,  3'd6};
      7'd82:  return {-5'sd4, 3'd6};
      7'd83:  return {5'sd6,  3'd4};
      7'd84:  return {-5'sd6, 3'd4};
      7'd85:  return {5'sd2,  3'd7};
      7'd86:  return {-5'sd2, 3'd7};
      7'd87:  return {5'sd7,  3'd2};
      7'd88:  return {-5'sd7, 3'd2};
      7'd89:  return {5'sd3,  3'd7};
      7'd90:  return {-5'sd3, 3'd7};
      7'd91:  return {5'sd7,  3'd3};
      7'd92:  return {-5'sd7, 3'd3};
      7'd93:  return {5'sd5,  3'd6};
      7'd94:  return {-5'sd5, 3'd6};
      7'd95:  return {5'sd6,  3'd5};
      7'd96:  return {-5'sd6, 3'd5};
      7'd97:  return {5'sd8,  3'd0};
      7'd98:  return {5'sd4,  3'd7};
      7'd99:  return {-5'sd4, 3'd7};
      7'd100: return {5'sd7,  3'd4};
      7'd101: return {-5'sd7, 3'd4};
      7'd102: return {5'sd8,  3'd1};
      7'd103: return {5'sd8,  3'd2};
      7'd104: return {5'sd6,  3'd6};
      7'd105: return {-5'sd6, 3'd6};
      7'd106: return {5'sd8,  3'd3};
      7'd107: return {5'sd5,  3'd7};
      7'd108: return {-5'sd5, 3'd7};
      7'd109: return {5'sd7,  3'd5};
      7'd110: return {-5'sd7, 3'd5};
      7'd111: return {5'sd8,  3'd4};
      7'd112: return {5'sd6,  3'd7};
      7'd113: return {-5'sd6, 3'd7};
      7'd114: return {5'sd7,  3'd6};
      7'd115: return {-5'sd7, 3'd6};
      7'd116: return {5'sd8,  3'd5};
      7'd117: return {5'sd7,  3'd7};
      7'd118: return {-5'sd7, 3'd7};
      7'd119: return {5'sd8,  3'd6};
      7'd120: return {5'sd8,  3'd7};
      default: return {5'sd0, 3'd0};
    endcase
  endfunction

  // ===========================================================================
  // Token intake
  // ===========================================================================

  // The distance offset is looked up on entry. The token payload overlays the
  // fields of the four kinds:
  // LITERAL argb, CACHE index, COPY {length, distance}, IMAGE {dest, cache bits, width}.
  logic [42:0] token_in;
  logic [32:0] payload_in;
  logic        intake_valid;
  logic [42:0] intake_data;
  logic [1:0]  intake_count;
  logic        intake_pop;
  logic        dropping;

  always_comb begin
    payload_in = {1'b0, tok_argb};
    if (tok_kind == TOKEN_COPY) begin
      payload_in = {tok_length, tok_distance};
    end else if (tok_kind == TOKEN_IMAGE) begin
      payload_in = {12'd0, tok_dest, tok_cache_bits, tok_width};
    end
  end

  assign token_in  = {distance_offset(tok_distance[6:0]), tok_kind, payload_in};
  assign tok_ready = (intake_count < 2'd2) || dropping;

  stream_fifo #(.WIDTH(43), .DEPTH(2)) u_intake (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (flush),
    .push       (tok_valid && tok_ready && !dropping),
    .push_data  (token_in),
    .pop        (intake_pop),
    .head_valid (intake_valid),
    .head_data  (intake_data),
    .count      (intake_count)
  );

  // ===========================================================================
  // Map stage: offset distance
  // ===========================================================================

  logic        map_valid;
  logic [1:0]  map_kind;
  logic [32:0] map_payload;
  logic        map_is_offset;
  logic signed [18:0] map_offset;
  logic [19:0] map_code_distance;
  logic        map_advance;
  logic [13:0] map_width;

  logic [19:0]        intake_code;
  logic [7:0]         intake_offset;
  logic signed [4:0]  intake_dx;
  logic [2:0]         intake_dy;
  logic signed [18:0] offset_distance;

  assign intake_code   = intake_data[19:0];
  assign intake_offset = intake_data[42:35];
  assign intake_dx     = intake_offset[7:3];
  assign intake_dy     = intake_offset[2:0];
  assign intake_pop    = intake_valid && (!map_valid || map_advance);

  // dx + dy * width, with the width of the image the copy belongs to
  assign offset_distance = 19'(intake_dx) +
                           19'(map_width & {14{intake_dy[0]}}) +
                           19'({map_width, 1'b0} & {15{intake_dy[1]}}) +
                           19'({map_width, 2'b0} & {16{intake_dy[2]}});

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      map_valid <= 1'b0;
    end else if (intake_pop) begin
      map_valid <= 1'b1;
    end else if (map_advance) begin
      map_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (intake_pop) begin
      map_kind          <= intake_data[34:33];
      map_payload       <= intake_data[32:0];
      map_is_offset     <= (intake_code <= 20'd120);
      map_offset        <= offset_distance;
      map_code_distance <= intake_code - 20'd120;
    end
  end

  // Copies behind an image token map with its width.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_width <= 14'd1;
    end else if (intake_pop && intake_data[34:33] == TOKEN_IMAGE) begin
      map_width <= intake_data[13:0];
    end
  end

  // ===========================================================================
  // Distance stage into the active token
  // ===========================================================================

  logic [19:0] distance;

  always_comb begin
    if (!map_is_offset) begin
      distance = map_code_distance;
    end else if (map_offset < 19'sd1) begin
      distance = 20'd1;
    end else begin
      distance = 20'(map_offset);
    end
  end

  // active token
  logic        active_valid;
  logic [1:0]  active_kind;
  logic [31:0] active_data;
  logic [12:0] active_left;
  logic [19:0] active_distance;
  logic        active_near;
  logic        active_outside;
  logic        active_before_start;
  logic        active_first;
  logic        active_done;
  logic        active_load;

  assign active_load = map_valid && (!active_valid || active_done);
  assign map_advance = active_load;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      active_valid <= 1'b0;
    end else if (active_load) begin
      active_valid <= 1'b1;
    end else if (active_done) begin
      active_valid <= 1'b0;
    end
  end

  // ===========================================================================
  // Issue stage: one pixel or image mark a cycle
  // ===========================================================================

  logic [2:0]  issue_dest;
  logic [12:0] window_position;
  logic [20:0] image_position;
  logic [12:0] source;
  logic [12:0] source_next;
  logic [12:0] copy_source;
  logic [3:0]  main_reserved;
  logic        issue;
  logic        issue_pixel;
  logic        issue_read;
  logic        read_wanted;
  logic        read_request;
  logic        issue_main;
  logic        stall;
  logic        copy_check;
  logic        before_current;
  logic        before_next;
  logic        read_blocked;
  logic        active_is_copy;
  logic        active_far;
  logic        active_cached_image;
  logic        credit_full;

  // window write combiner, declared here for the read block
  logic         pending_valid;
  logic         pending_waited;
  logic [10:0]  pending_word;
  logic [127:0] pending_data;

  assign active_is_copy      = (active_kind == TOKEN_COPY);
  assign active_far          = active_is_copy && !active_near;
  assign active_cached_image = (active_kind == TOKEN_IMAGE) && (active_data[17:14] != 4'd0);

  assign source      = active_first ? (window_position - active_distance[12:0]) : copy_source;
  assign source_next = source + 13'd1;
  assign read_wanted = active_valid && active_far && (active_first || source[1:0] == 2'd0);

  // A write that already lost to a read must go in this cycle.
  assign read_blocked = read_wanted && pending_valid && pending_waited &&
                        (pending_word[2:0] == source[4:2]);

  // The macro read does not wait for the issue decision, so the stall and
  // error logic stays off the macro pins. Only an issued read is captured.
  assign read_request = read_wanted && !read_blocked;
  assign issue_read   = issue && read_wanted;

  assign copy_check = active_valid && active_is_copy && active_first;
  assign credit_full = (issue_dest == DEST_MAIN) && (main_reserved == 4'(MAIN_CREDITS));

  // A copy's reach is checked as it loads, against the position at which its
  // first pixel will issue: this one, the next one, or 0 after an image mark.
  assign before_current = (21'(distance) > image_position);
  assign before_next    = (21'(distance) - 21'd1 > image_position);

  always_comb begin
    stall = error;
    if (active_kind == TOKEN_IMAGE) begin
      stall = stall || (active_cached_image && !cache_ready);
    end else begin
      stall = stall || credit_full;
      stall = stall || read_blocked;
    end
    if (copy_check && (active_before_start || active_outside)) begin
      stall = 1'b1;
    end
  end

  assign issue       = active_valid && !stall;
  assign issue_pixel = issue && (active_kind != TOKEN_IMAGE);
  assign issue_main  = issue_pixel && (issue_dest == DEST_MAIN);
  assign active_done = issue && (!active_is_copy || active_left == 13'd1);

  assign cache_image_waiting = active_valid && active_cached_image && !error;
  assign cache_image_issue   = issue && active_cached_image;
  // Registered, the pixels of the image follow at least seven cycles later.
  // An image mark issued in the flush cycle starts nothing after the flush.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      main_image_start <= 1'b0;
    end else begin
      main_image_start <= issue && (active_kind == TOKEN_IMAGE) && (active_data[20:18] == DEST_MAIN);
    end
  end

  // active token fields
  always_ff @(posedge clk) begin
    if (active_load) begin
      active_kind     <= map_kind;
      active_data     <= map_payload[31:0];
      active_left     <= map_payload[32:20];
      active_distance <= distance;
      active_near     <= (distance <= 20'(NEAR_DISTANCE));
      active_outside  <= (distance > 20'(WINDOW_PIXELS));
      active_first    <= 1'b1;
      if (issue && active_kind == TOKEN_IMAGE) begin
        active_before_start <= 1'b1;
      end else if (issue_pixel) begin
        active_before_start <= before_next;
      end else begin
        active_before_start <= before_current;
      end
    end else if (issue) begin
      active_left  <= active_left - 13'd1;
      active_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_pixel && active_far) begin
      copy_source <= source_next;
    end
  end

  // positions within the image
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_position <= '0;
      image_position  <= '0;
      issue_dest      <= DEST_MAIN;
    end else if (issue && active_kind == TOKEN_IMAGE) begin
      window_position <= '0;
      image_position  <= '0;
      issue_dest      <= active_data[20:18];
    end else if (issue_pixel) begin
      window_position <= window_position + 13'd1;
      if (image_position != '1) begin
        image_position <= image_position + 21'd1;
      end
    end
  end

  // main pixel credits
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      main_reserved <= '0;
    end else if (issue_main && !main_pop) begin
      main_reserved <= main_reserved + 4'd1;
    end else if (main_pop && !issue_main) begin
      main_reserved <= main_reserved - 4'd1;
    end
  end

  // errors
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      error      <= 1'b0;
      error_code <= ERROR_NONE;
    end else if (!error && copy_check && active_before_start) begin
      error      <= 1'b1;
      error_code <= ERROR_MALFORMED;
    end else if (!error && copy_check && active_outside) begin
      error      <= 1'b1;
      error_code <= ERROR_DISTANCE;
    end
  end

  // After an error the remaining tokens are taken and dropped until the flush.
  assign dropping = error;

  // ===========================================================================
  // Pixel pipeline: read data, lane select, slot out
  // ===========================================================================

  logic [1:0]  issue_kind;
  logic [31:0] issue_data;

  always_comb begin
    issue_kind = SLOT_VALUE;
    issue_data = active_data;
    case (active_kind)
      TOKEN_CACHE: begin
        issue_kind = SLOT_LOOKUP;
      end
      TOKEN_COPY: begin
        issue_kind = active_near ? SLOT_NEAR : SLOT_VALUE;
      end
      TOKEN_IMAGE: begin
        issue_kind = SLOT_IMAGE;
        issue_data = {18'd0, cache_next_tag, active_data[20:18], active_data[17:14]};
      end
      default: begin
        issue_kind = SLOT_VALUE;
      end
    endcase
  end

  // read stage
  logic         read_valid;
  logic         read_issued;
  logic [1:0]   read_kind;
  logic [31:0]  read_data;
  logic         read_window;
  logic [2:0]   read_macro;
  logic [1:0]   read_lane;
  logic [3:0]   read_near;
  logic [127:0] read_word;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_valid  <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      read_valid  <= issue;
      read_issued <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    read_kind   <= issue_kind;
    read_data   <= issue_data;
    read_window <= active_far;
    read_macro  <= source[4:2];
    read_lane   <= source[1:0];
    read_near   <= 4'(active_distance[3:0] - 4'd1);
  end

  // Window read data is valid in this cycle only.
  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_word <= window_rd[read_macro];
    end
  end

  // lane select stage
  logic        select_valid;
  logic [1:0]  select_kind;
  logic [31:0] select_data;
  logic        select_window;
  logic [1:0]  select_lane;
  logic [3:0]  select_near;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_kind   <= read_kind;
    select_data   <= read_data;
    select_window <= read_window;
    select_lane   <= read_lane;
    select_near   <= read_near;
  end

  // slot towards the colour cache
  logic [3:0] slot_near;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_kind <= select_kind;
    slot_data <= select_window ? read_word[select_lane*32 +: 32] : select_data;
    slot_near <= select_near;
  end

  // ===========================================================================
  // Recent-pixel file for short copies
  // ===========================================================================

  logic       hash_pixel;
  logic       hash_image;
  logic [3:0] hash_near;
  logic       resolve_pixel;
  logic       resolve_image;
  logic [3:0] resolve_near;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      hash_pixel    <= 1'b0;
      hash_image    <= 1'b0;
      resolve_pixel <= 1'b0;
      resolve_image <= 1'b0;
    end else begin
      hash_pixel    <= slot_valid && (slot_kind != SLOT_IMAGE);
      hash_image    <= slot_valid && (slot_kind == SLOT_IMAGE);
      resolve_pixel <= hash_pixel;
      resolve_image <= hash_image;
    end
  end

  always_ff @(posedge clk) begin
    hash_near    <= slot_near;
    resolve_near <= hash_near;
  end

  // Entry 0 is the resolved-pixel register of the cache, the newest pixel.
  logic [NEAR_DISTANCE-1:1][31:0] recent_argb;
  logic [NEAR_DISTANCE-1:1][10:0] recent_index;

  always_ff @(posedge clk) begin
    if (resolve_pixel) begin
      recent_argb[1]  <= pixel_argb;
      recent_index[1] <= pixel_index;
      for (int i = 2; i < NEAR_DISTANCE; i++) begin
        recent_argb[i]  <= recent_argb[i-1];
        recent_index[i] <= recent_index[i-1];
      end
    end
  end

  always_comb begin
    near_argb  = pixel_argb;
    near_index = pixel_index;
    for (int i = 1; i < NEAR_DISTANCE; i++) begin
      if (resolve_near == 4'(i)) begin
        near_argb  = recent_argb[i];
        near_index = recent_index[i];
      end
    end
  end

  // ===========================================================================
  // Window writes: word assembly and a one-word combiner
  // ===========================================================================

  logic [12:0]      write_position;
  logic             assemble_valid;
  logic [12:0]      assemble_position;
  logic [2:0][31:0] assembly;
  logic             assembly_complete;
  logic             pending_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_position <= '0;
    end else if (resolve_image) begin
      write_position <= '0;
    end else if (resolve_pixel) begin
      write_position <= write_position + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      assemble_valid <= 1'b0;
    end else begin
      assemble_valid <= resolve_pixel;
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_pixel) begin
      assemble_position <= write_position;
    end
  end

  always_ff @(posedge clk) begin
    if (assemble_valid && assemble_position[1:0] != 2'd3) begin
      assembly[assemble_position[1:0]] <= pixel_argb;
    end
  end

  assign assembly_complete = assemble_valid && (assemble_position[1:0] == 2'd3);
  assign pending_write     = pending_valid && !(read_request && source[4:2] == pending_word[2:0]);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pending_valid  <= 1'b0;
      pending_waited <= 1'b0;
    end else if (assembly_complete) begin
      pending_valid  <= 1'b1;
      pending_waited <= 1'b0;
    end else if (pending_write) begin
      pending_valid <= 1'b0;
    end else if (pending_valid) begin
      pending_waited <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (assembly_complete) begin
      pending_data <= {pixel_argb, assembly[2], assembly[1], assembly[0]};
      pending_word <= assemble_position[12:2];
    end
  end

  // ===========================================================================
  // Window macro ports
  // ===========================================================================

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      window_ce[m]   = 1'b0;
      window_we[m]   = 1'b0;
      window_addr[m] = pending_word[10:3];
      window_wd[m]   = pending_data;
      if (read_request && source[4:2] == 3'(m)) begin
        window_ce[m]   = 1'b1;
        window_addr[m] = source[12:5];
      end else if (pending_valid && pending_word[2:0] == 3'(m)) begin
        window_ce[m] = 1'b1;
        window_we[m] = 1'b1;
      end
    end
    if (stage_ce) begin
      window_ce[0]   = 1'b1;
      window_we[0]   = stage_we;
      window_addr[0] = stage_addr;
      window_wd[0]   = stage_wd;
    end
  end

  assign stage_rd = window_rd[0];

  // ===========================================================================
  // Status
  // ===========================================================================

  assign early_empty = !read_valid && !select_valid && !slot_valid;

  assign idle = !intake_valid && !map_valid && !active_valid && early_empty &&
                !hash_pixel && !hash_image && !resolve_pixel && !resolve_image &&
                !assemble_valid && !pending_valid;

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // A completed word finds the combiner free: words come at most every fourth
  // cycle and a waiting write goes within two.
  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!assembly_complete || !pending_valid || pending_write);
      assert (!stage_ce || idle);
    end
  end

  // A copy taken while the intake, map and active stages are empty issues its
  // first pixel and window read three cycles later, so it is in the read
  // registers one cycle after that. Only an output stall, a write that has
  // already waited, or an error may hold it. The memory BIST must not add to
  // this latency.
  logic copy_enters;

  assign copy_enters = tok_valid && tok_ready && !dropping && (tok_kind == TOKEN_COPY) &&
                       !intake_valid && !map_valid && !active_valid;

  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!($past(copy_enters && !flush, 3) && !$past(flush, 2) && !$past(flush, 1)) ||
              (active_valid && active_is_copy && active_first &&
               (issue || credit_full || read_blocked || error || active_before_start || active_outside)));
    end
  end

endmodule
