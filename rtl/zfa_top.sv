// ======================================================================
// zfa_top.sv
// Zstandard frame assembler top level
// ======================================================================

module zfa_top #(
  parameter int LANES = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               apb_pclk,
  input  logic               apb_presetn,

  input  logic [511:0]       in_tdata,
  input  logic [7:0]         in_tuser,
  input  logic               in_tlast,
  input  logic               in_tvalid,
  output logic               in_tready,

  output logic [511:0]       out_tdata,
  output logic [63:0]        out_tkeep,
  output logic               out_tlast,
  output logic               out_tvalid,
  input  logic               out_tready,

  output logic               patch_valid,
  output logic [15:0]        patch_frame,
  output logic [63:0]        patch_size,
  input  logic               patch_ready,

  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [11:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,
  input  logic [3:0]         apb_pstrb,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,

  input  logic               scan_en,
  input  logic [16*LANES+15:0] scan_in,
  output logic [16*LANES+15:0] scan_out
);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic core_reset_n;
  logic apb_reset_n;
  logic spine_reset_n;
  logic top_reset_n;

  zfa_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_reset_n)
  );

  zfa_reset_sync u_apb_reset (
    .clk        (apb_pclk),
    .rst_n      (apb_presetn),
    .sync_rst_n (apb_reset_n)
  );

  // Two register stages carry the core reset to the lanes and to the
  // top's own logic, so both leave reset on the same edge.
  always_ff @(posedge clk) begin
    spine_reset_n <= core_reset_n;
    top_reset_n   <= spine_reset_n;
  end

  // ------------------------------------------------------------------
  // Ingress
  // ------------------------------------------------------------------

  logic [511:0]       beat_data;
  logic [2:0]         beat_kind;
  logic               beat_last;
  logic [LANES-1:0]   beat_valid;
  logic [LANES-1:0]   lane_credit;
  logic               ingress_ready;
  logic               beat_error;
  logic               order_error;
  logic               order_valid;
  logic [2:0]         order_lane;
  logic [15:0]        order_frame;
  logic               order_first;
  logic               order_last;
  logic [12:0]        order_size;
  logic [31:0]        order_xxh;
  logic               order_pop;

  zfa_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk         (clk),
    .rst_n       (top_reset_n),
    .scan_en     (scan_en),
    .in_tdata    (in_tdata),
    .in_tuser    (in_tuser),
    .in_tlast    (in_tlast),
    .in_tvalid   (in_tvalid),
    .in_tready   (ingress_ready),
    .beat_data   (beat_data),
    .beat_kind   (beat_kind),
    .beat_last   (beat_last),
    .beat_valid  (beat_valid),
    .lane_credit (lane_credit),
    .order_valid (order_valid),
    .order_lane  (order_lane),
    .order_frame (order_frame),
    .order_first (order_first),
    .order_last  (order_last),
    .order_size  (order_size),
    .order_xxh   (order_xxh),
    .order_pop   (order_pop),
    .beat_error  (beat_error),
    .order_error (order_error)
  );

  // ------------------------------------------------------------------
  // Broadcast
  // ------------------------------------------------------------------

  logic [LANES*512-1:0] lane_in_tdata;
  logic [LANES*3-1:0]   lane_in_kind;
  logic [LANES-1:0]     lane_in_tlast;
  logic [LANES-1:0]     lane_in_tvalid;

  zfa_broadcast #(
    .LANES (LANES)
  ) u_broadcast (
    .clk         (clk),
    .rst_n       (top_reset_n),
    .beat_data   (beat_data),
    .beat_kind   (beat_kind),
    .beat_last   (beat_last),
    .beat_valid  (beat_valid),
    .lane_tdata  (lane_in_tdata),
    .lane_kind   (lane_in_kind),
    .lane_tlast  (lane_in_tlast),
    .lane_tvalid (lane_in_tvalid)
  );

  // ------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------

  logic [LANES*256-1:0] lane_out_tdata;
  logic [LANES*6-1:0]   lane_out_count;
  logic [LANES-1:0]     lane_out_tlast;
  logic [LANES-1:0]     lane_out_tvalid;
  logic [LANES-1:0]     lane_out_tready;
  logic [LANES-1:0]     lane_stat_valid;
  logic [LANES*13-1:0]  lane_stat_size;
  logic [LANES*4-1:0]   lane_stat_error;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic reset_n;

    always_ff @(posedge clk) begin
      reset_n <= spine_reset_n;
    end

    zfa_lane u_lane (
      .clk        (clk),
      .rst_n      (reset_n),
      .in_tdata   (lane_in_tdata[lane*512 +: 512]),
      .in_kind    (lane_in_kind[lane*3 +: 3]),
      .in_tlast   (lane_in_tlast[lane]),
      .in_tvalid  (lane_in_tvalid[lane]),
      .in_credit  (lane_credit[lane]),
      .out_tdata  (lane_out_tdata[lane*256 +: 256]),
      .out_count  (lane_out_count[lane*6 +: 6]),
      .out_tlast  (lane_out_tlast[lane]),
      .out_tvalid (lane_out_tvalid[lane]),
      .out_tready (lane_out_tready[lane]),
      .stat_valid (lane_stat_valid[lane]),
      .stat_size  (lane_stat_size[lane*13 +: 13]),
      .stat_error (lane_stat_error[lane*4 +: 4]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[lane*16 +: 16]),
      .scan_out   (scan_out[lane*16 +: 16])
    );
  end

  // The top's own chains are stitched after placement.
  assign scan_out[16*LANES +: 16] = 16'd0;

  // ------------------------------------------------------------------
  // Drain and framing
  // ------------------------------------------------------------------

  logic         info_valid;
  logic [15:0]  info_frame;
  logic         info_first;
  logic         info_last;
  logic [12:0]  info_size;
  logic [31:0]  info_xxh;
  logic [12:0]  info_body;
  logic         info_pop;
  logic         chunk_valid;
  logic [255:0] chunk_data;
  logic [5:0]   chunk_count;
  logic         chunk_last;
  logic         chunk_pop;
  logic [3:0]   lane_error;

  zfa_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk             (clk),
    .rst_n           (top_reset_n),
    .scan_en         (scan_en),
    .order_valid     (order_valid),
    .order_lane      (order_lane),
    .order_frame     (order_frame),
    .order_first     (order_first),
    .order_last      (order_last),
    .order_size      (order_size),
    .order_xxh       (order_xxh),
    .order_pop       (order_pop),
    .lane_out_tdata  (lane_out_tdata),
    .lane_out_count  (lane_out_count),
    .lane_out_tlast  (lane_out_tlast),
    .lane_out_tvalid (lane_out_tvalid),
    .lane_out_tready (lane_out_tready),
    .lane_stat_valid (lane_stat_valid),
    .lane_stat_size  (lane_stat_size),
    .lane_stat_error (lane_stat_error),
    .info_valid      (info_valid),
    .info_frame      (info_frame),
    .info_first      (info_first),
    .info_last       (info_last),
    .info_size       (info_size),
    .info_xxh        (info_xxh),
    .info_body       (info_body),
    .info_pop        (info_pop),
    .chunk_valid     (chunk_valid),
    .chunk_data      (chunk_data),
    .chunk_count     (chunk_count),
    .chunk_last      (chunk_last),
    .chunk_pop       (chunk_pop),
    .lane_error      (lane_error)
  );

  logic [7:0]   window;
  logic         piece_valid;
  logic [511:0] piece_data;
  logic [6:0]   piece_count;
  logic         piece_last;
  logic         piece_ready;
  logic         report_valid;
  logic [15:0]  report_frame;
  logic [63:0]  report_size;
  logic         report_ready;
  logic         block_done;

  zfa_framer u_framer (
    .clk          (clk),
    .rst_n        (top_reset_n),
    .scan_en      (scan_en),
    .window       (window),
    .info_valid   (info_valid),
    .info_frame   (info_frame),
    .info_first   (info_first),
    .info_last    (info_last),
    .info_size    (info_size),
    .info_xxh     (info_xxh),
    .info_body    (info_body),
    .info_pop     (info_pop),
    .chunk_valid  (chunk_valid),
    .chunk_data   (chunk_data),
    .chunk_count  (chunk_count),
    .chunk_last   (chunk_last),
    .chunk_pop    (chunk_pop),
    .piece_valid  (piece_valid),
    .piece_data   (piece_data),
    .piece_count  (piece_count),
    .piece_last   (piece_last),
    .piece_ready  (piece_ready),
    .report_valid (report_valid),
    .report_frame (report_frame),
    .report_size  (report_size),
    .report_ready (report_ready),
    .block_done   (block_done)
  );

  // ------------------------------------------------------------------
  // Egress
  // ------------------------------------------------------------------

  logic         beat_valid_out;
  logic [511:0] beat_data_out;
  logic [63:0]  beat_keep_out;
  logic         beat_last_out;
  logic         egress_ready;
  logic         egress_valid;
  logic         patch_full;
  logic         frame_sent;
  logic         patch_valid_out;

  zfa_aligner u_aligner (
    .clk       (clk),
    .rst_n     (top_reset_n),
    .scan_en   (scan_en),
    .in_valid  (piece_valid),
    .in_data   (piece_data),
    .in_count  (piece_count),
    .in_last   (piece_last),
    .in_ready  (piece_ready),
    .out_valid (beat_valid_out),
    .out_data  (beat_data_out),
    .out_keep  (beat_keep_out),
    .out_last  (beat_last_out),
    .out_ready (egress_ready)
  );

  zfa_egress u_egress (
    .clk        (clk),
    .rst_n      (top_reset_n),
    .scan_en    (scan_en),
    .in_valid   (beat_valid_out),
    .in_data    (beat_data_out),
    .in_keep    (beat_keep_out),
    .in_last    (beat_last_out),
    .in_ready   (egress_ready),
    .hold_last  (patch_full),
    .out_tdata  (out_tdata),
    .out_tkeep  (out_tkeep),
    .out_tlast  (out_tlast),
    .out_tvalid (egress_valid),
    .out_tready (out_tready),
    .frame_sent (frame_sent)
  );

  zfa_patch u_patch (
    .clk         (clk),
    .rst_n       (top_reset_n),
    .scan_en     (scan_en),
    .push_valid  (report_valid),
    .push_frame  (report_frame),
    .push_size   (report_size),
    .push_ready  (report_ready),
    .frame_sent  (frame_sent),
    .full        (patch_full),
    .patch_valid (patch_valid_out),
    .patch_frame (patch_frame),
    .patch_size  (patch_size),
    .patch_ready (patch_ready)
  );

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  logic apb_ready_out;

  zfa_regs #(
    .LANES (LANES)
  ) u_regs (
    .apb_pclk     (apb_pclk),
    .apb_rst_n    (apb_reset_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_ready_out),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .rst_n        (top_reset_n),
    .core_reset_n (core_reset_n),
    .window       (window),
    .beat_error   (beat_error),
    .order_error  (order_error),
    .lane_error   (lane_error),
    .block_done   (block_done),
    .frame_sent   (frame_sent)
  );

  // ------------------------------------------------------------------
  // Pin gating
  // ------------------------------------------------------------------

  // These handshakes are gated by the reset as it arrives, so no
  // transfer completes on the first edge after a reset falls. The
  // synchronizer and the spine stage keep them low after a short pulse
  // until the top's own stage has cleared the registers behind them.
  logic port_enable;

  assign port_enable = rst_n & core_reset_n & spine_reset_n;
  assign in_tready   = ingress_ready & port_enable;
  assign out_tvalid  = egress_valid & port_enable;
  assign patch_valid = patch_valid_out & port_enable;
  assign apb_pready  = apb_ready_out & apb_reset_n;

endmodule
