// =============================================================================
// copy_rate_probe.sv : front-end stall counters for the copy-rate run
// =============================================================================

// Reads decoder internals by name, so it is compiled only with the RTL for
// make entropy-rate and never with a netlist.
module copy_rate_probe;

  localparam logic [2:0] GREEN      = 3'd0;
  localparam logic [2:0] DIST       = 3'd4;
  localparam logic [2:0] LEN_EXTRA  = 3'd5;
  localparam logic [2:0] DIST_EXTRA = 3'd6;

  localparam logic [2:0] FETCH  = 3'd2;
  localparam logic [2:0] SEEK   = 3'd3;
  localparam logic [2:0] LOCATE = 3'd4;

  wire clk = skiff_wld_tb.core_clk;

  // ---------------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------------

  wire       main_image = skiff_wld_tb.dut.u_decoder_front.u_prefix_decoder.image_dest == 3'd0;
  wire       loop       = skiff_wld_tb.dut.u_decoder_front.u_prefix_decoder.step_valid && main_image;
  wire [2:0] step       = skiff_wld_tb.dut.u_decoder_front.u_prefix_decoder.step;
  wire       work       = skiff_wld_tb.dut.u_decoder_front.u_prefix_decoder.work;
  wire       entry_link = skiff_wld_tb.dut.u_decoder_front.u_prefix_decoder.entry_link;
  wire       wait_step  = skiff_wld_tb.dut.u_decoder_front.u_prefix_decoder.wait_step;
  wire       space_ok   = skiff_wld_tb.dut.u_decoder_front.u_prefix_decoder.space_ok;
  wire       bits_ok    = skiff_wld_tb.dut.u_decoder_front.u_prefix_decoder.bits_ok;
  wire       groups_ok  = skiff_wld_tb.dut.u_decoder_front.u_prefix_decoder.groups_ok;
  wire       needs      = skiff_wld_tb.dut.u_decoder_front.u_prefix_decoder.step_needs_groups;
  wire       completes  = skiff_wld_tb.dut.u_decoder_front.u_prefix_decoder.completes;
  wire       green_cache = skiff_wld_tb.dut.u_decoder_front.u_prefix_decoder.green_cache;
  wire       push       = skiff_wld_tb.dut.u_decoder_front.u_prefix_decoder.token_push;
  wire [1:0] push_kind  = skiff_wld_tb.dut.u_decoder_front.u_prefix_decoder.push_kind;

  // ---------------------------------------------------------------------------
  // Group tracker and back end
  // ---------------------------------------------------------------------------

  wire [2:0] tracker_state = 3'(skiff_wld_tb.dut.u_decoder_front.u_prefix_decoder.u_group_tracker.state);
  wire       restart       = skiff_wld_tb.dut.u_decoder_front.u_prefix_decoder.u_group_tracker.restart;
  wire       pending       = skiff_wld_tb.dut.u_decoder_front.u_prefix_decoder.u_group_tracker.restart_pending;
  wire       group_req     = skiff_wld_tb.dut.u_decoder_front.u_prefix_decoder.u_group_tracker.group_req;
  wire       group_push    = skiff_wld_tb.dut.u_decoder_front.u_prefix_decoder.u_group_tracker.push;
  wire       active        = skiff_wld_tb.dut.u_decoder_back.u_backref_engine.active_valid;

  // ---------------------------------------------------------------------------
  // Counters over each measured case
  // ---------------------------------------------------------------------------

  longint loop_cycles, work_cycles;
  longint copies, hits, literals;
  longint copy_step_cycles, copy_group_waits;
  longint hit_group_waits, other_group_waits;
  longint queue_full, input_waits, table_reads, link_reads;
  longint restarts, restart_fetches, run_fetches;
  longint fetch_cycles, seek_cycles, locate_cycles, pending_cycles;
  longint back_idle;
  bit     after_restart;
  bit     was_measuring;

  task automatic clear();
    loop_cycles = 0;        work_cycles = 0;
    copies = 0;             hits = 0;              literals = 0;
    copy_step_cycles = 0;   copy_group_waits = 0;
    hit_group_waits = 0;    other_group_waits = 0;
    queue_full = 0;         input_waits = 0;       table_reads = 0;   link_reads = 0;
    restarts = 0;           restart_fetches = 0;   run_fetches = 0;
    fetch_cycles = 0;       seek_cycles = 0;       locate_cycles = 0; pending_cycles = 0;
    back_idle = 0;
  endtask

  initial begin
    clear();
    after_restart = 0;
    was_measuring = 0;
  end

  always @(posedge clk) begin
    if (skiff_wld_tb.measuring && loop) begin
      loop_cycles++;

      // loop cycles by what the step did or waited for
      if (work) begin
        work_cycles++;
        if (push && push_kind == 2'd2)
          copies++;
        else if (push && push_kind == 2'd1)
          hits++;
        else if (push && push_kind == 2'd0)
          literals++;
      end else if (entry_link) begin
        link_reads++;
      end else if (!space_ok) begin
        queue_full++;
      end else if (!bits_ok) begin
        input_waits++;
      end else if (needs && !groups_ok) begin
        if (step == DIST_EXTRA)
          copy_group_waits++;
        else if (step == GREEN && after_restart)
          other_group_waits++;
        else
          hit_group_waits++;
      end else if (wait_step) begin
        table_reads++;
      end
      if (step == LEN_EXTRA || step == DIST || step == DIST_EXTRA)
        copy_step_cycles++;

      // tracker
      if (restart)
        restarts++;
      if (restart)
        after_restart = 1;
      if (group_req) begin
        if (after_restart)
          restart_fetches++;
        else
          run_fetches++;
      end
      if (group_push)
        after_restart = 0;
      case (tracker_state)
        FETCH:   fetch_cycles++;
        SEEK:    seek_cycles++;
        LOCATE:  locate_cycles++;
        default: if (pending) pending_cycles++;
      endcase

      if (!active)
        back_idle++;
    end

    if (was_measuring && !skiff_wld_tb.measuring) begin
      $display("PROBE loop %0d cycles: %0d work (%0d literals, %0d hits, %0d copies)",
               loop_cycles, work_cycles, literals, hits, copies);
      $display("PROBE stalls: group queue %0d in DIST_EXTRA after a copy, %0d in GREEN in a run, %0d in GREEN after a restart",
               copy_group_waits, hit_group_waits, other_group_waits);
      $display("PROBE stalls: token queue full %0d, input %0d, table read issue %0d, second-level %0d",
               queue_full, input_waits, table_reads, link_reads);
      $display("PROBE copy steps (LEN_EXTRA, DIST, DIST_EXTRA) %0d cycles, %0.2f a copy",
               copy_step_cycles, copies == 0 ? 0.0 : real'(copy_step_cycles) / real'(copies));
      $display("PROBE tracker: %0d restarts, %0d fetches after a restart, %0d in runs; FETCH %0d, SEEK %0d, LOCATE %0d, restart pending %0d cycles",
               restarts, restart_fetches, run_fetches, fetch_cycles, seek_cycles, locate_cycles,
               pending_cycles);
      $display("PROBE back end without a token %0d cycles", back_idle);
      clear();
    end
    was_measuring = skiff_wld_tb.measuring;
  end

endmodule

bind skiff_wld_tb copy_rate_probe u_copy_rate_probe ();
