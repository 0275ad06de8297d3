// ===================================================================
// gw_converter.sv
// Sample-rate converter datapath with ring and coefficient memories
// ===================================================================

module gw_converter #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // release
  input  logic        rel_valid,
  input  logic [4:0]  rel_channel,
  input  logic        rel_run,
  input  logic [47:0] rel_pos,
  input  logic [15:0] rel_windex,
  input  logic [7:0]  rel_fill,
  input  logic [3:0]  rel_taps,

  // ring writes
  input  logic        ring_we,
  input  logic [2:0]  ring_bank,
  input  logic [8:0]  ring_addr,
  input  logic [23:0] ring_data,

  // coefficient window
  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [10:0] coef_addr,
  input  logic [31:0] coef_wdata,
  output logic        coef_ack,
  output logic [31:0] coef_rdata,

  // output bus
  input  logic        tdm_ready,
  output logic        tdm_valid,
  output logic [23:0] tdm_sample,
  output logic [4:0]  tdm_channel,

  // status
  output logic        busy,
  output logic        overflow_valid,
  output logic [4:0]  overflow_channel,
  output logic        out_drop
);

  // -------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------
  logic [7:0]      seq_ring_cs;
  logic [7:0][8:0] seq_ring_addr;
  logic            seq_coef_cs;
  logic [8:0]      seq_coef_addr0;
  logic [8:0]      seq_coef_addr1;
  logic            cap_fresh;
  logic            cap_top;
  logic            cap_half;
  logic            cap_p31;
  logic            cap_use;
  logic [7:0]      cap_frac;
  logic [1:0]      cap_rotate;
  logic            xbar_half;
  logic            xbar_shift;
  logic [7:0]      xbar_mask;
  logic            mac_valid;
  logic            mac_first;
  logic            acc_done;
  logic [4:0]      acc_channel;
  logic            seq_busy;

  gw_conv_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk         (clk),
    .rst_n       (rst_n),
    .rel_valid   (rel_valid),
    .rel_channel (rel_channel),
    .rel_run     (rel_run),
    .rel_pos     (rel_pos),
    .rel_windex  (rel_windex),
    .rel_fill    (rel_fill),
    .rel_taps    (rel_taps),
    .ring_cs     (seq_ring_cs),
    .ring_addr   (seq_ring_addr),
    .coef_cs     (seq_coef_cs),
    .coef_addr0  (seq_coef_addr0),
    .coef_addr1  (seq_coef_addr1),
    .cap_fresh   (cap_fresh),
    .cap_top     (cap_top),
    .cap_half    (cap_half),
    .cap_p31     (cap_p31),
    .cap_use     (cap_use),
    .cap_frac    (cap_frac),
    .cap_rotate  (cap_rotate),
    .xbar_half   (xbar_half),
    .xbar_shift  (xbar_shift),
    .xbar_mask   (xbar_mask),
    .mac_valid   (mac_valid),
    .mac_first   (mac_first),
    .acc_done    (acc_done),
    .acc_channel (acc_channel),
    .busy        (seq_busy)
  );

  // -------------------------------------------------------------------
  // Ring banks
  // -------------------------------------------------------------------
  logic [7:0][31:0] ring_rdata;
  logic [7:0][31:0] ring_unused_rdata;

  for (genvar b = 0; b < 8; b++) begin : g_ring
    gw_sram u_sram (
      .clk      (clk),
      .p0_cs    (ring_we && ring_bank == 3'(b)),
      .p0_we    (1'b1),
      .p0_addr  (ring_addr),
      .p0_wdata ({8'b0, ring_data}),
      .p0_rdata (ring_unused_rdata[b]),
      .p1_cs    (seq_ring_cs[b]),
      .p1_addr  (seq_ring_addr[b]),
      .p1_rdata (ring_rdata[b])
    );
  end

  // -------------------------------------------------------------------
  // Coefficient window
  // -------------------------------------------------------------------
  // An access waits for a cycle in which the sequencer leaves port 0
  // free, so a request that comes while the converter runs is still
  // performed once.
  logic        window_pending;
  logic        window_write;
  logic [1:0]  window_bank;
  logic [8:0]  window_word;
  logic [31:0] window_wdata;
  logic        window_grant;
  logic        grant_mem;
  logic        grant_cap;
  logic        read_ack;
  logic        write_ack;
  logic        grant_read_mem;
  logic        grant_read_cap;
  logic [1:0]  grant_bank_mem;
  logic [1:0]  grant_bank_cap;

  logic [3:0][31:0] coef_rdata0;
  logic [3:0][31:0] coef_rdata1;

  assign window_grant = window_pending && !seq_coef_cs;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_write   <= 1'b0;
      window_bank    <= '0;
      window_word    <= '0;
    end else if (window_grant) begin
      window_pending <= 1'b0;
    end else if (coef_req && !window_pending) begin
      window_pending <= 1'b1;
      window_write   <= coef_write;
      window_bank    <= coef_addr[1:0];
      window_word    <= {coef_addr[10:6], coef_addr[5:2]};
    end

  always_ff @(posedge clk)
    if (coef_req && !window_pending)
      window_wdata <= coef_wdata;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      grant_mem      <= 1'b0;
      grant_cap      <= 1'b0;
      grant_read_mem <= 1'b0;
      grant_read_cap <= 1'b0;
      grant_bank_mem <= '0;
      grant_bank_cap <= '0;
      read_ack       <= 1'b0;
      coef_rdata     <= '0;
    end else begin
      grant_mem      <= window_grant;
      grant_cap      <= grant_mem;
      grant_read_mem <= !window_write;
      grant_read_cap <= grant_read_mem;
      grant_bank_mem <= window_bank;
      grant_bank_cap <= grant_bank_mem;
      read_ack       <= grant_cap && grant_read_cap;
      if (grant_cap)
        coef_rdata <= grant_read_cap ? coef_rdata0[grant_bank_cap] : '0;
    end

  // A write is acknowledged from the edge at which the macro takes it, from
  // a flop without reset, so that a core reset never tears the acknowledge.
  // The bridge may still refuse it (interface specification, 3.4).
  always_ff @(posedge clk)
    write_ack <= window_grant && window_write;

  assign coef_ack = read_ack || write_ack;

  // -------------------------------------------------------------------
  // Coefficient banks
  // -------------------------------------------------------------------
  for (genvar j = 0; j < 4; j++) begin : g_coef
    logic window_here;

    assign window_here = window_grant && window_bank == 2'(j);

    gw_sram u_sram (
      .clk      (clk),
      .p0_cs    (seq_coef_cs || window_here),
      .p0_we    (window_here && window_write),
      .p0_addr  (window_grant ? window_word : seq_coef_addr0),
      .p0_wdata (window_wdata),
      .p0_rdata (coef_rdata0[j]),
      .p1_cs    (seq_coef_cs),
      .p1_addr  (seq_coef_addr1),
      .p1_rdata (coef_rdata1[j])
    );
  end

  // Phase 31 neighbour of the last tap pair
  // Bank 0's port 1 word of the previous group crosses the whole strip to
  // the last lane. This register is to be placed halfway along that path.
  logic [15:0]      wrap_hold;
  logic [3:0][15:0] next_low;

  always_ff @(posedge clk)
    if (cap_fresh)
      wrap_hold <= coef_rdata1[0][15:0];

  always_comb begin
    for (int j = 0; j < 3; j++)
      next_low[j] = coef_rdata1[j+1][15:0];
    next_low[3] = cap_top ? '0 : wrap_hold;
  end

  // -------------------------------------------------------------------
  // Lanes
  // -------------------------------------------------------------------
  logic [7:0][23:0]       bank_sample;
  logic [LANES-1:0][23:0] lane_sample;
  logic [LANES-1:0][23:0] lane_coef;
  logic [LANES-1:0][47:0] lane_acc;

  always_comb
    for (int b = 0; b < 8; b++)
      bank_sample[b] = ring_rdata[b][23:0];

  gw_sample_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk         (clk),
    .bank_sample (bank_sample),
    .rotate      (cap_rotate),
    .half        (xbar_half),
    .shift       (xbar_shift),
    .mask        (xbar_mask),
    .lane_sample (lane_sample)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int BANK = (LANES == 8) ? lane / 2 : lane;

    gw_coef_interp #(
      .LANES (LANES)
    ) u_interp (
      .clk      (clk),
      .odd_tap  ((LANES == 8) ? lane % 2 == 1 : cap_half),
      .use_coef (cap_use),
      .p31      (cap_p31),
      .frac     (cap_frac),
      .word0    (coef_rdata0[BANK]),
      .word1    (coef_rdata1[BANK]),
      .next_low (next_low[BANK]),
      .coef     (lane_coef[lane])
    );

    gw_mac_lane u_mac (
      .clk       (clk),
      .test_mode (test_mode),
      .sample    (lane_sample[lane]),
      .coef      (lane_coef[lane]),
      .mac_valid (mac_valid),
      .mac_first (mac_first),
      .acc       (lane_acc[lane])
    );
  end

  // -------------------------------------------------------------------
  // Sum, format and output
  // -------------------------------------------------------------------
  logic        sum_valid;
  logic [4:0]  sum_channel;
  logic [50:0] sum;
  logic        tree_busy;
  logic        format_valid;
  logic [4:0]  format_channel;
  logic [23:0] format_sample;

  gw_lane_tree #(
    .LANES (LANES)
  ) u_tree (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (acc_done),
    .in_channel  (acc_channel),
    .acc         (lane_acc),
    .sum_valid   (sum_valid),
    .sum_channel (sum_channel),
    .sum         (sum),
    .busy        (tree_busy)
  );

  gw_out_format u_format (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (sum_valid),
    .in_channel     (sum_channel),
    .in_sum         (sum),
    .out_valid      (format_valid),
    .out_channel    (format_channel),
    .out_sample     (format_sample),
    .overflow_valid (overflow_valid)
  );

  assign overflow_channel = format_channel;

  gw_out_stage u_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (format_valid),
    .in_channel  (format_channel),
    .in_sample   (format_sample),
    .tdm_ready   (tdm_ready),
    .tdm_valid   (tdm_valid),
    .tdm_sample  (tdm_sample),
    .tdm_channel (tdm_channel),
    .out_drop    (out_drop)
  );

  assign busy = seq_busy || tree_busy || format_valid;

endmodule
