// ===================================================================
// gw_parser.sv
// AAF frame parser, stream checks and ring writes
// ===================================================================

module gw_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // AXI4-Stream pins
  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic         s_axis_tready,

  // stream table access
  input  logic         tbl_write,
  input  logic [3:0]   tbl_entry,
  input  logic [63:0]  tbl_id,
  input  logic [2:0]   tbl_stream,
  input  logic         tbl_valid,
  input  logic [3:0]   tbl_rd_entry,
  output logic [63:0]  tbl_rd_id,
  output logic [2:0]   tbl_rd_stream,
  output logic         tbl_rd_valid,

  // stream settings
  input  logic [39:0]  stream_base,
  input  logic [39:0]  stream_count,
  input  logic [47:0]  stream_spf,
  input  logic [7:0]   stream_rate96,
  input  logic [7:0]   stream_en,
  input  logic [3:0]   frame_taps,

  // stream state
  input  logic [15:0]  st_state,
  input  logic [127:0] st_windex,
  input  logic [63:0]  st_expected,
  input  logic [127:0] st_position,

  // commit
  output logic         cm_valid,
  output logic [2:0]   cm_stream,
  output logic         cm_start,
  output logic [15:0]  cm_first,
  output logic [8:0]   cm_advance,
  output logic [7:0]   cm_seq,
  output logic         cm_tv,
  output logic         cm_tu,
  output logic [31:0]  cm_timestamp,

  // ring writes
  output logic         ring_we,
  output logic [2:0]   ring_bank,
  output logic [8:0]   ring_addr,
  output logic [23:0]  ring_data,

  // counter events
  output logic         rx_good,
  output logic         rx_unknown,
  output logic         rx_format,
  output logic         rx_bad,
  output logic         rx_early,
  output logic         rx_unaligned,
  output logic         rx_gap,
  output logic         rx_restart
);

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------
  localparam logic [1:0]  STATE_WAIT  = 2'd1;
  localparam logic [1:0]  STATE_ALIGN = 2'd2;
  localparam logic [1:0]  STATE_RUN   = 2'd3;

  localparam logic [15:0] TPID_VLAN   = 16'h8100;
  localparam logic [15:0] ETHERTYPE   = 16'h22F0;
  localparam logic [7:0]  SUBTYPE_AAF = 8'h02;
  localparam logic [7:0]  FORMAT_I32  = 8'd2;
  localparam logic [7:0]  FORMAT_I24  = 8'd3;
  localparam logic [3:0]  NSR_48K     = 4'd5;
  localparam logic [3:0]  NSR_96K     = 4'd7;
  localparam logic [7:0]  DEPTH_24    = 8'd24;
  localparam int          HEADER_LEN  = 22;

  // The stream state is read no sooner than this after a commit, to give
  // the media unit time to apply it before the next header is decided.
  localparam logic [3:0]  COMMIT_SETTLE = 4'd12;

  typedef enum logic [2:0] {
    S_HEADER, S_DECIDE, S_ZERO, S_DATA, S_DRAIN, S_END
  } phase_t;

  typedef enum logic [2:0] {
    RESULT_PASS, RESULT_UNKNOWN, RESULT_FORMAT, RESULT_UNALIGNED, RESULT_EARLY
  } result_t;

  // ---------------------------------------------------------------
  // Beat buffer
  // ---------------------------------------------------------------
  logic        pop;
  logic        body_open;
  logic        head_valid;
  logic [63:0] head_data;
  logic [3:0]  head_bytes;
  logic        head_last;
  logic        head_user;
  logic        next_valid;
  logic [15:0] next_data;

  gw_rx_buffer u_rx_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .pop           (pop),
    .body_open     (body_open),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_bytes    (head_bytes),
    .head_last     (head_last),
    .head_user     (head_user),
    .next_valid    (next_valid),
    .next_data     (next_data)
  );

  logic [7:0] head_byte [8];

  always_comb
    for (int i = 0; i < 8; i++) head_byte[i] = head_data[8*i +: 8];

  // ---------------------------------------------------------------
  // Frame control
  // ---------------------------------------------------------------
  phase_t      phase;
  phase_t      phase_d;
  logic [10:0] beat_index;
  logic [2:0]  header_beat;
  logic        tagged_q;
  logic        tag_now;
  logic        tag_use;
  logic        ethertype_ok;
  logic        ended;
  logic        decided;
  logic        header_take;
  logic        lookup;
  logic [2:0]  decide_step;
  logic        decide_hold;
  logic        decide_last;
  logic        zero_write;
  logic        sample_write;
  logic        column_done;
  logic        block_done;
  logic        straddle;
  logic [2:0]  offset;
  logic [3:0]  offset_sum;
  logic        frame_wide;
  logic [3:0]  settle;
  result_t     decision_result;
  logic        dec_gap;

  assign header_beat = beat_index[2:0];
  assign tag_now     = {head_byte[4], head_byte[5]} == TPID_VLAN;
  assign tag_use     = (header_beat == 3'd1) ? tag_now : tagged_q;
  assign body_open   = (phase == S_DATA) || (phase == S_DRAIN);
  assign decide_hold = (decide_step == 3'd1) && (settle != 4'd0);
  assign decide_last = decide_step == 3'd4;
  assign offset_sum  = {1'b0, offset} + (frame_wide ? 4'd4 : 4'd3);
  assign straddle    = offset > 3'd5;

  always_comb begin
    phase_d      = phase;
    pop          = 1'b0;
    header_take  = 1'b0;
    lookup       = 1'b0;
    zero_write   = 1'b0;
    sample_write = 1'b0;

    unique case (phase)
      S_HEADER:
        if (head_valid) begin
          header_take = 1'b1;
          lookup      = header_beat == 3'd3;
          // An untagged header ends inside beat 4, which the payload then starts from.
          pop = (header_beat != 3'd4) || tagged_q || head_last;
          if (header_beat == 3'd4) phase_d = S_DECIDE;
          else if (head_last)      phase_d = S_END;
        end

      S_DECIDE:
        if (decide_last) begin
          if (ended)                               phase_d = S_END;
          else if (decision_result != RESULT_PASS) phase_d = S_DRAIN;
          else if (dec_gap)                        phase_d = S_ZERO;
          else                                     phase_d = S_DATA;
        end

      S_ZERO: begin
        zero_write = 1'b1;
        if (block_done) phase_d = S_DATA;
      end

      S_DATA:
        if (head_valid) begin
          if (straddle && head_last) begin
            pop     = 1'b1;
            phase_d = S_END;
          end else if (!straddle || next_valid) begin
            sample_write = 1'b1;
            pop          = offset_sum[3];
            if (offset_sum[3] && head_last) phase_d = S_END;
            else if (block_done)            phase_d = S_DRAIN;
          end
        end

      S_DRAIN:
        if (head_valid) begin
          pop = 1'b1;
          if (head_last) phase_d = S_END;
        end

      S_END:
        phase_d = S_HEADER;

      default:
        phase_d = S_HEADER;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase        <= S_HEADER;
      beat_index   <= '0;
      tagged_q     <= 1'b0;
      ethertype_ok <= 1'b0;
      ended        <= 1'b0;
      decided      <= 1'b0;
      decide_step  <= '0;
      settle       <= '0;
    end else begin
      phase <= phase_d;

      if (phase == S_END)
        beat_index <= '0;
      else if (pop && beat_index != '1)
        beat_index <= beat_index + 11'd1;

      if (header_take && header_beat == 3'd1) begin
        tagged_q     <= tag_now;
        ethertype_ok <= {head_byte[4], head_byte[5]} == ETHERTYPE;
      end
      if (header_take && header_beat == 3'd2 && tagged_q)
        ethertype_ok <= {head_byte[0], head_byte[1]} == ETHERTYPE;

      if (phase == S_END)
        ended <= 1'b0;
      else if (header_take && header_beat == 3'd4 && head_last)
        ended <= 1'b1;

      if (phase == S_END)
        decided <= 1'b0;
      else if (phase == S_DECIDE && decide_last)
        decided <= 1'b1;

      if (phase != S_DECIDE)
        decide_step <= '0;
      else if (!decide_hold)
        decide_step <= decide_step + 3'd1;

      if (cm_valid)
        settle <= COMMIT_SETTLE;
      else if (settle != 4'd0)
        settle <= settle - 4'd1;
    end

  // ---------------------------------------------------------------
  // Header bytes
  // ---------------------------------------------------------------
  // header[a] holds AVTPDU byte a. The lookup compares the next value,
  // which already holds the last stream_id byte in the cycle that takes it.
  logic [7:0] header   [HEADER_LEN];
  logic [7:0] header_d [HEADER_LEN];

  always_comb
    for (int a = 0; a < HEADER_LEN; a++) begin
      header_d[a] = header[a];
      if (header_take) begin
        if (tag_use && header_beat == 3'((18 + a) / 8))
          header_d[a] = head_byte[(18 + a) % 8];
        if (!tag_use && header_beat == 3'((14 + a) / 8))
          header_d[a] = head_byte[(14 + a) % 8];
      end
    end

  always_ff @(posedge clk)
    if (header_take) header <= header_d;

  logic        hdr_tv;
  logic        hdr_tu;
  logic [7:0]  hdr_seq;
  logic [31:0] hdr_timestamp;
  logic [7:0]  hdr_format;
  logic [3:0]  hdr_nsr;
  logic [9:0]  hdr_channels;
  logic [15:0] hdr_length;
  logic        hdr_layout_ok;

  assign hdr_tv        = header[1][0];
  assign hdr_tu        = header[3][0];
  assign hdr_seq       = header[2];
  assign hdr_timestamp = {header[12], header[13], header[14], header[15]};
  assign hdr_format    = header[16];
  assign hdr_nsr       = header[17][7:4];
  assign hdr_channels  = {header[17][1:0], header[18]};
  assign hdr_length    = {header[20], header[21]};
  assign hdr_layout_ok = header[1][7] && (header[1][6:4] == 3'd0) &&
                         (hdr_format == FORMAT_I32 || hdr_format == FORMAT_I24) &&
                         header[19] == DEPTH_24;

  // ---------------------------------------------------------------
  // Stream table
  // ---------------------------------------------------------------
  logic       table_hit;
  logic [2:0] table_stream;

  gw_stream_table u_stream_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .tbl_write     (tbl_write),
    .tbl_entry     (tbl_entry),
    .tbl_id        (tbl_id),
    .tbl_stream    (tbl_stream),
    .tbl_valid     (tbl_valid),
    .tbl_rd_entry  (tbl_rd_entry),
    .tbl_rd_id     (tbl_rd_id),
    .tbl_rd_stream (tbl_rd_stream),
    .tbl_rd_valid  (tbl_rd_valid),
    .lookup        (lookup),
    .lookup_id     ({header_d[4], header_d[5], header_d[6],  header_d[7],
                     header_d[8], header_d[9], header_d[10], header_d[11]}),
    .lookup_hit    (table_hit),
    .lookup_stream (table_stream)
  );

  // ---------------------------------------------------------------
  // Header decision
  // ---------------------------------------------------------------
  // Step 0: table result and header-only checks
  logic       dec_known;
  logic       dec_hit;
  logic [2:0] dec_stream;
  logic       dec_layout_ok;

  always_ff @(posedge clk)
    if (phase == S_DECIDE && decide_step == 3'd0) begin
      dec_known     <= ethertype_ok && header[0] == SUBTYPE_AAF;
      dec_hit       <= table_hit;
      dec_stream    <= table_stream;
      dec_layout_ok <= hdr_layout_ok;
      frame_wide    <= hdr_format == FORMAT_I32;
    end

  // Step 1: settings and live state of the stream
  logic [4:0]  cfg_base;
  logic [5:0]  cfg_last_channel;
  logic [5:0]  cfg_spf;
  logic [6:0]  cfg_samples;
  logic [5:0]  cfg_channels;
  logic        cfg_en;
  logic        dec_rate_ok;
  logic        dec_channels_ok;
  logic [1:0]  dec_state;
  logic [15:0] dec_windex;
  logic [15:0] dec_position;
  logic [3:0]  dec_taps;
  logic [7:0]  dec_delta;

  logic [4:0]  sel_base;
  logic [4:0]  sel_count;
  logic [5:0]  sel_spf;

  assign sel_base  = stream_base[5*dec_stream +: 5];
  assign sel_count = stream_count[5*dec_stream +: 5];
  assign sel_spf   = stream_spf[6*dec_stream +: 6];

  always_ff @(posedge clk)
    if (phase == S_DECIDE && decide_step == 3'd1 && !decide_hold) begin
      cfg_base         <= sel_base;
      cfg_last_channel <= 6'(sel_base) + 6'(sel_count);
      cfg_spf          <= sel_spf;
      cfg_samples      <= 7'(sel_spf) + 7'd1;
      cfg_channels     <= 6'(sel_count) + 6'd1;
      cfg_en           <= stream_en[dec_stream];
      dec_rate_ok      <= hdr_nsr == (stream_rate96[dec_stream] ? NSR_96K : NSR_48K);
      dec_channels_ok  <= hdr_channels == 10'(sel_count) + 10'd1;
      dec_state        <= st_state[2*dec_stream +: 2];
      dec_windex       <= st_windex[16*dec_stream +: 16];
      dec_position     <= st_position[16*dec_stream +: 16];
      dec_taps         <= frame_taps;
      dec_delta        <= hdr_seq - st_expected[8*dec_stream +: 8];
    end

  // Step 2: products and the read limit n + 128 - TAPS - (P - 1), with the
  // TAPS that the converter reads in the frame in progress
  logic [11:0] dec_samples_channels;
  logic [13:0] dec_gap_samples;
  logic [15:0] dec_limit;

  always_ff @(posedge clk)
    if (phase == S_DECIDE && decide_step == 3'd2) begin
      dec_samples_channels <= 12'(cfg_samples * cfg_channels);
      dec_gap_samples      <= 14'(dec_delta * cfg_samples);
      dec_limit            <= dec_position + 16'd121 - {9'd0, dec_taps, 3'd0} - 16'(cfg_samples);
    end

  // Step 3: payload length, first index and advance
  logic        is_run;
  logic        gap_ok;
  logic        take_gap;
  logic [13:0] dec_payload;
  logic [15:0] dec_first;
  logic [7:0]  dec_advance;
  logic        dec_restart;

  assign is_run   = dec_state == STATE_RUN;
  assign gap_ok   = dec_gap_samples <= 14'd128;
  assign take_gap = is_run && dec_delta != 8'd0 && gap_ok;

  always_ff @(posedge clk)
    if (phase == S_DECIDE && decide_step == 3'd3) begin
      dec_payload <= frame_wide ? {dec_samples_channels, 2'b00}
                                : 14'(dec_samples_channels) + {1'b0, dec_samples_channels, 1'b0};
      dec_first   <= dec_windex + (take_gap ? 16'(dec_gap_samples) : 16'd0);
      dec_advance <= (take_gap ? 8'(dec_gap_samples) : 8'd0) + 8'(cfg_samples);
      dec_gap     <= take_gap;
      dec_restart <= is_run && dec_delta != 8'd0 && !gap_ok;
    end

  // Step 4: room check and result
  logic        room_ok;
  logic        format_ok;

  assign room_ok   = (dec_limit - dec_first) < 16'h8000;
  assign format_ok = dec_layout_ok && dec_rate_ok && dec_channels_ok &&
                     hdr_length == {2'b00, dec_payload};

  always_comb begin
    decision_result = RESULT_PASS;
    if (!dec_known || !dec_hit || !cfg_en)
      decision_result = RESULT_UNKNOWN;
    else if (!format_ok)
      decision_result = RESULT_FORMAT;
    else
      unique case (dec_state)
        STATE_WAIT:  if (!hdr_tv) decision_result = RESULT_UNALIGNED;
        STATE_ALIGN: decision_result = RESULT_UNALIGNED;
        STATE_RUN:
          if (dec_restart && !hdr_tv) decision_result = RESULT_UNALIGNED;
          else if (!room_ok)          decision_result = RESULT_EARLY;
        default:     decision_result = RESULT_UNKNOWN;
      endcase
  end

  result_t     frame_result;
  logic        frame_start;
  logic [13:0] frame_required;
  logic        frame_enabled;

  always_ff @(posedge clk)
    if (phase == S_DECIDE && decide_last) begin
      frame_result   <= decision_result;
      frame_start    <= !is_run || dec_restart;
      frame_required <= (tagged_q ? 14'd42 : 14'd38) +
                        ((dec_known && dec_hit && cfg_en && format_ok) ? dec_payload : 14'd0);
    end

  // EN must stay high from the settings read to the end of the frame.
  always_ff @(posedge clk)
    if (phase == S_DECIDE && decide_step == 3'd1)
      frame_enabled <= 1'b1;
    else if (!stream_en[dec_stream])
      frame_enabled <= 1'b0;

  // ---------------------------------------------------------------
  // Write loop
  // ---------------------------------------------------------------
  // Gap zeros and samples both run index-major, channel-minor.
  logic [5:0]  channel;
  logic [7:0]  column;
  logic [7:0]  column_last;
  logic [15:0] write_index;
  logic        write_step;

  assign write_step  = zero_write || sample_write;
  assign column_done = column == column_last;
  assign block_done  = column_done && channel == cfg_last_channel;

  always_ff @(posedge clk) begin
    if (phase == S_DECIDE && decide_last) begin
      channel     <= {1'b0, cfg_base};
      column      <= '0;
      column_last <= dec_gap ? 8'(dec_gap_samples - 14'd1) : {2'b00, cfg_spf};
      write_index <= dec_windex;
      offset      <= tagged_q ? 3'd2 : 3'd6;
    end

    if (write_step) begin
      if (channel == cfg_last_channel) begin
        channel     <= {1'b0, cfg_base};
        column      <= column + 8'd1;
        write_index <= write_index + 16'd1;
      end else begin
        channel <= channel + 6'd1;
      end
    end

    if (zero_write && block_done) begin
      column      <= '0;
      column_last <= {2'b00, cfg_spf};
    end

    if (sample_write) offset <= offset_sum[2:0];
  end

  // Sample bytes, most significant first
  logic [7:0]  window [10];
  logic [23:0] sample;

  always_comb begin
    for (int i = 0; i < 8; i++) window[i] = head_byte[i];
    window[8] = next_data[7:0];
    window[9] = next_data[15:8];
    sample = '0;
    for (int i = 0; i < 8; i++)
      if (offset == 3'(i)) sample = {window[i], window[i + 1], window[i + 2]};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ring_we   <= 1'b0;
      ring_bank <= '0;
      ring_addr <= '0;
      ring_data <= '0;
    end else begin
      ring_we <= write_step && !channel[5];
      if (write_step) begin
        ring_bank <= write_index[2:0];
        ring_addr <= {channel[4:0], write_index[6:3]};
        ring_data <= sample_write ? sample : 24'd0;
      end
    end

  // ---------------------------------------------------------------
  // Frame end
  // ---------------------------------------------------------------
  logic [14:0] frame_bytes;
  logic        frame_user;

  always_ff @(posedge clk)
    if (pop && head_last) begin
      frame_bytes <= {1'b0, beat_index, 3'b000} + 15'(head_bytes);
      frame_user  <= head_user;
    end

  logic frame_bad;
  logic frame_commit;
  logic at_end;

  assign at_end       = phase == S_END;
  assign frame_bad    = frame_user || !decided || frame_bytes < 15'(frame_required);
  assign frame_commit = !frame_bad && frame_result == RESULT_PASS &&
                        frame_enabled && stream_en[dec_stream];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cm_valid     <= 1'b0;
      cm_stream    <= '0;
      cm_start     <= 1'b0;
      cm_first     <= '0;
      cm_advance   <= '0;
      cm_seq       <= '0;
      cm_tv        <= 1'b0;
      cm_tu        <= 1'b0;
      cm_timestamp <= '0;
      rx_good      <= 1'b0;
      rx_unknown   <= 1'b0;
      rx_format    <= 1'b0;
      rx_bad       <= 1'b0;
      rx_early     <= 1'b0;
      rx_unaligned <= 1'b0;
      rx_gap       <= 1'b0;
      rx_restart   <= 1'b0;
    end else begin
      cm_valid     <= at_end && frame_commit;
      rx_good      <= at_end && frame_commit;
      rx_gap       <= at_end && frame_commit && dec_gap;
      rx_restart   <= at_end && frame_commit && dec_restart;
      rx_bad       <= at_end && frame_bad;
      rx_unknown   <= at_end && !frame_bad &&
                      (frame_result == RESULT_UNKNOWN || (frame_result == RESULT_PASS && !frame_commit));
      rx_format    <= at_end && !frame_bad && frame_result == RESULT_FORMAT;
      rx_unaligned <= at_end && !frame_bad && frame_result == RESULT_UNALIGNED;
      rx_early     <= at_end && !frame_bad && frame_result == RESULT_EARLY;

      if (at_end && frame_commit) begin
        cm_stream    <= dec_stream;
        cm_start     <= frame_start;
        cm_first     <= dec_first;
        cm_advance   <= {1'b0, dec_advance};
        cm_seq       <= hdr_seq;
        cm_tv        <= hdr_tv;
        cm_tu        <= hdr_tu;
        cm_timestamp <= hdr_timestamp;
      end
    end

endmodule
