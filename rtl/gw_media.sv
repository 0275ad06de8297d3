// ===================================================================
// gw_media.sv
// Stream state, release schedule and media clock recovery
// ===================================================================

module gw_media #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // pins
  input  logic         tdm_frame,
  input  logic [63:0]  ptp_time,
  output logic         nco_valid,
  output logic [2:0]   nco_stream,
  output logic [31:0]  nco_word,

  // settings
  input  logic         conv_en,
  input  logic [3:0]   taps_groups,
  output logic [3:0]   frame_taps,
  input  logic [7:0]   pres_offset,
  input  logic [15:0]  loop_kp,
  input  logic [15:0]  loop_ki,
  input  logic [3:0]   nco_shift,
  input  logic [23:0]  tdm_nominal,
  input  logic [31:0]  ch_enable,
  input  logic [95:0]  ch_stream,
  input  logic [7:0]   stream_en,
  input  logic [7:0]   stream_loop_en,
  input  logic [7:0]   stream_rate96,
  input  logic [255:0] nco_nominal,

  // commits from the parser
  input  logic         cm_valid,
  input  logic [2:0]   cm_stream,
  input  logic         cm_start,
  input  logic [15:0]  cm_first,
  input  logic [8:0]   cm_advance,
  input  logic [7:0]   cm_seq,
  input  logic         cm_tv,
  input  logic         cm_tu,
  input  logic [31:0]  cm_timestamp,

  // stream state to the parser
  output logic [15:0]  st_state,
  output logic [127:0] st_windex,
  output logic [63:0]  st_expected,
  output logic [127:0] st_position,

  // release to the converter
  output logic         rel_valid,
  output logic [4:0]   rel_channel,
  output logic         rel_run,
  output logic [47:0]  rel_pos,
  output logic [15:0]  rel_windex,
  output logic [7:0]   rel_fill,
  output logic [3:0]   rel_taps,
  input  logic         conv_busy,
  output logic         busy,

  // status
  output logic [7:0]   st_tu,
  output logic [7:0]   st_pending,
  output logic [7:0]   underrun_set,
  output logic [7:0]   drained_set,
  output logic [255:0] st_nco_word,
  output logic [255:0] st_integrator,
  output logic [255:0] st_ratio,
  output logic [255:0] st_pos_hi,
  output logic [63:0]  st_fill,
  output logic         tick_ignored,
  output logic [23:0]  tdm_measured,
  output logic         tdm_measured_valid
);

  // -----------------------------------------------------------------
  // Pin registers
  // -----------------------------------------------------------------

  // Only the low word of the gPTP time is used.
  logic        frame;
  logic [31:0] frame_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 1'b0;
    end else begin
      frame <= tdm_frame;
    end
  end

  always_ff @(posedge clk) begin
    frame_time <= ptp_time[31:0];
  end

  // -----------------------------------------------------------------
  // Scheduler and period meter
  // -----------------------------------------------------------------

  logic         tick;
  logic [383:0] frame_position;
  logic [7:0]   frame_run;
  logic [63:0]  frame_fill;

  gw_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .frame          (frame),
    .conv_en        (conv_en),
    .tick           (tick),
    .tick_ignored   (tick_ignored),
    .ch_enable      (ch_enable),
    .ch_stream      (ch_stream),
    .taps_groups    (taps_groups),
    .frame_taps     (frame_taps),
    .frame_position (frame_position),
    .frame_run      (frame_run),
    .frame_windex   (st_windex),
    .frame_fill     (frame_fill),
    .rel_valid      (rel_valid),
    .rel_channel    (rel_channel),
    .rel_run        (rel_run),
    .rel_pos        (rel_pos),
    .rel_windex     (rel_windex),
    .rel_fill       (rel_fill),
    .rel_taps       (rel_taps),
    .conv_busy      (conv_busy),
    .busy           (busy)
  );

  gw_tdm_meter u_tdm_meter (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame          (frame),
    .nominal        (tdm_nominal),
    .measured       (tdm_measured),
    .measured_valid (tdm_measured_valid)
  );

  // -----------------------------------------------------------------
  // Stream controllers
  // -----------------------------------------------------------------

  logic [2:0]   write_stream;
  logic         align_write;
  logic         loop_write;
  logic         ratio_write;
  logic [63:0]  write_data;

  logic [255:0] position_high;
  logic [7:0]   align_due;
  logic [7:0]   update_due;
  logic [7:0]   offset_saturated;
  logic [7:0]   offset_msb;
  logic [127:0] start_index;
  logic [255:0] start_time;
  logic [255:0] packet_time;
  logic [127:0] position_fraction;

  assign st_pos_hi = position_high;

  for (genvar s = 0; s < 8; s++) begin : g_stream
    logic selected;
    logic written;

    assign selected = cm_valid && cm_stream == 3'(s);
    assign written  = write_stream == 3'(s);

    gw_stream_ctl u_stream_ctl (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_mode        (test_mode),
      .enable           (stream_en[s]),
      .nco_nominal      (nco_nominal[s*32 +: 32]),
      .taps_groups      (taps_groups),
      .pres_offset      (pres_offset),
      .tick             (tick),
      .commit           (selected),
      .commit_start     (cm_start),
      .commit_first     (cm_first),
      .commit_advance   (cm_advance),
      .commit_seq       (cm_seq),
      .commit_tv        (cm_tv),
      .commit_tu        (cm_tu),
      .commit_timestamp (cm_timestamp),
      .align_write      (align_write && written),
      .loop_write       (loop_write && written),
      .ratio_write      (ratio_write && written),
      .write_data       (write_data),
      .state            (st_state[s*2 +: 2]),
      .write_index      (st_windex[s*16 +: 16]),
      .fill             (st_fill[s*8 +: 8]),
      .expected         (st_expected[s*8 +: 8]),
      .tu               (st_tu[s]),
      .pending          (st_pending[s]),
      .position_high    (position_high[s*32 +: 32]),
      .nco_word         (st_nco_word[s*32 +: 32]),
      .integrator       (st_integrator[s*32 +: 32]),
      .ratio_active     (st_ratio[s*32 +: 32]),
      .frame_position   (frame_position[s*48 +: 48]),
      .frame_run        (frame_run[s]),
      .frame_fill       (frame_fill[s*8 +: 8]),
      .underrun         (underrun_set[s]),
      .drained          (drained_set[s]),
      .align_due        (align_due[s]),
      .update_due       (update_due[s]),
      .offset_saturated (offset_saturated[s]),
      .offset_msb       (offset_msb[s]),
      .start_index      (start_index[s*16 +: 16]),
      .start_time       (start_time[s*32 +: 32]),
      .packet_time      (packet_time[s*32 +: 32])
    );

    assign st_position[s*16 +: 16]       = position_high[s*32+16 +: 16];
    assign position_fraction[s*16 +: 16] = position_high[s*32 +: 16];
  end

  // -----------------------------------------------------------------
  // Media clock recovery
  // -----------------------------------------------------------------

  gw_mcr u_mcr (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .tick              (tick),
    .tick_time         (frame_time),
    .pres_offset       (pres_offset),
    .loop_kp           (loop_kp),
    .loop_ki           (loop_ki),
    .nco_shift         (nco_shift),
    .loop_enable       (stream_loop_en),
    .rate96            (stream_rate96),
    .frame_period      (tdm_measured),
    .align_due         (align_due),
    .update_due        (update_due),
    .offset_saturated  (offset_saturated),
    .offset_msb        (offset_msb),
    .start_index       (start_index),
    .start_time        (start_time),
    .packet_time       (packet_time),
    .position_fraction (position_fraction),
    .nco_words         (st_nco_word),
    .integrators       (st_integrator),
    .write_stream      (write_stream),
    .align_write       (align_write),
    .loop_write        (loop_write),
    .ratio_write       (ratio_write),
    .write_data        (write_data),
    .nco_valid         (nco_valid),
    .nco_stream        (nco_stream),
    .nco_word          (nco_word)
  );

endmodule
