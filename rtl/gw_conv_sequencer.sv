// ===================================================================
// gw_conv_sequencer.sv
// Tap group sequencer and converter control pipeline
// ===================================================================

module gw_conv_sequencer #(
  parameter int LANES = 8
) (
  input  logic            clk,
  input  logic            rst_n,

  // release from the media unit
  input  logic            rel_valid,
  input  logic [4:0]      rel_channel,
  input  logic            rel_run,
  input  logic [47:0]     rel_pos,
  input  logic [15:0]     rel_windex,
  input  logic [7:0]      rel_fill,
  input  logic [3:0]      rel_taps,

  // memory requests, presented in the cycle before the macro edge
  output logic [7:0]      ring_cs,
  output logic [7:0][8:0] ring_addr,
  output logic            coef_cs,
  output logic [8:0]      coef_addr0,
  output logic [8:0]      coef_addr1,

  // capture stage, aligned with the read data
  output logic            cap_fresh,
  output logic            cap_top,
  output logic            cap_half,
  output logic            cap_p31,
  output logic            cap_use,
  output logic [7:0]      cap_frac,
  output logic [1:0]      cap_rotate,

  // first crossbar stage
  output logic            xbar_half,
  output logic            xbar_shift,
  output logic [7:0]      xbar_mask,

  // lanes
  output logic            mac_valid,
  output logic            mac_first,
  output logic            acc_done,
  output logic [4:0]      acc_channel,

  output logic            busy
);

  localparam int STAGES = 7;

  // -------------------------------------------------------------------
  // Request stage
  // -------------------------------------------------------------------
  logic        active;
  logic [3:0]  group_q;
  logic        half_q;
  logic [4:0]  channel_q;
  logic [15:0] position_q;
  logic [4:0]  phase_q;
  logic [7:0]  frac_q;
  logic [15:0] windex_q;
  logic [7:0]  fill_q;
  logic [3:0]  taps_q;
  logic        run_q;

  logic        req_valid;
  logic [3:0]  req_group;
  logic        req_half;
  logic        req_first;
  logic        req_last;
  logic        req_live;
  logic [4:0]  req_channel;
  logic [15:0] req_position;
  logic [4:0]  req_phase;
  logic [7:0]  req_frac;
  logic [15:0] req_windex;
  logic [7:0]  req_fill;
  logic [3:0]  req_taps;
  logic        req_run;

  // A release always starts a new output, even over one in progress.
  always_comb begin
    req_valid = rel_valid || active;
    if (rel_valid) begin
      req_group    = 4'd15;
      req_half     = 1'b0;
      req_first    = 1'b1;
      req_channel  = rel_channel;
      req_position = rel_pos[47:32];
      req_phase    = rel_pos[31:27];
      req_frac     = rel_pos[26:19];
      req_windex   = rel_windex;
      req_fill     = rel_fill;
      req_taps     = rel_taps;
      req_run      = rel_run;
    end else begin
      req_group    = group_q;
      req_half     = half_q;
      req_first    = 1'b0;
      req_channel  = channel_q;
      req_position = position_q;
      req_phase    = phase_q;
      req_frac     = frac_q;
      req_windex   = windex_q;
      req_fill     = fill_q;
      req_taps     = taps_q;
      req_run      = run_q;
    end
    req_last = req_group == 4'd0 && (LANES == 8 || req_half);
    req_live = req_valid && req_run && req_group <= req_taps;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active  <= 1'b0;
      group_q <= '0;
      half_q  <= 1'b0;
    end else begin
      active <= req_valid && !req_last;
      if (LANES == 8 || req_half) begin
        group_q <= req_group - 4'd1;
        half_q  <= 1'b0;
      end else begin
        group_q <= req_group;
        half_q  <= 1'b1;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      channel_q  <= '0;
      position_q <= '0;
      phase_q    <= '0;
      frac_q     <= '0;
      windex_q   <= '0;
      fill_q     <= '0;
      taps_q     <= '0;
      run_q      <= 1'b0;
    end else if (rel_valid) begin
      channel_q  <= req_channel;
      position_q <= req_position;
      phase_q    <= req_phase;
      frac_q     <= req_frac;
      windex_q   <= req_windex;
      fill_q     <= req_fill;
      taps_q     <= req_taps;
      run_q      <= req_run;
    end

  // -------------------------------------------------------------------
  // Memory requests
  // -------------------------------------------------------------------
  // The first step of an output is addressed straight from the release and
  // later steps from the state registers, so rel_valid only selects between
  // two finished requests in front of the macro pins.
  function automatic logic [8:0] ring_word(logic [4:0] channel, logic [6:0] position,
                                           logic [3:0] group, logic [2:0] bank);
    logic [7:0] older;

    // banks above the rotation hold the older word of the group
    older = 8'hFE << position[2:0];
    return {channel, position[6:3] - group - {3'b0, older[bank]}};
  endfunction

  logic state_live;

  assign state_live = active && run_q && group_q <= taps_q;

  for (genvar b = 0; b < 8; b++) begin : g_ring
    logic [8:0] release_addr;
    logic [8:0] state_addr;
    logic       release_cs;
    logic       state_cs;

    assign release_addr = ring_word(rel_channel, rel_pos[38:32], 4'd15, 3'(b));
    assign state_addr   = ring_word(channel_q, position_q[6:0], group_q, 3'(b));
    assign release_cs   = rel_run && rel_taps == 4'd15 &&
                          (LANES == 8 || 1'(b % 2) == rel_pos[32]);
    assign state_cs     = state_live && (LANES == 8 || 1'(b % 2) == (position_q[0] ^ half_q));

    assign ring_addr[b] = rel_valid ? release_addr : state_addr;
    assign ring_cs[b]   = rel_valid ? release_cs : state_cs;
  end

  // Phase 31 reads phase 0 on port 1 through the wrap of the 5-bit phase.
  assign coef_cs    = rel_valid ? rel_run : active && run_q && !half_q;
  assign coef_addr0 = rel_valid ? {rel_pos[31:27], 4'd15} : {phase_q, group_q};
  assign coef_addr1 = rel_valid ? {rel_pos[31:27] + 5'd1, 4'd15} : {phase_q + 5'd1, group_q};

  // -------------------------------------------------------------------
  // Macro stage
  // -------------------------------------------------------------------
  logic        mem_top;
  logic        mem_half;
  logic        mem_live;
  logic        mem_fresh;
  logic [3:0]  mem_group;
  logic [2:0]  mem_rotation;
  logic        mem_p31;
  logic [7:0]  mem_frac;
  logic [15:0] mem_position;
  logic [15:0] mem_windex;
  logic [7:0]  mem_fill;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mem_top      <= 1'b0;
      mem_half     <= 1'b0;
      mem_live     <= 1'b0;
      mem_fresh    <= 1'b0;
      mem_group    <= '0;
      mem_rotation <= '0;
      mem_p31      <= 1'b0;
      mem_frac     <= '0;
      mem_position <= '0;
      mem_windex   <= '0;
      mem_fill     <= '0;
    end else begin
      mem_top      <= req_group == 4'd15;
      mem_half     <= req_half;
      mem_live     <= req_live;
      mem_fresh    <= coef_cs;
      mem_group    <= req_group;
      mem_rotation <= req_position[2:0];
      mem_p31      <= req_phase == 5'd31;
      mem_frac     <= req_frac;
      mem_position <= req_position;
      mem_windex   <= req_windex;
      mem_fill     <= req_fill;
    end

  // -------------------------------------------------------------------
  // Capture stage
  // -------------------------------------------------------------------
  logic        cap_shift;
  logic [3:0]  cap_group;
  logic [15:0] cap_window;
  logic [7:0]  cap_fill;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cap_fresh  <= 1'b0;
      cap_top    <= 1'b0;
      cap_half   <= 1'b0;
      cap_p31    <= 1'b0;
      cap_use    <= 1'b0;
      cap_frac   <= '0;
      cap_rotate <= '0;
      cap_shift  <= 1'b0;
      cap_group  <= '0;
      cap_window <= '0;
      cap_fill   <= '0;
    end else begin
      cap_fresh  <= mem_fresh;
      cap_top    <= mem_top;
      cap_half   <= mem_half;
      cap_p31    <= mem_p31;
      cap_use    <= mem_live;
      cap_frac   <= mem_frac;
      cap_rotate <= mem_rotation[2:1];
      cap_shift  <= mem_rotation[0];
      cap_group  <= mem_group;
      cap_window <= mem_windex + ~mem_position;
      cap_fill   <= mem_fill;
    end

  // Sample window
  // Tap k is valid when (W - n + k) mod 2^16 lies in 1..F, which is
  // (W - n - 1 + k) mod 2^16 < F.
  logic [7:0] cap_mask;

  always_comb
    for (int i = 0; i < 8; i++)
      cap_mask[i] = cap_use && (cap_window + {9'b0, cap_group, 3'(i)}) < {8'b0, cap_fill};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      xbar_half  <= 1'b0;
      xbar_shift <= 1'b0;
      xbar_mask  <= '0;
    end else begin
      xbar_half  <= cap_half;
      xbar_shift <= cap_shift;
      xbar_mask  <= cap_mask;
    end

  // -------------------------------------------------------------------
  // Step flags along the pipeline
  // -------------------------------------------------------------------
  // Stage s holds the step whose request was presented s edges earlier.
  logic [STAGES:1]      step_valid;
  logic [STAGES-1:1]    step_first;
  logic [STAGES:1]      step_last;
  logic [STAGES:1][4:0] step_channel;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step_valid   <= '0;
      step_first   <= '0;
      step_last    <= '0;
      step_channel <= '0;
    end else begin
      step_valid   <= {step_valid[STAGES-1:1], req_valid};
      step_first   <= {step_first[STAGES-2:1], req_first};
      step_last    <= {step_last[STAGES-1:1], req_last};
      step_channel <= {step_channel[STAGES-1:1], req_channel};
    end

  assign mac_valid   = step_valid[6];
  assign mac_first   = step_first[6];
  assign acc_done    = step_valid[7] && step_last[7];
  assign acc_channel = step_channel[7];

  assign busy = rel_valid || active || |step_valid;

endmodule
