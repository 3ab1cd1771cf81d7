// =============================================================================
// stream_source.sv : AXI4-Stream source of one file's bytes
// =============================================================================

module stream_source (
  input  logic        clk,
  output logic [63:0] tdata,
  output logic [7:0]  tkeep,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready
);

  localparam int MAX_BEATS     = 65536;
  localparam int MAX_OVERRIDES = 8;

  logic [63:0] words [0:MAX_BEATS];

  // beats sent with their own tkeep and tlast: a count, then beat and value pairs
  logic [31:0] overrides [0:2 * MAX_OVERRIDES];
  int          override_count = 0;

  int byte_count   = 0;
  int beat_count   = 0;
  int next_beat    = 0;
  int accepted     = 0;
  int gap_percent  = 0;
  int spacing      = 0;
  int quiet_left   = 0;
  int errors       = 0;
  bit active       = 0;
  bit allowed      = 0;
  bit hold         = 0;
  bit done         = 0;
  int unsigned random_state = 32'h1234_5678;

  initial begin
    tdata  = '0;
    tkeep  = '0;
    tlast  = 1'b0;
    tvalid = 1'b0;
  end

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_percent();
    return int'(random_word() % 100);
  endfunction

  task automatic report(input string message);
    errors++;
    $display("ERROR: %0.3f ns s_axis: %s", $realtime, message);
  endtask

  task automatic load(input string path, output bit ok);
    int file;

    ok = 0;
    file = $fopen(path, "r");
    if (file == 0)
      return;
    $fclose(file);

    words[0] = '0;
    $readmemh(path, words);
    byte_count = int'(words[0]);
    beat_count = (byte_count + 7) / 8;
    ok = beat_count > 0 && beat_count <= MAX_BEATS;
  endtask

  // A missing file leaves every beat as the byte count gives it
  task automatic load_beats(input string path);
    int file;

    override_count = 0;
    file = $fopen(path, "r");
    if (file == 0)
      return;
    $fclose(file);

    overrides[0] = '0;
    $readmemh(path, overrides);
    override_count = int'(overrides[0]);
    if (override_count > MAX_OVERRIDES)
      report($sformatf("%s lists %0d beats, at most %0d are held", path, override_count,
                       MAX_OVERRIDES));
  endtask

  // Beats are offered from the next edge on. The bench sets allowed once
  // START has been written, and a beat taken before that is an error.
  function automatic void begin_file();
    next_beat  = 0;
    accepted   = 0;
    quiet_left = 0;
    done       = 0;
    allowed    = 0;
    active     = 1;
  endfunction

  function automatic void stop();
    active = 0;
  endfunction

  // tlast in bit 8, tkeep in bits 7:0
  function automatic logic [8:0] framing_of(input int beat);
    int bytes;
    logic [8:0] framing;

    bytes = byte_count - 8 * beat;
    framing = {beat == beat_count - 1, bytes >= 8 ? 8'hff : 8'((1 << bytes) - 1)};
    for (int i = 0; i < override_count && i < MAX_OVERRIDES; i++)
      if (int'(overrides[1 + 2 * i]) == beat)
        framing = overrides[2 + 2 * i][8:0];
    return framing;
  endfunction

  // With spacing set, each beat is offered only that many cycles after the
  // last one was taken, so the decoder empties its bit window at every beat.
  // With hold set, no new beat is offered.
  always @(posedge clk) begin
    if (quiet_left > 0)
      quiet_left--;
    if (tvalid && tready) begin
      if (!allowed)
        report($sformatf("beat %0d taken before START", accepted));
      accepted++;
      quiet_left = spacing;
      if (tlast)
        done = 1;
    end

    // a beat on offer stays until taken, unless the bench stops the file
    if (!active) begin
      tvalid <= 1'b0;
    end else if (!tvalid || tready) begin
      if (next_beat < beat_count && quiet_left == 0 && !hold &&
          random_percent() >= gap_percent) begin
        tdata  <= words[next_beat + 1];
        {tlast, tkeep} <= framing_of(next_beat);
        tvalid <= 1'b1;
        next_beat++;
      end else begin
        tvalid <= 1'b0;
      end
    end
  end

endmodule
