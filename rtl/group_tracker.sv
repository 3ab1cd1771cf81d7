// =============================================================================
// group_tracker.sv : entropy group of each pixel, read ahead
// =============================================================================

module group_tracker (
  input  logic         clk,
  input  logic         rst_n,

  // image
  input  logic         start,
  input  logic         stop,
  input  logic [11:0]  width,
  input  logic [14:0]  height,
  input  logic [3:0]   block_bits,
  input  logic [9:0]   row_blocks,

  // decoder side: head is the pixel after the current one
  input  logic         pop,
  input  logic         pop_two,
  input  logic         restart,
  input  logic [12:0]  skip,
  output logic [3:0]   head_group,
  output logic [3:0]   second_group,
  output logic [3:0]   count,
  output logic         complete,

  // group words from sub-image macro 3
  output logic         group_req,
  output logic [6:0]   group_word,
  input  logic         group_valid,
  input  logic [127:0] group_data
);

  // a drop shifts by at most seven groups, and the counts are 4 bits
  localparam int DEPTH    = 8;
  localparam int PUSH_MAX = 3;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    FETCH,
    SEEK,
    LOCATE
  } state_t;

  state_t state;

  logic [DEPTH-1:0][3:0] fifo;
  logic [3:0]      fifo_count;
  logic [11:0]     block_mask;
  logic [11:0]     width_m1;
  logic [12:0]     produce_x;
  logic [14:0]     produce_y;
  logic [11:0]     produce_row;
  logic [11:0]     produce_row_next;
  logic [11:0]     block;
  logic [11:0]     row_left;
  logic [11:0]     column_left;
  logic [11:0]     rows_left;
  logic [11:0]     head_x;
  logic [14:0]     head_y;
  logic [11:0]     head_row;
  logic [11:0]     head_row_next;
  logic [11:0]     head_left;
  logic [11:0]     head_rows_left;
  logic [6:0]      buffer_word;
  logic            buffer_valid;
  logic [127:0]    buffer;
  logic            outstanding;
  logic            restart_pending;
  logic            relocating;
  logic [12:0]     restart_skip;
  logic            hit;
  logic            next_in_word;
  logic [3:0]      group_here;
  logic [3:0]      group_next;
  logic [4:0]      next_slot;
  logic [3:0]      room;
  logic [1:0]      push_count;
  logic            push;
  logic            block_row_end;

  assign block_mask = (12'd1 << block_bits) - 12'd1;
  assign width_m1 = width - 12'd1;

  // a queue about to be flushed reads as empty
  assign count = (restart || restart_pending) ? 4'd0 : fifo_count;
  assign complete = (produce_y == height) && (state == RUN) && !restart && !restart_pending &&
                    !relocating;
  assign head_group = fifo[0];
  assign second_group = fifo[1];

  assign block_row_end = (rows_left == 12'd0);

  // ---------------------------------------------------------------------------
  // Groups pushed this cycle
  // ---------------------------------------------------------------------------

  // Blocks are at least 4 pixels wide, so the next three pixels of a row lie
  // in at most two blocks. Both must be in the buffered word.
  assign hit = buffer_valid && (buffer_word == block[11:5]);
  assign next_in_word = (block[4:0] != 5'h1F);
  assign group_here = buffer[4*block[4:0] +: 4];
  assign next_slot = block[4:0] + 5'd1;
  assign group_next = buffer[4*next_slot +: 4];
  // A pop arrives late from the table entry, so the room ignores it and the
  // queue settles at seven groups.
  assign room = 4'(DEPTH) - fifo_count;

  always_comb begin
    push_count = 2'(PUSH_MAX);
    if (row_left < 12'(PUSH_MAX - 1)) begin
      push_count = 2'(row_left) + 2'd1;
    end
    if (!next_in_word && (column_left < 12'(PUSH_MAX - 1)) && (column_left[1:0] + 2'd1 < push_count)) begin
      push_count = column_left[1:0] + 2'd1;
    end
    if (room < 4'(push_count)) begin
      push_count = room[1:0];
    end
  end

  assign push = (state == RUN) && !restart && !restart_pending && !relocating &&
                (produce_y != height) && hit && (push_count != 2'd0);

  // ---------------------------------------------------------------------------
  // Target of a restart
  // ---------------------------------------------------------------------------

  // The pixel after a copy is found directly when it lies in the head's row
  // or the next one, and its block in the cycle after. Anything further away
  // steps a row a cycle.
  logic [12:0] wrap_x;
  logic        target_near;
  logic        target_direct;
  logic [11:0] target_x;
  logic [14:0] target_y;
  logic [11:0] target_row;
  logic [11:0] target_row_next;
  logic [11:0] target_rows_left;
  logic        restart_drop;

  assign wrap_x = skip - {1'b0, head_left} - 13'd1;
  assign target_near = (skip <= {1'b0, head_left});
  assign target_direct = target_near || (wrap_x <= {1'b0, width_m1});

  always_comb begin
    target_x = head_x + skip[11:0];
    target_y = head_y;
    target_row = head_row;
    target_row_next = head_row_next;
    target_rows_left = head_rows_left;
    if (!target_near) begin
      target_x = wrap_x[11:0];
      target_y = head_y + 15'd1;
      if (head_rows_left == 12'd0) begin
        target_row = head_row_next;
        target_row_next = head_row_next + 12'(row_blocks);
        target_rows_left = block_mask;
      end else begin
        target_rows_left = head_rows_left - 12'd1;
      end
    end
  end

  // A copy shorter than the queue drops its groups, and the producer carries on
  assign restart_drop = target_direct && (skip < {9'd0, fifo_count});

  // ---------------------------------------------------------------------------
  // Group queue
  // ---------------------------------------------------------------------------

  // Both outcomes of the late pop are formed from registers, and the pop
  // only selects between them. A pop of two groups, after a two-pixel copy,
  // is armed a cycle ahead.
  logic [DEPTH-1:0][3:0] fifo_kept;
  logic [DEPTH-1:0][3:0] fifo_popped;
  logic [DEPTH-1:0][3:0] fifo_popped_one;
  logic [DEPTH-1:0][3:0] fifo_popped_two;
  logic [DEPTH-1:0][3:0] fifo_other;
  logic [3:0]            count_kept;
  logic [3:0]            count_other;
  logic [3:0]            count_popped;
  logic                  count_clear;

  // slot i takes the group of pushed pixel i - base
  function automatic logic [3:0] pushed_group(input logic [3:0] offset);
    return (12'(offset) > column_left) ? group_next : group_here;
  endfunction

  always_comb begin
    fifo_kept = fifo;
    fifo_popped_one = fifo >> 4;
    fifo_popped_two = fifo >> 8;
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (4'(i) >= fifo_count) && (4'(i) < fifo_count + 4'(push_count))) begin
        fifo_kept[i] = pushed_group(4'(i) - fifo_count);
      end
      if (push && (4'(i) + 4'd1 >= fifo_count) && (4'(i) + 4'd1 < fifo_count + 4'(push_count))) begin
        fifo_popped_one[i] = pushed_group(4'(i) + 4'd1 - fifo_count);
      end
      if (push && (4'(i) + 4'd2 >= fifo_count) && (4'(i) + 4'd2 < fifo_count + 4'(push_count))) begin
        fifo_popped_two[i] = pushed_group(4'(i) + 4'd2 - fifo_count);
      end
    end
  end

  assign fifo_popped = pop_two ? fifo_popped_two : fifo_popped_one;

  assign count_clear = stop || start || (restart_pending && state == RUN);
  assign count_kept = fifo_count + (push ? 4'(push_count) : 4'd0);
  assign fifo_other = (restart && restart_drop) ? (fifo >> (4 * skip[2:0])) : fifo_kept;
  assign count_other = count_clear ? 4'd0 :
                       restart ? (restart_drop ? fifo_count - 4'(skip[2:0]) : 4'd0) : count_kept;
  assign count_popped = count_clear ? 4'd0 : count_kept - (pop_two ? 4'd2 : 4'd1);

  always_ff @(posedge clk) begin
    fifo <= pop ? fifo_popped : fifo_other;
    if (!rst_n) begin
      fifo_count <= 4'd0;
    end else begin
      fifo_count <= pop ? count_popped : count_other;
    end
  end

  // ---------------------------------------------------------------------------
  // Head position, for restarts after a copy
  // ---------------------------------------------------------------------------

  // Head after a pop of one or two groups. A pop of two is armed only in
  // images at least two pixels wide, so it passes at most one row end.
  logic [11:0] popped_x;
  logic [14:0] popped_y;
  logic [11:0] popped_row;
  logic [11:0] popped_row_next;
  logic [11:0] popped_left;
  logic [11:0] popped_rows_left;
  logic        popped_wrap;
  logic [11:0] popped_wrap_x;

  assign popped_wrap = pop_two ? (head_left < 12'd2) : (head_left == 12'd0);
  assign popped_wrap_x = (pop_two && head_left == 12'd0) ? 12'd1 : 12'd0;

  always_comb begin
    popped_x = head_x + (pop_two ? 12'd2 : 12'd1);
    popped_y = head_y;
    popped_row = head_row;
    popped_row_next = head_row_next;
    popped_left = head_left - (pop_two ? 12'd2 : 12'd1);
    popped_rows_left = head_rows_left;
    if (popped_wrap) begin
      popped_x = popped_wrap_x;
      popped_y = head_y + 15'd1;
      popped_left = width_m1 - popped_wrap_x;
      if (head_rows_left == 12'd0) begin
        popped_row = head_row_next;
        popped_row_next = head_row_next + 12'(row_blocks);
        popped_rows_left = block_mask;
      end else begin
        popped_rows_left = head_rows_left - 12'd1;
      end
    end
  end

  // The late pop comes first, so that it drives the last select
  always_ff @(posedge clk) begin
    if (pop) begin
      head_x <= popped_x;
      head_y <= popped_y;
      head_row <= popped_row;
      head_row_next <= popped_row_next;
      head_left <= popped_left;
      head_rows_left <= popped_rows_left;
    end else if (start) begin
      head_x <= 12'd0;
      head_y <= 15'd0;
      head_row <= 12'd0;
      head_row_next <= 12'(row_blocks);
      head_left <= width_m1;
      head_rows_left <= block_mask;
    end else if (restart && target_direct) begin
      head_x <= target_x;
      head_y <= target_y;
      head_row <= target_row;
      head_row_next <= target_row_next;
      head_left <= width_m1 - target_x;
      head_rows_left <= target_rows_left;
    end else if (state == LOCATE) begin
      head_x <= produce_x[11:0];
      head_y <= produce_y;
      head_row <= produce_row;
      head_row_next <= produce_row_next;
      head_left <= width_m1 - produce_x[11:0];
      head_rows_left <= rows_left;
    end
  end

  // ---------------------------------------------------------------------------
  // Producer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      group_req <= 1'b0;
      buffer_valid <= 1'b0;
      outstanding <= 1'b0;
      restart_pending <= 1'b0;
      relocating <= 1'b0;
    end else begin
      group_req <= 1'b0;
      relocating <= 1'b0;

      // a response can land after a stop, so it is always absorbed
      if (group_valid) begin
        outstanding <= 1'b0;
        buffer <= group_data;
        buffer_valid <= (state == FETCH);
      end

      if (stop) begin
        state <= IDLE;
        restart_pending <= 1'b0;
      end else if (start) begin
        state <= RUN;
        buffer_valid <= 1'b0;
        restart_pending <= 1'b0;
        produce_x <= 13'd0;
        produce_y <= 15'd0;
        produce_row <= 12'd0;
        produce_row_next <= 12'(row_blocks);
        block <= 12'd0;
        row_left <= width_m1;
        column_left <= block_mask;
        rows_left <= block_mask;
      end else if (restart) begin
        // A fetch in flight finishes first, then the hit test sees the new block
        if (state == FETCH && group_valid) begin
          state <= RUN;
        end
        if (!target_direct) begin
          restart_pending <= 1'b1;
          restart_skip <= skip;
        end else if (!restart_drop) begin
          produce_x <= {1'b0, target_x};
          produce_y <= target_y;
          produce_row <= target_row;
          produce_row_next <= target_row_next;
          rows_left <= target_rows_left;
          relocating <= 1'b1;
        end
      end else if (relocating) begin
        block <= produce_row + (produce_x[11:0] >> block_bits);
        row_left <= width_m1 - produce_x[11:0];
        column_left <= block_mask - (produce_x[11:0] & block_mask);
        if (state == FETCH && group_valid) begin
          state <= RUN;
        end
      end else begin
        case (state)
          RUN: begin
            if (restart_pending) begin
              restart_pending <= 1'b0;
              produce_x <= {1'b0, head_x} + restart_skip;
              produce_y <= head_y;
              produce_row <= head_row;
              produce_row_next <= head_row_next;
              rows_left <= head_rows_left;
              state <= SEEK;
            end else if (push) begin
              if (row_left == 12'(push_count) - 12'd1) begin
                produce_x <= 13'd0;
                produce_y <= produce_y + 15'd1;
                row_left <= width_m1;
                column_left <= block_mask;
                if (block_row_end) begin
                  produce_row <= produce_row_next;
                  produce_row_next <= produce_row_next + 12'(row_blocks);
                  block <= produce_row_next;
                  rows_left <= block_mask;
                end else begin
                  block <= produce_row;
                  rows_left <= rows_left - 12'd1;
                end
              end else begin
                produce_x <= produce_x + 13'(push_count);
                row_left <= row_left - 12'(push_count);
                if (column_left >= 12'(push_count)) begin
                  column_left <= column_left - 12'(push_count);
                end else begin
                  block <= block + 12'd1;
                  column_left <= block_mask + column_left + 12'd1 - 12'(push_count);
                end
              end
            end else if ((produce_y != height) && !hit && !outstanding) begin
              group_req <= 1'b1;
              group_word <= block[11:5];
              buffer_word <= block[11:5];
              buffer_valid <= 1'b0;
              outstanding <= 1'b1;
              state <= FETCH;
            end
          end

          FETCH: begin
            if (group_valid) begin
              state <= RUN;
            end
          end

          // one row a cycle
          SEEK: begin
            if (produce_x >= {1'b0, width}) begin
              produce_x <= produce_x - {1'b0, width};
              produce_y <= produce_y + 15'd1;
              if (block_row_end) begin
                produce_row <= produce_row_next;
                produce_row_next <= produce_row_next + 12'(row_blocks);
                rows_left <= block_mask;
              end else begin
                rows_left <= rows_left - 12'd1;
              end
            end else begin
              state <= LOCATE;
            end
          end

          LOCATE: begin
            block <= produce_row + (produce_x[11:0] >> block_bits);
            row_left <= width_m1 - produce_x[11:0];
            column_left <= block_mask - (produce_x[11:0] & block_mask);
            state <= RUN;
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

  // Restarts come only after a copy, which waits for the queue
  always_ff @(posedge clk) begin
    if (rst_n && !stop && !start) begin
      assert (!(restart && pop));
      assert (!(pop && (fifo_count == 4'd0 || state == LOCATE)));
      assert (!restart || state == RUN || state == FETCH);
      assert (!(restart && restart_pending));
      assert (!(restart && relocating));
      assert (!(pop && pop_two && (fifo_count < 4'd2 || width_m1 == 12'd0)));
    end
  end

endmodule
