// ===================================================================
// gw_stream_ctl.sv
// State, position and loop registers of one stream
// ===================================================================

module gw_stream_ctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // settings
  input  logic        enable,
  input  logic [31:0] nco_nominal,
  input  logic [3:0]  taps_groups,
  input  logic [7:0]  pres_offset,

  // accepted tick, one cycle
  input  logic        tick,

  // commit addressed to this stream
  input  logic        commit,
  input  logic        commit_start,
  input  logic [15:0] commit_first,
  input  logic [8:0]  commit_advance,
  input  logic [7:0]  commit_seq,
  input  logic        commit_tv,
  input  logic        commit_tu,
  input  logic [31:0] commit_timestamp,

  // writes from the MCR
  input  logic        align_write,
  input  logic        loop_write,
  input  logic        ratio_write,
  input  logic [63:0] write_data,

  // live state
  output logic [1:0]  state,
  output logic [15:0] write_index,
  output logic [7:0]  fill,
  output logic [7:0]  expected,
  output logic        tu,
  output logic        pending,
  output logic [31:0] position_high,
  output logic [31:0] nco_word,
  output logic [31:0] integrator,
  output logic [31:0] ratio_active,

  // frame view, valid in the tick cycle
  output logic [47:0] frame_position,
  output logic        frame_run,
  output logic [7:0]  frame_fill,

  // status pulses
  output logic        underrun,
  output logic        drained,

  // work left for the MCR by the last tick
  output logic        align_due,
  output logic        update_due,
  output logic        offset_saturated,
  output logic        offset_msb,
  output logic [15:0] start_index,
  output logic [31:0] start_time,
  output logic [31:0] packet_time
);

  localparam logic [1:0]  IDLE    = 2'd0;
  localparam logic [1:0]  WAIT    = 2'd1;
  localparam logic [1:0]  ALIGN   = 2'd2;
  localparam logic [1:0]  RUN     = 2'd3;
  localparam logic [31:0] NOMINAL = 32'd488_671_835;

  logic [47:0] position;
  logic [31:0] ratio_next;
  logic [15:0] packet_index;
  logic [31:0] packet_stamp;

  // -----------------------------------------------------------------
  // Advance and checks of the tick
  // -----------------------------------------------------------------

  logic        running;
  logic [47:0] position_sum;
  logic [15:0] integer_next;
  logic [15:0] drain_mark;
  logic [15:0] packet_mark;
  logic [15:0] packet_gap;
  logic        ratio_zero;
  logic        drain_hit;
  logic        underrun_hit;
  logic        packet_hit;

  // a >= b on 16-bit indices
  function automatic logic at_or_past(input logic [15:0] a, input logic [15:0] b);
    return 16'(a - b) < 16'h8000;
  endfunction

  // The ratio that becomes active at this tick is the one added.
  assign running      = state == RUN;
  assign position_sum = position + {14'd0, ratio_next, 2'b00};
  assign integer_next = position_sum[47:32];

  // Marks that the advanced integer part is compared with
  assign drain_mark  = write_index + {9'd0, taps_groups, 3'b111};
  assign packet_mark = packet_index + {8'd0, pres_offset};
  assign packet_gap  = integer_next - packet_mark;

  // A ratio of 0 holds the position still, so neither the pending packet
  // nor the drain mark would ever be reached. Such a stream is drained.
  assign ratio_zero   = ratio_next == 32'd0;
  assign drain_hit    = running && (at_or_past(integer_next, drain_mark) || ratio_zero);
  assign underrun_hit = running && at_or_past(integer_next, write_index);
  assign packet_hit   = running && pending && !drain_hit && !packet_gap[15];

  // State as the tick leaves it
  logic       tick_drain;
  logic       tick_packet;
  logic [1:0] state_after_tick;
  logic [7:0] fill_after_tick;
  logic       pending_after_tick;

  assign tick_drain         = tick && drain_hit;
  assign tick_packet        = tick && packet_hit;
  assign state_after_tick   = tick_drain ? WAIT : state;
  assign fill_after_tick    = tick_drain ? 8'd0 : fill;
  assign pending_after_tick = pending && !tick_drain && !tick_packet;

  assign position_high  = position[47:16];
  assign frame_position = tick ? position_sum : position;
  assign frame_run      = running && !drain_hit;
  assign frame_fill     = drain_hit ? 8'd0 : fill;

  // -----------------------------------------------------------------
  // Commit
  // -----------------------------------------------------------------

  // A commit in the tick cycle is applied to the state that the tick leaves.
  // The parser has already counted the frame as committed, so the commit is
  // taken in every state: after a drain or with EN low it still moves W, F
  // and E.
  logic       start_accept;
  logic       normal_accept;
  logic       commit_accept;
  logic       packet_capture;
  logic [9:0] fill_sum;
  logic [7:0] fill_capped;

  assign start_accept   = commit && commit_start;
  assign normal_accept  = commit && !commit_start;
  assign commit_accept  = start_accept || normal_accept;
  assign packet_capture = normal_accept && commit_tv && !pending_after_tick && state_after_tick == RUN;

  assign fill_sum    = {2'd0, fill_after_tick} + {1'b0, commit_advance};
  assign fill_capped = (fill_sum > 10'd128) ? 8'd128 : fill_sum[7:0];

  // -----------------------------------------------------------------
  // State machine
  // -----------------------------------------------------------------

  logic [1:0] state_next;

  always_comb begin
    state_next = state_after_tick;
    if (start_accept) begin
      state_next = ALIGN;
    end
    if (align_write && state == ALIGN) begin
      state_next = RUN;
    end
    if (state == IDLE) begin
      state_next = WAIT;
    end
    if (!enable) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      write_index      <= 16'd0;
      fill             <= 8'd0;
      expected         <= 8'd0;
      tu               <= 1'b0;
      pending          <= 1'b0;
      underrun         <= 1'b0;
      drained          <= 1'b0;
      align_due        <= 1'b0;
      update_due       <= 1'b0;
      offset_saturated <= 1'b0;
      offset_msb       <= 1'b0;
    end else begin
      state <= state_next;

      if (commit_accept) begin
        write_index <= write_index + {7'd0, commit_advance};
        expected    <= commit_seq + 8'd1;
        tu          <= commit_tu;
      end

      if (start_accept) begin
        fill <= commit_advance[7:0];
      end else if (normal_accept) begin
        fill <= fill_capped;
      end else begin
        fill <= fill_after_tick;
      end

      pending <= packet_capture || (pending_after_tick && !start_accept);

      underrun <= tick && underrun_hit;
      drained  <= tick_drain;

      if (tick) begin
        align_due  <= state == ALIGN;
        update_due <= packet_hit;
      end

      if (tick_packet) begin
        offset_saturated <= |packet_gap[14:1];
        offset_msb       <= packet_gap[0];
      end
    end
  end

  // -----------------------------------------------------------------
  // Word and integrator
  // -----------------------------------------------------------------

  // A drained stream takes the nominal word at once, because a start commit
  // in the same cycle moves it on to ALIGN without a cycle in WAIT.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_word   <= NOMINAL;
      integrator <= NOMINAL;
    end else if (state == IDLE || state == WAIT || tick_drain || align_write) begin
      nco_word   <= nco_nominal;
      integrator <= nco_nominal;
    end else if (loop_write) begin
      nco_word   <= write_data[63:32];
      integrator <= write_data[31:0];
    end
  end

  // -----------------------------------------------------------------
  // Gated banks
  // -----------------------------------------------------------------

  logic position_clk;
  logic tick_clk;
  logic ratio_clk;
  logic start_clk;
  logic packet_clk;

  gw_clock_gate u_position_gate (
    .clk         (clk),
    .enable      ((tick && running) || align_write),
    .test_enable (test_mode),
    .gated_clk   (position_clk)
  );

  gw_clock_gate u_tick_gate (
    .clk         (clk),
    .enable      (tick),
    .test_enable (test_mode),
    .gated_clk   (tick_clk)
  );

  gw_clock_gate u_ratio_gate (
    .clk         (clk),
    .enable      (ratio_write),
    .test_enable (test_mode),
    .gated_clk   (ratio_clk)
  );

  gw_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_accept),
    .test_enable (test_mode),
    .gated_clk   (start_clk)
  );

  gw_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (packet_capture),
    .test_enable (test_mode),
    .gated_clk   (packet_clk)
  );

  // Position
  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 48'd0;
    end else if (align_write) begin
      position <= write_data[47:0];
    end else begin
      position <= position_sum;
    end
  end

  // Ratios
  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_active <= 32'd0;
    end else begin
      ratio_active <= ratio_next;
    end
  end

  always_ff @(posedge ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_next <= 32'd0;
    end else begin
      ratio_next <= write_data[31:0];
    end
  end

  // Packet taken by the tick. It is copied because a commit after the tick may
  // already load the next pending packet before the MCR reaches this stream.
  always_ff @(posedge tick_clk) begin
    packet_time <= packet_stamp;
  end

  // Start frame
  always_ff @(posedge start_clk) begin
    start_index <= commit_first;
    start_time  <= commit_timestamp;
  end

  // Pending packet
  always_ff @(posedge packet_clk) begin
    packet_index <= commit_first;
    packet_stamp <= commit_timestamp;
  end

endmodule
