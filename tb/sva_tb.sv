module sva_tb;

  import sva_tb_pkg::*;

  localparam int MAX_BEATS  = 1 << 18;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_ERRORS = 20;
  localparam int ALL_FRAMES = 1 << 30;

  localparam int BIST_CLEAR_CYCLES = 80;    // ring data beat to both BIST outputs low

  localparam logic [67:0] MISSING = {1'b1, 67'b0};

  localparam int SOURCE_INPUT = 0;
  localparam int SOURCE_POST  = 1;
  localparam int SOURCE_PRNG  = 2;

  // CLOCKS
  real    period_ns = 0.889;
  int     period_ps = 889;
  logic   clk       = 1'b0;
  logic   ring_clk  = 1'b0;
  bit     clk_stop  = 1'b0;     // holds clk low, edges stay on the period grid
  longint cycle     = 0;        // clk edges since time zero

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #(real'(period_ps / 2) / 1000.0) clk = !clk_stop;
      #(real'(period_ps - period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset so that its edges walk across clk.
  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic        rst_n          = 1'b0;
  logic        ring_rst_n     = 1'b0;
  logic        in_valid       = 1'b0;
  logic        in_ready;
  logic        in_eol         = 1'b0;
  logic        in_eot         = 1'b0;
  logic [63:0] in_data        = '0;
  logic        out_valid;
  logic        out_ready      = 1'b0;
  logic        out_eol;
  logic        out_eot;
  logic [63:0] out_data;
  logic        ring_in_valid  = 1'b0;
  logic        ring_in_frame  = 1'b0;
  logic [7:0]  ring_in_data   = '0;
  logic        ring_out_valid;
  logic        ring_out_frame;
  logic [7:0]  ring_out_data;
  logic        test_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [15:0] scan_in        = '0;
  logic [15:0] scan_out;
  logic        bist_done;
  logic        bist_fail;

  sva dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_eol         (in_eol),
    .in_eot         (in_eot),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_eol        (out_eol),
    .out_eot        (out_eot),
    .out_data       (out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // VERDICT
  string test_name   = "";
  int    error_count = 0;

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void finish_test();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s, %0d errors", test_name, error_count);
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    error_count++;
    $display("ERROR %s test=%s: %s", now(), test_name, text);
    if (error_count >= MAX_ERRORS) finish_test();
  endfunction

  function automatic void note(string text);
    $display("NOTE %s test=%s: %s", now(), test_name, text);
  endfunction

  // CASE FILES
  string       case_root = "tests/cases";
  string       case_dir = "";
  logic [31:0] meta           [0:15];
  logic [79:0] frame_config   [0:MAX_FRAMES-1];
  logic [67:0] input_beats    [0:MAX_BEATS-1];
  logic [67:0] post_beats     [0:MAX_BEATS-1];
  logic [67:0] expected_beats [0:MAX_BEATS-1];
  logic [67:0] pre_expected   [0:MAX_BEATS-1];
  int          frame_count    = 0;
  int          input_count    = 0;
  int          expected_count = 0;
  int          post_count     = 0;
  int          pre_count      = 0;
  int          post_frames    = 0;
  logic [63:0] prng_seed      = '0;
  logic [63:0] case_checksum  = '0;
  logic [7:0]  frame_errors   [0:MAX_FRAMES-1];
  logic [48:0] frame_clamps   [0:MAX_FRAMES-1];   // range count in 44:24, azimuth in 20:0

  task automatic load_case(string name);
    void'($value$plusargs("cases=%s", case_root));
    case_dir = {case_root, "/", name};
    foreach (meta[i]) meta[i] = '0;
    $readmemh({case_dir, "/meta.hex"}, meta);
    frame_count    = int'(meta[0]);
    input_count    = int'(meta[1]);
    expected_count = int'(meta[2]);
    post_count     = int'(meta[3]);
    pre_count      = int'(meta[4]);
    prng_seed      = {meta[5], meta[6]};
    case_checksum  = {meta[7], meta[8]};
    post_frames    = int'(meta[9]);

    if (frame_count < 1 || frame_count > MAX_FRAMES || post_frames > frame_count)
      fail($sformatf("%s/meta.hex: %0d frames, %0d after reset", case_dir, frame_count, post_frames));
    if (input_count > MAX_BEATS || expected_count > MAX_BEATS || post_count > MAX_BEATS || pre_count > MAX_BEATS)
      fail($sformatf("%s/meta.hex: beat counts beyond %0d", case_dir, MAX_BEATS));
    if (error_count != 0) finish_test();

    // Entries never have bit 67 set, so a marker shows where a file fell short
    foreach (frame_config[i]) frame_config[i] = {1'b1, 79'b0};
    foreach (input_beats[i]) input_beats[i] = MISSING;
    foreach (expected_beats[i]) expected_beats[i] = MISSING;
    foreach (post_beats[i]) post_beats[i] = MISSING;
    foreach (pre_expected[i]) pre_expected[i] = MISSING;
    foreach (frame_clamps[i]) frame_clamps[i] = {1'b1, 48'b0};

    $readmemh({case_dir, "/config.hex"}, frame_config);
    if (prng_seed == 0 && input_count > 0) $readmemh({case_dir, "/input.hex"}, input_beats);
    if (expected_count > 0) $readmemh({case_dir, "/output.hex"}, expected_beats);
    if (post_count > 0) $readmemh({case_dir, "/input_post.hex"}, post_beats);
    if (pre_count > 0) $readmemh({case_dir, "/output_pre.hex"}, pre_expected);
    $readmemh({case_dir, "/clamp.hex"}, frame_clamps);

    if (frame_config[frame_count - 1] == {1'b1, 79'b0}
        || (frame_count < MAX_FRAMES && frame_config[frame_count] != {1'b1, 79'b0}))
      fail($sformatf("%s/config.hex does not hold %0d lines", case_dir, frame_count));
    if (frame_clamps[frame_count - 1][48] || (frame_count < MAX_FRAMES && !frame_clamps[frame_count][48]))
      fail($sformatf("%s/clamp.hex does not hold %0d lines", case_dir, frame_count));
    if (prng_seed == 0) check_length("input.hex", input_count, input_count > 0 ? input_beats[input_count - 1] : '0,
                                     input_beats[input_count]);
    check_length("output.hex", expected_count, expected_count > 0 ? expected_beats[expected_count - 1] : '0,
                 expected_beats[expected_count]);
    check_length("input_post.hex", post_count, post_count > 0 ? post_beats[post_count - 1] : '0,
                 post_beats[post_count]);
    check_length("output_pre.hex", pre_count, pre_count > 0 ? pre_expected[pre_count - 1] : '0,
                 pre_expected[pre_count]);

    for (int k = 0; k < frame_count; k++) begin
      int samples = config_samples(frame_config[k]);
      int lines   = config_lines(frame_config[k]);
      if (samples < 32 || samples > 1024 || samples % 32 != 0 || lines < 8 || lines > 1024 || lines % 4 != 0
          || !frame_config[k][72])
        fail($sformatf("%s/config.hex line %0d holds no legal enabled frame: %h", case_dir, k, frame_config[k]));
      if (frame_clamps[k][47:45] != 3'd0 || frame_clamps[k][23:21] != 3'd0)
        fail($sformatf("%s/clamp.hex line %0d holds a count beyond 21 bits: %h", case_dir, k, frame_clamps[k]));
      frame_errors[k] = '0;
    end
    if (error_count != 0) finish_test();

    note($sformatf("%s: %0d frames, %0d input beats, %0d expected beats, %0d after reset, seed %h",
                   case_dir, frame_count, input_count, expected_count, post_count, prng_seed));
  endtask

  function automatic void check_length(string file, int count, logic [67:0] last, logic [67:0] beyond);
    if (last == MISSING || (count < MAX_BEATS && beyond != MISSING))
      fail($sformatf("%s/%s does not hold the %0d lines that meta.hex gives", case_dir, file, count));
  endfunction

  function automatic int frame_beats(int frame);
    return config_samples(frame_config[frame]) * config_lines(frame_config[frame]) / 2;
  endfunction

  // Walk the input flags against the counts as the framer does, and note the
  // sticky errors that each frame must raise.
  function automatic int predict_errors(int kind, int count, int first_frame);
    int   frame    = first_frame;
    int   position = 0;
    bit   dropping = 1'b0;
    logic [67:0] beat;

    for (int index = 0; index < count; index++) begin
      int per_line;
      int total;
      bit eot;
      bit eol;

      beat = (kind == SOURCE_POST) ? post_beats[index] : input_beats[index];
      eot  = beat[65];
      eol  = beat[64];
      if (frame >= frame_count) return frame;
      per_line = config_samples(frame_config[frame]) / 2;
      total    = frame_beats(frame);

      if (dropping) begin
        if (eot) begin
          dropping = 1'b0;
          frame++;
          position = 0;
        end
        continue;
      end

      if (eol != (position % per_line == per_line - 1))
        frame_errors[frame] |= ERROR_EOL_MISMATCH;

      if (position == total - 1) begin
        if (eot) begin
          frame++;
          position = 0;
        end else begin
          frame_errors[frame] |= ERROR_LONG_FRAME;
          dropping = 1'b1;
        end
      end else if (eot) begin
        frame_errors[frame] |= ERROR_SHORT_FRAME;
        frame++;
        position = 0;
      end else begin
        position++;
      end
    end
    return frame;
  endfunction

  // CORE RESET MONITOR
  int reset_low_edges  = 0;
  int reset_high_edges = 99;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_edges  <= reset_low_edges + 1;
      reset_high_edges <= 0;
    end else begin
      reset_high_edges <= reset_high_edges + 1;
      if (reset_high_edges >= 2) reset_low_edges <= 0;
    end
  end

  // The synchronized reset follows the pin by two edges, so the outputs are
  // judged from the third edge after the fall to the second after the rise.
  always @(negedge clk) begin
    if (reset_low_edges >= 3 && reset_high_edges <= 2) begin
      if (in_ready)  fail("in_ready high during core reset");
      if (out_valid) fail("out_valid high during core reset");
      if (bist_done || bist_fail) fail("bist_done or bist_fail high during core reset");
    end
  end

  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // RING RESET MONITOR
  int ring_reset_low_edges  = 0;
  int ring_reset_high_edges = 99;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_low_edges  <= ring_reset_low_edges + 1;
      ring_reset_high_edges <= 0;
    end else begin
      ring_reset_high_edges <= ring_reset_high_edges + 1;
      if (ring_reset_high_edges >= 2) ring_reset_low_edges <= 0;
    end
  end

  // Judged like the core outputs, so beats may be offered all through a reset
  always @(negedge ring_clk) begin
    if (ring_reset_low_edges >= 3 && ring_reset_high_edges <= 2 && ring_out_valid)
      fail($sformatf("ring_out_valid high during ring reset (data %h)", ring_out_data));
  end

  // BIST MONITOR
  logic   bist_done_last  = 1'b0;
  longint bist_done_cycle = 0;
  int     bist_done_rises = 0;
  int     bist_done_falls = 0;

  always @(negedge clk) begin
    if (bist_done && !bist_done_last) begin
      bist_done_cycle = cycle;
      bist_done_rises++;
    end
    if (!bist_done && bist_done_last) bist_done_falls++;
    bist_done_last = bist_done;
  end

  // SOURCE
  int       frames_started   = 0;     // frames whose first beat was accepted
  int       frames_ended     = 0;     // frames whose last source beat was accepted
  int       config_ready     = 0;     // frames whose configuration the core holds
  int       beats_accepted   = 0;
  int       frame_accepted   = 0;     // beats taken of the latest frame
  longint   first_beat_cycle [0:MAX_FRAMES-1];
  bit       source_stop      = 1'b0;
  int       gap_percent      = 0;
  bit       long_gaps        = 1'b0;
  int       config_waits     = 0;

  task automatic source_run(int kind, int count, int first_frame, int repeats);
    logic [67:0] beat;
    logic [63:0] state    = prng_seed;
    int          frame    = first_frame;
    int          position = 0;
    bit          starting = 1'b1;

    for (int index = 0; index < count * repeats; index++) begin
      if (kind == SOURCE_PRNG) begin
        int per_line = config_samples(frame_config[frame]) / 2;
        state = xorshift(state);
        beat  = {2'b00, position == frame_beats(frame) - 1, position % per_line == per_line - 1, state};
        position = (position == frame_beats(frame) - 1) ? 0 : position + 1;
      end else if (kind == SOURCE_POST) begin
        beat = post_beats[index % count];
      end else begin
        beat = input_beats[index % count];
      end

      // Frame start waits for its configuration
      if (starting && config_ready <= frame) begin
        config_waits++;
        in_valid = 1'b0;
        while (config_ready <= frame && !source_stop) @(negedge clk);
      end

      // Gaps
      if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        in_valid = 1'b0;
        repeat ($urandom_range(3, 1)) @(negedge clk);
      end
      if (long_gaps && $urandom_range(999) < 3) begin
        in_valid = 1'b0;
        repeat ($urandom_range(300, 20)) @(negedge clk);
      end
      if (source_stop) break;

      // Offer until taken
      in_valid = 1'b1;
      in_eot   = beat[65];
      in_eol   = beat[64];
      in_data  = beat[63:0];
      while (!in_ready && !source_stop) @(negedge clk);
      if (source_stop) break;

      beats_accepted++;
      frame_accepted++;
      if (starting) begin
        if (frame < MAX_FRAMES) first_beat_cycle[frame] = cycle;
        frames_started = frame + 1;
        frame_accepted = 1;
      end
      starting = beat[65];
      if (beat[65]) begin
        frames_ended = frame + 1;
        frame++;
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_eol   = 1'b0;
    in_eot   = 1'b0;
  endtask

  // SINK
  bit          sink_armed       = 1'b0;
  bit          sink_ignore      = 1'b0;
  bit          sink_use_pre     = 1'b0;
  bit          sink_sum_check   = 1'b0;
  int          sink_index       = 0;
  int          sink_total       = 0;
  int          sink_exact       = 0;
  int          sink_modulo      = 1;
  int          sink_frame       = 0;
  int          sink_position    = 0;
  int          sink_frames_done = 0;
  logic [79:0] sink_config      [0:MAX_FRAMES-1];
  int          sink_config_count = 1;
  logic [63:0] sink_checksum    = '0;
  bit          sink_live        = 1'b0;
  int          sink_tail        = 400;
  int          stall_mode       = 0;
  int          stall_left       = 0;
  bit          sink_hold_last   = 1'b0;   // leave the last expected beat at the port
  int          sink_hold_at     = -1;     // leave this beat at the port

  task automatic sink_arm(bit use_pre, int total, int exact, int modulo, int first_config, int configs, bit sum_check);
    sink_use_pre      = use_pre;
    sink_total        = total;
    sink_exact        = exact;
    sink_modulo       = (modulo > 0) ? modulo : 1;
    sink_sum_check    = sum_check;
    sink_index        = 0;
    sink_frame        = 0;
    sink_position     = 0;
    sink_frames_done  = 0;
    sink_checksum     = '0;
    sink_config_count = configs;
    for (int k = 0; k < configs; k++) sink_config[k] = frame_config[first_config + k];
    sink_armed        = 1'b1;
  endtask

  function automatic void sink_take();
    logic [79:0] word;
    logic [67:0] expected;
    int          samples;
    bit          eot_expected;
    bit          eol_expected;

    if (sink_ignore) return;
    if (!sink_armed || sink_index >= sink_total) begin
      fail($sformatf("output beat %0d beyond the %0d expected: data %h eol %b eot %b",
                     sink_index, sink_total, out_data, out_eol, out_eot));
      sink_index++;
      return;
    end

    // Tile and strip flags from the frame's own S
    word         = sink_config[sink_frame < sink_config_count ? sink_frame : sink_config_count - 1];
    samples      = config_samples(word);
    eot_expected = (sink_position % 64) == 63;
    eol_expected = (sink_position % (2 * samples)) == 2 * samples - 1;
    if (out_eot != eot_expected || out_eol != eol_expected)
      fail($sformatf("output beat %0d (frame %0d beat %0d): flags eol %b eot %b, expected eol %b eot %b",
                     sink_index, sink_frame, sink_position, out_eol, out_eot, eol_expected, eot_expected));

    if (sink_index < sink_exact) begin
      expected = sink_use_pre ? pre_expected[sink_index % sink_modulo] : expected_beats[sink_index % sink_modulo];
      if (out_data != expected[63:0] || out_eol != expected[65] || out_eot != expected[64])
        fail($sformatf("output beat %0d (frame %0d beat %0d): got %h eol %b eot %b, expected %h eol %b eot %b",
                       sink_index, sink_frame, sink_position, out_data, out_eol, out_eot,
                       expected[63:0], expected[65], expected[64]));
    end

    sink_checksum = rotate_left(sink_checksum) ^ out_data;
    sink_index++;
    sink_position++;
    if (sink_position == samples * config_lines(word) / 2) begin
      sink_position = 0;
      sink_frame++;
      sink_frames_done++;
    end
  endfunction

  // Stall modes: 0 always ready, 1 one-cycle and long random stalls. The sink
  // stays off until the first reset has acted, because a gate netlist starts
  // from random register values.
  always @(negedge clk) begin
    if (!sink_live) begin
      out_ready = 1'b0;
    end else if (sink_armed && ((sink_hold_last && sink_index == sink_total - 1) || sink_index == sink_hold_at)) begin
      out_ready = 1'b0;
    end else if (stall_mode == 0) begin
      out_ready = 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      out_ready = 1'b0;
    end else if ($urandom_range(999) < 4) begin
      stall_left = $urandom_range(600, 30);
      out_ready  = 1'b0;
    end else begin
      out_ready = $urandom_range(99) >= 25;
    end
    if (out_valid && out_ready) sink_take();
  end

  task automatic sink_wait(int limit_cycles, string what);
    longint start = cycle;
    while (sink_index < sink_total && cycle - start < limit_cycles) @(negedge clk);
    if (sink_index < sink_total) begin
      fail($sformatf("%s: %0d of %0d output beats after %0d cycles", what, sink_index, sink_total, limit_cycles));
      return;
    end
    if (sink_sum_check && sink_checksum != case_checksum)
      fail($sformatf("%s: output checksum %h, expected %h", what, sink_checksum, case_checksum));
    // Anything beyond the count is caught by sink_take
    repeat (sink_tail) @(negedge clk);
  endtask

  // RING CHECKER
  int         ring_position  = 3;        // beat of the current input ring frame
  logic [7:0] ring_hop       = '0;
  logic [7:0] ring_command   = '0;
  bit         ring_dropping  = 1'b0;
  bit         ring_check_on  = 1'b0;
  int         ring_returns   = 0;        // executed frames whose data beat came back
  int         ring_forwards  = 0;        // frames for other nodes that came back
  logic [7:0] ring_result    = '0;
  logic [7:0] ring_forward_hop = '0;
  longint     ring_data_cycle = 0;       // clk count when the last data beat was sampled
  bit         ring_busy      = 1'b0;

  int         ring_beat;
  bit         ring_forward;

  // The inputs change 1 ns after the falling edge, so at the falling edge they
  // still show the beat sampled on the last rising edge.
  always @(negedge ring_clk) begin
    if (ring_check_on) begin
      ring_beat    = ring_in_frame ? 0 : ring_position + 1;
      ring_forward = ring_in_valid && ring_rst_n && !(ring_dropping && !ring_in_frame);

      if (!ring_forward) begin
        if (ring_out_valid)
          fail($sformatf("ring beat %h (frame %b) came out with nothing to forward", ring_out_data, ring_out_frame));
      end else if (!ring_out_valid || ring_out_frame != ring_in_frame) begin
        fail($sformatf("ring beat %h (frame %b) not forwarded a cycle later: valid %b frame %b",
                       ring_in_data, ring_in_frame, ring_out_valid, ring_out_frame));
      end else begin
        case (ring_beat)
          0: begin
            if (ring_out_data != ring_in_data - 8'd1)
              fail($sformatf("hop count %0d forwarded as %0d", ring_in_data, ring_out_data));
            ring_forward_hop = ring_out_data;
          end
          2: begin
            if (ring_hop == 8'd0 && !ring_command[7]) begin
              ring_result = ring_out_data;
            end else if (ring_out_data != ring_in_data) begin
              fail($sformatf("data beat %h forwarded as %h (hop %0d, command %h)",
                             ring_in_data, ring_out_data, ring_hop, ring_command));
            end
            if (ring_hop == 8'd0) ring_returns++;
            else ring_forwards++;
          end
          default: begin
            if (ring_out_data != ring_in_data)
              fail($sformatf("ring beat %0d of a frame: %h forwarded as %h", ring_beat, ring_in_data, ring_out_data));
          end
        endcase
      end

      if (ring_forward) begin
        if (ring_beat == 0) ring_hop = ring_in_data;
        if (ring_beat == 1) ring_command = ring_in_data;
        ring_position = ring_beat;
        ring_dropping = 1'b0;
      end
    end
  end

  // RING HOST
  task automatic ring_acquire();
    while (ring_busy) @(negedge ring_clk);
    ring_busy = 1'b1;
  endtask

  task automatic ring_drive(bit valid, bit frame, logic [7:0] data);
    @(negedge ring_clk);
    #1;
    ring_in_valid = valid;
    ring_in_frame = frame;
    ring_in_data  = data;
  endtask

  task automatic ring_transfer(logic [7:0] hop, logic [7:0] command, logic [7:0] data, int gap,
                               output logic [7:0] result);
    int returns  = ring_returns;
    int forwards = ring_forwards;

    ring_drive(1'b1, 1'b1, hop);
    repeat (gap) ring_drive(1'b0, 1'b0, 8'h00);
    ring_drive(1'b1, 1'b0, command);
    repeat (gap) ring_drive(1'b0, 1'b0, 8'h00);
    ring_drive(1'b1, 1'b0, data);
    @(posedge ring_clk);
    ring_data_cycle = cycle;
    ring_drive(1'b0, 1'b0, 8'h00);

    result = ring_result;
    if (hop == 8'd0 && ring_returns != returns + 1)
      fail($sformatf("ring frame (hop 0, command %h, data %h) did not come back", command, data));
    if (hop != 8'd0 && ring_forwards != forwards + 1)
      fail($sformatf("ring frame (hop %0d, command %h, data %h) was not forwarded", hop, command, data));
  endtask

  task automatic ring_write(logic [7:0] address, logic [7:0] value);
    logic [7:0] result;
    ring_acquire();
    ring_transfer(8'd0, 8'h80 | address, value, 0, result);
    ring_busy = 1'b0;
  endtask

  task automatic ring_read(logic [7:0] address, output logic [7:0] value);
    ring_acquire();
    ring_transfer(8'd0, address, 8'h00, 0, value);
    ring_busy = 1'b0;
  endtask

  task automatic ring_expect(logic [7:0] address, logic [7:0] mask, logic [7:0] expected, string what);
    logic [7:0] value;
    ring_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  task automatic ring_poll(logic [7:0] address, logic [7:0] mask, logic [7:0] expected, int reads, string what);
    logic [7:0] value;
    for (int attempt = 0; attempt < reads; attempt++) begin
      ring_read(address, value);
      if ((value & mask) == (expected & mask)) return;
    end
    fail($sformatf("%s: register %h still %h after %0d reads, expected %h under mask %h",
                   what, address, value, reads, expected, mask));
  endtask

  // Waits for the status handshake to bring fresh core values to the ring
  task automatic ring_settle(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(negedge ring_clk);
    #1;
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_frame = 1'b0;
    ring_dropping = 1'b1;
    ring_position = 3;
    repeat (cycles) @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    reset_staging();
    repeat (4) @(negedge ring_clk);
  endtask

  // CONFIGURATION
  logic [7:0]  staged [1:9];
  logic [79:0] committed_config  = '0;
  bit          committed_in_core = 1'b0;
  int          last_commit_frame = -1;
  int          commits           = 0;

  function automatic void reset_staging();
    for (int address = 1; address <= 9; address++) staged[address] = STAGING_DEFAULT[address];
    committed_in_core = 1'b0;
  endfunction

  task automatic wait_copy_done(string what);
    ring_poll(REG_COMMIT, 8'h03, 8'h00, 40, what);
  endtask

  task automatic stage(logic [79:0] word, bit every);
    for (int address = 1; address <= 9; address++) begin
      if (every || staged[address] != config_byte(word, address)) begin
        ring_write(8'(address), config_byte(word, address));
        staged[address] = config_byte(word, address);
      end
    end
  endtask

  task automatic commit_config(logic [79:0] word);
    stage(word, 1'b0);
    ring_write(REG_COMMIT, 8'h01);
    wait_copy_done($sformatf("commit of %h", word));
    committed_config  = word;
    committed_in_core = 1'b1;
    commits++;
  endtask

  // Commits only when the core does not hold the set already
  task automatic apply_config(logic [79:0] word, output bit committed);
    committed = 1'b0;
    if (committed_in_core && word == committed_config) return;
    commit_config(word);
    committed = 1'b1;
  endtask

  // A frame starts when the framer takes its first beat, which can sit in the
  // two-entry skid buffer while the transpose holds advance low. Once four
  // beats of the frame are accepted, the first has surely been taken.
  task automatic wait_frame_open(int frame);
    while (frames_started <= frame || (frames_started == frame + 1 && frame_accepted < 4 && frames_ended <= frame))
      @(negedge clk);
  endtask

  // Frame k+1's set goes in right after frame k has started
  task automatic commit_early(int first_frame, int last_frame);
    bit committed;
    for (int frame = first_frame; frame < last_frame - 1; frame++) begin
      wait_frame_open(frame);
      apply_config(frame_config[frame + 1], committed);
      if (committed) last_commit_frame = frame;
      config_ready = frame + 2;
    end
  endtask

  // Frame k+1's set goes in once frame k is sent and its errors are read back
  task automatic commit_late(int first_frame, int last_frame);
    logic [7:0] errors = '0;
    bit         committed;
    for (int frame = first_frame; frame < last_frame; frame++) begin
      while (frames_ended <= frame) @(negedge ring_clk);
      ring_settle(30);
      errors |= frame_errors[frame];
      ring_expect(REG_ERRORS, 8'hFF, errors, $sformatf("ERRORS after frame %0d", frame));
      if (frame + 1 < last_frame) begin
        apply_config(frame_config[frame + 1], committed);
        if (committed) begin
          errors = '0;
          last_commit_frame = frame;
        end
        config_ready = frame + 2;
      end
    end
  endtask

  // STREAM HELPERS
  function automatic void reset_stream();
    frames_started = 0;
    frames_ended   = 0;
    config_ready   = 0;
    beats_accepted = 0;
    frame_accepted = 0;
    source_stop    = 1'b0;
    config_waits   = 0;
  endfunction

  function automatic int total_output(int first_frame, int frames);
    int total = 0;
    for (int k = first_frame; k < first_frame + frames; k++) total += frame_beats(k);
    return total;
  endfunction

  // Errors seen after the last commit whose copy surely landed before the frame
  task automatic check_errors(int first_frame, int last_frame);
    logic [7:0] certain = '0;
    logic [7:0] maybe   = '0;
    logic [7:0] value;
    for (int k = first_frame; k < last_frame; k++) begin
      if (k > last_commit_frame) certain |= frame_errors[k];
      else if (k == last_commit_frame) maybe |= frame_errors[k];
    end
    ring_read(REG_ERRORS, value);
    if ((value & ~maybe) != (certain & ~maybe))
      fail($sformatf("ERRORS reads %h, expected %h (bits %h either way)", value, certain, maybe));
  endtask

  task automatic check_frames(int expected, string what);
    logic [7:0] low;
    logic [7:0] high;
    ring_read(REG_FRAMES_LO, low);
    ring_read(REG_FRAMES_HI, high);
    if ({high, low} != 16'(expected))
      fail($sformatf("%s: FRAMES reads %0d, expected %0d", what, {high, low}, expected));
  endtask

  task automatic init_engine();
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    ring_check_on = 1'b0;
    reset_staging();
    repeat (6) @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_dropping = 1'b0;
    ring_check_on = 1'b1;
    sink_live     = 1'b1;
    ring_settle(20);
  endtask

  // Sends the case's frames from the start of the input and checks them
  task automatic run_case(bit late, int limit_cycles);
    int  total = total_output(0, frame_count);
    bit  committed;
    if (prng_seed == 0 && predict_errors(SOURCE_INPUT, input_count, 0) != frame_count)
      fail("input.hex does not close the frames of config.hex");

    reset_stream();
    sink_arm(1'b0, total, (prng_seed != 0) ? expected_count : total, total, 0, frame_count, 1'b1);
    apply_config(frame_config[0], committed);
    config_ready = 1;

    @(negedge clk);
    fork
      source_run(prng_seed != 0 ? SOURCE_PRNG : SOURCE_INPUT, prng_seed != 0 ? total : input_count, 0, 1);
      if (late) commit_late(0, frame_count);
      else commit_early(0, frame_count);
    join
    sink_wait(limit_cycles, "frames of the case");
    if (sink_frames_done != frame_count)
      fail($sformatf("%0d frames came out, expected %0d", sink_frames_done, frame_count));
  endtask

  // CLAMP COUNTS
  localparam int COUNT_SETTLE = 12;   // ring cycles from a count update to a read that must show it

  bit watch_stop = 1'b0;

  function automatic logic [20:0] clamp_expected(int frame, bit azimuth);
    return azimuth ? frame_clamps[frame][20:0] : frame_clamps[frame][44:24];
  endfunction

  function automatic string count_name(bit azimuth);
    return azimuth ? "CLAMP_A" : "CLAMP_R";
  endfunction

  // Every count read runs in this one process. A task is expanded at each
  // place that calls it, and ring_read at every call site made the bench too
  // large to compile in reasonable time.
  logic [7:0] read_list     [0:7];
  logic [7:0] read_result   [0:7];
  int         read_length   = 0;
  int         read_requests = 0;
  int         read_served   = 0;

  initial begin
    forever begin
      while (read_requests == read_served) @(negedge ring_clk);
      for (int index = 0; index < read_length; index++) ring_read(read_list[index], read_result[index]);
      read_served = read_requests;
    end
  end

  task automatic read_registers(int length);
    while (read_requests != read_served) @(negedge ring_clk);
    read_length = length;
    read_requests++;
    while (read_served != read_requests) @(negedge ring_clk);
  endtask

  function automatic void list_count(int position, bit azimuth);
    for (int offset = 0; offset < 3; offset++)
      read_list[position + offset] = (azimuth ? REG_CLAMP_A_LO : REG_CLAMP_R_LO) + 8'(offset);
  endfunction

  function automatic logic [20:0] count_from(int position, bit azimuth);
    logic [7:0] high = read_result[position + 2];
    if (high[7:5] != 3'd0) fail($sformatf("%s_HI reads %h with bits 7:5 set", count_name(azimuth), high));
    return {high[4:0], read_result[position + 1], read_result[position]};
  endfunction

  // LO, MID and HI in that order
  task automatic read_count(bit azimuth, output logic [20:0] value);
    list_count(0, azimuth);
    read_registers(3);
    value = count_from(0, azimuth);
  endtask

  task automatic expect_byte(bit azimuth, int offset, logic [20:0] count, string what);
    logic [7:0] value;
    logic [7:0] expected = (offset == 0) ? count[7:0] : (offset == 1) ? count[15:8] : {3'd0, count[20:16]};
    string      name = (offset == 0) ? "LO" : (offset == 1) ? "MID" : "HI";
    read_list[0] = (azimuth ? REG_CLAMP_A_LO : REG_CLAMP_R_LO) + 8'(offset);
    read_registers(1);
    value = read_result[0];
    if (value != expected)
      fail($sformatf("%s: %s_%s reads %h, expected %h (count %0d)", what, count_name(azimuth), name,
                     value, expected, count));
  endtask

  task automatic expect_counts(logic [20:0] range, logic [20:0] azimuth, string what);
    logic [20:0] value;
    list_count(0, 1'b0);
    list_count(3, 1'b1);
    read_registers(6);
    value = count_from(0, 1'b0);
    if (value != range) fail($sformatf("%s: CLAMP_R reads %0d, expected %0d", what, value, range));
    value = count_from(3, 1'b1);
    if (value != azimuth) fail($sformatf("%s: CLAMP_A reads %0d, expected %0d", what, value, azimuth));
  endtask

  task automatic expect_frame_counts(int frame, string what);
    expect_counts(clamp_expected(frame, 1'b0), clamp_expected(frame, 1'b1),
                  $sformatf("%s, counts of frame %0d", what, frame));
  endtask

  // FRAMES_LO is read before and after the six count registers, as a host
  // does, so that the counts can be matched to the frame that FRAMES names.
  task automatic read_counts_framed(output logic [7:0] frames, output logic [20:0] range,
                                    output logic [20:0] azimuth, output bit agreed);
    read_list[0] = REG_FRAMES_LO;
    list_count(1, 1'b0);
    list_count(4, 1'b1);
    read_list[7] = REG_FRAMES_LO;
    read_registers(8);
    range   = count_from(1, 1'b0);
    azimuth = count_from(4, 1'b1);
    frames  = read_result[7];
    agreed  = read_result[0] == read_result[7];
  endtask

  // Reads the counts after every frame that completes until watch_stop, and
  // checks that each frame of the case was read while its counts were held.
  // FRAMES reads base before the case's first frame.
  task automatic watch_counts(int base, string what);
    bit          checked [0:MAX_FRAMES-1];
    int          seen = 0;
    int          index;
    logic [7:0]  distance;
    logic [7:0]  frames;
    logic [20:0] range;
    logic [20:0] azimuth;
    bit          agreed;

    foreach (checked[i]) checked[i] = 1'b0;
    while (!watch_stop) begin
      if (sink_frames_done == seen) begin
        @(negedge clk);
        continue;
      end
      seen = sink_frames_done;
      ring_settle(COUNT_SETTLE);
      agreed = 1'b0;
      for (int attempt = 0; attempt < 3 && !agreed; attempt++)
        read_counts_framed(frames, range, azimuth, agreed);
      if (!agreed) continue;

      distance = frames - 8'(base);
      index    = int'(distance) - 1;
      if (index < 0 || index >= frame_count) begin
        fail($sformatf("%s: FRAMES_LO reads %0d, outside the case's frames after %0d", what, frames, base));
        continue;
      end
      if (range != clamp_expected(index, 1'b0) || azimuth != clamp_expected(index, 1'b1))
        fail($sformatf("%s: counts %0d and %0d with FRAMES_LO %0d, expected %0d and %0d of frame %0d", what,
                       range, azimuth, frames, clamp_expected(index, 1'b0), clamp_expected(index, 1'b1), index));
      checked[index] = 1'b1;
    end
    for (int k = 0; k < frame_count; k++)
      if (!checked[k]) fail($sformatf("%s: the counts of frame %0d were not read while they were held", what, k));
  endtask

  task automatic state_checks(int frames_since_reset, int first_frame, int last_frame);
    ring_settle(20);
    check_frames(frames_since_reset, "after the last frame");
    check_errors(first_frame, last_frame);
    ring_expect(REG_STATUS, STATUS_CONFIGURED | STATUS_IDLE | STATUS_REJECTED,
                STATUS_CONFIGURED | STATUS_IDLE, "STATUS after the last frame");
  endtask

  task automatic final_checks(int frames_since_reset, int first_frame, int last_frame);
    state_checks(frames_since_reset, first_frame, last_frame);
    run_counts(COUNTS_LAST_FRAME, last_frame - 1);
  endtask

  // TESTS
  task automatic test_workload();
    longint interval;
    load_case("workload");
    init_engine();
    watch_stop = 1'b0;
    start_counts(COUNTS_WATCH, 0);
    run_case(1'b0, 1_200_000);
    watch_stop = 1'b1;
    finish_counts();

    // Frame 1 is the full-size frame. Frame 0 goes ahead of it so that the
    // interval is taken between two frames in steady state, not from idle.
    if (frame_count >= 3) begin
      interval = first_beat_cycle[2] - first_beat_cycle[1];
      $display("FIGURE frame_cycles %0d", interval);
      $display("FIGURE frame_lines %0d", config_lines(frame_config[1]));
      $display("FIGURE line_samples %0d", config_samples(frame_config[1]));
      $display("FIGURE oversampling %0d", config_oversampling(frame_config[1]));
      if (interval != (config_lines(frame_config[1]) + config_oversampling(frame_config[1]))
                      * config_samples(frame_config[1]) / 2)
        fail("the frame period differs from (L + N) S / 2");
    end else begin
      fail("the workload needs three frames to measure the frame period");
    end
    final_checks(frame_count, 0, frame_count);
  endtask

  task automatic test_plain(string name, bit late);
    load_case(name);
    init_engine();
    run_case(late, 400_000);
    if (config_waits > 1) note($sformatf("the source waited for a configuration at %0d frame starts", config_waits - 1));
    final_checks(frame_count, 0, frame_count);
  endtask

  task automatic test_stalls();
    int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_case("stalls");
    init_engine();
    stall_mode  = 1;
    gap_percent = 15;
    long_gaps   = 1'b1;
    run_case(1'b0, 600_000);
    final_checks(frame_count, 0, frame_count);
  endtask

  task automatic test_reconfig();
    load_case("reconfig");
    init_engine();
    run_case(1'b0, 600_000);
    if (config_waits > 1)
      fail($sformatf("frames were not back to back: the source waited for a commit at %0d frame starts",
                     config_waits - 1));
    if (commits < 2) fail($sformatf("only %0d commits: the case does not reconfigure", commits));
    final_checks(frame_count, 0, frame_count);
    run_counts(COUNTS_RECONFIG, frame_count);
  endtask

  // Back-to-back frames, each with its own wmax and bypass bits
  task automatic reconfig_counts(int frames_before);
    load_case("clamp_reconfig");
    commits    = 0;
    watch_stop = 1'b0;
    fork
      begin
        run_case(1'b0, 100_000);
        watch_stop = 1'b1;
      end
      watch_counts(frames_before, "back-to-back counted frames");
    join
    if (config_waits > 1)
      fail($sformatf("counted frames were not back to back: the source waited for a commit at %0d frame starts",
                     config_waits - 1));
    if (commits < frame_count) fail($sformatf("%0d commits for %0d counted frames", commits, frame_count));
    state_checks(frames_before + frame_count, 0, frame_count);
    expect_frame_counts(frame_count - 1, "after the last frame");
  endtask

  task automatic test_drain();
    load_case("drain");
    init_engine();
    run_case(1'b0, 100_000);
    repeat (2000) @(negedge clk);
    final_checks(frame_count, 0, frame_count);
    ring_expect(REG_STATUS, STATUS_IDLE, STATUS_IDLE, "STATUS.IDLE after the drain");
    if (out_valid || in_ready !== 1'b1)
      fail($sformatf("after the drain out_valid %b in_ready %b, expected 0 and 1", out_valid, in_ready));
    run_counts(COUNTS_DRAIN, frame_count);
  endtask

  // Three frames of 1,024 x 8. Every read from the last frame's input end
  // to its last output beat, which the sink holds at the port for a while,
  // must return the counts of the frame before it.
  task automatic drain_counts(int frames_before);
    int  total;
    int  last;
    int  strip_start;
    int  flush_sets = 0;
    int  strip_sets = 0;
    int  held_sets  = 0;
    bit  committed;

    load_case("clamp_drain");
    last        = frame_count - 1;
    total       = total_output(0, frame_count);
    strip_start = total - 2 * config_samples(frame_config[last]);
    reset_stream();
    sink_arm(1'b0, total, expected_count, expected_count, 0, frame_count, 1'b1);
    sink_hold_last = 1'b1;
    apply_config(frame_config[0], committed);
    config_ready = 1;
    @(negedge clk);
    fork
      source_run(SOURCE_PRNG, total, 0, 1);
      commit_early(0, frame_count);
      begin
        while (sink_frames_done < last) @(negedge clk);
        ring_settle(COUNT_SETTLE);
        expect_frame_counts(last - 1, "last frame in flight");
        while (frames_ended < frame_count) @(negedge clk);

        // Flush, last strip, then the last beat held
        while (held_sets < 2) begin
          int first = sink_index;
          expect_frame_counts(last - 1, $sformatf("read from output beat %0d of %0d of the last frame",
                                                  first - total_output(0, last), frame_beats(last)));
          if (first == total - 1) held_sets++;
          else if (sink_index < strip_start) flush_sets++;
          else if (first >= strip_start && sink_index < total - 1) strip_sets++;
        end
        note($sformatf("count reads after the last input beat: %0d in the flush, %0d in the last strip, %0d held",
                       flush_sets, strip_sets, held_sets));
        if (flush_sets == 0 || strip_sets == 0)
          fail($sformatf("no whole read of the counts fell in the flush (%0d) or the last strip (%0d)",
                         flush_sets, strip_sets));
        sink_hold_last = 1'b0;
      end
    join
    sink_wait(50_000, "counted frames of the drain");
    state_checks(frames_before + frame_count, 0, frame_count);
    expect_frame_counts(last, "after the last frame");

    // The same frames, each one's last beat held at the port until the next
    // one's input and flush are done, so that both passes of the next frame
    // end while this frame still waits for its counts. Each pass then holds
    // two pending counts.
    reset_stream();
    sink_arm(1'b0, total, expected_count, expected_count, 0, frame_count, 1'b1);
    sink_hold_at = frame_beats(0) - 1;
    apply_config(frame_config[0], committed);
    config_ready = 1;
    @(negedge clk);
    fork
      source_run(SOURCE_PRNG, total, 0, 1);
      commit_early(0, frame_count);
      begin
        for (int frame = 0; frame < last; frame++) begin
          longint start;
          while (sink_index < sink_hold_at) @(negedge clk);
          start = cycle;
          while (frames_ended < frame + 2 && cycle - start < 20_000) @(negedge clk);
          if (frames_ended < frame + 2)
            fail($sformatf("the input of frame %0d did not end while the last beat of frame %0d was held",
                           frame + 1, frame));
          repeat (2 * config_samples(frame_config[frame + 1])) @(negedge clk);
          expect_frame_counts((frame == 0) ? last : frame - 1,
                              $sformatf("last beat of frame %0d held, input of frame %0d done", frame, frame + 1));
          sink_hold_at = (frame + 1 < last) ? total_output(0, frame + 2) - 1 : -1;
          while (sink_frames_done < frame + 1) @(negedge clk);
          ring_settle(COUNT_SETTLE);
          expect_frame_counts(frame, $sformatf("frame %0d released", frame));
          if (sink_frames_done != frame + 1)
            fail($sformatf("frame %0d ended before the counts of frame %0d were read", frame + 1, frame));
        end
      end
    join
    sink_wait(50_000, "counted frames with each last beat held");
    ring_settle(COUNT_SETTLE);
    expect_frame_counts(last, "last frame after the held frames");
    check_frames(frames_before + 2 * frame_count, "after the held frames");
  endtask

  task automatic test_core_reset();
    int          pre_frames;
    int          low_cycles;
    bit          committed;
    bit          streaming;
    logic [79:0] uncommitted;

    load_case("core_reset");
    pre_frames = frame_count - post_frames;
    if (post_count == 0 || post_frames == 0 || pre_count == 0 || pre_frames < 1)
      fail("core_reset case has no input_post.hex, output_pre.hex or frames after the reset");
    if (error_count != 0) finish_test();
    if (predict_errors(SOURCE_POST, post_count, pre_frames) != frame_count)
      fail("input_post.hex does not close the frames of config.hex");
    init_engine();

    // Before the reset
    reset_stream();
    sink_arm(1'b1, pre_count, pre_count, pre_count, 0, pre_frames, 1'b0);
    apply_config(frame_config[0], committed);
    config_ready = 1;
    @(negedge clk);
    fork
      source_run(SOURCE_INPUT, input_count, 0, 1);
      begin
        commit_early(0, pre_frames + 1);

        // The reset must send the committed set, not these staged S and L
        uncommitted = frame_config[pre_frames];
        uncommitted[71:56] = (config_samples(uncommitted) == 64) ? 16'd128 : 16'd64;
        uncommitted[55:40] = (config_lines(uncommitted) == 8) ? 16'd16 : 16'd8;
        stage(uncommitted, 1'b0);
        ring_expect(REG_S_LO, 8'hFF, config_byte(uncommitted, REG_S_LO), "S_LO staged without a commit");
      end
    join
    for (int wait_cycles = 0; wait_cycles < 1000 && sink_index < 16; wait_cycles++) @(negedge clk);
    streaming = out_valid;
    note($sformatf("core reset after %0d of %0d output beats, out_valid %b", sink_index, pre_count, streaming));

    // Minimum reset, next beat offered at once
    core_reset_pulse(4);
    sink_arm(1'b0, expected_count, expected_count, expected_count, pre_frames, post_frames, 1'b1);
    low_cycles = 0;
    fork
      source_run(SOURCE_POST, post_count, pre_frames, 1);
      commit_early(pre_frames, frame_count);
      begin
        while (!in_ready && low_cycles < 20_000) begin
          @(negedge clk);
          low_cycles++;
        end
      end
    join
    note($sformatf("in_ready rose %0d cycles after rst_n", low_cycles));
    if (low_cycles < 20)
      fail($sformatf("in_ready rose %0d cycles after rst_n, before a configuration copy can be held", low_cycles));
    sink_wait(200_000, "frames after the core reset");
    final_checks(post_frames, pre_frames, frame_count);
    run_counts(COUNTS_CORE_RESET, 0);
  endtask

  // Read frame whose data beat is taken on the first ring edge after rst_n
  // rises. The reset starts at the ring's falling edge and lasts 4 clk
  // cycles, so it ends within the half ring cycle before that edge.
  task automatic read_across_core_reset(logic [7:0] address, output logic [7:0] value, output real rise_ns,
                                        output real sample_ns);
    int returns = ring_returns;
    ring_acquire();
    ring_drive(1'b1, 1'b1, 8'd0);
    ring_drive(1'b1, 1'b0, address);
    @(negedge ring_clk);
    fork
      begin
        #1;
        ring_in_valid = 1'b1;
        ring_in_frame = 1'b0;
        ring_in_data  = 8'h00;
      end
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n   = 1'b1;
        rise_ns = $realtime;
      end
    join
    @(posedge ring_clk);
    sample_ns       = $realtime;
    ring_data_cycle = cycle;
    ring_drive(1'b0, 1'b0, 8'h00);
    value     = ring_result;
    ring_busy = 1'b0;
    if (ring_returns != returns + 1) fail($sformatf("read of %h across the core reset did not come back", address));
  endtask

  // A frame completes, the same frame is cut halfway through its input by a
  // core reset, then it runs again. The core holds back its status transfer
  // for 48 cycles after the reset, so a read just after it still returns the
  // counts from before. From the first status capture on the counts read 0.
  task automatic core_reset_counts(int frames_before);
    logic [20:0] range;
    logic [7:0]  low;
    real         rise_ns;
    real         sample_ns;
    int          total;
    bit          committed;

    load_case("clamp_drain");
    range = clamp_expected(0, 1'b0);
    total = frame_beats(0);
    reset_stream();
    sink_arm(1'b0, total, expected_count, expected_count, 0, 1, 1'b0);
    apply_config(frame_config[0], committed);
    config_ready = 1;
    @(negedge clk);
    source_run(SOURCE_PRNG, total, 0, 1);
    sink_wait(50_000, "counted frame before the core reset");
    ring_settle(COUNT_SETTLE);
    expect_frame_counts(0, "before the core reset");

    // Cut by the reset
    reset_stream();
    sink_ignore  = 1'b1;
    config_ready = 1;
    @(negedge clk);
    fork
      source_run(SOURCE_PRNG, total, 0, 1);
      begin
        while (beats_accepted < total / 2) @(negedge clk);
        source_stop = 1'b1;
        read_across_core_reset(REG_CLAMP_R_LO, low, rise_ns, sample_ns);
      end
    join
    note($sformatf("CLAMP_R_LO read %0.3f ns after rst_n rose: %h", sample_ns - rise_ns, low));
    if (sample_ns - rise_ns <= 0.0 || sample_ns - rise_ns > 10.0)
      fail($sformatf("the read's data beat came %0.3f ns after rst_n rose, not in the next ring cycle",
                     sample_ns - rise_ns));
    if (low != range[7:0])
      fail($sformatf("CLAMP_R_LO in the first ring cycle after the core reset reads %h, expected %h from before it",
                     low, range[7:0]));
    expect_byte(1'b0, 1, range, "CLAMP_R_MID after the core reset, snapshot from before it");
    expect_byte(1'b0, 2, range, "CLAMP_R_HI after the core reset, snapshot from before it");
    ring_settle(20);
    expect_counts(21'd0, 21'd0, "after the status capture that follows the core reset");
    check_frames(0, "after the core reset");

    // The frame again, whole
    sink_ignore = 1'b0;
    reset_stream();
    sink_arm(1'b0, total, expected_count, expected_count, 0, 1, 1'b0);
    config_ready = 1;
    @(negedge clk);
    source_run(SOURCE_PRNG, total, 0, 1);
    sink_wait(50_000, "counted frame after the core reset");
    ring_settle(COUNT_SETTLE);
    expect_frame_counts(0, "first frame after the core reset");
    check_frames(1, "after the frame that follows the core reset");
  endtask

  task automatic test_ring_reset();
    logic [79:0] last_config;
    int          half_beats;
    bit          committed;

    load_case("ring_reset");
    init_engine();
    void'(predict_errors(SOURCE_INPUT, input_count, 0));
    last_config = frame_config[frame_count - 1];
    half_beats  = frame_beats(0) / 2;

    reset_stream();
    sink_arm(1'b0, total_output(0, frame_count), total_output(0, frame_count), expected_count, 0, frame_count, 1'b1);
    apply_config(frame_config[0], committed);
    config_ready = 1;
    @(negedge clk);
    fork
      source_run(SOURCE_INPUT, input_count, 0, 1);
      commit_early(0, frame_count);
      begin
        while (config_ready < frame_count || beats_accepted < half_beats) @(negedge ring_clk);
        if (frames_ended == frame_count) fail("the input ended before the ring reset");

        // Ring frame cut after its command beat
        ring_acquire();
        ring_drive(1'b1, 1'b1, 8'd0);
        ring_drive(1'b1, 1'b0, 8'h80 | REG_CTRL);
        ring_reset_pulse(4);
        ring_drive(1'b1, 1'b0, 8'h00);
        ring_drive(1'b0, 1'b0, 8'h00);
        ring_busy = 1'b0;
        note($sformatf("ring reset at input beat %0d", beats_accepted));

        // Retry, status, then a commit clears RING_RESET
        ring_expect(REG_CTRL, 8'hFF, STAGING_DEFAULT[1], "CTRL after the cut write");
        ring_write(REG_CTRL, config_byte(last_config, 1));
        ring_expect(REG_CTRL, 8'hFF, config_byte(last_config, 1), "CTRL after the retried write");
        staged[1] = config_byte(last_config, 1);
        ring_settle(10);
        ring_expect(REG_STATUS, 8'hFF & ~STATUS_IDLE, STATUS_CONFIGURED | STATUS_RING_RESET | STATUS_ENABLED,
                    "STATUS after the ring reset");
        commit_config(last_config);
        ring_settle(10);
        ring_expect(REG_STATUS, STATUS_RING_RESET | STATUS_REJECTED | STATUS_ENABLED | STATUS_CONFIGURED,
                    STATUS_ENABLED | STATUS_CONFIGURED, "STATUS after the commit");
      end
    join
    sink_wait(200_000, "frames across the ring reset");
    final_checks(frame_count, 0, frame_count);
    run_counts(COUNTS_RING_RESET, frame_count);
  endtask

  // Counted frames with a ring reset halfway through the second one's
  // input. The hop beat of the first read goes on the third ring edge after
  // the pin rises, the first that the node takes. Its status copy reads 0
  // until the first status capture, which may come before that read's data
  // beat or after it, so its LO byte is 0 or the held count and its MID and
  // HI follow the same capture. The snapshots are cleared by the reset.
  task automatic ring_reset_counts(int frames_before);
    logic [20:0] range;
    logic [7:0]  low;
    logic [20:0] from_capture;
    int          zeros = 0;
    int          total;
    bit          committed;

    load_case("clamp_drain");
    range = clamp_expected(0, 1'b0);
    total = total_output(0, frame_count);
    reset_stream();
    sink_arm(1'b0, total, expected_count, expected_count, 0, frame_count, 1'b1);
    apply_config(frame_config[0], committed);
    config_ready = 1;
    @(negedge clk);
    fork
      source_run(SOURCE_PRNG, total, 0, 1);
      commit_early(0, frame_count);
      begin
        while (sink_frames_done < 1) @(negedge clk);
        ring_settle(COUNT_SETTLE);
        expect_frame_counts(0, "before the ring reset");
        while (config_ready < frame_count || beats_accepted < frame_beats(0) + frame_beats(1) / 2) @(negedge clk);
        if (frames_ended == frame_count) fail("the input ended before the ring reset");

        ring_acquire();
        @(negedge ring_clk);
        #1;
        ring_rst_n    = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_frame = 1'b0;
        ring_dropping = 1'b1;
        ring_position = 3;
        repeat (4) @(negedge ring_clk);
        #1;
        ring_rst_n = 1'b1;
        reset_staging();
        ring_drive(1'b0, 1'b0, 8'h00);
        ring_transfer(8'd0, REG_CLAMP_R_LO, 8'h00, 0, low);
        ring_busy = 1'b0;

        from_capture = (low == 8'h00) ? 21'd0 : range;
        if (low != 8'h00 && low != range[7:0])
          fail($sformatf("CLAMP_R_LO in the first read after the ring reset reads %h, expected 00 or %h",
                         low, range[7:0]));
        note($sformatf("CLAMP_R_LO in the first read after the ring reset: %h (%s)", low,
                       (low == 8'h00) ? "before the first status capture" : "after the first status capture"));
        expect_byte(1'b0, 1, from_capture, "CLAMP_R_MID from the snapshot of the first read after the ring reset");
        expect_byte(1'b0, 2, from_capture, "CLAMP_R_HI from the snapshot of the first read after the ring reset");
        expect_byte(1'b1, 1, 21'd0, "CLAMP_A_MID before any CLAMP_A_LO read since the ring reset");
        expect_byte(1'b1, 2, 21'd0, "CLAMP_A_HI before any CLAMP_A_LO read since the ring reset");
        expect_frame_counts(0, "after the ring reset, second frame in flight");
        commit_config(frame_config[frame_count - 1]);
      end
    join
    sink_wait(50_000, "counted frames across the ring reset");
    state_checks(frames_before + frame_count, 0, frame_count);
    expect_frame_counts(frame_count - 1, "after the last frame");

    // With clk stopped the core starts no status transfer, so the ring's
    // copy stays 0 after a ring reset unless a request was already up when
    // clk stopped. Stopping clk at several points of the handshake must
    // leave it at 0 at least once, and every read is 0 or the held count.
    range = clamp_expected(frame_count - 1, 1'b0);
    for (int attempt = 0; attempt < 8; attempt++) begin
      repeat (5 * attempt + 1) @(negedge clk);
      clk_stop = 1'b1;
      ring_acquire();
      ring_reset_pulse(4);
      ring_busy = 1'b0;
      ring_settle(20);
      read_count(1'b0, from_capture);
      if (from_capture == 21'd0) zeros++;
      else if (from_capture != range)
        fail($sformatf("CLAMP_R reads %0d after a ring reset with clk stopped, expected 0 or %0d",
                       from_capture, range));
      clk_stop = 1'b0;
      ring_settle(COUNT_SETTLE);
      expect_frame_counts(frame_count - 1, $sformatf("ring reset %0d with clk stopped, clk running again", attempt));
    end
    note($sformatf("CLAMP_R read 0 after %0d of 8 ring resets with clk stopped", zeros));
    if (zeros == 0) fail("no ring reset with clk stopped left the ring's copy of the counts at 0");
  endtask

  // Both pins fall together and rise in either order. The ring checker rests
  // meanwhile, because the pins may change between ring edges.
  task automatic both_reset_pulse(int hold_ring_cycles, bit ring_first, int skew_ns);
    ring_check_on = 1'b0;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_frame = 1'b0;
    repeat (3) @(negedge ring_clk);
    for (int count = 3; count < hold_ring_cycles; count++) begin
      if (ring_out_valid) fail("ring_out_valid high during ring reset");
      @(negedge ring_clk);
    end
    if (ring_first) begin
      ring_rst_n = 1'b1;
      #(skew_ns * 1.0);
      @(negedge clk);
      rst_n = 1'b1;
    end else begin
      @(negedge clk);
      rst_n = 1'b1;
      #(skew_ns * 1.0);
      ring_rst_n = 1'b1;
    end
    reset_staging();
    committed_config = '0;
    repeat (4) @(negedge ring_clk);
    ring_position = 3;
    ring_dropping = 1'b1;
    ring_check_on = 1'b1;
  endtask

  // After both resets the core holds the default set, so in_ready stays low
  task automatic check_default_state(string what);
    for (int count = 0; count < 400; count++) begin
      @(negedge clk);
      if (in_ready) begin
        fail($sformatf("%s: in_ready high after both resets", what));
        break;
      end
    end
    ring_settle(10);
    ring_expect(REG_STATUS, STATUS_CONFIGURED | STATUS_ENABLED | STATUS_REJECTED | STATUS_IDLE,
                STATUS_CONFIGURED | STATUS_IDLE, what);
    ring_expect(REG_CTRL, 8'hFF, STAGING_DEFAULT[1], {what, ", CTRL"});
    ring_expect(REG_ERRORS, 8'hFF, 8'h00, {what, ", ERRORS"});
  endtask

  // The frame of input_post.hex with its own set, committed afresh
  task automatic run_one_frame(string what, output int copy_cycles);
    int     frame = frame_count - post_frames;
    longint start;
    reset_stream();
    sink_arm(1'b0, expected_count, expected_count, expected_count, frame, post_frames, 1'b1);
    stage(frame_config[frame], 1'b0);
    ring_write(REG_COMMIT, 8'h01);
    start = ring_data_cycle;
    while (!in_ready && cycle - start < 5000) @(negedge clk);
    copy_cycles = int'(cycle - start);
    wait_copy_done({what, ", commit"});
    committed_config  = frame_config[frame];
    committed_in_core = 1'b1;
    config_ready      = frame_count;
    @(negedge clk);
    source_run(SOURCE_POST, post_count, frame, 1);
    sink_wait(20_000, what);
  endtask

  task automatic test_both_resets();
    int unsigned seed = 1;
    int          copy_cycles;
    int          ignored;
    bit          committed;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_case("both_resets");
    if (post_count == 0 || post_frames == 0)
      fail("both_resets case has no input_post.hex or frames after the reset");
    if (error_count != 0) finish_test();
    init_engine();

    // Random state: traffic, stalls and a ring frame cut short
    reset_stream();
    sink_ignore = 1'b1;
    stall_mode  = 1;
    gap_percent = 10;
    apply_config(frame_config[0], committed);
    config_ready = ALL_FRAMES;
    @(negedge clk);
    fork
      source_run(SOURCE_INPUT, input_count, 0, 1000);
      begin
        repeat ($urandom_range(3000, 50)) @(negedge clk);
        ring_acquire();
        ring_drive(1'b1, 1'b1, 8'd0);
        if ($urandom_range(1)) ring_drive(1'b1, 1'b0, 8'h80 | REG_CTRL);
        repeat ($urandom_range(11)) @(negedge clk);
        source_stop = 1'b1;
        both_reset_pulse(4 + $urandom_range(4), $urandom_range(1), $urandom_range(40));
        ring_busy = 1'b0;
      end
    join
    sink_ignore = 1'b0;
    stall_mode  = 0;
    gap_percent = 0;
    check_default_state("after both resets from a random state");
    run_one_frame("frame after both resets", copy_cycles);
    note($sformatf("copy of a commit to in_ready: %0d cycles", copy_cycles));

    // Step the resets across a commit's copy and its handshake, one clk cycle at a time
    sink_tail = 100;
    for (int offset = 0; offset <= copy_cycles + 50; offset++) begin
      longint start   = 0;
      bit     sampled = 1'b0;
      stage(frame_config[frame_count - post_frames], 1'b0);
      ring_acquire();
      fork
        begin
          ring_drive(1'b1, 1'b1, 8'd0);
          ring_drive(1'b1, 1'b0, 8'h80 | REG_COMMIT);
          ring_drive(1'b1, 1'b0, 8'h01);
          @(posedge ring_clk);
          start   = cycle;
          sampled = 1'b1;
          if (offset > 6) ring_drive(1'b0, 1'b0, 8'h00);
        end
        begin
          while (!sampled) @(negedge clk);
          while (cycle < start + offset) @(negedge clk);
          both_reset_pulse(4, offset % 2 == 1, offset % 7);
        end
      join
      ring_busy = 1'b0;
      check_default_state($sformatf("both resets %0d cycles after a commit", offset));
      run_one_frame($sformatf("frame after both resets at offset %0d", offset), ignored);
    end

    // Each reset alone, stepped across the transfers between the clocks
    reset_steps();
  endtask

  // RESET STEPS
  // The drain and both_resets frames share S and L but not N, so the steps
  // commit them in turn and a stale set shows in the output.
  localparam int SHORT_BEATS  = 128;
  localparam int WAKE_CYCLES  = 48;     // request hold after a core reset
  localparam int READY_LIMIT  = 1000;
  localparam int COPY_STEPS   = 130;    // clk cycles from the COMMIT data beat
  localparam int STATUS_FIRST = 40;     // clk cycles from the reference reset
  localparam int STATUS_LAST  = 200;
  localparam int RING_STEPS   = 12;     // ring_clk cycles from the COMMIT data beat
  localparam int RING_PHASES  = 4;

  logic [79:0] short_config     [0:1];
  logic [67:0] short_input      [0:1][0:SHORT_BEATS-1];
  logic [67:0] short_output     [0:1][0:SHORT_BEATS-1];
  logic [63:0] short_checksum   [0:1];
  int          short_in_core    = 0;
  int          ready_cycles_min = READY_LIMIT;
  int          ready_cycles_max = 0;

  task automatic load_short(int index, string name);
    bit post;
    load_case(name);
    post = post_frames == 1;
    if ((post ? post_count : input_count) != SHORT_BEATS || expected_count != SHORT_BEATS
        || frame_count != (post ? 2 : 1) || frame_beats(frame_count - 1) != SHORT_BEATS)
      fail($sformatf("%s holds no single frame of %0d beats", case_dir, SHORT_BEATS));
    if (error_count != 0) finish_test();
    short_config[index]   = frame_config[frame_count - 1];
    short_checksum[index] = case_checksum;
    for (int k = 0; k < SHORT_BEATS; k++) begin
      short_input[index][k]  = post ? post_beats[k] : input_beats[k];
      short_output[index][k] = expected_beats[k];
    end
  endtask

  function automatic void use_short(int index);
    frame_count     = 1;
    input_count     = SHORT_BEATS;
    expected_count  = SHORT_BEATS;
    frame_config[0] = short_config[index];
    case_checksum   = short_checksum[index];
    for (int k = 0; k < SHORT_BEATS; k++) begin
      input_beats[k]    = short_input[index][k];
      expected_beats[k] = short_output[index][k];
    end
  endfunction

  // Called on a falling clk edge. The first beat is offered at once and waits
  // for in_ready.
  task automatic short_frame(int index, string what);
    use_short(index);
    reset_stream();
    sink_arm(1'b0, SHORT_BEATS, SHORT_BEATS, SHORT_BEATS, 0, 1, 1'b1);
    config_ready = 1;
    source_run(SOURCE_INPUT, SHORT_BEATS, 0, 1);
    sink_wait(20_000, what);
  endtask

  // Called as rst_n rises. The core raises no request for 48 cycles after its
  // synchronized reset falls, two edges after the pin. The acknowledge then
  // takes at least 20 ns, two ring edges to see the request and one ring
  // cycle from the bus load.
  task automatic watch_ready(string what);
    int low_cycles = 0;
    int least      = WAKE_CYCLES + 2 + $rtoi(20.0 / period_ns);
    while (!in_ready && low_cycles < READY_LIMIT) begin
      @(negedge clk);
      low_cycles++;
    end
    if (!in_ready) begin
      fail($sformatf("%s: in_ready still low %0d cycles after rst_n rose", what, READY_LIMIT));
      source_stop = 1'b1;
    end else if (low_cycles < least) begin
      fail($sformatf("%s: in_ready rose %0d cycles after rst_n, before a copy can follow the %0d-cycle request hold",
                     what, low_cycles, WAKE_CYCLES));
    end
    if (low_cycles < ready_cycles_min) ready_cycles_min = low_cycles;
    if (low_cycles > ready_cycles_max) ready_cycles_max = low_cycles;
  endtask

  // A core reset leaves the ring alone, so the set just committed must be in force
  task automatic after_core_reset(int index, string what);
    fork
      short_frame(index, what);
      watch_ready(what);
    join
    short_in_core     = index;
    committed_config  = short_config[index];
    committed_in_core = 1'b1;
    ring_settle(10);
    check_frames(1, what);
    wait_copy_done(what);
  endtask

  task automatic core_step_copy(int offset);
    int         next      = 1 - short_in_core;
    longint     last_beat = ring_data_cycle;
    logic [7:0] result;
    string      what      = $sformatf("core reset %0d cycles after a commit", offset);

    stage(short_config[next], 1'b0);
    ring_acquire();
    fork
      begin
        ring_transfer(8'd0, 8'h80 | REG_COMMIT, 8'h01, 0, result);
        ring_busy = 1'b0;
      end
      begin
        while (ring_data_cycle == last_beat) @(negedge clk);
        while (cycle < ring_data_cycle + offset) @(negedge clk);
        core_reset_pulse(4);
        after_core_reset(next, what);
      end
    join
  endtask

  // The reference reset starts the request hold, then the status transfers
  // that follow it run at a fixed distance from its rise.
  task automatic core_step_status(int offset);
    int    next = 1 - short_in_core;
    string what = $sformatf("core reset %0d cycles after a core reset", offset);

    commit_config(short_config[next]);
    core_reset_pulse(4);
    repeat (offset) @(negedge clk);
    core_reset_pulse(4);
    after_core_reset(next, what);
  endtask

  // RING CAPTURE
  bit         ring_capture_on    = 1'b0;
  int         ring_capture_count = 0;
  logic [8:0] ring_capture [0:7];

  always @(negedge ring_clk) begin
    if (ring_capture_on && ring_out_valid) begin
      if (ring_capture_count < 8) ring_capture[ring_capture_count] = {ring_out_frame, ring_out_data};
      ring_capture_count++;
    end
  end

  task automatic ring_step(int offset, int phase, output bit new_set, output bit executed);
    int         next  = 1 - short_in_core;
    logic [7:0] value = config_byte(short_config[next], REG_CTRL);
    logic [7:0] status;
    string      what  = $sformatf("ring reset %0d ring cycles after a commit, phase %0d", offset, phase);

    stage(short_config[next], 1'b0);
    ring_settle(phase);
    ring_write(REG_COMMIT, 8'h01);

    // Reset with a frame for the next node offered throughout
    ring_acquire();
    ring_check_on = 1'b0;
    repeat (offset) @(negedge ring_clk);
    if (offset > 0) #1;
    ring_rst_n = 1'b0;
    for (int index = 0; index < 4; index++) begin
      ring_in_valid = 1'b1;
      ring_in_frame = index % 3 == 0;
      ring_in_data  = (index % 3 == 0) ? 8'd1 : (index % 3 == 1) ? (8'h80 | REG_CTRL) : 8'h0E;
      @(negedge ring_clk);
      #1;
    end
    ring_rst_n    = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_frame = 1'b0;

    // Write to CTRL started in the phase-th cycle after the rise
    ring_capture_count = 0;
    ring_capture_on    = 1'b1;
    repeat (phase) begin
      @(negedge ring_clk);
      #1;
    end
    for (int index = 0; index < 4; index++) begin
      ring_in_valid = index < 3;
      ring_in_frame = index == 0;
      ring_in_data  = (index == 0) ? 8'd0 : (index == 1) ? (8'h80 | REG_CTRL) : (index == 2) ? value : 8'h00;
      @(negedge ring_clk);
      #1;
    end
    ring_capture_on = 1'b0;
    ring_position   = 3;
    ring_dropping   = 1'b1;
    ring_check_on   = 1'b1;
    ring_busy       = 1'b0;

    // A cut frame leaves no beat behind, an executed one comes back whole
    executed = ring_capture_count == 3 && ring_capture[0] == {1'b1, 8'hFF}
            && ring_capture[1] == {1'b0, 8'h80 | REG_CTRL} && ring_capture[2] == {1'b0, value};
    if (ring_capture_count != 0 && !executed)
      fail($sformatf("%s: %0d beats of the write after the reset came back, first %h", what,
                     ring_capture_count, ring_capture[0]));
    if (executed) ring_expect(REG_CTRL, 8'hFF, value, {what, ", CTRL after the write that came back"});
    else ring_expect(REG_CTRL, 8'hFF, STAGING_DEFAULT[1], {what, ", CTRL after the cut write"});
    ring_write(REG_CTRL, value);
    ring_expect(REG_CTRL, 8'hFF, value, {what, ", CTRL after the retry"});
    reset_staging();
    staged[1] = value;

    // The core holds the copy from the bus or is served the default set
    ring_settle(20);
    ring_read(REG_STATUS, status);
    if ((status & (STATUS_CONFIGURED | STATUS_RING_RESET | STATUS_REJECTED)) != (STATUS_CONFIGURED | STATUS_RING_RESET))
      fail($sformatf("%s: STATUS reads %h, expected CONFIGURED and RING_RESET", what, status));
    new_set = (status & STATUS_ENABLED) != 0;
    if (new_set) begin
      for (int count = 0; count < 200 && !in_ready; count++) @(negedge clk);
      if (!in_ready) fail($sformatf("%s: STATUS.ENABLED set but in_ready low", what));
      @(negedge clk);
      short_frame(next, {what, ", frame with the copy from the bus"});
    end else begin
      for (int count = 0; count < 200; count++) begin
        @(negedge clk);
        if (in_ready) begin
          fail($sformatf("%s: STATUS.ENABLED clear but in_ready high", what));
          break;
        end
      end
    end

    // Commit again
    commit_config(short_config[next]);
    ring_settle(10);
    ring_expect(REG_STATUS, STATUS_CONFIGURED | STATUS_RING_RESET | STATUS_REJECTED | STATUS_ENABLED,
                STATUS_CONFIGURED | STATUS_ENABLED, {what, ", STATUS after the new commit"});
    @(negedge clk);
    short_frame(next, {what, ", frame after the new commit"});
    short_in_core = next;
  endtask

  task automatic reset_steps();
    int    counts [0:1];
    bit    new_set;
    bit    executed;
    string outcome;

    load_short(0, "drain");
    load_short(1, "both_resets");
    if (short_config[0] == short_config[1]) fail("the two short frames have the same set");
    sink_tail = 100;
    commit_config(short_config[0]);
    short_in_core = 0;
    @(negedge clk);
    short_frame(0, "first short frame");

    for (int offset = 0; offset <= COPY_STEPS; offset++) core_step_copy(offset);
    for (int offset = STATUS_FIRST; offset <= STATUS_LAST; offset++) core_step_status(offset);
    note($sformatf("in_ready rose %0d to %0d cycles after a core reset", ready_cycles_min, ready_cycles_max));

    counts = '{0, 0};
    for (int offset = 0; offset < RING_STEPS; offset++) begin
      for (int phase = 0; phase < RING_PHASES; phase++) begin
        ring_step(offset, phase, new_set, executed);
        counts[new_set]++;
        outcome = "default set";
        if (new_set) outcome = "new set";
        if (executed) outcome = {outcome, ", write after the reset executed"};
        else outcome = {outcome, ", write after the reset cut"};
        note($sformatf("ring reset %0d cycles after a commit, phase %0d: %s", offset, phase, outcome));
      end
    end
    note($sformatf("after a ring reset the core held the new set %0d times and the default set %0d times",
                   counts[1], counts[0]));
  endtask

  task automatic test_ring();
    logic [7:0] value;
    logic [7:0] pattern [1:9];
    logic [79:0] word;
    logic [79:0] other;
    logic [79:0] illegal;
    bit         committed;
    int         total;

    load_case("ring");
    init_engine();

    // Identity and defaults
    ring_expect(REG_ID, 8'hFF, ID_VALUE, "ID");
    for (int address = 1; address <= 9; address++)
      ring_expect(8'(address), 8'hFF, STAGING_DEFAULT[address], "staging default");
    ring_expect(REG_COMMIT, 8'hFF, 8'h00, "COMMIT at rest");
    ring_expect(REG_STATUS, 8'hFF & ~STATUS_RING_RESET, STATUS_CONFIGURED | STATUS_IDLE, "STATUS at rest");
    ring_expect(REG_ERRORS, 8'hFF, 8'h00, "ERRORS at rest");
    check_frames(0, "at rest");
    ring_expect(REG_BIST_STATUS, 8'hFF, 8'h00, "BIST_STATUS at rest");
    ring_expect(REG_FAIL_MAP_0, 8'hFF, 8'h00, "FAIL_MAP_0 at rest");
    ring_expect(REG_FAIL_MAP_1, 8'hFF, 8'h00, "FAIL_MAP_1 at rest");
    ring_expect(REG_FAIL_MAP_2, 8'hFF, 8'h00, "FAIL_MAP_2 at rest");
    for (int offset = 0; offset < 3; offset++) begin
      expect_byte(1'b0, offset, 21'd0, "at rest");
      expect_byte(1'b1, offset, 21'd0, "at rest");
    end

    // Unused addresses and read-only registers
    ring_write(8'h0F, 8'hA5);
    ring_expect(8'h0F, 8'hFF, 8'h00, "unused 0x0F after a write");
    ring_write(8'h1B, 8'h3C);
    ring_expect(8'h1B, 8'hFF, 8'h00, "unused 0x1B after a write");
    ring_write(8'h7F, 8'hFF);
    ring_expect(8'h7F, 8'hFF, 8'h00, "unused 0x7F after a write");
    ring_write(REG_ID, 8'h00);
    ring_expect(REG_ID, 8'hFF, ID_VALUE, "ID after a write");
    ring_write(REG_ERRORS, 8'hFF);
    ring_expect(REG_ERRORS, 8'hFF, 8'h00, "ERRORS after a write");

    // Staging read-back, reserved CTRL bits read 0
    pattern = '{8'hFF, 8'h5A, 8'hA5, 8'h3C, 8'hC3, 8'h96, 8'h69, 8'h0F, 8'hF0};
    for (int address = 1; address <= 9; address++) ring_write(8'(address), pattern[address]);
    for (int address = 1; address <= 9; address++)
      ring_expect(8'(address), 8'hFF, (address == 1) ? 8'h0F : pattern[address], "staging read-back");
    for (int address = 1; address <= 9; address++) staged[address] = (address == 1) ? 8'h0F : pattern[address];
    ring_expect(REG_COMMIT, 8'hFF, 8'h00, "COMMIT after staging writes");

    // Illegal S or L is rejected and changes nothing
    for (int trial = 0; trial < 10; trial++) begin
      logic [15:0] samples;
      logic [15:0] lines;
      case (trial)
        0: begin samples = 16'd0;    lines = 16'd8;    end
        1: begin samples = 16'd16;   lines = 16'd8;    end
        2: begin samples = 16'd48;   lines = 16'd8;    end
        3: begin samples = 16'd1056; lines = 16'd8;    end
        4: begin samples = 16'h8020; lines = 16'd8;    end
        5: begin samples = 16'd32;   lines = 16'd0;    end
        6: begin samples = 16'd32;   lines = 16'd4;    end
        7: begin samples = 16'd32;   lines = 16'd10;   end
        8: begin samples = 16'd32;   lines = 16'd1028; end
        default: begin samples = 16'd1024; lines = 16'h8008; end
      endcase
      word = {8'h09, samples, lines, 16'h8000, 16'h8000, 8'h00};
      stage(word, 1'b0);
      ring_write(REG_COMMIT, 8'h01);
      ring_expect(REG_COMMIT, 8'h03, 8'h00, "COMMIT after an illegal commit");
      ring_settle(10);
      ring_expect(REG_STATUS, STATUS_REJECTED | STATUS_ENABLED, STATUS_REJECTED,
                  $sformatf("STATUS after a commit of S %0d L %0d", samples, lines));
      if (in_ready) fail($sformatf("in_ready high after an illegal commit of S %0d L %0d", samples, lines));
    end

    // Largest legal set clears REJECTED
    word = {8'h00, 16'd1024, 16'd1024, 16'h1234, 16'h4321, 8'h00};
    commit_config(word);
    ring_settle(10);
    ring_expect(REG_STATUS, STATUS_REJECTED | STATUS_ENABLED | STATUS_CONFIGURED, STATUS_CONFIGURED,
                "STATUS after a legal commit");

    // Forwarding to other hops, with idle cycles inside frames
    for (int trial = 0; trial < 6; trial++) begin
      logic [7:0] hop = (trial % 3 == 0) ? 8'd1 : (trial % 3 == 1) ? 8'd2 : 8'd255;
      ring_acquire();
      ring_transfer(hop, (trial < 3) ? (8'h80 | REG_CTRL) : REG_ID, 8'h0E, trial % 3, value);
      ring_busy = 1'b0;
      if (ring_forward_hop != hop - 8'd1)
        fail($sformatf("hop %0d came back as %0d", hop, ring_forward_hop));
    end
    ring_expect(REG_CTRL, 8'hFF, 8'h00, "CTRL after frames for other hops");

    // Executed frame with gaps, and a frame cut by the next frame start
    ring_acquire();
    ring_transfer(8'd0, 8'h80 | REG_L_LO, 8'h44, 2, value);
    ring_busy = 1'b0;
    ring_expect(REG_L_LO, 8'hFF, 8'h44, "L_LO after a write with gaps");
    ring_acquire();
    ring_drive(1'b1, 1'b1, 8'd0);
    ring_drive(1'b1, 1'b0, 8'h80 | REG_L_LO);
    ring_transfer(8'd0, REG_L_LO, 8'h00, 0, value);
    ring_busy = 1'b0;
    if (value != 8'h44) fail($sformatf("L_LO reads %h after a cut frame, expected 44", value));
    staged[4] = 8'h44;

    // FAIL_MAP snapshot across two BIST runs
    bist_run_stuck("g_transpose[2].", 77, 1'b1, 18'h01000, "snapshot run A");
    bist_run_stuck("g_transpose[7].", 5, 1'b0, 18'h20000, "snapshot run B", 1'b0);
    ring_expect(REG_FAIL_MAP_1, 8'hFF, 8'h10, "FAIL_MAP_1 from the snapshot of run A");
    ring_expect(REG_FAIL_MAP_2, 8'hFF, 8'h00, "FAIL_MAP_2 from the snapshot of run A");
    ring_expect(REG_FAIL_MAP_0, 8'hFF, 8'h00, "FAIL_MAP_0 of run B");
    ring_expect(REG_FAIL_MAP_1, 8'hFF, 8'h00, "FAIL_MAP_1 of run B");
    ring_expect(REG_FAIL_MAP_2, 8'hFF, 8'h02, "FAIL_MAP_2 of run B");

    // 256 frames: FRAMES_HI returns the snapshot taken by FRAMES_LO
    reset_stream();
    total = 256 * frame_beats(0);
    sink_arm(1'b0, total, total, expected_count, 0, 1, 1'b0);
    apply_config(frame_config[0], committed);
    config_ready = ALL_FRAMES;
    @(negedge clk);
    source_run(SOURCE_INPUT, input_count, 0, 255);
    while (sink_frames_done < 255) @(negedge clk);
    ring_settle(20);
    ring_expect(REG_FRAMES_LO, 8'hFF, 8'hFF, "FRAMES_LO after 255 frames");
    @(negedge clk);
    source_run(SOURCE_INPUT, input_count, 0, 1);
    sink_wait(50_000, "256 frames");
    ring_settle(20);
    ring_expect(REG_FRAMES_HI, 8'hFF, 8'h00, "FRAMES_HI from the snapshot at 255");
    check_frames(256, "after 256 frames");
    ring_expect(REG_ERRORS, 8'hFF, 8'h00, "ERRORS after 256 frames");

    // Commit while a copy is held, then a frame with the set of the second commit
    word = frame_config[0];
    other = word;
    other[71:56] = 16'd64;
    other[39:24] = 16'h1234;
    commit_during_copy(other, word, word, "second commit legal");
    ring_expect(REG_STATUS, STATUS_REJECTED, 8'h00, "STATUS.REJECTED after the held commit");
    ring_one_frame("frame after the held commit");

    // The held commit takes the staging as it is when the copy ends, here an
    // illegal S, so the core keeps the set of the first commit.
    illegal = other;
    illegal[71:56] = 16'd48;
    commit_during_copy(word, other, illegal, "staging illegal at the end of the copy");
    ring_expect(REG_STATUS, STATUS_REJECTED, STATUS_REJECTED, "STATUS.REJECTED after the held commit");
    ring_one_frame("frame after the rejected held commit");
    check_frames(258, "after the held commits");
    run_counts(COUNTS_RING, 258);
  endtask

  // One short frame of the ring (0) or drain (1) case, with clk stopped
  // `after` cycles after its last output beat.
  task automatic short_frame_stop(input int index, input int after);
    use_short(index);
    reset_stream();
    sink_arm(1'b0, SHORT_BEATS, SHORT_BEATS, SHORT_BEATS, 0, 1, 1'b1);
    config_ready = 1;
    @(negedge clk);
    fork
      source_run(SOURCE_INPUT, SHORT_BEATS, 0, 1);
      begin
        while (sink_frames_done < 1) @(negedge clk);
        repeat (after) @(negedge clk);
        clk_stop = 1'b1;
      end
    join
  endtask

  localparam int STOP_STEPS  = 100;   // clk cycles, more than one status handshake after the update
  localparam int STEP_FRAMES = 2;     // one update each way between the ring and drain counts
  localparam int STEP_LIMIT  = 40;    // clk edges, several handshakes when clk stops after each

  // A frame of 136 lines at wmax 0 gives counts above 65,535, then the ring
  // case's frame gives counts below 256, so every byte changes at the update.

  task automatic ring_counts(int frames_before);
    logic [20:0] small_range   = clamp_expected(0, 1'b0);
    logic [20:0] small_azimuth = clamp_expected(0, 1'b1);
    logic [20:0] range;
    logic [20:0] azimuth;
    logic [20:0] range_counts [0:1];
    logic [20:0] azimuth_counts [0:1];
    logic [20:0] held;
    logic [20:0] held_azimuth;
    logic [7:0]  frames;
    logic [7:0]  frames_read;
    logic [20:0] range_read;
    logic [20:0] azimuth_read;
    bit          agreed;
    string       stepped = "";
    int          newer = 0;
    int          total;
    bit          committed;

    // Large counts, read in order
    load_case("clamp_ring");
    range   = clamp_expected(0, 1'b0);
    azimuth = clamp_expected(0, 1'b1);
    total   = frame_beats(0);
    reset_stream();
    sink_arm(1'b0, total, expected_count, expected_count, 0, 1, 1'b1);
    apply_config(frame_config[0], committed);
    config_ready = 1;
    @(negedge clk);
    source_run(SOURCE_PRNG, total, 0, 1);
    sink_wait(150_000, "frame of 136 lines at wmax 0");
    ring_settle(COUNT_SETTLE);
    expect_frame_counts(0, "frame of 136 lines, in order");

    // LO of both counts, then the update
    expect_byte(1'b0, 0, range, "CLAMP_R_LO before the update");
    expect_byte(1'b1, 0, azimuth, "CLAMP_A_LO before the update");
    load_case("ring");
    apply_config(frame_config[0], committed);
    ring_one_frame("frame with small counts");
    ring_settle(COUNT_SETTLE);
    check_frames(frames_before + 2, "after the frame with small counts");

    // Writes are ignored and take no snapshot, and MID and HI still return
    // the snapshot of the LO read before the update
    for (int address = REG_CLAMP_R_LO; address <= REG_CLAMP_A_HI; address++) ring_write(8'(address), 8'hA5);
    expect_byte(1'b0, 1, range, "CLAMP_R_MID after the update and the writes, LO read before them");
    expect_byte(1'b1, 0, small_azimuth, "CLAMP_A_LO after the update");
    expect_byte(1'b0, 2, range, "CLAMP_R_HI after a CLAMP_A_LO read");
    expect_byte(1'b0, 1, range, "CLAMP_R_MID read again");
    expect_byte(1'b1, 2, small_azimuth, "CLAMP_A_HI before CLAMP_A_MID");
    expect_byte(1'b1, 1, small_azimuth, "CLAMP_A_MID after CLAMP_A_HI");

    // FRAMES_LO and a fresh LO read
    read_list[0] = REG_FRAMES_LO;
    read_registers(1);
    expect_byte(1'b0, 1, range, "CLAMP_R_MID after a FRAMES_LO read");
    expect_byte(1'b0, 0, small_range, "CLAMP_R_LO after the update");
    expect_byte(1'b0, 2, small_range, "CLAMP_R_HI before CLAMP_R_MID");
    expect_byte(1'b0, 1, small_range, "CLAMP_R_MID after CLAMP_R_HI");
    expect_counts(small_range, small_azimuth, "frame with small counts, in order");

    // FRAMES and the counts travel in one status word. Stopping clk a
    // growing number of cycles after a frame's last output beat freezes the
    // core, at one of the steps, between loading the status bus and raising
    // its request. The reads with clk stopped must then show FRAMES and the
    // counts of one frame. The ring and drain cases have the same set and
    // different counts, and alternate.
    load_short(0, "ring");
    range_counts[0]   = clamp_expected(0, 1'b0);
    azimuth_counts[0] = clamp_expected(0, 1'b1);
    load_short(1, "drain");
    range_counts[1]   = clamp_expected(0, 1'b0);
    azimuth_counts[1] = clamp_expected(0, 1'b1);
    if (range_counts[0][7:0] == range_counts[1][7:0])
      fail("the ring and drain frames share the low byte of their range count");
    held   = small_range;
    frames = 8'(frames_before + 2);
    sink_tail = 20;
    for (int step = 0; step < STOP_STEPS; step++) begin
      int index = (step + 1) % 2;
      short_frame_stop(index, step);
      ring_settle(15);
      read_list[0] = REG_CLAMP_R_LO;
      read_list[1] = REG_FRAMES_LO;
      read_registers(2);
      if (read_result[1] == frames + 8'd1) begin
        newer++;
        if (read_result[0] != range_counts[index][7:0])
          fail($sformatf("clk stopped %0d cycles after a frame: FRAMES_LO %0d is new, CLAMP_R_LO %h, expected %h",
                         step, read_result[1], read_result[0], range_counts[index][7:0]));
      end else if (read_result[1] == frames) begin
        if (read_result[0] != held[7:0])
          fail($sformatf("clk stopped %0d cycles after a frame: FRAMES_LO %0d is old, CLAMP_R_LO %h, expected %h",
                         step, read_result[1], read_result[0], held[7:0]));
      end else begin
        fail($sformatf("clk stopped %0d cycles after a frame: FRAMES_LO %0d, expected %0d or %0d",
                       step, read_result[1], frames, frames + 8'd1));
      end
      clk_stop = 1'b0;
      sink_wait(20_000, $sformatf("frame with clk stopped %0d cycles after it", step));
      held   = range_counts[index];
      frames = frames + 8'd1;
    end
    note($sformatf("clk stopped after a frame: FRAMES and the counts new at %0d of %0d steps", newer, STOP_STEPS));

    // clk stepped one edge at a time after a frame. During each stop of the
    // sweep above the ring finishes its side of the handshake, which fixes
    // the phase of the next frame's status transfer, and no stop lands in
    // the one cycle between the status load and the request. Stopping clk
    // after every edge from the last output beat until FRAMES_LO turns over
    // always catches that cycle, with the new values on the bus and not yet
    // captured, and then FRAMES and all six count registers must still agree.
    held_azimuth = azimuth_counts[0];
    for (int walk = 0; walk < STEP_FRAMES; walk++) begin
      int index = (walk + 1) % 2;
      int edges = 0;
      short_frame_stop(index, 0);
      forever begin
        ring_settle(5);
        read_counts_framed(frames_read, range_read, azimuth_read, agreed);
        if (!agreed) begin
          fail($sformatf("clk stepped %0d edges after a frame: FRAMES_LO moved while clk was stopped", edges));
        end else if (frames_read == frames) begin
          if (range_read != held || azimuth_read != held_azimuth)
            fail($sformatf("clk stepped %0d edges after a frame: FRAMES_LO %0d is old, counts %0d and %0d, expected %0d and %0d",
                           edges, frames_read, range_read, azimuth_read, held, held_azimuth));
        end else if (frames_read == frames + 8'd1) begin
          if (range_read != range_counts[index] || azimuth_read != azimuth_counts[index])
            fail($sformatf("clk stepped %0d edges after a frame: FRAMES_LO %0d is new, counts %0d and %0d, expected %0d and %0d",
                           edges, frames_read, range_read, azimuth_read, range_counts[index], azimuth_counts[index]));
          break;
        end else begin
          fail($sformatf("clk stepped %0d edges after a frame: FRAMES_LO %0d, expected %0d or %0d",
                         edges, frames_read, frames, frames + 8'd1));
          break;
        end
        if (edges == STEP_LIMIT) begin
          fail($sformatf("clk stepped %0d edges after a frame: FRAMES_LO still %0d", edges, frames_read));
          break;
        end
        clk_stop = 1'b0;
        @(posedge clk);
        @(negedge clk);
        clk_stop = 1'b1;
        edges++;
      end
      clk_stop = 1'b0;
      sink_wait(20_000, $sformatf("frame with clk stepped after it (%0d)", walk));
      stepped      = $sformatf("%s %0d", stepped, edges);
      held         = range_counts[index];
      held_azimuth = azimuth_counts[index];
      frames       = frames + 8'd1;
    end
    sink_tail = 400;
    note($sformatf("clk stepped after a frame: FRAMES and the counts new after%s edges", stepped));
  endtask

  // Stopping clk keeps the core from capturing the bus, so the copy stays in
  // progress for as long as the ring needs. The ring clock runs on.
  task automatic commit_during_copy(logic [79:0] first, logic [79:0] second, logic [79:0] final_staging,
                                    string what);
    stage(first, 1'b0);
    ring_write(REG_COMMIT, 8'h01);

    // About 20 ns after the data beat the core has surely raised its request
    while (cycle < ring_data_cycle + 23) @(negedge clk);
    clk_stop = 1'b1;
    ring_settle(6);
    ring_expect(REG_COMMIT, 8'h03, 8'h02, {what, ", COMMIT with the copy held"});
    stage(second, 1'b0);
    ring_write(REG_COMMIT, 8'h01);
    ring_expect(REG_COMMIT, 8'h03, 8'h03, {what, ", COMMIT after a commit during the copy"});
    stage(final_staging, 1'b0);
    ring_expect(REG_COMMIT, 8'h03, 8'h03, {what, ", COMMIT before clk restarts"});
    clk_stop = 1'b0;
    wait_copy_done({what, ", held commit"});
    committed_config  = word_legal(final_staging) ? final_staging : first;
    committed_in_core = 1'b1;
  endtask

  function automatic bit word_legal(logic [79:0] word);
    int samples = config_samples(word);
    int lines   = config_lines(word);
    return samples >= 32 && samples <= 1024 && samples % 32 == 0 && lines >= 8 && lines <= 1024 && lines % 4 == 0;
  endfunction

  // The ring case's frame with the set that the core already holds
  task automatic ring_one_frame(string what);
    note(what);
    reset_stream();
    sink_arm(1'b0, frame_beats(0), frame_beats(0), expected_count, 0, 1, 1'b1);
    config_ready = 1;
    @(negedge clk);
    source_run(SOURCE_INPUT, input_count, 0, 1);
    sink_wait(20_000, what);
  endtask

  // MACRO CONTENTS
  localparam int MACROS = 18;

  logic [63:0] saved_digest [string];

  task automatic read_contents(string what);
    contents_request++;
    repeat (3) @(negedge clk);
    if (contents_answer.num() != MACROS)
      fail($sformatf("%s: %0d macro models answered, expected %0d", what, contents_answer.num(), MACROS));
    foreach (contents_answer[path])
      if (contents_answer[path] != contents_request) fail($sformatf("%s: %s did not answer", what, path));
  endtask

  // March C- ends with w0 and r0, so a passing run leaves every word zero
  task automatic check_march_contents(string what);
    read_contents(what);
    foreach (contents_nonzero[path])
      if (contents_nonzero[path] != 0)
        fail($sformatf("%s: %s holds %0d words other than zero", what, path, contents_nonzero[path]));
  endtask

  task automatic save_contents(string what);
    read_contents(what);
    saved_digest = contents_digest;
  endtask

  task automatic compare_contents(string what);
    read_contents(what);
    foreach (saved_digest[path])
      if (!contents_digest.exists(path) || contents_digest[path] != saved_digest[path])
        fail($sformatf("%s: the words of %s changed", what, path));
  endtask

  // One BIST run while idle, with or without a stuck read bit
  task automatic bist_run_stuck(string macro_path, int bit_index, bit value, logic [17:0] map, string what,
                                bit read_map = 1'b1);
    longint start;
    stuck_instance = macro_path;
    stuck_bit      = bit_index;
    stuck_value    = value;
    stuck_enable   = macro_path.len() > 0;
    bist_run(map, what, read_map, start);
    stuck_enable   = 1'b0;
  endtask

  // The start reaches the core with a configuration copy about five ring
  // cycles after its data beat. From then on bist_done and bist_fail must both
  // stay low until bist_done rises.
  task automatic bist_run(logic [17:0] map, string what, bit read_map, output longint start);
    int     rises       = bist_done_rises;
    bit     cleared     = 1'b0;
    bit     rose        = 1'b0;
    longint clear_cycle = 0;
    int     fail_high   = 0;
    ring_write(REG_BIST_CTRL, 8'h01);
    start = ring_data_cycle;
    while (bist_done_rises == rises && cycle - start < 20_000) begin
      @(negedge clk);
      if (!cleared) begin
        if (!bist_done && !bist_fail) begin
          cleared     = 1'b1;
          clear_cycle = cycle;
        end
      end else if (bist_done) begin
        rose = 1'b1;
        break;
      end else if (bist_fail) begin
        fail_high++;
      end
    end
    if (!rose && bist_done_rises == rises) begin
      fail($sformatf("%s: no bist_done within 20000 cycles", what));
      return;
    end
    if (!cleared || clear_cycle - start > BIST_CLEAR_CYCLES)
      fail($sformatf("%s: bist_done and bist_fail were not both low within %0d cycles of the start",
                     what, BIST_CLEAR_CYCLES));
    if (fail_high > 0) fail($sformatf("%s: bist_fail high in %0d cycles while BIST ran", what, fail_high));
    if (bist_fail != (map != 0)) fail($sformatf("%s: bist_fail %b with fail map %h", what, bist_fail, map));
    ring_settle(10);
    ring_expect(REG_BIST_STATUS, 8'hFF, (map != 0) ? (BIST_DONE | BIST_FAIL) : BIST_DONE, {what, ", BIST_STATUS"});
    if (!read_map) return;
    ring_expect(REG_FAIL_MAP_0, 8'hFF, map[7:0], {what, ", FAIL_MAP_0"});
    ring_expect(REG_FAIL_MAP_1, 8'hFF, map[15:8], {what, ", FAIL_MAP_1"});
    ring_expect(REG_FAIL_MAP_2, 8'hFF, {6'b0, map[17:16]}, {what, ", FAIL_MAP_2"});
  endtask

  // A start that reaches the core after the last output beat is accepted, so
  // the sink keeps that beat at the port until every start has been copied.
  task automatic bist_start_during_drain(int total, output int starts);
    starts = 0;
    sink_hold_last = 1'b1;
    while (frames_ended == 0) @(negedge ring_clk);
    while (sink_index < total - 1 || starts < 4) begin
      ring_write(REG_BIST_CTRL, 8'h01);
      starts++;
      if (starts % 4 == 0)
        ring_expect(REG_BIST_STATUS, BIST_RUNNING, 8'h00, $sformatf("BIST_STATUS after %0d refused starts", starts));
    end
    repeat (4) ring_write(REG_BIST_CTRL, 8'h01);
    starts += 4;
    ring_settle(40);
    if (sink_index != total - 1 || !out_valid)
      fail($sformatf("%0d of %0d output beats taken, out_valid %b, while the last beat was held",
                     sink_index, total, out_valid));
    ring_expect(REG_BIST_STATUS, 8'hFF, BIST_DONE | BIST_FAIL, "BIST_STATUS after the refused starts");
    ring_expect(REG_ERRORS, 8'hFF, ERROR_BIST_REFUSED, "ERRORS after the refused starts");
    ring_expect(REG_STATUS, STATUS_IDLE, 8'h00, "STATUS.IDLE with the last beat held");
    sink_hold_last = 1'b0;
  endtask

  task automatic test_bist();
    longint start;
    longint cycles;
    longint second_cycles;
    bit     committed;
    int     rises;
    int     falls;
    int     ready_high;
    int     index;
    int     total;
    int     starts;

    load_case("bist");
    init_engine();
    void'(predict_errors(SOURCE_INPUT, input_count, 0));
    apply_config(frame_config[0], committed);
    for (int count = 0; count < 2000 && !in_ready; count++) @(negedge clk);
    if (!in_ready) fail("in_ready low with the configuration held");

    // Pass while idle, with in_ready low throughout
    rises = bist_done_rises;
    ring_write(REG_BIST_CTRL, 8'h01);
    start = ring_data_cycle;
    ready_high = 0;
    fork
      begin
        ring_settle(60);
        ring_expect(REG_BIST_STATUS, BIST_RUNNING | BIST_DONE, BIST_RUNNING, "BIST_STATUS while running");
      end
      begin
        repeat (100) @(negedge clk);
        while (bist_done_rises == rises && cycle - start < 20_000) begin
          @(negedge clk);
          if (in_ready && !bist_done) ready_high++;
        end
      end
    join
    if (bist_done_rises == rises) fail("no bist_done within 20000 cycles");
    cycles = bist_done_cycle - start;
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles > 6000) fail($sformatf("BIST took %0d cycles, over 6000", cycles));
    if (cycles < 2560) fail($sformatf("BIST took %0d cycles, fewer than March C- needs", cycles));
    if (ready_high > 0) fail($sformatf("in_ready high in %0d cycles while BIST ran", ready_high));
    if (bist_fail) fail("bist_fail with no fault");
    ring_settle(10);
    ring_expect(REG_BIST_STATUS, 8'hFF, BIST_DONE, "BIST_STATUS after a pass");
    ring_expect(REG_FAIL_MAP_0, 8'hFF, 8'h00, "FAIL_MAP_0 after a pass");
    ring_expect(REG_FAIL_MAP_1, 8'hFF, 8'h00, "FAIL_MAP_1 after a pass");
    ring_expect(REG_FAIL_MAP_2, 8'hFF, 8'h00, "FAIL_MAP_2 after a pass");
    ring_expect(REG_ERRORS, 8'hFF, 8'h00, "ERRORS after a pass");
    check_march_contents("after a pass");
    for (int count = 0; count < 2000 && !in_ready; count++) @(negedge clk);
    if (!in_ready) fail("in_ready low after BIST");

    // A second start while BIST runs is ignored. The copy of a start can land
    // up to about two ring cycles later than before, hence the slack.
    rises = bist_done_rises;
    ring_write(REG_BIST_CTRL, 8'h01);
    start = ring_data_cycle;
    ring_settle(60);
    ring_write(REG_BIST_CTRL, 8'h01);
    while (bist_done_rises == rises && cycle - start < 20_000) @(negedge clk);
    second_cycles = bist_done_cycle - start;
    repeat (3500) @(negedge clk);
    if (bist_done_rises != rises + 1 || !bist_done || second_cycles > cycles + 30)
      fail($sformatf("a start while BIST ran was not ignored: %0d cycles against %0d, %0d bist_done rises",
                     second_cycles, cycles, bist_done_rises - rises));

    // Stuck bits in a line-buffer and a transpose macro
    index = $urandom_range(9);
    bist_run_stuck($sformatf("g_linebuf[%0d].", index), $urandom_range(63), $urandom_range(1),
                   18'(1) << index, "stuck line-buffer bit");
    index = $urandom_range(7);
    bist_run_stuck($sformatf("g_transpose[%0d].", index), $urandom_range(127), $urandom_range(1),
                   18'(1) << (10 + index), "stuck transpose bit");

    // A start during a frame is refused and leaves the frame alone
    reset_stream();
    sink_arm(1'b0, frame_beats(0), frame_beats(0), expected_count, 0, 1, 1'b1);
    config_ready = 1;
    rises = bist_done_rises;
    @(negedge clk);
    fork
      source_run(SOURCE_INPUT, input_count, 0, 1);
      begin
        wait_frame_open(0);
        ring_write(REG_BIST_CTRL, 8'h01);
      end
    join
    sink_wait(50_000, "frame with a refused BIST start");
    ring_settle(10);
    ring_expect(REG_ERRORS, 8'hFF, ERROR_BIST_REFUSED | frame_errors[0], "ERRORS after a start during a frame");
    if (bist_done_rises != rises || !bist_done || !bist_fail)
      fail("the refused start changed bist_done or bist_fail");

    // Starts all through the drain of a long frame
    load_case("workload");
    total = frame_beats(0);
    reset_stream();
    sink_arm(1'b0, total, total, expected_count, 0, 1, 1'b0);
    apply_config(frame_config[0], committed);
    config_ready = 1;
    rises = bist_done_rises;
    falls = bist_done_falls;
    @(negedge clk);
    fork
      source_run(SOURCE_PRNG, total, 0, 1);
      bist_start_during_drain(total, starts);
    join
    sink_wait(50_000, "frame with BIST starts during its drain");
    note($sformatf("%0d BIST starts during the drain of a %0d-beat frame", starts, total));
    if (bist_done_rises != rises || bist_done_falls != falls || !bist_done || !bist_fail)
      fail("a start during the drain changed bist_done or bist_fail");

    // BIST after idling, then a frame
    load_case("bist");
    apply_config(frame_config[0], committed);
    ring_expect(REG_STATUS, STATUS_IDLE, STATUS_IDLE, "STATUS.IDLE before BIST");
    bist_run_stuck("", 0, 1'b0, '0, "BIST after a frame");
    reset_stream();
    sink_arm(1'b0, frame_beats(0), frame_beats(0), expected_count, 0, 1, 1'b1);
    config_ready = 1;
    @(negedge clk);
    source_run(SOURCE_INPUT, input_count, 0, 1);
    sink_wait(50_000, "frame after BIST");
    ring_settle(20);
    check_frames(3, "after BIST");
    run_counts(COUNTS_BIST, 3);
  endtask

  // Refused starts during a frame and after its last input beat leave the
  // held counts alone, and the frame still publishes its own.
  task automatic bist_counts(int frames_before);
    logic [20:0] range   = clamp_expected(0, 1'b0);
    logic [20:0] azimuth = clamp_expected(0, 1'b1);
    bit          done    = bist_done;
    bit          failed  = bist_fail;
    int          rises   = bist_done_rises;
    int          falls   = bist_done_falls;
    int          total;
    bit          committed;

    load_case("clamp_drain");
    total = frame_beats(0);
    reset_stream();
    sink_arm(1'b0, total, expected_count, expected_count, 0, 1, 1'b0);
    sink_hold_last = 1'b1;
    apply_config(frame_config[0], committed);
    config_ready = 1;
    @(negedge clk);
    fork
      source_run(SOURCE_PRNG, total, 0, 1);
      begin
        wait_frame_open(0);
        ring_write(REG_BIST_CTRL, 8'h01);
        ring_settle(COUNT_SETTLE);
        expect_counts(range, azimuth, "start during a counted frame");
        while (frames_ended < 1) @(negedge clk);
        ring_write(REG_BIST_CTRL, 8'h01);
        ring_settle(COUNT_SETTLE);
        if (sink_index >= total - 2 * config_samples(frame_config[0]))
          fail("the start after the last input beat did not come before the last strip");
        expect_counts(range, azimuth, "start after the last input beat");
        while (sink_index < total - 1) @(negedge clk);
        ring_expect(REG_BIST_STATUS, BIST_RUNNING, 8'h00, "BIST_STATUS with the last beat held");
        ring_expect(REG_ERRORS, 8'hFF, ERROR_BIST_REFUSED, "ERRORS after the starts during the counted frame");
        expect_counts(range, azimuth, "last beat held after the refused starts");
        sink_hold_last = 1'b0;
      end
    join
    sink_wait(50_000, "counted frame with refused BIST starts");
    if (bist_done_rises != rises || bist_done_falls != falls || bist_done != done || bist_fail != failed)
      fail("a refused start during the counted frame changed bist_done or bist_fail");
    ring_settle(COUNT_SETTLE);
    expect_frame_counts(0, "counted frame after the refused starts");

    // BIST itself changes no count
    bist_run_stuck("", 0, 1'b0, '0, "BIST after the counted frame");
    expect_frame_counts(0, "after BIST");
    check_frames(frames_before + 1, "after the counted frame and BIST");
  endtask

  // SCAN TEST MODE
  localparam int SCAN_SHIFT_CYCLES = 800;   // longest chain of the stitched netlist is 786 flops
  localparam int SCAN_PATTERNS     = 3;

  // The scan case's frame with the set that the core holds, or after a commit
  task automatic scan_frame(bit exact, string what);
    bit committed;
    apply_config(frame_config[0], committed);
    reset_stream();
    sink_arm(1'b0, frame_beats(0), exact ? frame_beats(0) : 0, expected_count, 0, 1, exact);
    config_ready = 1;
    @(negedge clk);
    source_run(SOURCE_INPUT, input_count, 0, 1);
    sink_wait(20_000, what);
  endtask

  task automatic test_scan();
    longint start;

    load_case("scan");
    init_engine();

    // Functional frame with the rounding carry in range lane 1
    run_case(1'b0, 50_000);
    final_checks(1, 0, 1);

    // March C- in functional mode, then line data in the macros
    bist_run('0, "BIST before test mode", 1'b1, start);
    check_march_contents("after March C- before test mode");
    scan_frame(1'b1, "frame before test mode");
    save_contents("before test mode");

    // Shift and capture. At RTL the chains are not stitched, so shift only
    // opens every clock gate. On a netlist it scrambles both domains, hence
    // the resets that follow, and the ring and sink rest meanwhile.
    ring_check_on = 1'b0;
    sink_live     = 1'b0;
    sink_ignore   = 1'b1;
    @(negedge clk);
    test_mode         = 1'b1;
    test_mode_watch   = 1'b1;
    test_mode_enables = 0;
    for (int pattern = 0; pattern < SCAN_PATTERNS; pattern++) begin
      scan_en = 1'b1;
      repeat (SCAN_SHIFT_CYCLES) begin
        scan_in = 16'($urandom);
        @(negedge clk);
      end
      scan_en = 1'b0;
      @(negedge clk);
    end
    scan_in = '0;
    both_reset_pulse(6, 1'b0, 3);
    sink_ignore = 1'b0;
    sink_live   = 1'b1;
    ring_settle(20);

    // Every BIST read in test mode returns the bypass, which holds the
    // background with the address, we and ce of the read folded in, so
    // every collar fails.
    bist_run(18'h3FFFF, "BIST in test mode", 1'b1, start);

    // A frame in test mode keeps its beats and flags, and its data comes
    // from the bypass registers instead of the lines in the macros
    scan_frame(1'b0, "frame in test mode");
    if (sink_checksum == case_checksum)
      fail("frame in test mode: the output equals the functional output, so the macros were read");

    @(negedge clk);
    test_mode       = 1'b0;
    test_mode_watch = 1'b0;
    if (test_mode_enables != 0)
      fail($sformatf("a macro had ce high on %0d edges in test mode", test_mode_enables));
    compare_contents("after test mode");

    // Functional again, with no reset after test mode
    scan_frame(1'b1, "frame after test mode");
    bist_run('0, "BIST after test mode", 1'b1, start);
    check_march_contents("after March C- after test mode");
  endtask

  // COMMIT STATE ACROSS A COPY
  localparam int COPY_READS  = 40;   // COMMIT reads within which a copy must end
  localparam int QUIET_READS = 6;    // further reads after COPYING reads 0
  localparam int COPY_END_LIMIT = 9; // ring cycles to the first read that must show the copy ended

  // One ring frame for hop 0 with its three beats in consecutive ring cycles.
  // It starts on a falling ring edge and ends on the falling edge after its
  // data beat, so frames sent in a row have no idle cycle between them. The
  // result is the forwarded data beat, with in_ready and bist_done as they
  // stood at the ring edge that took that beat.
  task automatic ring_frame_tight(logic [7:0] command, logic [7:0] data, output logic [7:0] result,
                                  output logic ready, output logic done);
    #1;
    ring_in_valid = 1'b1;
    ring_in_frame = 1'b1;
    ring_in_data  = 8'd0;
    @(negedge ring_clk);
    #1;
    ring_in_frame = 1'b0;
    ring_in_data  = command;
    @(negedge ring_clk);
    #1;
    ring_in_data = data;
    @(posedge ring_clk);
    ready = in_ready;
    done  = bist_done;
    @(negedge ring_clk);
    result = ring_out_data;
  endtask

  // Writes 1 to COMMIT or BIST_CTRL, then COMMIT again if two writes are
  // asked for, then reads COMMIT right behind the last write until COPYING
  // has read 0 for QUIET_READS more reads. A commit stages a set with ENABLE
  // over one without, so in_ready shows when the core holds it. A BIST start
  // follows a finished run, so bist_done falls when the core takes it.
  task automatic poll_copy(logic [7:0] address, int writes, string what);
    logic [7:0] values  [0:COPY_READS-1];
    logic       readies [0:COPY_READS-1];
    logic       dones   [0:COPY_READS-1];
    logic [7:0] value;
    logic       ready;
    logic       done;
    bit         bist       = address == REG_BIST_CTRL;
    int         reads      = 0;
    int         first_zero = -1;
    int         returns    = ring_returns;
    string      trace      = "";

    ring_acquire();
    @(negedge ring_clk);
    ring_frame_tight(8'h80 | address, 8'h01, value, ready, done);
    repeat (writes - 1) ring_frame_tight(8'h80 | REG_COMMIT, 8'h01, value, ready, done);
    while (reads < COPY_READS && (first_zero < 0 || reads <= first_zero + QUIET_READS)) begin
      ring_frame_tight(REG_COMMIT, 8'h00, value, ready, done);
      values[reads]  = value;
      readies[reads] = ready;
      dones[reads]   = done;
      if (first_zero < 0 && !value[1]) first_zero = reads;
      reads++;
    end
    #1;
    ring_in_valid = 1'b0;
    ring_in_frame = 1'b0;
    ring_in_data  = 8'h00;
    @(negedge ring_clk);
    ring_busy = 1'b0;
    if (ring_returns != returns + writes + reads)
      fail($sformatf("%s: %0d of %0d ring frames came back", what, ring_returns - returns, writes + reads));

    for (int index = 0; index < reads; index++) trace = {trace, $sformatf(" %h", values[index])};
    note($sformatf("%s: COMMIT reads%s", what, trace));

    // Read k has its data beat 3 (k + 1) ring cycles after the last write's
    for (int index = 0; index < reads; index++) begin
      int distance = 3 * (index + 1);
      if (values[index][7:2] != 6'd0)
        fail($sformatf("%s: COMMIT read %0d cycles after the last write returns %h, reserved bits set",
                       what, distance, values[index]));
      if (values[index][1:0] == 2'b01)
        fail($sformatf("%s: COMMIT read %0d cycles after the last write returns %h, PENDING without COPYING",
                       what, distance, values[index]));
      if (first_zero >= 0 && index > first_zero && values[index][1])
        fail($sformatf("%s: COMMIT read %0d cycles after the last write returns %h after COPYING had read 0",
                       what, distance, values[index]));
      if (writes == 1 && values[index][0])
        fail($sformatf("%s: COMMIT read %0d cycles after the last write returns %h, PENDING with no commit waiting",
                       what, distance, values[index]));
      if (index > 0 && values[index][0] && !values[index - 1][0])
        fail($sformatf("%s: COMMIT read %0d cycles after the last write returns %h, PENDING set again",
                       what, distance, values[index]));
    end

    if (!values[0][1])
      fail($sformatf("%s: COMMIT read 3 ring cycles after the last write returns %h, COPYING clear",
                     what, values[0]));
    if (writes == 2 && values[0] != 8'h03)
      fail($sformatf("%s: COMMIT read 3 ring cycles after the second write returns %h, expected 03 (commit held)",
                     what, values[0]));

    if (first_zero < 0) begin
      fail($sformatf("%s: COPYING still set %0d ring cycles after the last write", what, 3 * reads));
    end else begin
      if (!bist && !readies[first_zero])
        fail($sformatf("%s: COPYING reads 0 %0d ring cycles after the last write, before the core holds the new set (in_ready low)",
                       what, 3 * (first_zero + 1)));
      if (bist && (readies[first_zero] || dones[first_zero]))
        fail($sformatf("%s: COPYING reads 0 %0d ring cycles after the last write, before the core has taken the BIST start (in_ready %b bist_done %b)",
                       what, 3 * (first_zero + 1), readies[first_zero], dones[first_zero]));
      // The core holds a commit's copy within 5 ring cycles, and the copy ends within 8
      if (!bist && writes == 1 && 3 * (first_zero + 1) > COPY_END_LIMIT)
        fail($sformatf("%s: COPYING still set %0d ring cycles after the commit, later than %0d",
                       what, 3 * first_zero, COPY_END_LIMIT - 1));
      if (!bist && writes == 1 && first_zero > 1 && !readies[1])
        fail($sformatf("%s: in_ready low 6 ring cycles after the commit", what));
      if (writes == 2 && first_zero > 0 && values[first_zero - 1] != 8'h02)
        fail($sformatf("%s: COMMIT went from %h to %h, so the held commit started no copy of its own",
                       what, values[first_zero - 1], values[first_zero]));
    end
  endtask

  // These tests can follow others in one run
  function automatic void plain_traffic();
    sink_ignore    = 1'b0;
    sink_hold_last = 1'b0;
    sink_hold_at   = -1;
    sink_tail      = 400;
    stall_mode     = 0;
    gap_percent    = 0;
    long_gaps      = 1'b0;
    clk_stop       = 1'b0;
    stuck_enable   = 1'b0;
  endfunction

  task automatic wait_bist_done(string what);
    for (int count = 0; count < 20_000 && !bist_done; count++) @(negedge clk);
    if (!bist_done) fail($sformatf("%s: no bist_done within 20000 cycles", what));
  endtask

  task automatic test_commit_copying();
    logic [79:0] enabled_set;
    logic [79:0] disabled_set;
    longint      start;

    load_case("ring");
    plain_traffic();
    init_engine();
    enabled_set      = frame_config[0];
    disabled_set     = enabled_set;
    disabled_set[72] = 1'b0;

    // One commit over the default set
    stage(enabled_set, 1'b0);
    ring_expect(REG_COMMIT, 8'hFF, 8'h00, "COMMIT before the first commit");
    if (in_ready) fail("in_ready high with the default set, whose ENABLE is clear");
    poll_copy(REG_COMMIT, 1, "one commit");
    committed_config  = enabled_set;
    committed_in_core = 1'b1;
    ring_one_frame("frame after the one commit");

    // Back to a set without ENABLE
    commit_config(disabled_set);
    for (int count = 0; count < 1000 && in_ready; count++) @(negedge clk);
    if (in_ready) fail("in_ready still high after a commit that clears ENABLE");
    ring_settle(10);
    ring_expect(REG_COMMIT, 8'hFF, 8'h00, "COMMIT before the two commits");

    // Two commits in a row, the second held
    stage(enabled_set, 1'b0);
    poll_copy(REG_COMMIT, 2, "two commits in a row");
    committed_config = enabled_set;
    ring_settle(10);
    ring_expect(REG_STATUS, STATUS_CONFIGURED | STATUS_RING_RESET | STATUS_REJECTED | STATUS_ENABLED,
                STATUS_CONFIGURED | STATUS_ENABLED, "STATUS after the two commits");
    ring_one_frame("frame after the two commits");

    // BIST starts, alone and with a commit right behind
    bist_run('0, "BIST before the polled starts", 1'b0, start);
    ring_expect(REG_COMMIT, 8'hFF, 8'h00, "COMMIT before the BIST start");
    poll_copy(REG_BIST_CTRL, 1, "BIST start");
    wait_bist_done("BIST start");
    ring_settle(10);
    ring_expect(REG_COMMIT, 8'hFF, 8'h00, "COMMIT before the BIST start and commit");
    poll_copy(REG_BIST_CTRL, 2, "BIST start and a commit in a row");
    wait_bist_done("BIST start and a commit in a row");
    ring_settle(10);
    ring_expect(REG_BIST_STATUS, 8'hFF, BIST_DONE, "BIST_STATUS after the polled starts");
    ring_one_frame("frame after the polled BIST starts");
  endtask

  // RESET EDGES
  // Each reset pin falls between two rising edges of its clock. Edge 1 is
  // the next rising edge, and the synchronized reset is asserted from edge
  // 2, so the outputs are checked just after edge 2, on the falling edge
  // and just before edge 3.
  localparam real EDGE_MARGIN_NS = 0.010;
  localparam real RING_PERIOD_NS = 10.0;

  function automatic void check_core_outputs(string when, string what);
    if (in_ready || out_valid || bist_done || bist_fail)
      fail($sformatf("%s: %s, in_ready %b out_valid %b bist_done %b bist_fail %b with the synchronized reset asserted",
                     what, when, in_ready, out_valid, bist_done, bist_fail));
  endfunction

  // Called on a falling clk edge. With streams set, the source and sink
  // must both hold their handshakes open when the reset takes hold.
  task automatic core_reset_edges(bit streams, string what);
    real second;
    int  accepted;

    rst_n = 1'b0;
    fork
      begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(posedge clk);
        @(negedge clk);
        if (streams && !(in_valid && in_ready && out_valid && out_ready))
          fail($sformatf("%s: between edges 1 and 2 in_valid %b in_ready %b out_valid %b out_ready %b, expected all high",
                         what, in_valid, in_ready, out_valid, out_ready));
        if (!streams && !(bist_done && bist_fail))
          fail($sformatf("%s: between edges 1 and 2 bist_done %b bist_fail %b, expected both high",
                         what, bist_done, bist_fail));
        @(posedge clk);
        second = $realtime;
        #(EDGE_MARGIN_NS);
        accepted = beats_accepted;
        check_core_outputs("10 ps after edge 2", what);
        @(negedge clk);
        check_core_outputs("on the falling edge after edge 2", what);
        #(second + period_ns - EDGE_MARGIN_NS - $realtime);
        check_core_outputs("10 ps before edge 3", what);
        if (streams && !in_valid) fail($sformatf("%s: the source no longer offers its beat before edge 3", what));
        if (beats_accepted != accepted)
          fail($sformatf("%s: the source counted a beat as taken at edge 3", what));
      end
    join
  endtask

  // Frames for the next node, one beat in every ring cycle
  function automatic void ring_feed(int index);
    ring_in_valid = 1'b1;
    ring_in_frame = index % 3 == 0;
    ring_in_data  = (index % 3 == 0) ? 8'd1 : (index % 3 == 1) ? (8'h80 | REG_CTRL) : 8'h0E;
  endfunction

  task automatic ring_reset_edges(string what);
    real second;
    int  index = 0;

    ring_acquire();
    ring_check_on = 1'b0;
    @(negedge ring_clk);
    repeat (4) begin
      #1;
      ring_feed(index++);
      @(negedge ring_clk);
    end
    #1;
    ring_feed(index++);
    #2;
    ring_rst_n = 1'b0;

    @(posedge ring_clk);
    #1;
    if (!ring_out_valid) fail($sformatf("%s: ring_out_valid low after edge 1, with beats arriving", what));
    @(negedge ring_clk);
    #1;
    ring_feed(index++);

    @(posedge ring_clk);
    second = $realtime;
    #1;
    if (ring_out_valid) fail($sformatf("%s: ring_out_valid high 1 ns after edge 2 (data %h)", what, ring_out_data));
    @(negedge ring_clk);
    if (ring_out_valid)
      fail($sformatf("%s: ring_out_valid high on the falling edge after edge 2 (data %h)", what, ring_out_data));
    #1;
    ring_feed(index++);
    #(second + RING_PERIOD_NS - EDGE_MARGIN_NS - $realtime);
    if (ring_out_valid)
      fail($sformatf("%s: ring_out_valid high 10 ps before edge 3 (data %h)", what, ring_out_data));

    // Five rising edges in reset, beats arriving throughout
    repeat (2) begin
      @(negedge ring_clk);
      #1;
      ring_feed(index++);
    end
    @(negedge ring_clk);
    #1;
    ring_rst_n    = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_frame = 1'b0;
    ring_in_data  = 8'h00;
    reset_staging();
    repeat (4) @(negedge ring_clk);
    ring_position = 3;
    ring_dropping = 1'b1;
    ring_check_on = 1'b1;
    ring_busy     = 1'b0;
    ring_expect(REG_ID, 8'hFF, ID_VALUE, {what, ", ID after the reset"});
  endtask

  task automatic test_reset_edge();
    longint start;
    int     total;

    load_case("ring");
    plain_traffic();
    init_engine();
    commit_config(frame_config[0]);
    for (int count = 0; count < 1000 && !in_ready; count++) @(negedge clk);
    if (!in_ready) fail("in_ready low with an enabled set held");

    // Core reset with both streams moving, in the middle of an input frame
    // and of an output tile
    total = 1000 * frame_beats(0);
    reset_stream();
    sink_arm(1'b0, total, total, expected_count, 0, 1, 1'b0);
    config_ready = ALL_FRAMES;
    @(negedge clk);
    fork
      source_run(SOURCE_INPUT, input_count, 0, 1000);
      begin
        start = cycle;
        while (!(in_valid && in_ready && out_valid && out_ready && frames_started >= 3
                 && frame_accepted >= 8 && frame_accepted <= 96
                 && sink_position % 64 >= 8 && sink_position % 64 <= 48)
               && cycle - start < 20_000)
          @(negedge clk);
        note($sformatf("core reset at input beat %0d of frame %0d, output beat %0d", frame_accepted,
                       frames_started - 1, sink_position));
        sink_ignore = 1'b1;
        core_reset_edges(1'b1, "core reset with both streams open");
        source_stop = 1'b1;
      end
    join
    for (int count = 0; count < 1000 && !in_ready; count++) @(negedge clk);
    if (!in_ready) fail("in_ready low 1000 cycles after the core reset");

    // Core reset after a BIST run with a stuck bit
    bist_run_stuck("g_linebuf[3].", 17, 1'b1, 18'h00008, "BIST before the core reset");
    @(negedge clk);
    core_reset_edges(1'b0, "core reset after BIST");
    for (int count = 0; count < 1000 && !in_ready; count++) @(negedge clk);
    if (!in_ready) fail("in_ready low 1000 cycles after the core reset that followed BIST");

    ring_reset_edges("ring reset with beats arriving");
  endtask

  // FULL-SIZE CLAMP COUNTS
  // Not in the CI runs. The case is written by make_cases.py --full-frame,
  // and +cases names the folder that holds it.
  task automatic test_clamp_full();
    logic [20:0] range;
    logic [20:0] azimuth;
    load_case("clamp_full");
    init_engine();
    run_case(1'b0, 1_200_000);
    state_checks(frame_count, 0, frame_count);
    expect_frame_counts(frame_count - 1, "after the last frame");
    read_count(1'b0, range);
    read_count(1'b1, azimuth);
    note($sformatf("%0d x %0d frame: CLAMP_R reads %0d, CLAMP_A reads %0d, the model gives %0d and %0d",
                   config_samples(frame_config[0]), config_lines(frame_config[0]), range, azimuth,
                   clamp_expected(0, 1'b0), clamp_expected(0, 1'b1)));
  endtask

  // COUNT SEQUENCES
  // The count checks run in a process of their own, which a test calls once
  // its own sequence is done. Verilator expands every task call in place,
  // and these sequences inside the main process made it too large to compile
  // in reasonable time.
  localparam int COUNTS_LAST_FRAME = 1;
  localparam int COUNTS_WATCH      = 2;
  localparam int COUNTS_RECONFIG   = 3;
  localparam int COUNTS_DRAIN      = 4;
  localparam int COUNTS_CORE_RESET = 5;
  localparam int COUNTS_RING_RESET = 6;
  localparam int COUNTS_RING       = 7;
  localparam int COUNTS_BIST       = 8;
  localparam int COUNTS_FULL       = 9;

  int count_sequence = 0;   // sequence asked for, 0 once it is done
  int count_argument = 0;

  task automatic start_counts(int which, int argument);
    while (count_sequence != 0) @(negedge clk);
    count_argument = argument;
    count_sequence = which;
  endtask

  task automatic finish_counts();
    while (count_sequence != 0) @(negedge clk);
  endtask

  task automatic run_counts(int which, int argument);
    start_counts(which, argument);
    finish_counts();
  endtask

  initial begin
    forever begin
      while (count_sequence == 0) @(negedge clk);
      case (count_sequence)
        COUNTS_LAST_FRAME: expect_frame_counts(count_argument, "after the last frame");
        COUNTS_WATCH:      watch_counts(count_argument, "counts after each frame");
        COUNTS_RECONFIG:   reconfig_counts(count_argument);
        COUNTS_DRAIN:      drain_counts(count_argument);
        COUNTS_CORE_RESET: core_reset_counts(count_argument);
        COUNTS_RING_RESET: ring_reset_counts(count_argument);
        COUNTS_RING:       ring_counts(count_argument);
        COUNTS_BIST:       bist_counts(count_argument);
        COUNTS_FULL:       test_clamp_full();
        default:           fail($sformatf("unknown count sequence %0d", count_sequence));
      endcase
      count_sequence = 0;
    end
  end

  // WATCHDOG AND MAIN
  initial begin
    longint limit_ns = 400_000;
    string  names    = "";
    void'($value$plusargs("test=%s", names));
    if (names == "workload" || names == "clamp_full") limit_ns = 1_500_000;
    if (names == "both_resets") limit_ns = 2_000_000;
    #(limit_ns * 1.0);
    fail($sformatf("watchdog: no verdict after %0d ns", limit_ns));
    finish_test();
  end

  task automatic run_test(string name);
    test_name = name;
    case (name)
      "workload":       test_workload();
      "n1":             test_plain("n1", 1'b0);
      "stalls":         test_stalls();
      "reconfig":       test_reconfig();
      "drain":          test_drain();
      "core_reset":     test_core_reset();
      "ring_reset":     test_ring_reset();
      "both_resets":    test_both_resets();
      "ring":           test_ring();
      "bist":           test_bist();
      "framing":        test_plain("framing", 1'b1);
      "scan":           test_scan();
      "clamp_full":     run_counts(COUNTS_FULL, 0);
      "commit_copying": test_commit_copying();
      "reset_edge":     test_reset_edge();
      default:          fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  // Tests named with commas between them run in turn in one run
  initial begin
    string names = "";
    int    first = 0;
    void'($value$plusargs("test=%s", names));
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == ",") begin
        run_test(names.substr(first, index - 1));
        first = index + 1;
      end
    end
    test_name = names;
    finish_test();
  end

endmodule
