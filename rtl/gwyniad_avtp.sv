// ===================================================================
// gwyniad_avtp.sv
// AVTP audio listener top level
// ===================================================================

module gwyniad_avtp #(
  parameter int LANES = 8
) (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Stream from the bridge
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  // gPTP time
  input  logic [63:0] ptp_time,

  // Sample bus to the TDM serializer
  input  logic        tdm_frame,
  output logic        tdm_valid,
  input  logic        tdm_ready,
  output logic [23:0] tdm_sample,
  output logic [4:0]  tdm_channel,

  // NCO words
  output logic        nco_valid,
  output logic [2:0]  nco_stream,
  output logic [31:0] nco_word,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ---------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------
  // The chains are stitched in the layout.
  logic unused_inputs;

  assign unused_inputs = ^{scan_en, scan_in};
  assign scan_out    = '0;

  // ---------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------
  logic core_rst_n;
  logic apb_rst_n;
  logic bridge_rst_n;

  gw_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  gw_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  gw_reset_sync u_bridge_reset_sync (
    .clk       (clk),
    .rst_n_in  (presetn),
    .test_mode (scan_mode),
    .rst_n_out (bridge_rst_n)
  );

  // ---------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------
  // Register access
  logic         acc_valid;
  logic         acc_write;
  logic [15:0]  acc_addr;
  logic [31:0]  acc_wdata;
  logic         acc_done;
  logic [31:0]  acc_rdata;
  logic         acc_error;

  // Settings
  logic         conv_en;
  logic [3:0]   taps_groups;
  logic [3:0]   frame_taps;
  logic [7:0]   pres_offset;
  logic [15:0]  loop_kp;
  logic [15:0]  loop_ki;
  logic [3:0]   nco_shift;
  logic [23:0]  tdm_nominal;
  logic [31:0]  ch_enable;
  logic [95:0]  ch_stream;
  logic [39:0]  stream_base;
  logic [39:0]  stream_count;
  logic [47:0]  stream_spf;
  logic [7:0]   stream_rate96;
  logic [7:0]   stream_en;
  logic [7:0]   stream_loop_en;
  logic [255:0] nco_nominal;

  // Stream table
  logic         tbl_write;
  logic [3:0]   tbl_entry;
  logic [63:0]  tbl_id;
  logic [2:0]   tbl_stream;
  logic         tbl_valid;
  logic [3:0]   tbl_rd_entry;
  logic [63:0]  tbl_rd_id;
  logic [2:0]   tbl_rd_stream;
  logic         tbl_rd_valid;

  // Coefficient window
  logic         coef_req;
  logic         coef_write;
  logic [10:0]  coef_addr;
  logic [31:0]  coef_wdata;
  logic         coef_ack;
  logic [31:0]  coef_rdata;

  // Stream state and commits
  logic [15:0]  st_state;
  logic [127:0] st_windex;
  logic [63:0]  st_expected;
  logic [127:0] st_position;
  logic         cm_valid;
  logic [2:0]   cm_stream;
  logic         cm_start;
  logic [15:0]  cm_first;
  logic [8:0]   cm_advance;
  logic [7:0]   cm_seq;
  logic         cm_tv;
  logic         cm_tu;
  logic [31:0]  cm_timestamp;

  // Ring writes
  logic         ring_we;
  logic [2:0]   ring_bank;
  logic [8:0]   ring_addr;
  logic [23:0]  ring_data;

  // Release
  logic         rel_valid;
  logic [4:0]   rel_channel;
  logic         rel_run;
  logic [47:0]  rel_pos;
  logic [15:0]  rel_windex;
  logic [7:0]   rel_fill;
  logic [3:0]   rel_taps;
  logic         conv_busy;
  logic         busy;

  // Status and events
  logic [7:0]   st_tu;
  logic [7:0]   st_pending;
  logic [7:0]   underrun_set;
  logic [7:0]   drained_set;
  logic [255:0] st_nco_word;
  logic [255:0] st_integrator;
  logic [255:0] st_ratio;
  logic [255:0] st_pos_hi;
  logic [63:0]  st_fill;
  logic         tick_ignored;
  logic [23:0]  tdm_measured;
  logic         tdm_measured_valid;
  logic         rx_good;
  logic         rx_unknown;
  logic         rx_format;
  logic         rx_bad;
  logic         rx_early;
  logic         rx_unaligned;
  logic         rx_gap;
  logic         rx_restart;
  logic         overflow_valid;
  logic [4:0]   overflow_channel;
  logic         out_drop;

  // ---------------------------------------------------------------
  // APB bridge
  // ---------------------------------------------------------------
  gw_apb_bridge u_apb_bridge (
    .pclk         (pclk),
    .apb_rst_n    (apb_rst_n),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .clk          (clk),
    .bridge_rst_n (bridge_rst_n),
    .core_rst_n   (core_rst_n),
    .acc_valid    (acc_valid),
    .acc_write    (acc_write),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .acc_done     (acc_done),
    .acc_rdata    (acc_rdata),
    .acc_error    (acc_error)
  );

  // ---------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------
  gw_regs #(.LANES(LANES)) u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (scan_mode),
    .acc_valid          (acc_valid),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_done           (acc_done),
    .acc_rdata          (acc_rdata),
    .acc_error          (acc_error),
    .conv_en            (conv_en),
    .taps_groups        (taps_groups),
    .pres_offset        (pres_offset),
    .loop_kp            (loop_kp),
    .loop_ki            (loop_ki),
    .nco_shift          (nco_shift),
    .tdm_nominal        (tdm_nominal),
    .ch_enable          (ch_enable),
    .ch_stream          (ch_stream),
    .stream_base        (stream_base),
    .stream_count       (stream_count),
    .stream_spf         (stream_spf),
    .stream_rate96      (stream_rate96),
    .stream_en          (stream_en),
    .stream_loop_en     (stream_loop_en),
    .nco_nominal        (nco_nominal),
    .tbl_write          (tbl_write),
    .tbl_entry          (tbl_entry),
    .tbl_id             (tbl_id),
    .tbl_stream         (tbl_stream),
    .tbl_valid          (tbl_valid),
    .tbl_rd_entry       (tbl_rd_entry),
    .tbl_rd_id          (tbl_rd_id),
    .tbl_rd_stream      (tbl_rd_stream),
    .tbl_rd_valid       (tbl_rd_valid),
    .coef_req           (coef_req),
    .coef_write         (coef_write),
    .coef_addr          (coef_addr),
    .coef_wdata         (coef_wdata),
    .coef_ack           (coef_ack),
    .coef_rdata         (coef_rdata),
    .busy               (busy),
    .tdm_measured       (tdm_measured),
    .tdm_measured_valid (tdm_measured_valid),
    .st_state           (st_state),
    .st_tu              (st_tu),
    .st_pending         (st_pending),
    .st_expected        (st_expected),
    .st_nco_word        (st_nco_word),
    .st_integrator      (st_integrator),
    .st_ratio           (st_ratio),
    .st_pos_hi          (st_pos_hi),
    .st_windex          (st_windex),
    .st_fill            (st_fill),
    .rx_good            (rx_good),
    .rx_unknown         (rx_unknown),
    .rx_format          (rx_format),
    .rx_bad             (rx_bad),
    .rx_early           (rx_early),
    .rx_unaligned       (rx_unaligned),
    .rx_gap             (rx_gap),
    .rx_restart         (rx_restart),
    .tick_ignored       (tick_ignored),
    .out_drop           (out_drop),
    .overflow_valid     (overflow_valid),
    .overflow_channel   (overflow_channel),
    .underrun_set       (underrun_set),
    .drained_set        (drained_set)
  );

  // ---------------------------------------------------------------
  // Frame parser
  // ---------------------------------------------------------------
  gw_parser u_parser (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (scan_mode),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .tbl_write     (tbl_write),
    .tbl_entry     (tbl_entry),
    .tbl_id        (tbl_id),
    .tbl_stream    (tbl_stream),
    .tbl_valid     (tbl_valid),
    .tbl_rd_entry  (tbl_rd_entry),
    .tbl_rd_id     (tbl_rd_id),
    .tbl_rd_stream (tbl_rd_stream),
    .tbl_rd_valid  (tbl_rd_valid),
    .stream_base   (stream_base),
    .stream_count  (stream_count),
    .stream_spf    (stream_spf),
    .stream_rate96 (stream_rate96),
    .stream_en     (stream_en),
    .frame_taps    (frame_taps),
    .st_state      (st_state),
    .st_windex     (st_windex),
    .st_expected   (st_expected),
    .st_position   (st_position),
    .cm_valid      (cm_valid),
    .cm_stream     (cm_stream),
    .cm_start      (cm_start),
    .cm_first      (cm_first),
    .cm_advance    (cm_advance),
    .cm_seq        (cm_seq),
    .cm_tv         (cm_tv),
    .cm_tu         (cm_tu),
    .cm_timestamp  (cm_timestamp),
    .ring_we       (ring_we),
    .ring_bank     (ring_bank),
    .ring_addr     (ring_addr),
    .ring_data     (ring_data),
    .rx_good       (rx_good),
    .rx_unknown    (rx_unknown),
    .rx_format     (rx_format),
    .rx_bad        (rx_bad),
    .rx_early      (rx_early),
    .rx_unaligned  (rx_unaligned),
    .rx_gap        (rx_gap),
    .rx_restart    (rx_restart)
  );

  // ---------------------------------------------------------------
  // Media clock recovery and release
  // ---------------------------------------------------------------
  gw_media #(.LANES(LANES)) u_media (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (scan_mode),
    .tdm_frame          (tdm_frame),
    .ptp_time           (ptp_time),
    .nco_valid          (nco_valid),
    .nco_stream         (nco_stream),
    .nco_word           (nco_word),
    .conv_en            (conv_en),
    .taps_groups        (taps_groups),
    .frame_taps         (frame_taps),
    .pres_offset        (pres_offset),
    .loop_kp            (loop_kp),
    .loop_ki            (loop_ki),
    .nco_shift          (nco_shift),
    .tdm_nominal        (tdm_nominal),
    .ch_enable          (ch_enable),
    .ch_stream          (ch_stream),
    .stream_en          (stream_en),
    .stream_loop_en     (stream_loop_en),
    .stream_rate96      (stream_rate96),
    .nco_nominal        (nco_nominal),
    .cm_valid           (cm_valid),
    .cm_stream          (cm_stream),
    .cm_start           (cm_start),
    .cm_first           (cm_first),
    .cm_advance         (cm_advance),
    .cm_seq             (cm_seq),
    .cm_tv              (cm_tv),
    .cm_tu              (cm_tu),
    .cm_timestamp       (cm_timestamp),
    .st_state           (st_state),
    .st_windex          (st_windex),
    .st_expected        (st_expected),
    .st_position        (st_position),
    .rel_valid          (rel_valid),
    .rel_channel        (rel_channel),
    .rel_run            (rel_run),
    .rel_pos            (rel_pos),
    .rel_windex         (rel_windex),
    .rel_fill           (rel_fill),
    .rel_taps           (rel_taps),
    .conv_busy          (conv_busy),
    .busy               (busy),
    .st_tu              (st_tu),
    .st_pending         (st_pending),
    .underrun_set       (underrun_set),
    .drained_set        (drained_set),
    .st_nco_word        (st_nco_word),
    .st_integrator      (st_integrator),
    .st_ratio           (st_ratio),
    .st_pos_hi          (st_pos_hi),
    .st_fill            (st_fill),
    .tick_ignored       (tick_ignored),
    .tdm_measured       (tdm_measured),
    .tdm_measured_valid (tdm_measured_valid)
  );

  // ---------------------------------------------------------------
  // Converter
  // ---------------------------------------------------------------
  gw_converter #(.LANES(LANES)) u_converter (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (scan_mode),
    .rel_valid        (rel_valid),
    .rel_channel      (rel_channel),
    .rel_run          (rel_run),
    .rel_pos          (rel_pos),
    .rel_windex       (rel_windex),
    .rel_fill         (rel_fill),
    .rel_taps         (rel_taps),
    .ring_we          (ring_we),
    .ring_bank        (ring_bank),
    .ring_addr        (ring_addr),
    .ring_data        (ring_data),
    .coef_req         (coef_req),
    .coef_write       (coef_write),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .coef_ack         (coef_ack),
    .coef_rdata       (coef_rdata),
    .tdm_ready        (tdm_ready),
    .tdm_valid        (tdm_valid),
    .tdm_sample       (tdm_sample),
    .tdm_channel      (tdm_channel),
    .busy             (conv_busy),
    .overflow_valid   (overflow_valid),
    .overflow_channel (overflow_channel),
    .out_drop         (out_drop)
  );

endmodule
