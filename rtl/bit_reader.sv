// =============================================================================
// bit_reader.sv : input skid buffer and LSB-first bit window
// =============================================================================

module bit_reader (
  input  logic         clk,
  input  logic         rst_n,

  // bitstream
  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // control
  input  logic         start,
  input  logic         drain,
  input  logic         cancel,
  output logic         started,
  output logic         drained,

  // consumption
  input  logic [5:0]   take_amount,
  input  logic         take_table,
  input  logic [4:0]   table_len,
  input  logic         table_hold,

  // window
  output logic [63:0]  window,
  output logic [7:0]   window_bits,
  output logic         ended,
  output logic         overrun,
  output logic         beat_malformed
);

  localparam int DEPTH = 2;

  // ---------------------------------------------------------------------------
  // Beat buffer, written straight from the port
  // ---------------------------------------------------------------------------

  logic                   active;
  logic                   tready_q;
  logic                   last_accepted;
  logic                   accept;
  logic [DEPTH-1:0][63:0] fifo_data;
  logic [DEPTH-1:0][6:0]  fifo_bits;
  logic [DEPTH-1:0]       fifo_last;
  logic [DEPTH-1:0][7:0]  fifo_keep;
  logic                   write_pointer;
  logic                   read_pointer;
  logic [1:0]             fifo_count;
  logic [1:0]             fifo_count_next;
  logic                   fifo_valid;
  logic                   fifo_pop;
  logic [63:0]            head_data;
  logic [6:0]             head_bits;
  logic                   head_last;
  logic [7:0]             head_keep;
  logic [63:0]            keep_mask;
  logic [6:0]             keep_bits;

  assign s_axis_tready = tready_q;
  assign accept = s_axis_tvalid & tready_q;

  // contiguous tkeep
  always_comb begin
    keep_bits = 7'd0;
    for (int i = 0; i < 8; i++) begin
      keep_mask[8*i +: 8] = {8{s_axis_tkeep[i]}};
      if (s_axis_tkeep[i]) begin
        keep_bits = 7'(8 * (i + 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fifo_data[write_pointer] <= s_axis_tdata & keep_mask;
      fifo_bits[write_pointer] <= keep_bits;
      fifo_last[write_pointer] <= s_axis_tlast;
      fifo_keep[write_pointer] <= s_axis_tkeep;
    end
  end

  assign fifo_valid = (fifo_count != 2'd0);
  assign head_data = fifo_data[read_pointer];
  assign head_bits = fifo_bits[read_pointer];
  assign head_last = fifo_last[read_pointer];
  assign head_keep = fifo_keep[read_pointer];
  assign fifo_count_next = fifo_count + 2'(accept) - 2'(fifo_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      fifo_count <= 2'd0;
    end else begin
      if (accept) begin
        write_pointer <= ~write_pointer;
      end
      if (fifo_pop) begin
        read_pointer <= ~read_pointer;
      end
      fifo_count <= fifo_count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  // A tlast seen on the port closes tready in the same edge, so no beat of the
  // next packet is taken before the next start.
  logic draining;
  logic finished;
  logic last_popped;
  logic active_next;
  logic last_next;
  logic cancel_taken;

  // A cancel drains instead once a beat of this packet is in, or is taken in
  // the cancel's own cycle. A beat taken in that cycle keeps the reader active
  // and tready opens again a cycle later, so the port's accept does not reach
  // the tready register.
  assign cancel_taken = cancel & (started | accept);

  assign last_popped = fifo_pop & head_last;
  assign active_next = start | (active & ~(cancel & ~started) & ~drained);
  assign last_next = ~start & (last_accepted | (accept & s_axis_tlast));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      tready_q <= 1'b0;
      last_accepted <= 1'b0;
      started <= 1'b0;
      draining <= 1'b0;
      finished <= 1'b0;
    end else begin
      active <= active_next | (cancel & accept);
      last_accepted <= last_next;
      tready_q <= active_next & ~last_next & (fifo_count_next <= 2'd1);
      if (start) begin
        started <= 1'b0;
        draining <= 1'b0;
        finished <= 1'b0;
      end else begin
        if (accept) begin
          started <= 1'b1;
        end
        if (drain || cancel_taken) begin
          draining <= 1'b1;
        end
        if (last_popped) begin
          finished <= 1'b1;
        end
      end
    end
  end

  assign drained = draining & (finished | last_popped);

  // ---------------------------------------------------------------------------
  // Malformed beats
  // ---------------------------------------------------------------------------

  // A beat with a gap in tkeep, or a partial beat without tlast, is never
  // inserted, so the stream ends just before it. It is reported only when
  // the decode needs one of its bits or the drain reaches it, which keeps
  // faults in stream order. The check reads the buffered beat, so the port
  // timing is unchanged.
  logic head_malformed;
  logic malformed_now;
  logic malformed_q;

  assign head_malformed = (|(head_keep[7:1] & ~head_keep[6:0])) | (~&head_keep & ~head_last);
  assign malformed_now = active & fifo_valid & head_malformed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed_q <= 1'b0;
    end else if (start) begin
      malformed_q <= 1'b0;
    end else if (malformed_now) begin
      malformed_q <= 1'b1;
    end
  end

  assign beat_malformed = malformed_q | malformed_now;

  // ---------------------------------------------------------------------------
  // Bit window
  // ---------------------------------------------------------------------------

  // The window register only moves in steps of 16 bits and an offset of 0 to
  // 15 bits points at the next unread bit. A late table shift (at most 15)
  // then only feeds a 5-bit add and a 0/16 select on the wide register, and
  // the 0 to 15 shift is left to the narrow readers of the window.
  logic [127:0] window_q;
  logic [7:0]   fill_q;
  logic [3:0]   offset_q;
  logic [7:0]   bits_q;
  logic         ended_q;
  logic         insert;
  logic [127:0] window_inserted;
  logic [6:0]   insert_bits;
  logic [7:0]   bits_inserted;
  logic         overrun_now;
  logic [5:0]   offset_sum;
  logic [63:0]  window_read;

  assign insert = active & ~draining & fifo_valid & ~head_malformed & ~fill_q[7] & ~fill_q[6];
  assign fifo_pop = fifo_valid & ((active & draining) | insert);
  assign insert_bits = insert ? head_bits : 7'd0;

  assign window_inserted = window_q | (insert ? ({64'd0, head_data} << fill_q[5:0]) : 128'd0);
  assign bits_inserted = bits_q + {1'b0, insert_bits};

  // A table length is added on its own, and a second-level link (which
  // consumes nothing) picks the unchanged values at the very end.
  logic [5:0] table_sum;
  logic [5:0] amount_sum;
  logic [7:0] fill_inserted;
  logic [7:0] bits_after_table;
  logic [7:0] bits_after_amount;
  logic       short_table;
  logic       short_amount;

  assign table_sum = {2'd0, offset_q} + {1'd0, table_len};
  assign amount_sum = {2'd0, offset_q} + take_amount;
  assign offset_sum = take_table ? (table_hold ? {2'd0, offset_q} : table_sum) : amount_sum;

  assign fill_inserted = fill_q + {1'b0, insert_bits};
  assign bits_after_table = bits_inserted - {3'd0, table_len};
  assign bits_after_amount = bits_inserted - {2'd0, take_amount};
  assign short_table = ({3'd0, table_len} > bits_inserted);
  assign short_amount = ({2'd0, take_amount} > bits_inserted);
  assign overrun_now = active & (take_table ? (~table_hold & short_table) : short_amount);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_q <= 128'd0;
      fill_q <= 8'd0;
      offset_q <= 4'd0;
      bits_q <= 8'd0;
      ended_q <= 1'b0;
      overrun <= 1'b0;
    end else if (start) begin
      window_q <= 128'd0;
      fill_q <= 8'd0;
      offset_q <= 4'd0;
      bits_q <= 8'd0;
      ended_q <= 1'b0;
      overrun <= 1'b0;
    end else if (active) begin
      overrun <= overrun_now;
      case (offset_sum[5:4])
        2'd0: begin
          window_q <= window_inserted;
          fill_q <= fill_inserted;
        end
        2'd1: begin
          window_q <= {16'd0, window_inserted[127:16]};
          fill_q <= fill_inserted - 8'd16;
        end
        default: begin
          window_q <= {32'd0, window_inserted[127:32]};
          fill_q <= fill_inserted - 8'd32;
        end
      endcase
      offset_q <= offset_sum[3:0];
      if (overrun_now) begin
        bits_q <= 8'd0;
      end else if (take_table) begin
        bits_q <= table_hold ? bits_inserted : bits_after_table;
      end else begin
        bits_q <= bits_after_amount;
      end
      if ((insert && head_last) || malformed_now) begin
        ended_q <= 1'b1;
      end
    end
  end

  always_comb begin
    window_read = 64'(window_q >> offset_q);
  end

  assign window = window_read;
  assign window_bits = bits_q;
  assign ended = ended_q;

endmodule
