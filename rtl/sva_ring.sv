// Register ring node with the configuration and status transfers to the core.
module sva_ring
  import sva_pkg::*;
(
  input  logic          ring_clk,
  input  logic          ring_rst,
  input  logic          ring_in_valid,
  input  logic          ring_in_frame,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic          ring_out_frame,
  output logic [7:0]    ring_out_data,
  input  logic          clk,
  input  logic          rst,
  output logic          config_valid,
  output frame_config_t held_config,
  output logic          commit_seen,
  output logic          bist_request,
  input  logic          engine_idle,
  input  logic          error_eol,
  input  logic          error_short,
  input  logic          error_long,
  input  logic          bist_refused,
  input  logic          frame_done,
  input  logic          bist_running,
  input  logic          bist_done,
  input  logic          bist_fail,
  input  logic [17:0]   fail_map,
  input  logic [20:0]   range_clamps,
  input  logic [20:0]   azimuth_clamps
);

  // REGISTER MAP
  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CTRL        = 7'h01;
  localparam logic [6:0] ADDR_S_LO        = 7'h02;
  localparam logic [6:0] ADDR_S_HI        = 7'h03;
  localparam logic [6:0] ADDR_L_LO        = 7'h04;
  localparam logic [6:0] ADDR_L_HI        = 7'h05;
  localparam logic [6:0] ADDR_WMAX_R_LO   = 7'h06;
  localparam logic [6:0] ADDR_WMAX_R_HI   = 7'h07;
  localparam logic [6:0] ADDR_WMAX_A_LO   = 7'h08;
  localparam logic [6:0] ADDR_WMAX_A_HI   = 7'h09;
  localparam logic [6:0] ADDR_COMMIT      = 7'h0A;
  localparam logic [6:0] ADDR_STATUS      = 7'h0B;
  localparam logic [6:0] ADDR_ERRORS      = 7'h0C;
  localparam logic [6:0] ADDR_FRAMES_LO   = 7'h0D;
  localparam logic [6:0] ADDR_FRAMES_HI   = 7'h0E;
  localparam logic [6:0] ADDR_BIST_CTRL   = 7'h10;
  localparam logic [6:0] ADDR_BIST_STATUS = 7'h11;
  localparam logic [6:0] ADDR_FAIL_MAP_0  = 7'h12;
  localparam logic [6:0] ADDR_FAIL_MAP_1  = 7'h13;
  localparam logic [6:0] ADDR_FAIL_MAP_2  = 7'h14;
  localparam logic [6:0] ADDR_CLAMP_R_LO  = 7'h15;
  localparam logic [6:0] ADDR_CLAMP_R_MID = 7'h16;
  localparam logic [6:0] ADDR_CLAMP_R_HI  = 7'h17;
  localparam logic [6:0] ADDR_CLAMP_A_LO  = 7'h18;
  localparam logic [6:0] ADDR_CLAMP_A_MID = 7'h19;
  localparam logic [6:0] ADDR_CLAMP_A_HI  = 7'h1A;

  localparam logic [7:0]  ID_VALUE           = 8'h5A;
  localparam logic [3:0]  DEFAULT_CONTROL    = 4'b1000;   // N = 2, disabled
  localparam logic [15:0] DEFAULT_SAMPLES    = 16'd1024;
  localparam logic [15:0] DEFAULT_LINES      = 16'd1024;
  localparam logic [15:0] DEFAULT_WMAX       = 16'h8000;

  // TRANSFER WORDS
  typedef struct packed {
    logic          commit;
    logic          bist_start;
    frame_config_t frame;
  } config_word_t;

  typedef struct packed {
    logic        configured;
    logic        enabled;
    logic        idle;
    logic [3:0]  errors;
    logic [15:0] frames;
    logic        bist_running;
    logic        bist_fail;
    logic        bist_done;
    logic [17:0] fail_map;
  } status_word_t;

  // The clamp counts travel beside the status word rather than in it, so that
  // the status registers keep their bit positions.
  typedef struct packed {
    logic [20:0] range_clamps;
    logic [20:0] azimuth_clamps;
  } count_word_t;

  localparam frame_config_t DEFAULT_CONFIG = '{
    enable:         DEFAULT_CONTROL[0],
    bypass_range:   DEFAULT_CONTROL[1],
    bypass_azimuth: DEFAULT_CONTROL[2],
    n_is_2:         DEFAULT_CONTROL[3],
    samples:        DEFAULT_SAMPLES[10:0],
    lines:          DEFAULT_LINES[10:0],
    wmax_range:     DEFAULT_WMAX,
    wmax_azimuth:   DEFAULT_WMAX
  };

  // RING DOMAIN

  typedef enum logic [1:0] {
    WAIT_HOP,
    WAIT_COMMAND,
    WAIT_DATA
  } node_phase_t;

  node_phase_t node_phase_q;
  logic        node_lost_q;      // beats are dropped until the next frame start
  logic        node_here_q;      // open frame arrived with hop count 0
  logic [7:0]  node_command_q;

  logic        ring_out_valid_q;
  logic        ring_out_frame_q;
  logic [7:0]  ring_out_data_q;

  logic [3:0]  stage_control_q;
  logic [15:0] stage_samples_q;
  logic [15:0] stage_lines_q;
  logic [15:0] stage_wmax_range_q;
  logic [15:0] stage_wmax_azimuth_q;

  frame_config_t committed_q;
  logic          commit_pending_q;
  logic          rejected_q;
  logic          ring_reset_seen_q;

  logic          update_pending_q;
  logic          update_commit_q;
  logic          update_bist_q;
  config_word_t  config_bus_q;
  logic          config_loaded_q;
  logic          config_ack_q;

  status_word_t  status_capture_q;
  logic          status_valid_q;
  logic          status_ack_q;
  logic [7:0]    frames_snapshot_q;
  logic [9:0]    fail_map_snapshot_q;
  count_word_t   count_capture_q;
  logic [12:0]   range_snapshot_q;
  logic [12:0]   azimuth_snapshot_q;

  logic          config_request_q;
  logic          status_request_q;
  status_word_t  status_bus_q;
  count_word_t   count_bus_q;

  // NODE
  logic       beat;
  logic       hop_beat;
  logic       command_beat;
  logic       data_beat;
  logic       execute_write;
  logic       execute_read;
  logic [6:0] address;
  logic [7:0] read_data;

  assign beat          = ring_in_valid & (ring_in_frame | ~node_lost_q);
  assign hop_beat      = beat & ring_in_frame;
  assign command_beat  = beat & ~ring_in_frame & (node_phase_q == WAIT_COMMAND);
  assign data_beat     = beat & ~ring_in_frame & (node_phase_q == WAIT_DATA);
  assign execute_write = data_beat & node_here_q & node_command_q[7];
  assign execute_read  = data_beat & node_here_q & ~node_command_q[7];
  assign address       = node_command_q[6:0];

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      node_phase_q <= WAIT_HOP;
      node_lost_q  <= 1'b1;
    end else begin
      if (hop_beat) begin
        node_phase_q <= WAIT_COMMAND;
        node_lost_q  <= 1'b0;
      end else if (command_beat) begin
        node_phase_q <= WAIT_DATA;
      end else if (data_beat) begin
        node_phase_q <= WAIT_HOP;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (hop_beat) begin
      node_here_q <= (ring_in_data == 8'd0);
    end
    if (command_beat) begin
      node_command_q <= ring_in_data;
    end
  end

  // FORWARDING
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid_q <= 1'b0;
    end else begin
      ring_out_valid_q <= beat;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_frame_q <= ring_in_frame;
    if (hop_beat) begin
      ring_out_data_q <= ring_in_data - 8'd1;
    end else if (execute_read) begin
      ring_out_data_q <= read_data;
    end else begin
      ring_out_data_q <= ring_in_data;
    end
  end

  // Masked by the ring reset, since the flop clears one edge after it
  assign ring_out_valid = ring_out_valid_q & ~ring_rst;
  assign ring_out_frame = ring_out_frame_q;
  assign ring_out_data  = ring_out_data_q;

  // STAGING REGISTERS
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      stage_control_q      <= DEFAULT_CONTROL;
      stage_samples_q      <= DEFAULT_SAMPLES;
      stage_lines_q        <= DEFAULT_LINES;
      stage_wmax_range_q   <= DEFAULT_WMAX;
      stage_wmax_azimuth_q <= DEFAULT_WMAX;
    end else if (execute_write) begin
      case (address)
        ADDR_CTRL:      stage_control_q            <= ring_in_data[3:0];
        ADDR_S_LO:      stage_samples_q[7:0]       <= ring_in_data;
        ADDR_S_HI:      stage_samples_q[15:8]      <= ring_in_data;
        ADDR_L_LO:      stage_lines_q[7:0]         <= ring_in_data;
        ADDR_L_HI:      stage_lines_q[15:8]        <= ring_in_data;
        ADDR_WMAX_R_LO: stage_wmax_range_q[7:0]    <= ring_in_data;
        ADDR_WMAX_R_HI: stage_wmax_range_q[15:8]   <= ring_in_data;
        ADDR_WMAX_A_LO: stage_wmax_azimuth_q[7:0]  <= ring_in_data;
        ADDR_WMAX_A_HI: stage_wmax_azimuth_q[15:8] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // COMMIT
  logic          samples_legal;
  logic          lines_legal;
  logic          bus_busy;
  logic          copying;
  logic          commit_request;
  logic          commit_accept;
  logic          commit_reject;
  logic          bist_start;
  frame_config_t staged;

  assign samples_legal = (stage_samples_q[4:0] == 5'd0) & (stage_samples_q >= 16'd32)
                       & (stage_samples_q <= 16'd1024);
  assign lines_legal   = (stage_lines_q[1:0] == 2'd0) & (stage_lines_q >= 16'd8)
                       & (stage_lines_q <= 16'd1024);

  // A copy runs from the accepted commit or BIST start, through the wait for
  // the core's request, until the acknowledge falls. The bus itself is busy
  // only from its load.
  assign bus_busy       = config_loaded_q | config_ack_q;
  assign copying        = update_pending_q | bus_busy;
  assign commit_request = commit_pending_q
                        | (execute_write & (address == ADDR_COMMIT) & ring_in_data[0]);
  assign commit_accept  = commit_request & ~copying & samples_legal & lines_legal;
  assign commit_reject  = commit_request & ~copying & ~(samples_legal & lines_legal);
  assign bist_start     = execute_write & (address == ADDR_BIST_CTRL) & ring_in_data[0];

  assign staged = '{
    enable:         stage_control_q[0],
    bypass_range:   stage_control_q[1],
    bypass_azimuth: stage_control_q[2],
    n_is_2:         stage_control_q[3],
    samples:        stage_samples_q[10:0],
    lines:          stage_lines_q[10:0],
    wmax_range:     stage_wmax_range_q,
    wmax_azimuth:   stage_wmax_azimuth_q
  };

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      committed_q       <= DEFAULT_CONFIG;
      commit_pending_q  <= 1'b0;
      rejected_q        <= 1'b0;
      ring_reset_seen_q <= 1'b1;
    end else begin
      commit_pending_q <= commit_request & copying;
      if (commit_accept) begin
        committed_q       <= staged;
        rejected_q        <= 1'b0;
        ring_reset_seen_q <= 1'b0;
      end else if (commit_reject) begin
        rejected_q <= 1'b1;
      end
    end
  end

  // CONFIGURATION TRANSFER
  logic config_request_seen;
  logic config_load;

  sva_sync u_sync_config_request (
    .clk   (ring_clk),
    .clear (ring_rst),
    .d     (config_request_q),
    .q     (config_request_seen)
  );

  assign config_load = config_request_seen & ~bus_busy;

  // A flag set in the cycle of a load stays set for the next copy.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      update_pending_q <= 1'b0;
      update_commit_q  <= 1'b0;
      update_bist_q    <= 1'b0;
      config_loaded_q  <= 1'b0;
      config_ack_q     <= 1'b0;
    end else begin
      update_pending_q <= commit_accept | bist_start | (update_pending_q & ~config_load);
      update_commit_q  <= commit_accept | (update_commit_q & ~config_load);
      update_bist_q    <= bist_start | (update_bist_q & ~config_load);
      config_loaded_q  <= config_load;
      config_ack_q     <= config_loaded_q | (config_ack_q & config_request_seen);
    end
  end

  // The bus has no reset, so a reset on either side never moves it under a capture.
  always_ff @(posedge ring_clk) begin
    if (config_load) begin
      config_bus_q <= '{commit: update_commit_q, bist_start: update_bist_q, frame: committed_q};
    end
  end

  // STATUS CAPTURE
  logic status_request_seen;
  logic status_capture;

  sva_sync u_sync_status_request (
    .clk   (ring_clk),
    .clear (ring_rst),
    .d     (status_request_q),
    .q     (status_request_seen)
  );

  assign status_capture = status_request_seen & ~status_ack_q;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_ack_q   <= 1'b0;
      status_valid_q <= 1'b0;
    end else begin
      status_ack_q   <= status_request_seen;
      status_valid_q <= status_valid_q | status_capture;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (status_capture) begin
      status_capture_q <= status_bus_q;
      count_capture_q  <= count_bus_q;
    end
  end

  // Status reads 0 until the first capture after a ring reset.
  status_word_t status;
  count_word_t  counts;

  assign status = status_valid_q ? status_capture_q : '0;
  assign counts = status_valid_q ? count_capture_q : '0;

  // READ DATA
  always_comb begin
    read_data = 8'd0;
    case (address)
      ADDR_ID:          read_data = ID_VALUE;
      ADDR_CTRL:        read_data = {4'd0, stage_control_q};
      ADDR_S_LO:        read_data = stage_samples_q[7:0];
      ADDR_S_HI:        read_data = stage_samples_q[15:8];
      ADDR_L_LO:        read_data = stage_lines_q[7:0];
      ADDR_L_HI:        read_data = stage_lines_q[15:8];
      ADDR_WMAX_R_LO:   read_data = stage_wmax_range_q[7:0];
      ADDR_WMAX_R_HI:   read_data = stage_wmax_range_q[15:8];
      ADDR_WMAX_A_LO:   read_data = stage_wmax_azimuth_q[7:0];
      ADDR_WMAX_A_HI:   read_data = stage_wmax_azimuth_q[15:8];
      ADDR_COMMIT:      read_data = {6'd0, copying | commit_pending_q, commit_pending_q};
      ADDR_STATUS:      read_data = {3'd0, status.enabled, status.idle, rejected_q,
                                     ring_reset_seen_q, status.configured};
      ADDR_ERRORS:      read_data = {4'd0, status.errors};
      ADDR_FRAMES_LO:   read_data = status.frames[7:0];
      ADDR_FRAMES_HI:   read_data = frames_snapshot_q;
      ADDR_BIST_STATUS: read_data = {5'd0, status.bist_running, status.bist_fail, status.bist_done};
      ADDR_FAIL_MAP_0:  read_data = status.fail_map[7:0];
      ADDR_FAIL_MAP_1:  read_data = fail_map_snapshot_q[7:0];
      ADDR_FAIL_MAP_2:  read_data = {6'd0, fail_map_snapshot_q[9:8]};
      ADDR_CLAMP_R_LO:  read_data = counts.range_clamps[7:0];
      ADDR_CLAMP_R_MID: read_data = range_snapshot_q[7:0];
      ADDR_CLAMP_R_HI:  read_data = {3'd0, range_snapshot_q[12:8]};
      ADDR_CLAMP_A_LO:  read_data = counts.azimuth_clamps[7:0];
      ADDR_CLAMP_A_MID: read_data = azimuth_snapshot_q[7:0];
      ADDR_CLAMP_A_HI:  read_data = {3'd0, azimuth_snapshot_q[12:8]};
      default: ;
    endcase
  end

  // SNAPSHOTS
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      frames_snapshot_q   <= '0;
      fail_map_snapshot_q <= '0;
      range_snapshot_q    <= '0;
      azimuth_snapshot_q  <= '0;
    end else if (execute_read) begin
      if (address == ADDR_FRAMES_LO) begin
        frames_snapshot_q <= status.frames[15:8];
      end
      if (address == ADDR_FAIL_MAP_0) begin
        fail_map_snapshot_q <= status.fail_map[17:8];
      end
      if (address == ADDR_CLAMP_R_LO) begin
        range_snapshot_q <= counts.range_clamps[20:8];
      end
      if (address == ADDR_CLAMP_A_LO) begin
        azimuth_snapshot_q <= counts.azimuth_clamps[20:8];
      end
    end
  end

  // CORE DOMAIN

  // WAKE-UP HOLD
  // A ring that saw a request just before a short core reset can still act on
  // it for up to four ring cycles. Both transfers wait 48 clk cycles (43 ns)
  // after the reset, so that neither bus is loaded under a capture and no late
  // acknowledge is taken for a new request.
  localparam logic [5:0] WAKE_CYCLES = 6'd48;

  logic [5:0] wake_count_q;
  logic       awake;

  assign awake = (wake_count_q == 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_count_q <= WAKE_CYCLES;
    end else if (!awake) begin
      wake_count_q <= wake_count_q - 6'd1;
    end
  end

  // CONFIGURATION COPY
  logic         config_ack_seen;
  logic         update_seen;
  logic         config_capture;
  logic         config_valid_q;
  logic         config_taken_q;
  config_word_t held_config_q;

  sva_sync #(.RESET_VALUE(1'b1)) u_sync_config_ack (
    .clk   (clk),
    .clear (rst),
    .d     (config_ack_q),
    .q     (config_ack_seen)
  );

  sva_sync u_sync_update (
    .clk   (clk),
    .clear (rst),
    .d     (update_pending_q),
    .q     (update_seen)
  );

  assign config_capture = config_request_q & config_ack_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_request_q <= 1'b0;
      config_valid_q   <= 1'b0;
      config_taken_q   <= 1'b0;
      held_config_q    <= '0;
    end else begin
      if (config_request_q) begin
        config_request_q <= ~config_ack_seen;
      end else begin
        config_request_q <= awake & (~config_valid_q | update_seen) & ~config_ack_seen;
      end
      config_taken_q <= config_capture;
      if (config_capture) begin
        config_valid_q <= 1'b1;
        held_config_q  <= config_bus_q;
      end
    end
  end

  assign config_valid = config_valid_q;
  assign held_config  = held_config_q.frame;
  assign commit_seen  = config_taken_q & held_config_q.commit;
  assign bist_request = config_taken_q & held_config_q.bist_start;

  // ERRORS AND FRAME COUNT
  logic [3:0]  errors_q;
  logic [15:0] frames_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      errors_q <= '0;
      frames_q <= '0;
    end else begin
      errors_q <= (commit_seen ? 4'd0 : errors_q)
                | {bist_refused, error_long, error_short, error_eol};
      frames_q <= frames_q + {15'd0, frame_done};
    end
  end

  // CLAMP COUNTS
  // Both passes are taken together when the frame's last output beat leaves.
  count_word_t clamps_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      clamps_q <= '0;
    end else if (frame_done) begin
      clamps_q <= {range_clamps, azimuth_clamps};
    end
  end

  // STATUS TRANSFER
  logic         status_ack_seen;
  logic         status_load;
  logic         status_loaded_q;
  status_word_t status_now;

  sva_sync #(.RESET_VALUE(1'b1)) u_sync_status_ack (
    .clk   (clk),
    .clear (rst),
    .d     (status_ack_q),
    .q     (status_ack_seen)
  );

  assign status_load = awake & ~status_loaded_q & ~status_request_q & ~status_ack_seen;

  assign status_now = '{
    configured:   config_valid_q,
    enabled:      held_config_q.frame.enable,
    idle:         engine_idle,
    errors:       errors_q,
    frames:       frames_q,
    bist_running: bist_running,
    bist_fail:    bist_fail,
    bist_done:    bist_done,
    fail_map:     fail_map
  };

  always_ff @(posedge clk) begin
    if (rst) begin
      status_loaded_q  <= 1'b0;
      status_request_q <= 1'b0;
    end else begin
      status_loaded_q  <= status_load;
      status_request_q <= status_loaded_q | (status_request_q & ~status_ack_seen);
    end
  end

  // No reset, like the configuration bus
  always_ff @(posedge clk) begin
    if (status_load) begin
      status_bus_q <= status_now;
      count_bus_q  <= clamps_q;
    end
  end

endmodule
