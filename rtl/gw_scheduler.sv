// ===================================================================
// gw_scheduler.sv
// Tick acceptance, frame snapshot and channel release slots
// ===================================================================

module gw_scheduler #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // registered tdm_frame pin and the enable
  input  logic         frame,
  input  logic         conv_en,
  output logic         tick,
  output logic         tick_ignored,

  // channel settings
  input  logic [31:0]  ch_enable,
  input  logic [95:0]  ch_stream,
  input  logic [3:0]   taps_groups,
  output logic [3:0]   frame_taps,

  // stream view from the stream controllers
  input  logic [383:0] frame_position,
  input  logic [7:0]   frame_run,
  input  logic [127:0] frame_windex,
  input  logic [63:0]  frame_fill,

  // release to the converter
  output logic         rel_valid,
  output logic [4:0]   rel_channel,
  output logic         rel_run,
  output logic [47:0]  rel_pos,
  output logic [15:0]  rel_windex,
  output logic [7:0]   rel_fill,
  output logic [3:0]   rel_taps,

  input  logic         conv_busy,
  output logic         busy
);

  localparam int G             = 128 / LANES;
  localparam int SPACING       = 32 * G;
  localparam int SPACING_WIDTH = $clog2(SPACING + 1);
  localparam int PHASE_WIDTH   = $clog2(G);

  // -----------------------------------------------------------------
  // Tick acceptance
  // -----------------------------------------------------------------

  logic [SPACING_WIDTH-1:0] since_tick;
  logic                     spaced;

  assign spaced = since_tick == SPACING_WIDTH'(SPACING);
  assign tick   = frame && conv_en && spaced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_tick   <= SPACING_WIDTH'(SPACING);
      tick_ignored <= 1'b0;
    end else begin
      if (tick) begin
        since_tick <= SPACING_WIDTH'(1);
      end else if (!spaced) begin
        since_tick <= since_tick + SPACING_WIDTH'(1);
      end
      tick_ignored <= frame && conv_en && !spaced;
    end
  end

  // -----------------------------------------------------------------
  // Frame snapshot
  // -----------------------------------------------------------------

  // Positions are not copied. A stream that is in RUN in the snapshot keeps
  // its position until the next accepted tick, and other streams release zeros.
  logic         snapshot_clk;
  logic [7:0]   run_snapshot;
  logic [127:0] windex_snapshot;
  logic [63:0]  fill_snapshot;
  logic [31:0]  enable_snapshot;
  logic [95:0]  stream_snapshot;
  logic [3:0]   taps_snapshot;

  assign frame_taps = taps_snapshot;

  gw_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (tick),
    .test_enable (test_mode),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_snapshot    <= 8'd0;
      windex_snapshot <= 128'd0;
      fill_snapshot   <= 64'd0;
      enable_snapshot <= 32'd0;
      stream_snapshot <= 96'd0;
      taps_snapshot   <= 4'd0;
    end else begin
      run_snapshot    <= frame_run;
      windex_snapshot <= frame_windex;
      fill_snapshot   <= frame_fill;
      enable_snapshot <= ch_enable;
      stream_snapshot <= ch_stream;
      taps_snapshot   <= taps_groups;
    end
  end

  // -----------------------------------------------------------------
  // Slot counter
  // -----------------------------------------------------------------

  logic                   running;
  logic [4:0]             channel;
  logic [PHASE_WIDTH-1:0] phase;
  logic                   slot_end;

  assign slot_end = running && phase == PHASE_WIDTH'(G - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      channel <= 5'd0;
      phase   <= '0;
    end else if (tick) begin
      running <= 1'b1;
      channel <= 5'd1;
      phase   <= '0;
    end else if (running) begin
      phase <= phase + PHASE_WIDTH'(1);
      if (slot_end) begin
        channel <= channel + 5'd1;
        if (channel == 5'd31) begin
          running <= 1'b0;
        end
      end
    end
  end

  // -----------------------------------------------------------------
  // Release
  // -----------------------------------------------------------------

  // Channel 0 is released in the tick cycle itself, from the values that the
  // snapshot is about to take.
  logic         release_slot;
  logic         release_enable;
  logic [4:0]   release_channel;
  logic [2:0]   release_stream;
  logic [7:0]   run_view;
  logic [127:0] windex_view;
  logic [63:0]  fill_view;
  logic [3:0]   taps_view;

  assign release_slot    = tick || slot_end;
  assign release_channel = tick ? 5'd0 : channel;
  assign release_enable  = tick ? ch_enable[0] : enable_snapshot[channel];
  assign release_stream  = tick ? ch_stream[2:0] : stream_snapshot[channel*3 +: 3];
  assign run_view        = tick ? frame_run : run_snapshot;
  assign windex_view     = tick ? frame_windex : windex_snapshot;
  assign fill_view       = tick ? frame_fill : fill_snapshot;
  assign taps_view       = tick ? taps_groups : taps_snapshot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_valid   <= 1'b0;
      rel_channel <= 5'd0;
      rel_run     <= 1'b0;
      rel_pos     <= 48'd0;
      rel_windex  <= 16'd0;
      rel_fill    <= 8'd0;
      rel_taps    <= 4'd0;
    end else begin
      rel_valid <= release_slot && release_enable;
      if (release_slot && release_enable) begin
        rel_channel <= release_channel;
        rel_run     <= run_view[release_stream];
        rel_pos     <= frame_position[release_stream*48 +: 48];
        rel_windex  <= windex_view[release_stream*16 +: 16];
        rel_fill    <= fill_view[release_stream*8 +: 8];
        rel_taps    <= taps_view;
      end
    end
  end

  assign busy = running || rel_valid || conv_busy;

endmodule
