// =============================================================================
// prefix_decoder.sv : symbol loop over the prefix lookup tables
// =============================================================================

module prefix_decoder #(
  parameter int GROUPS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // image control
  input  logic                                  start,
  input  logic                                  stop,
  input  logic                                  clear,
  input  logic [25:0]                           pixel_count,
  input  logic                                  use_groups,
  input  logic [11:0]                           group_width,
  input  logic [14:0]                           group_height,
  input  logic [3:0]                            group_bits,
  input  logic [9:0]                            group_row_blocks,
  output logic                                  image_done,
  output logic                                  copy_error,

  // code descriptors
  input  logic                                  descriptor_write,
  input  logic [3:0]                            descriptor_group,
  input  logic [2:0]                            descriptor_kind,
  input  logic [18:0]                           descriptor_data,
  input  logic [4:0]                            descriptor_total,

  // image tokens from the sequencer
  input  logic                                  image_push,
  input  logic [2:0]                            image_dest,
  input  logic [13:0]                           image_width,
  input  logic [13:0]                           image_height,
  input  logic [3:0]                            image_cache_bits,
  output logic                                  tokens_empty,

  // bit window
  input  logic [45:0]                           window,
  input  logic [7:0]                            window_bits,
  input  logic                                  ended,
  input  logic                                  overrun,
  output logic                                  take_table,
  output logic [4:0]                            table_len,
  output logic                                  table_hold,
  output logic [5:0]                            take_amount,

  // table writes from the builder
  input  logic                                  build_write,
  input  logic [$clog2(GROUPS*1024)-4:0]        build_word,
  input  logic [127:0]                          build_data,

  // prefix tables
  output logic [GROUPS/2-1:0]                   table_ce,
  output logic [GROUPS/2-1:0]                   table_we,
  output logic [GROUPS/2-1:0][7:0]              table_addr,
  output logic [GROUPS/2-1:0][127:0]            table_wd,
  input  logic [GROUPS/2-1:0][127:0]            table_rd,

  // entropy group lookups
  output logic                                  group_req,
  output logic [6:0]                            group_word,
  input  logic                                  group_valid,
  input  logic [127:0]                          group_data,

  // tokens
  output logic                                  tok_valid,
  input  logic                                  tok_ready,
  output logic [1:0]                            tok_kind,
  output logic [31:0]                           tok_argb,
  output logic [12:0]                           tok_length,
  output logic [19:0]                           tok_distance,
  output logic [2:0]                            tok_dest,
  output logic [13:0]                           tok_width,
  output logic [13:0]                           tok_height,
  output logic [3:0]                            tok_cache_bits
);

  localparam int POOL_BITS = $clog2(GROUPS * 1024);
  localparam int MACRO_BITS = (GROUPS > 4) ? $clog2(GROUPS / 2) : 1;
  // A read issued after a full queue reaches the queue three cycles later,
  // so the queue keeps three tokens beyond the two in flight to avoid a gap.
  localparam int TOKEN_DEPTH = 5;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int LINK_SHIFT = (POOL_BITS > 12) ? POOL_BITS - 12 : 0;
  localparam int SHORT_TOTAL = skiff_pkg::SHORT_TOTAL;
  localparam int TOTAL_BITS = $clog2(SHORT_TOTAL + 1);

  localparam logic [2:0] GREEN      = 3'd0;
  localparam logic [2:0] RED        = 3'd1;
  localparam logic [2:0] BLUE       = 3'd2;
  localparam logic [2:0] ALPHA      = 3'd3;
  localparam logic [2:0] DIST       = 3'd4;
  localparam logic [2:0] LEN_EXTRA  = 3'd5;
  localparam logic [2:0] DIST_EXTRA = 3'd6;
  localparam logic [2:0] FIRST      = 3'd7;

  // descriptor: [18] one symbol, [17:14] root width, [13:0] root address, or
  // the symbol of a one-symbol code
  function automatic logic trivial_of(input logic [18:0] descriptor);
    return descriptor[18];
  endfunction

  function automatic logic [3:0] root_of(input logic [18:0] descriptor);
    return descriptor[17:14];
  endfunction

  // number of extra bits of a length or distance prefix
  function automatic logic [4:0] extra_of(input logic [5:0] prefix);
    return (prefix < 6'd4) ? 5'd0 : 5'((prefix - 6'd2) >> 1);
  endfunction

  // the same value less one, the groups a copy skips after its first pixel
  function automatic logic [20:0] skip_of(input logic [5:0] prefix, input logic [17:0] bits);
    logic [4:0]  count;
    logic [17:0] mask;
    count = extra_of(prefix);
    mask = 18'((19'd1 << count) - 19'd1);
    if (prefix < 6'd4) begin
      return 21'(prefix);
    end
    return ((21'd2 + 21'(prefix[0])) << count) + 21'(bits & mask);
  endfunction

  // value of a length or distance prefix with its extra bits
  function automatic logic [20:0] value_of(input logic [5:0] prefix, input logic [17:0] bits);
    logic [4:0]  count;
    logic [17:0] mask;
    count = extra_of(prefix);
    mask = 18'((19'd1 << count) - 19'd1);
    if (prefix < 6'd4) begin
      return 21'(prefix) + 21'd1;
    end
    return ((21'd2 + 21'(prefix[0])) << count) + 21'(bits & mask) + 21'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Code descriptors
  // ---------------------------------------------------------------------------

  logic [4:0][18:0] descriptors [GROUPS];
  logic [4:0][18:0] descriptor_row;

  always_comb begin
    descriptor_row = descriptors[descriptor_group[GROUP_BITS-1:0]];
    for (int k = 0; k < 5; k++) begin
      if (descriptor_kind == 3'(k)) begin
        descriptor_row[k] = descriptor_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_write) begin
      descriptors[descriptor_group[GROUP_BITS-1:0]] <= descriptor_row;
    end
  end

  // Longest totals over the groups of the image. Group 0 is written first,
  // so its write starts the maximum again.
  logic [4:0] length_total;
  logic [4:0] distance_total;
  logic       total_reset;

  assign total_reset = (descriptor_group == 4'd0);

  always_ff @(posedge clk) begin
    if (descriptor_write) begin
      if (descriptor_kind == GREEN && (total_reset || descriptor_total > length_total)) begin
        length_total <= descriptor_total;
      end
      if (descriptor_kind == DIST && (total_reset || descriptor_total > distance_total)) begin
        distance_total <= descriptor_total;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entropy groups
  // ---------------------------------------------------------------------------

  logic       restart;
  logic [12:0] restart_skip;
  logic       group_pop;
  logic       group_pop_two;
  logic [3:0] head_group;
  logic [3:0] second_group;
  logic [3:0] group_count;
  logic       group_complete;
  logic       tracker_start;

  group_tracker u_group_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (tracker_start),
    .stop         (stop),
    .width        (group_width),
    .height       (group_height),
    .block_bits   (group_bits),
    .row_blocks   (group_row_blocks),
    .pop          (group_pop),
    .pop_two      (group_pop_two),
    .restart      (restart),
    .skip         (restart_skip),
    .head_group   (head_group),
    .second_group (second_group),
    .count        (group_count),
    .complete     (group_complete),
    .group_req    (group_req),
    .group_word   (group_word),
    .group_valid  (group_valid),
    .group_data   (group_data)
  );

  assign tracker_start = start & use_groups;

  // ---------------------------------------------------------------------------
  // Loop state
  // ---------------------------------------------------------------------------

  logic                  step_valid;
  logic [2:0]            step;
  logic                  entry_valid;
  logic [MACRO_BITS-1:0] read_macro;
  logic [2:0]            read_lane;
  logic [18:0]           code_descriptor;
  logic [18:0]           follow_descriptor;
  logic [2:0]            follow_step;
  logic [3:0]            current_group;
  logic [7:0]            green_value;
  logic [7:0]            red_value;
  logic [7:0]            blue_value;
  logic [5:0]            prefix;
  logic [4:0]            extra_count;
  logic [12:0]           copy_length;
  logic [25:0]           remaining;
  logic [2:0]            token_count;
  logic                  pending_valid;
  logic [1:0]            pending_kind;
  logic [34:0]           pending_payload;
  logic [4:0][18:0]      head_descriptors;
  logic [18:0]           distance_descriptor;
  logic [18:0]           jump_descriptor;
  logic [3:0]            copy_group;
  logic                  copy_fit;
  logic                  copy_two;

  // ---------------------------------------------------------------------------
  // Entry select
  // ---------------------------------------------------------------------------

  logic [127:0] entry_word;
  logic [15:0]  entry;
  logic [3:0]   entry_len;
  logic [11:0]  entry_symbol;
  logic         entry_link;
  logic         second_read;
  logic [15:0]  link_lengths;
  logic         extra_shift;
  logic [TOTAL_BITS-1:0] entry_total;
  logic         entry_counted;

  assign entry_word = table_rd[read_macro];
  assign entry = entry_word[16*read_lane +: 16];
  assign entry_len = entry[15:12];
  assign entry_symbol = entry[11:0];
  assign entry_total = TOTAL_BITS'({entry[10:9], entry[7:5]});
  assign entry_counted = (entry_total != '0);
  assign entry_link = entry_valid & ~second_read & link_lengths[entry_len];

  // ---------------------------------------------------------------------------
  // Step classification
  // ---------------------------------------------------------------------------

  logic        table_step;
  logic        trivial_step;
  logic        wait_step;
  logic        extra_step;
  logic [11:0] symbol;
  logic        green_cache;
  logic        green_length;
  logic        space_ok;
  logic        bits_ok;
  logic        groups_ok;
  logic        step_needs_groups;
  logic        exec_ok;
  logic        work;
  logic        follow_green;

  assign table_step = step_valid & (step <= DIST);
  assign trivial_step = table_step & ~entry_valid & trivial_of(code_descriptor);
  assign wait_step = table_step & ~entry_valid & ~trivial_of(code_descriptor);
  assign extra_step = step_valid & (step >= LEN_EXTRA);
  assign extra_shift = extra_step & (step != FIRST);

  assign symbol = entry_valid ? entry_symbol : code_descriptor[11:0];
  assign green_cache = symbol[11];
  assign green_length = ~symbol[11] & symbol[8];

  assign space_ok = ((token_count + 3'(pending_valid)) <= 3'(TOKEN_DEPTH - 2));
  // A read needs its index (at most 32 bits past the window start, after an
  // 18-bit extra field) and then its own code length (at most 15) in hand.
  assign bits_ok = (window_bits >= 8'd33) | ended;
  assign groups_ok = ~use_groups | (group_count >= 4'd3) | group_complete;
  assign step_needs_groups = (step != DIST) & (step != LEN_EXTRA);
  assign exec_ok = space_ok & bits_ok & (groups_ok | ~step_needs_groups);
  assign work = (entry_valid & ~entry_link) | ((trivial_step | extra_step) & exec_ok);
  assign follow_green = (follow_step == GREEN);

  // ---------------------------------------------------------------------------
  // Short copies
  // ---------------------------------------------------------------------------

  // A length or distance entry holds its total, so the window skips the extra
  // bits in the entry's own cycle and they are read later from registers. The
  // window must then hold the code's longest total and the next code. With an
  // entropy image only a copy registered as fitting the group queue skips the
  // distance's extra bits.
  logic distance_trivial;
  logic length_enable;
  logic distance_enable;
  logic length_class;
  logic fast_shift;
  logic fast_length;
  logic fast_distance;

  assign distance_trivial = trivial_of(distance_descriptor);
  assign length_enable = (step == GREEN) & ((window_bits >= 8'(length_total) + 8'd15) | ended);
  assign distance_enable = (~use_groups | copy_fit) & (step == DIST) & ((window_bits >= 8'(distance_total) + 8'd15) | ended);
  assign length_class = ~entry_symbol[11] & entry_symbol[8];

  // A link entry may look counted, but table_hold keeps the window for it.
  assign fast_shift = entry_valid & entry_counted & ((length_enable & length_class) | distance_enable);
  assign fast_length = fast_shift & (step == GREEN) & ~entry_link;
  assign fast_distance = fast_shift & (step == DIST) & ~entry_link;

  // ---------------------------------------------------------------------------
  // Short copies with an entropy image
  // ---------------------------------------------------------------------------

  // A one-pixel copy goes on with the head's group and a two-pixel copy with
  // the next one. Both fits come from registers, so the length entry only
  // loads registers for the distance's cycle and stays out of the address.
  logic        fit_one;
  logic        fit_two;
  logic        copy_one_entry;
  logic        copy_two_entry;
  logic        copy_fit_next;
  logic [4:0][18:0] second_descriptors;
  logic [18:0] jump_descriptor_next;
  logic [12:0] length_skip;

  assign fit_one = (group_count >= 4'd2) | (group_complete & (group_count >= 4'd1));
  assign fit_two = ((group_count >= 4'd3) | (group_complete & (group_count >= 4'd2))) & (group_width > 12'd1);
  assign second_descriptors = descriptors[use_groups ? second_group[GROUP_BITS-1:0] : GROUP_BITS'(0)];

  assign copy_one_entry = (entry_symbol[4:0] == 5'd0);
  assign copy_two_entry = (entry_symbol[4:0] == 5'd1);
  assign copy_fit_next = use_groups & fast_length & ~distance_trivial &
                         ((copy_one_entry & fit_one) | (copy_two_entry & fit_two));
  assign jump_descriptor_next = entry_symbol[0] ? second_descriptors[0] : head_descriptors[0];

  // ---------------------------------------------------------------------------
  // Next step
  // ---------------------------------------------------------------------------

  logic [2:0]  next_step;
  logic        completes;
  logic        finishing;
  logic        select_green;
  logic [18:0] green_descriptor;
  logic [18:0] other_descriptor;
  logic        issue;
  logic        copy_step;
  logic        copy_too_long;
  logic        copy_overflow;

  always_comb begin
    next_step = follow_step;
    completes = 1'b0;
    case (step)
      GREEN: begin
        if (green_cache) begin
          next_step = GREEN;
          completes = 1'b1;
        end else if (green_length) begin
          if (!fast_length) begin
            next_step = LEN_EXTRA;
          end else if (distance_trivial) begin
            next_step = DIST_EXTRA;
          end else begin
            next_step = DIST;
          end
        end else begin
          completes = follow_green;
        end
      end
      RED, BLUE: completes = follow_green;
      ALPHA: completes = 1'b1;
      DIST: begin
        if (fast_distance) begin
          next_step = GREEN;
          completes = 1'b1;
        end else begin
          next_step = DIST_EXTRA;
        end
      end
      LEN_EXTRA: next_step = DIST;
      DIST_EXTRA: begin
        next_step = GREEN;
        completes = 1'b1;
      end
      default: begin
        next_step = GREEN;
        completes = 1'b1;
      end
    endcase
  end

  assign copy_step = (step == DIST_EXTRA) | (step == DIST);

  // the first step only loads the first pixel's group
  assign finishing = completes & (step != FIRST) & (copy_step ? (remaining == 26'(copy_length)) : (remaining == 26'd1));
  assign select_green = ~wait_step & (next_step == GREEN);

  assign green_descriptor = head_descriptors[0];
  assign other_descriptor = wait_step ? code_descriptor : follow_descriptor;

  // Read issue. An entry from the macro only picks among values settled from
  // registers: its code length or total, its two class bits, the zero test of
  // the total and the link compare.
  logic early_select_green;
  logic early_next_table;
  logic early_issue;
  logic last_pixel;
  logic literal_green;
  logic literal_trivial;
  logic issue_if_literal;
  logic issue_if_cache;
  logic entry_cache;
  logic entry_length;
  logic late_issue;
  logic late_select_green;
  logic early_cache;
  logic early_length;
  logic early_finishing;
  logic early_overflow;
  logic issue_if_length;
  logic issue_if_distance;

  assign early_cache = code_descriptor[11];
  assign early_length = ~code_descriptor[11] & code_descriptor[8];
  assign early_finishing = ((step == DIST_EXTRA) & (remaining == 26'(copy_length))) | ((step == GREEN) & (early_cache | (~early_length & follow_green)) & last_pixel);
  assign early_select_green = ~wait_step & ((step == DIST_EXTRA) | (step == FIRST) | ((step == GREEN) & (early_cache | (~early_length & follow_green))));
  assign early_next_table = (step == LEN_EXTRA) | ((step == GREEN) & ~early_length & ~early_finishing) | (step == FIRST) | ((step == DIST_EXTRA) & ~early_finishing);
  assign early_overflow = (step == DIST_EXTRA) & copy_too_long;
  assign early_issue = ((trivial_step | extra_step) & exec_ok & early_next_table & ~early_overflow & ~(early_select_green ? trivial_of(green_descriptor) : trivial_of(other_descriptor))) | (wait_step & exec_ok);

  assign last_pixel = (remaining == 26'd1);
  assign literal_green = follow_green | (step == ALPHA);
  assign literal_trivial = literal_green ? trivial_of(green_descriptor) : trivial_of(follow_descriptor);
  assign issue_if_literal = (step <= ALPHA) & ~literal_trivial & ~(literal_green & last_pixel) & space_ok & bits_ok & groups_ok;
  assign issue_if_cache = ~trivial_of(green_descriptor) & ~last_pixel & space_ok & bits_ok & groups_ok;
  assign issue_if_length = length_enable & ~distance_trivial & space_ok;
  assign issue_if_distance = distance_enable & ~trivial_of(jump_descriptor) & (remaining > 26'(copy_length)) & space_ok;

  assign entry_cache = (step == GREEN) & entry_symbol[11];
  assign entry_length = (step == GREEN) & ~entry_symbol[11] & entry_symbol[8];
  assign late_issue = entry_link | (entry_cache ? issue_if_cache : (entry_length ? (issue_if_length & entry_counted) : (issue_if_literal | (issue_if_distance & entry_counted))));
  assign late_select_green = entry_cache | literal_green;

  assign issue = entry_valid ? late_issue : early_issue;

  // A length or distance entry whose total was not written still reads at the
  // total's address, and that read is dropped. The enables then wait on the
  // entry's class bits alone, and the zero test only reaches registers.
  logic late_read;
  logic read_issue;

  assign late_read = entry_link | (entry_cache ? issue_if_cache : (entry_length ? issue_if_length : (issue_if_literal | issue_if_distance)));
  assign read_issue = entry_valid ? late_read : early_issue;

  // ---------------------------------------------------------------------------
  // Table address
  // ---------------------------------------------------------------------------

  // The root index is the code read most significant bit first, so the window
  // is reversed and aligned to each candidate's root width from registers. The
  // entry's code length, which arrives late from the macro, then drives one
  // narrow shifter a candidate and the final selects.
  localparam int MACROS = GROUPS / 2;

  logic [29:0]                window_low;
  logic [29:0]                reversed;
  logic [3:0]                 fine;
  logic [29:0]                green_aligned;
  logic [29:0]                other_aligned;
  logic [13:0]                green_mask;
  logic [13:0]                other_mask;
  logic [15:0][MACROS-1:0]    green_macro_choices;
  logic [15:0][MACROS-1:0]    other_macro_choices;
  logic [POOL_BITS-1:0]       green_address;
  logic [POOL_BITS-1:0]       other_address;
  logic [29:0]                link_aligned;
  logic [6:0]                 link_mask;
  logic [15:0]                link_widths;
  logic [POOL_BITS-1:0]       late_address;
  logic [MACROS-1:0]          late_macros;
  logic [POOL_BITS-1:0]       link_address;
  logic [POOL_BITS-1:0]       early_address;
  logic [MACROS-1:0]          early_macros;
  logic [POOL_BITS-1:0]       read_address;
  logic [MACROS-1:0]          green_macros;
  logic [MACROS-1:0]          other_macros;
  logic [MACROS-1:0]          link_macros;
  logic [MACROS-1:0]          read_macros;

  function automatic logic [MACROS-1:0] macro_of(input logic [POOL_BITS-1:0] address);
    logic [MACROS-1:0] macros;
    for (int m = 0; m < MACROS; m++) begin
      macros[m] = (POOL_BITS'(address >> 11) == POOL_BITS'(m));
    end
    return macros;
  endfunction

  assign window_low = (extra_shift & extra_count[4]) ? window[45:16] : window[29:0];
  assign fine = extra_shift ? extra_count[3:0] : 4'd0;

  always_comb begin
    for (int i = 0; i < 30; i++) begin
      reversed[i] = window_low[29 - i];
    end
  end

  assign green_aligned = reversed >> (4'd15 - root_of(green_descriptor));
  assign other_aligned = reversed >> (4'd15 - root_of(other_descriptor));
  assign green_mask = 14'((15'd1 << root_of(green_descriptor)) - 15'd1);
  assign other_mask = 14'((15'd1 << root_of(other_descriptor)) - 15'd1);
  assign green_address = POOL_BITS'(green_descriptor[13:0]) | POOL_BITS'(14'(green_aligned >> ~entry_len) & green_mask);
  assign other_address = POOL_BITS'(other_descriptor[13:0]) | POOL_BITS'(14'(other_aligned >> ~entry_len) & other_mask);

  // macro of each possible next address, so the macro enables need no
  // decode after the address
  always_comb begin
    for (int v = 0; v < 16; v++) begin
      green_macro_choices[v] = macro_of(POOL_BITS'(green_descriptor[13:0]) | POOL_BITS'(14'(green_aligned >> (15 - v)) & green_mask));
      other_macro_choices[v] = macro_of(POOL_BITS'(other_descriptor[13:0]) | POOL_BITS'(14'(other_aligned >> (15 - v)) & other_mask));
      link_lengths[v] = (4'(v) > root_of(code_descriptor));
    end
  end

  assign green_macros = green_macro_choices[entry_len];
  assign other_macros = other_macro_choices[entry_len];

  // A link entry holds root plus second-level width as its length. Its index
  // is the next bits of the code, read most significant bit first.
  assign link_aligned = 30'(reversed[29:15]) >> ~entry_len;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      for (int v = 0; v < 16; v++) begin
        link_widths[v] = (j + int'(root_of(code_descriptor))) < v;
      end
      link_mask[j] = link_widths[entry_len];
    end
  end

  assign link_address = (POOL_BITS'(entry_symbol) << LINK_SHIFT) | POOL_BITS'(link_aligned[6:0] & link_mask);
  assign link_macros = macro_of(POOL_BITS'(entry_symbol) << LINK_SHIFT);

  // A length entry is followed by the current group's distance code and a
  // distance entry by the green code after the copy, both held in registers,
  // at the entry's total. Starts reach SHORT_TOTAL bits, so these candidates
  // read the whole window, which is never shifted for extra bits while an
  // entry arrives.
  logic [45:0]                         far_reversed;
  logic [18:0]                         total_descriptor;
  logic [45:0]                         total_aligned;
  logic [13:0]                         total_mask;
  logic [SHORT_TOTAL:0][POOL_BITS-1:0] total_choices;
  logic [SHORT_TOTAL:0][MACROS-1:0]    total_macro_choices;
  logic [POOL_BITS-1:0]                total_address;
  logic [MACROS-1:0]                   total_macros;
  logic                                use_total;

  always_comb begin
    for (int i = 0; i < 46; i++) begin
      far_reversed[i] = window[45 - i];
    end
  end

  assign total_descriptor = (step == DIST) ? jump_descriptor : distance_descriptor;
  assign total_aligned = far_reversed >> (4'd15 - root_of(total_descriptor));
  assign total_mask = 14'((15'd1 << root_of(total_descriptor)) - 15'd1);

  always_comb begin
    for (int v = 0; v <= SHORT_TOTAL; v++) begin
      total_choices[v] = POOL_BITS'(total_descriptor[13:0]) | POOL_BITS'(14'(total_aligned >> (31 - v)) & total_mask);
      total_macro_choices[v] = macro_of(total_choices[v]);
    end
  end

  assign total_address = total_choices[entry_total];
  assign total_macros = total_macro_choices[entry_total];
  assign use_total = (step == DIST) | entry_length;

  // without an entry the shift is known from registers
  assign early_address = early_select_green ? (POOL_BITS'(green_descriptor[13:0]) | POOL_BITS'(14'(green_aligned >> ~fine) & green_mask)) : (POOL_BITS'(other_descriptor[13:0]) | POOL_BITS'(14'(other_aligned >> ~fine) & other_mask));
  assign early_macros = early_select_green ? green_macro_choices[fine] : other_macro_choices[fine];

  always_comb begin
    if (entry_link) begin
      late_address = link_address;
      late_macros = link_macros;
    end else if (use_total) begin
      late_address = total_address;
      late_macros = total_macros;
    end else if (late_select_green) begin
      late_address = green_address;
      late_macros = green_macros;
    end else begin
      late_address = other_address;
      late_macros = other_macros;
    end
  end

  assign read_address = entry_valid ? late_address : early_address;
  assign read_macros = entry_valid ? late_macros : early_macros;

  // ---------------------------------------------------------------------------
  // Table ports
  // ---------------------------------------------------------------------------

  logic [MACRO_BITS-1:0] read_macro_next;
  logic [MACRO_BITS-1:0] build_macro;

  assign read_macro_next = (GROUPS > 4) ? MACRO_BITS'(read_address >> 11) : MACRO_BITS'(read_address[POOL_BITS-1]);
  assign build_macro = (GROUPS > 4) ? MACRO_BITS'(build_word >> 8) : MACRO_BITS'(build_word[POOL_BITS-4]);

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      table_we[m] = build_write & (build_macro == MACRO_BITS'(m));
      table_ce[m] = table_we[m] | (read_issue & read_macros[m]);
      table_addr[m] = build_write ? build_word[7:0] : read_address[10:3];
      table_wd[m] = build_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Window consumption
  // ---------------------------------------------------------------------------

  logic extra_work;

  assign extra_work = extra_shift & exec_ok;
  assign take_table = entry_valid;
  assign table_len = fast_shift ? 5'(entry_total) : 5'(entry_len);
  assign table_hold = entry_link;
  assign take_amount = extra_work ? 6'(extra_count) : 6'd0;

  // ---------------------------------------------------------------------------
  // Values
  // ---------------------------------------------------------------------------

  logic [17:0] extra_mask;
  logic [17:0] extra_value;
  logic [20:0] prefix_value;
  logic [24:0] length_window;
  logic [20:0] length_value;
  logic [5:0]  distance_prefix;
  logic [7:0]  red_trivial;
  logic [7:0]  blue_trivial;
  logic [7:0]  alpha_trivial;
  logic [7:0]  pixel_red;
  logic [7:0]  pixel_green;
  logic [7:0]  pixel_blue;
  logic [7:0]  pixel_alpha;
  logic [2:0]  follow_next;
  logic [18:0] follow_descriptor_next;

  assign extra_mask = 18'((19'd1 << extra_count) - 19'd1);
  assign extra_value = window[17:0] & extra_mask;
  assign prefix_value = (prefix < 6'd4) ? 21'(prefix) + 21'd1 : ((21'd2 + 21'(prefix[0])) << extra_count) + 21'(extra_value) + 21'd1;

  // A length read with its extra bits has them right after its code.
  assign length_window = window[24:0] >> entry_len;
  assign length_value = value_of({1'b0, symbol[4:0]}, 18'(length_window[9:0]));
  assign length_skip = 13'(skip_of({1'b0, symbol[4:0]}, 18'(length_window[9:0])));
  assign distance_prefix = entry_valid ? {symbol[11], symbol[4:0]} : symbol[5:0];

  assign pixel_green = (step == GREEN) ? symbol[7:0] : green_value;
  assign pixel_red = (step == RED) ? symbol[7:0] : ((step == GREEN) ? red_trivial : red_value);
  assign pixel_blue = (step == BLUE) ? symbol[7:0] : (((step == GREEN) || (step == RED)) ? blue_trivial : blue_value);
  assign pixel_alpha = (step == ALPHA) ? symbol[7:0] : alpha_trivial;

  // Code after the next step. The choices are settled from registers and the
  // next step, which a green entry decides late, picks one.
  logic [4:0][18:0] current_descriptors;
  logic [4:0][18:0] next_descriptors;
  logic [2:0]       after_green;
  logic [2:0]       after_red;
  logic [2:0]       after_blue;

  assign head_descriptors = descriptors[use_groups ? head_group[GROUP_BITS-1:0] : GROUP_BITS'(0)];
  assign current_descriptors = descriptors[current_group[GROUP_BITS-1:0]];
  assign next_descriptors = (step == DIST) ? descriptors[copy_group[GROUP_BITS-1:0]] : head_descriptors;
  assign red_trivial = current_descriptors[1][7:0];
  assign blue_trivial = current_descriptors[2][7:0];
  assign alpha_trivial = current_descriptors[3][7:0];

  always_comb begin
    after_green = GREEN;
    if (!trivial_of(next_descriptors[1])) begin
      after_green = RED;
    end else if (!trivial_of(next_descriptors[2])) begin
      after_green = BLUE;
    end else if (!trivial_of(next_descriptors[3])) begin
      after_green = ALPHA;
    end
    after_red = GREEN;
    if (!trivial_of(current_descriptors[2])) begin
      after_red = BLUE;
    end else if (!trivial_of(current_descriptors[3])) begin
      after_red = ALPHA;
    end
    after_blue = trivial_of(current_descriptors[3]) ? GREEN : ALPHA;
  end

  always_comb begin
    case (next_step)
      GREEN: begin
        follow_next = after_green;
        case (after_green)
          RED: follow_descriptor_next = next_descriptors[1];
          BLUE: follow_descriptor_next = next_descriptors[2];
          ALPHA: follow_descriptor_next = next_descriptors[3];
          default: follow_descriptor_next = next_descriptors[0];
        endcase
      end
      RED: begin
        follow_next = after_red;
        case (after_red)
          BLUE: follow_descriptor_next = current_descriptors[2];
          ALPHA: follow_descriptor_next = current_descriptors[3];
          default: follow_descriptor_next = current_descriptors[0];
        endcase
      end
      BLUE: begin
        follow_next = after_blue;
        follow_descriptor_next = current_descriptors[3];
      end
      LEN_EXTRA: begin
        follow_next = DIST;
        follow_descriptor_next = current_descriptors[4];
      end
      DIST: begin
        follow_next = DIST_EXTRA;
        follow_descriptor_next = current_descriptors[4];
      end
      default: begin
        follow_next = GREEN;
        follow_descriptor_next = current_descriptors[0];
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Loop registers
  // ---------------------------------------------------------------------------

  logic token_push;
  logic [1:0]  push_kind;
  logic [31:0] push_argb;
  logic [5:0]  push_prefix;
  logic [3:0]  push_skip;

  assign copy_too_long = (26'(copy_length) > remaining);
  assign copy_overflow = ((step == DIST_EXTRA) | fast_distance) & copy_too_long;
  // A token read past the last byte still goes to the pending register, and
  // the overrun or the stop that follows keeps it out of the queue.
  assign token_push = work & completes & (step != FIRST) & ~copy_overflow;
  // A fast distance with an entropy image needs a copy that fits, which ends
  // inside the image, so only the extra-bit step can overflow here. The pop
  // then stays off the late entry path.
  assign group_pop = work & completes & use_groups & ~finishing & ~early_overflow;
  assign group_pop_two = copy_two;

  always_comb begin
    push_kind = 2'd0;
    push_argb = {pixel_alpha, pixel_red, pixel_green, pixel_blue};
    push_prefix = prefix;
    push_skip = 4'd0;
    if (step == DIST) begin
      push_kind = 2'd2;
      push_prefix = distance_prefix;
      push_skip = entry_len;
    end else if (step == DIST_EXTRA) begin
      push_kind = 2'd2;
    end else if ((step == GREEN) && green_cache) begin
      push_kind = 2'd1;
      push_argb = {21'd0, symbol[10:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      entry_valid <= 1'b0;
      image_done <= 1'b0;
      copy_error <= 1'b0;
      restart <= 1'b0;
      second_read <= 1'b0;
      copy_fit <= 1'b0;
      copy_two <= 1'b0;
    end else begin
      image_done <= 1'b0;
      copy_error <= 1'b0;
      restart <= 1'b0;

      second_read <= entry_link;
      if (stop) begin
        step_valid <= 1'b0;
        entry_valid <= 1'b0;
      end else if (start) begin
        step_valid <= 1'b1;
        step <= FIRST;
        entry_valid <= 1'b0;
        remaining <= pixel_count;
        current_group <= 4'd0;
        distance_descriptor <= descriptors[0][4];
        copy_fit <= 1'b0;
        copy_two <= 1'b0;
      end else if (step_valid) begin
        entry_valid <= issue;
        if (issue) begin
          read_macro <= read_macro_next;
          read_lane <= read_address[2:0];
        end

        // extra bits and copy checks only see registers
        if (extra_work && (step == LEN_EXTRA)) begin
          copy_length <= prefix_value[12:0];
          restart <= use_groups;
          restart_skip <= prefix_value[12:0] - 13'd1;
        end
        if (work && copy_overflow) begin
          copy_error <= 1'b1;
        end

        if (work) begin
          // values of this step
          case (step)
            GREEN: begin
              green_value <= symbol[7:0];
              red_value <= red_trivial;
              blue_value <= blue_trivial;
              copy_length <= length_value[12:0];
              copy_group <= ~use_groups ? 4'd0 : (entry_symbol[0] ? second_group : head_group);
              jump_descriptor <= jump_descriptor_next;
              copy_fit <= copy_fit_next;
              copy_two <= copy_fit_next & entry_symbol[0];
              // A fast length that does not fit restarts the queue itself
              if (fast_length) begin
                restart <= use_groups & ~copy_fit_next;
                restart_skip <= length_skip;
              end
              // after a skipped length field, a one-symbol distance code's
              // extra bits come next
              if (fast_length) begin
                prefix <= distance_descriptor[5:0];
                extra_count <= extra_of(distance_descriptor[5:0]);
              end else begin
                prefix <= {1'b0, symbol[4:0]};
                extra_count <= extra_of({1'b0, symbol[4:0]});
              end
            end
            RED: red_value <= symbol[7:0];
            BLUE: blue_value <= symbol[7:0];
            DIST: begin
              prefix <= distance_prefix;
              extra_count <= extra_of(distance_prefix);
              copy_fit <= 1'b0;
              copy_two <= 1'b0;
              // a fitting copy whose distance takes its step restarts there
              restart <= copy_fit & ~fast_distance;
            end
            default: begin
            end
          endcase

          if (copy_overflow) begin
            step_valid <= 1'b0;
            entry_valid <= 1'b0;
          end else if (completes) begin
            if (use_groups) begin
              current_group <= (step == DIST) ? copy_group : head_group;
              distance_descriptor <= (step == DIST) ? descriptors[copy_group[GROUP_BITS-1:0]][4] :
                                                      descriptors[head_group[GROUP_BITS-1:0]][4];
            end
            if (step != FIRST) begin
              remaining <= remaining - (copy_step ? 26'(copy_length) : 26'd1);
            end
            if (finishing) begin
              image_done <= 1'b1;
              step_valid <= 1'b0;
            end
          end

          step <= next_step;
          if (select_green) begin
            code_descriptor <= (step == DIST) ? jump_descriptor : green_descriptor;
          end else if ((step == GREEN) && (next_step == DIST)) begin
            code_descriptor <= current_descriptors[4];
          end else begin
            code_descriptor <= other_descriptor;
          end
          follow_step <= follow_next;
          follow_descriptor <= follow_descriptor_next;
        end
      end
    end
  end

  // The current group's distance code is kept in a register for the length's
  // next read
  always_ff @(posedge clk) begin
    if (rst_n && step_valid && !start && !stop) begin
      assert (distance_descriptor == descriptors[current_group[GROUP_BITS-1:0]][4]);
    end
  end

  // fitting copies end inside the image
  always_ff @(posedge clk) begin
    if (rst_n && work && use_groups && fast_distance) begin
      assert (!copy_too_long);
    end
  end

  // ---------------------------------------------------------------------------
  // Token queue
  // ---------------------------------------------------------------------------

  // fields share one payload: argb, or length and distance, or the image size
  logic [TOKEN_DEPTH-1:0][1:0]  queue_kind;
  logic [TOKEN_DEPTH-1:0][34:0] queue_payload;
  logic                         token_pop;
  logic                         queue_push;
  logic [2:0]                   push_slot;
  logic [2:0]                   count_after_pop;

  // A token is held one cycle before it joins the queue, so the queue write
  // does not wait on the late entry. A copy's distance is formed there from
  // its prefix and the window bits after its code.
  logic [5:0]  pending_prefix;
  logic [3:0]  pending_skip;
  logic [32:0] pending_window;
  logic [32:0] pending_bits;
  logic [20:0] pending_value;
  logic [34:0] pending_token;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= token_push & ~stop;
    end
    if (token_push) begin
      pending_kind <= push_kind;
      pending_payload <= (push_kind == 2'd2) ? {22'd0, copy_length} : {3'd0, push_argb};
      pending_prefix <= push_prefix;
      pending_skip <= push_skip;
      pending_window <= window[32:0];
    end
  end

  assign pending_bits = pending_window >> pending_skip;
  assign pending_value = value_of(pending_prefix, pending_bits[17:0]);
  assign pending_token = (pending_kind != 2'd2) ? pending_payload :
                         {2'd0, (pending_value > 21'hFFFFF) ? 20'hFFFFF : pending_value[19:0], pending_payload[12:0]};

  // The queue keeps the tokens before a stop for the back end's checks until
  // the clear.
  assign token_pop = tok_valid & tok_ready;
  assign queue_push = (pending_valid & ~stop & ~overrun) | image_push;
  assign push_slot = token_count - 3'(token_pop);
  assign count_after_pop = token_count - 3'(token_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_count <= 3'd0;
    end else if (clear) begin
      token_count <= 3'd0;
    end else begin
      token_count <= queue_push ? count_after_pop + 3'd1 : count_after_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (token_pop) begin
      for (int i = 0; i < TOKEN_DEPTH - 1; i++) begin
        queue_kind[i] <= queue_kind[i+1];
        queue_payload[i] <= queue_payload[i+1];
      end
    end
    if (image_push) begin
      queue_kind[push_slot] <= 2'd3;
      queue_payload[push_slot] <= {image_dest, image_cache_bits, image_height, image_width};
    end else if (pending_valid) begin
      queue_kind[push_slot] <= pending_kind;
      queue_payload[push_slot] <= pending_token;
    end
  end

  assign tok_valid = (token_count != 3'd0);
  assign tok_kind = queue_kind[0];
  assign tok_argb = queue_payload[0][31:0];
  assign tok_length = queue_payload[0][12:0];
  assign tok_distance = queue_payload[0][32:13];
  assign tok_dest = queue_payload[0][34:32];
  assign tok_width = queue_payload[0][13:0];
  assign tok_height = queue_payload[0][27:14];
  assign tok_cache_bits = queue_payload[0][31:28];
  assign tokens_empty = (token_count == 3'd0) & ~pending_valid;

endmodule
