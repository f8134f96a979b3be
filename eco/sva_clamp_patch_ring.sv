// Held clamp counts, their status transfer, snapshots and reads, as the ECO adds them to the ring.
module sva_clamp_patch_ring (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst,
  input  logic        ring_rst,
  input  logic        frame_done_n,
  input  logic [20:0] range_clamps,
  input  logic [20:0] azimuth_clamps,
  // status transfer registers, inverted
  input  logic [5:0]  wake_count_n,
  input  logic        status_loaded_n,
  input  logic        status_request_n,
  input  logic        status_ack_seen_n,      // u_sync_status_ack.second_q
  input  logic        status_request_seen_n,  // u_sync_status_request.second_q
  input  logic        status_ack_n,
  input  logic        status_valid_n,
  // ring node registers, inverted, and ring ports
  input  logic        wait_data_n,            // node_phase_q one-hot bit of WAIT_DATA
  input  logic        node_lost_n,
  input  logic        node_here_n,
  input  logic [7:0]  node_command_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_frame,
  input  logic [7:0]  ring_out_data_old,      // next value of ring_out_data_q in release 1.1
  output logic [7:0]  ring_out_data_next
);

  // RING CONTROL
  // The same terms as in sva_ring, from its registers and ports
  logic       status_load;
  logic       status_capture;
  logic       execute_read;
  logic [6:0] address;

  assign status_load    = (wake_count_n == 6'h3F) & status_loaded_n & status_request_n & status_ack_seen_n;
  assign status_capture = ~status_request_seen_n & status_ack_n;
  assign execute_read   = ring_in_valid & (ring_in_frame | node_lost_n) & ~ring_in_frame & ~wait_data_n
                        & ~node_here_n & node_command_n[7];
  assign address        = ~node_command_n[6:0];

  // HELD COUNTS AND TRANSFER
  logic [41:0] clamps_q;
  logic [41:0] count_bus_q;
  logic [41:0] count_capture_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      clamps_q <= '0;
    end else if (!frame_done_n) begin
      clamps_q <= {range_clamps, azimuth_clamps};
    end
  end

  always_ff @(posedge clk) begin
    if (status_load) begin
      count_bus_q <= clamps_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (status_capture) begin
      count_capture_q <= count_bus_q;
    end
  end

  // SNAPSHOTS AND READS
  logic [41:0] counts;
  logic [12:0] range_snapshot_q;
  logic [12:0] azimuth_snapshot_q;
  logic [7:0]  read_data;
  logic        read_hit;

  assign counts = status_valid_n ? '0 : count_capture_q;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      range_snapshot_q   <= '0;
      azimuth_snapshot_q <= '0;
    end else if (execute_read) begin
      if (address == 7'h15) begin
        range_snapshot_q <= counts[41:29];
      end
      if (address == 7'h18) begin
        azimuth_snapshot_q <= counts[20:8];
      end
    end
  end

  always_comb begin
    read_hit  = 1'b1;
    read_data = 8'd0;
    case (address)
      7'h15:   read_data = counts[28:21];
      7'h16:   read_data = range_snapshot_q[7:0];
      7'h17:   read_data = {3'd0, range_snapshot_q[12:8]};
      7'h18:   read_data = counts[7:0];
      7'h19:   read_data = azimuth_snapshot_q[7:0];
      7'h1A:   read_data = {3'd0, azimuth_snapshot_q[12:8]};
      default: read_hit = 1'b0;
    endcase
  end

  assign ring_out_data_next = (execute_read & read_hit) ? read_data : ring_out_data_old;

endmodule
