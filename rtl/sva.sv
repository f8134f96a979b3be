// SVA engine top level: reset synchronizers and the unit instances.
module sva (
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_eol,
  input  logic        in_eot,
  input  logic [63:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_eol,
  output logic        out_eot,
  output logic [63:0] out_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_frame,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_frame,
  output logic [7:0]  ring_out_data,
  input  logic        test_mode,
  input  logic        scan_en,
  // The flow stitches the scan chains after placement, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,
  output logic        bist_done,
  output logic        bist_fail
);

  import sva_pkg::*;

  // RESETS

  logic rst_sync_n;
  logic ring_rst_sync_n;
  logic rst;
  logic ring_rst;

  sva_sync u_sync_rst (
    .clk   (clk),
    .clear (1'b0),
    .d     (rst_n),
    .q     (rst_sync_n)
  );

  sva_sync u_sync_ring_rst (
    .clk   (ring_clk),
    .clear (1'b0),
    .d     (ring_rst_n),
    .q     (ring_rst_sync_n)
  );

  assign rst      = !rst_sync_n;
  assign ring_rst = !ring_rst_sync_n;

  // CONFIGURATION AND CONTROL

  logic                    advance;
  logic                    config_valid;
  frame_config_t           held_config;
  frame_config_t [3:0]     slot_config;
  logic                    bist_request;
  logic                    bist_running;
  logic                    bist_refused;
  logic [17:0]             fail_map;
  logic                    engine_idle;
  logic                    frame_done;
  logic                    error_eol;
  logic                    error_short;
  logic                    error_long;
  logic [20:0]             range_clamps;
  logic [20:0]             azimuth_clamps;

  // INPUT FRAMER

  logic [1:0][31:0] range_g;
  logic [1:0][31:0] range_a;
  logic [1:0][31:0] range_b;
  logic [1:0]       range_pass;
  logic [15:0]      range_wmax;
  beat_tag_t        range_tag;

  sva_framer u_framer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .advance      (advance),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_eol       (in_eol),
    .in_eot       (in_eot),
    .config_valid (config_valid),
    .held_config  (held_config),
    .bist_request (bist_request),
    .bist_running (bist_running),
    .frame_done   (frame_done),
    .range_g      (range_g),
    .range_a      (range_a),
    .range_b      (range_b),
    .range_pass   (range_pass),
    .range_wmax   (range_wmax),
    .range_tag    (range_tag),
    .slot_config  (slot_config),
    .engine_idle  (engine_idle),
    // No other unit takes frame_open.
    /* verilator lint_off PINCONNECTEMPTY */
    .frame_open   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .error_eol    (error_eol),
    .error_short  (error_short),
    .error_long   (error_long)
  );

  // RANGE PASS

  logic [1:0][31:0] range_y;
  beat_tag_t        range_y_tag;
  beat_tag_t        range_ahead_tag;

  sva_solver_array u_range (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .advance       (advance),
    .in_g          (range_g),
    .in_a          (range_a),
    .in_b          (range_b),
    .in_pass       (range_pass),
    .in_wmax       (range_wmax),
    .in_tag        (range_tag),
    .slot_config   (slot_config),
    .clamp_publish (frame_done),
    .out_y         (range_y),
    .out_tag       (range_y_tag),
    .ahead_tag     (range_ahead_tag),
    .clamp_count   (range_clamps)
  );

  // LINE BUFFER

  logic [9:0]       lb_ce;
  logic [9:0]       lb_we;
  logic [9:0][7:0]  lb_addr;
  logic [9:0][63:0] lb_wdata;
  logic [9:0][63:0] lb_rdata;
  logic [1:0][31:0] azimuth_g;
  logic [1:0][31:0] azimuth_a;
  logic [1:0][31:0] azimuth_b;
  logic [1:0]       azimuth_pass;
  logic [15:0]      azimuth_wmax;
  beat_tag_t        azimuth_tag;

  sva_linebuf u_linebuf (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .advance         (advance),
    .range_y         (range_y),
    .range_tag       (range_y_tag),
    .range_ahead_tag (range_ahead_tag),
    .slot_config     (slot_config),
    .mem_ce          (lb_ce),
    .mem_we          (lb_we),
    .mem_addr        (lb_addr),
    .mem_wdata       (lb_wdata),
    .mem_rdata       (lb_rdata),
    .azimuth_g       (azimuth_g),
    .azimuth_a       (azimuth_a),
    .azimuth_b       (azimuth_b),
    .azimuth_pass    (azimuth_pass),
    .azimuth_wmax    (azimuth_wmax),
    .azimuth_tag     (azimuth_tag)
  );

  // AZIMUTH PASS

  logic [1:0][31:0] azimuth_y;
  beat_tag_t        azimuth_y_tag;
  beat_tag_t        azimuth_ahead_tag;

  sva_solver_array u_azimuth (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .advance       (advance),
    .in_g          (azimuth_g),
    .in_a          (azimuth_a),
    .in_b          (azimuth_b),
    .in_pass       (azimuth_pass),
    .in_wmax       (azimuth_wmax),
    .in_tag        (azimuth_tag),
    .slot_config   (slot_config),
    .clamp_publish (frame_done),
    .out_y         (azimuth_y),
    .out_tag       (azimuth_y_tag),
    .ahead_tag     (azimuth_ahead_tag),
    .clamp_count   (azimuth_clamps)
  );

  // TRANSPOSE

  logic [7:0]        tp_ce;
  logic [7:0]        tp_we;
  logic [7:0][7:0]   tp_addr;
  logic [7:0][127:0] tp_wdata;
  logic [7:0][127:0] tp_rdata;

  sva_transpose u_transpose (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .advance           (advance),
    .azimuth_y         (azimuth_y),
    .azimuth_tag       (azimuth_y_tag),
    .azimuth_ahead_tag (azimuth_ahead_tag),
    .slot_config       (slot_config),
    .mem_ce            (tp_ce),
    .mem_we            (tp_we),
    .mem_addr          (tp_addr),
    .mem_wdata         (tp_wdata),
    .mem_rdata         (tp_rdata),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_eol           (out_eol),
    .out_eot           (out_eot),
    .frame_done        (frame_done)
  );

  // REGISTER RING

  sva_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst            (rst),
    .config_valid   (config_valid),
    .held_config    (held_config),
    // The sticky errors are kept in u_ring, the only user of commit_seen.
    /* verilator lint_off PINCONNECTEMPTY */
    .commit_seen    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .bist_request   (bist_request),
    .engine_idle    (engine_idle),
    .error_eol      (error_eol),
    .error_short    (error_short),
    .error_long     (error_long),
    .bist_refused   (bist_refused),
    .frame_done     (frame_done),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .fail_map       (fail_map),
    .range_clamps   (range_clamps),
    .azimuth_clamps (azimuth_clamps)
  );

  // MBIST AND MACROS

  sva_bist u_bist (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .bist_request (bist_request),
    .engine_idle  (engine_idle),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .fail_map     (fail_map),
    .bist_refused (bist_refused),
    .lb_ce        (lb_ce),
    .lb_we        (lb_we),
    .lb_addr      (lb_addr),
    .lb_wdata     (lb_wdata),
    .lb_rdata     (lb_rdata),
    .tp_ce        (tp_ce),
    .tp_we        (tp_we),
    .tp_addr      (tp_addr),
    .tp_wdata     (tp_wdata),
    .tp_rdata     (tp_rdata)
  );

  assign scan_out = '0;

endmodule
