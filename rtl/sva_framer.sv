// Input framer: skid buffer, frame counts and the range neighbour window.
module sva_framer
  import sva_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [63:0]        in_data,
  input  logic               in_eol,
  input  logic               in_eot,
  input  logic               config_valid,
  input  frame_config_t      held_config,
  input  logic               bist_request,
  input  logic               bist_running,
  input  logic               frame_done,
  output logic [1:0][31:0]   range_g,
  output logic [1:0][31:0]   range_a,
  output logic [1:0][31:0]   range_b,
  output logic [1:0]         range_pass,
  output logic [15:0]        range_wmax,
  output beat_tag_t          range_tag,
  output frame_config_t [3:0] slot_config,
  output logic               engine_idle,
  output logic               frame_open,
  output logic               error_eol,
  output logic               error_short,
  output logic               error_long
);

  typedef struct packed {
    logic        eot;
    logic        eol;
    logic [63:0] data;
  } input_beat_t;

  // CLOCK GATE
  logic gated_clk;

  sva_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // STATE
  input_beat_t [1:0] skid;              // entry 0 is the head
  logic [1:0]        skid_count;
  logic              in_ready_q;
  logic              dropping;
  logic [1:0]        frames_in_flight;

  logic              open_q;
  logic              flushing;          // taking flush positions, lines L to L+N-1
  logic              padding;           // taking zero beats after an early in_eot
  logic [10:0]       take_line;
  logic [8:0]        take_beat;
  logic [1:0]        frame_slot;
  frame_config_t [3:0] slot_config_q;

  logic [1:0][31:0]  current_data;
  logic [1:0][31:0]  previous_data;
  logic              current_pending;
  logic              current_valid;
  logic              current_first;
  logic              current_last;
  logic [1:0]        current_slot;
  logic [10:0]       current_line;
  logic [8:0]        current_beat;

  // POSITION OF THE NEXT TAKE
  logic [4:0]  frame_blocks;           // S/32, 0 for 1,024
  logic [10:0] frame_lines;
  logic        frame_n_is_2;
  logic [8:0]  last_beat;
  logic [10:0] end_line;
  logic        line_end;
  logic        frame_end;
  logic        data_end;

  assign frame_blocks = slot_config_q[frame_slot].samples[9:5];
  assign frame_lines  = slot_config_q[frame_slot].lines;
  assign frame_n_is_2 = slot_config_q[frame_slot].n_is_2;

  // S is a multiple of 32, so S/2 - 1 ends in four ones.
  assign last_beat = {frame_blocks - 5'd1, 4'b1111};
  assign end_line  = flushing ? frame_lines + {10'd0, frame_n_is_2} : frame_lines - 11'd1;
  assign line_end  = open_q & (take_beat == last_beat);
  assign frame_end = line_end & (take_line == end_line);
  assign data_end  = frame_end & ~flushing;

  // TAKE DECISION
  input_beat_t head;
  logic        head_valid;
  logic        start_allowed;
  logic        position_ready;
  logic        take;
  logic        take_input;
  logic        frame_start;
  logic [1:0]  next_slot;

  assign head       = skid[0];
  assign head_valid = skid_count != 2'd0;

  assign start_allowed = config_valid & held_config.enable & ~bist_request & ~bist_running
                       & ~dropping & head_valid;
  assign position_ready = open_q ? (flushing | padding | head_valid) : start_allowed;

  assign take        = advance & position_ready;
  assign take_input  = take & ~(open_q & (flushing | padding));
  assign frame_start = take & ~open_q;
  assign next_slot   = frame_slot + 2'd1;

  // FLAG CHECKS
  logic eol_mismatch;
  logic short_frame;
  logic long_frame;

  assign eol_mismatch = take_input & (head.eol != line_end);
  assign short_frame  = take_input & head.eot & ~data_end;
  assign long_frame   = take_input & ~head.eot & data_end;

  // SKID BUFFER
  input_beat_t incoming;
  logic        push;
  logic        pop;
  logic        drop_pop;
  logic [1:0]  skid_count_next;
  logic        open_next;

  assign incoming = {in_eot, in_eol, in_data};
  assign push     = in_valid & in_ready;
  assign drop_pop = dropping & head_valid;
  assign pop      = take_input | drop_pop;

  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};
  assign open_next       = take ? ~(open_q & flushing & frame_end) : open_q;

  // Entries beyond the count are free to load, so only a held entry 1 keeps its value.
  always_ff @(posedge clk) begin
    if (pop | ~head_valid) begin
      skid[0] <= skid_count[1] ? skid[1] : incoming;
    end
    if (~skid_count[1] | pop) begin
      skid[1] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      in_ready_q <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      in_ready_q <= config_valid & ~bist_request & ~bist_running
                  & (held_config.enable | open_next) & (skid_count_next != 2'd2);
    end
  end

  // The port is masked by the reset itself, because in_ready_q clears only
  // at the edge after the reset is asserted.
  assign in_ready = in_ready_q & ~rst;

  // DROPPING AND ERRORS
  always_ff @(posedge clk) begin
    if (rst) begin
      dropping    <= 1'b0;
      error_eol   <= 1'b0;
      error_short <= 1'b0;
      error_long  <= 1'b0;
    end else begin
      if (long_frame) begin
        dropping <= 1'b1;
      end else if (drop_pop & head.eot) begin
        dropping <= 1'b0;
      end
      error_eol   <= eol_mismatch;
      error_short <= short_frame;
      error_long  <= long_frame;
    end
  end

  // FRAMES IN FLIGHT
  always_ff @(posedge clk) begin
    if (rst) begin
      frames_in_flight <= 2'd0;
    end else begin
      frames_in_flight <= frames_in_flight + {1'b0, frame_start} - {1'b0, frame_done};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(frame_start && !frame_done && frames_in_flight == 2'd3))
        else $error("sva_framer: more than three frames in flight");
      assert (!(frame_done && !frame_start && frames_in_flight == 2'd0))
        else $error("sva_framer: frame_done with no frame in flight");
    end
  end

  assign engine_idle = frames_in_flight == 2'd0;
  assign frame_open  = open_q;

  // FRAME COUNTERS
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      open_q     <= 1'b0;
      flushing   <= 1'b0;
      padding    <= 1'b0;
      take_line  <= 11'd0;
      take_beat  <= 9'd0;
      frame_slot <= 2'd0;
    end else if (take) begin
      open_q    <= open_next;
      take_beat <= line_end ? 9'd0 : take_beat + 9'd1;
      if (line_end) begin
        take_line <= (flushing & frame_end) ? 11'd0 : take_line + 11'd1;
      end
      if (frame_end) begin
        flushing <= ~flushing;
      end
      if (short_frame) begin
        padding <= 1'b1;
      end else if (frame_end) begin
        padding <= 1'b0;
      end
      if (frame_start) begin
        frame_slot <= next_slot;
      end
    end
  end

  // CONFIGURATION SLOTS
  always_ff @(posedge gated_clk) begin
    if (frame_start) begin
      slot_config_q[next_slot] <= held_config;
    end
  end

  assign slot_config = slot_config_q;

  // NEIGHBOUR WINDOW
  // The current beat waits for the beat after it, except at a line end, where
  // it goes out on the first advance with nothing to take.
  logic emit;

  assign emit = advance & current_pending & (position_ready | current_last);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      current_pending <= 1'b0;
    end else begin
      current_pending <= take | (current_pending & ~emit);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      previous_data <= current_data;
      current_data  <= take_input ? head.data : 64'd0;
      current_valid <= ~(open_q & flushing);
      current_first <= take_beat == 9'd0;
      current_last  <= line_end;
      current_slot  <= frame_start ? next_slot : frame_slot;
      current_line  <= take_line;
      current_beat  <= take_beat;
    end
  end

  // RANGE TRIPLET
  logic [1:0][31:0] next_data;
  logic             n_is_2;
  logic             bypass;

  assign n_is_2    = slot_config_q[current_slot].n_is_2;
  assign bypass    = slot_config_q[current_slot].bypass_range;
  assign next_data = padding ? 64'd0 : head.data;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      range_tag.valid <= 1'b0;
      range_tag.flush <= 1'b0;
    end else begin
      range_tag.valid <= emit & current_valid;
      range_tag.flush <= emit & ~current_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    range_tag.slot <= current_slot;
    range_tag.line <= current_line;
    range_tag.beat <= current_beat;
    range_g        <= current_data;
    range_a[0]     <= n_is_2 ? previous_data[0] : previous_data[1];
    range_b[0]     <= n_is_2 ? next_data[0] : current_data[1];
    range_a[1]     <= n_is_2 ? previous_data[1] : current_data[0];
    range_b[1]     <= n_is_2 ? next_data[1] : next_data[0];
    range_pass[0]  <= current_first | (n_is_2 & current_last) | bypass;
    range_pass[1]  <= (n_is_2 & current_first) | current_last | bypass;
    range_wmax     <= slot_config_q[current_slot].wmax_range;
  end

endmodule
