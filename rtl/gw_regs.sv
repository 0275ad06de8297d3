// ===================================================================
// gw_regs.sv
// Register file, counters and coefficient window
// ===================================================================

module gw_regs #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Access port
  input  logic         acc_valid,
  input  logic         acc_write,
  input  logic [15:0]  acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic         acc_done,
  output logic [31:0]  acc_rdata,
  output logic         acc_error,

  // Global settings
  output logic         conv_en,
  output logic [3:0]   taps_groups,
  output logic [7:0]   pres_offset,
  output logic [15:0]  loop_kp,
  output logic [15:0]  loop_ki,
  output logic [3:0]   nco_shift,
  output logic [23:0]  tdm_nominal,
  output logic [31:0]  ch_enable,
  output logic [95:0]  ch_stream,

  // Stream settings
  output logic [39:0]  stream_base,
  output logic [39:0]  stream_count,
  output logic [47:0]  stream_spf,
  output logic [7:0]   stream_rate96,
  output logic [7:0]   stream_en,
  output logic [7:0]   stream_loop_en,
  output logic [255:0] nco_nominal,

  // Stream table
  output logic         tbl_write,
  output logic [3:0]   tbl_entry,
  output logic [63:0]  tbl_id,
  output logic [2:0]   tbl_stream,
  output logic         tbl_valid,
  output logic [3:0]   tbl_rd_entry,
  input  logic [63:0]  tbl_rd_id,
  input  logic [2:0]   tbl_rd_stream,
  input  logic         tbl_rd_valid,

  // Coefficient window
  output logic         coef_req,
  output logic         coef_write,
  output logic [10:0]  coef_addr,
  output logic [31:0]  coef_wdata,
  input  logic         coef_ack,
  input  logic [31:0]  coef_rdata,

  // Status
  input  logic         busy,
  input  logic [23:0]  tdm_measured,
  input  logic         tdm_measured_valid,
  input  logic [15:0]  st_state,
  input  logic [7:0]   st_tu,
  input  logic [7:0]   st_pending,
  input  logic [63:0]  st_expected,
  input  logic [255:0] st_nco_word,
  input  logic [255:0] st_integrator,
  input  logic [255:0] st_ratio,
  input  logic [255:0] st_pos_hi,
  input  logic [127:0] st_windex,
  input  logic [63:0]  st_fill,

  // Events
  input  logic         rx_good,
  input  logic         rx_unknown,
  input  logic         rx_format,
  input  logic         rx_bad,
  input  logic         rx_early,
  input  logic         rx_unaligned,
  input  logic         rx_gap,
  input  logic         rx_restart,
  input  logic         tick_ignored,
  input  logic         out_drop,
  input  logic         overflow_valid,
  input  logic [4:0]   overflow_channel,
  input  logic [7:0]   underrun_set,
  input  logic [7:0]   drained_set
);

  localparam logic [31:0] BLOCK_ID  = 32'h4757_4156;
  localparam logic [31:0] NCO_RESET = 32'd488_671_835;
  localparam int          COUNTERS  = 10;

  // ---------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------
  logic       aligned;
  logic       in_global;
  logic       in_stream;
  logic       in_coef;
  logic [6:0] global_word;
  logic [2:0] stream_sel;
  logic [2:0] stream_reg;
  logic       global_hit;
  logic       write_access;

  assign aligned     = acc_addr[1:0] == 2'b00;
  assign in_global   = aligned && acc_addr[15:9] == 7'd0;
  assign in_stream   = aligned && acc_addr[15:8] == 8'h02;
  assign in_coef     = aligned && acc_addr[15:13] == 3'b001;
  assign global_word = acc_addr[8:2];
  assign stream_sel  = acc_addr[7:5];
  assign stream_reg  = acc_addr[4:2];

  always_comb begin
    global_hit = 1'b0;
    if (global_word <= 7'd10)                         global_hit = 1'b1;
    if (global_word >= 7'd12 && global_word <= 7'd16) global_hit = 1'b1;
    if (global_word >= 7'd32 && global_word <= 7'd41) global_hit = 1'b1;
    if (global_word >= 7'd64 && global_word <= 7'd66) global_hit = 1'b1;
  end

  assign write_access = acc_valid && acc_write;

  function automatic logic global_write(input logic [6:0] word);
    return write_access && in_global && global_word == word;
  endfunction

  // ---------------------------------------------------------------
  // Global settings
  // ---------------------------------------------------------------
  gw_setting_reg #(.WIDTH(1), .RESET(1'b0)) u_ctrl (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .load(global_write(7'd1)), .d(acc_wdata[0]), .q(conv_en)
  );

  gw_setting_reg #(.WIDTH(4), .RESET(4'd15)) u_taps (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .load(global_write(7'd3)), .d(acc_wdata[3:0]), .q(taps_groups)
  );

  gw_setting_reg #(.WIDTH(8), .RESET(8'd64)) u_pres_offset (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .load(global_write(7'd4)), .d(acc_wdata[7:0]), .q(pres_offset)
  );

  gw_setting_reg #(.WIDTH(16), .RESET(16'd256)) u_loop_kp (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .load(global_write(7'd5)), .d(acc_wdata[15:0]), .q(loop_kp)
  );

  gw_setting_reg #(.WIDTH(16), .RESET(16'd16)) u_loop_ki (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .load(global_write(7'd6)), .d(acc_wdata[15:0]), .q(loop_ki)
  );

  gw_setting_reg #(.WIDTH(4), .RESET(4'd8)) u_nco_shift (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .load(global_write(7'd7)), .d(acc_wdata[3:0]), .q(nco_shift)
  );

  gw_setting_reg #(.WIDTH(24), .RESET(24'd1_152_000)) u_tdm_nominal (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .load(global_write(7'd8)), .d(acc_wdata[23:0]), .q(tdm_nominal)
  );

  gw_setting_reg #(.WIDTH(32), .RESET(32'd0)) u_ch_enable (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .load(global_write(7'd10)), .d(acc_wdata), .q(ch_enable)
  );

  // Channel streams, bit 4j+3 of each word is not stored
  logic [23:0] ch_stream_d;
  logic [31:0] ch_stream_word [4];

  for (genvar j = 0; j < 8; j++) begin : g_ch_stream_d
    assign ch_stream_d[3*j +: 3] = acc_wdata[4*j +: 3];
  end

  for (genvar x = 0; x < 4; x++) begin : g_ch_stream
    gw_setting_reg #(.WIDTH(24), .RESET(24'd0)) u_ch_stream (
      .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
      .load(global_write(7'(12 + x))), .d(ch_stream_d), .q(ch_stream[24*x +: 24])
    );

    for (genvar j = 0; j < 8; j++) begin : g_field
      assign ch_stream_word[x][4*j +: 4] = {1'b0, ch_stream[24*x + 3*j +: 3]};
    end
  end

  // ---------------------------------------------------------------
  // Stream settings
  // ---------------------------------------------------------------
  logic [18:0] stream_cfg [8];
  logic [7:0]  underrun;
  logic [7:0]  drained;

  for (genvar s = 0; s < 8; s++) begin : g_stream
    logic in_this;

    assign in_this = write_access && in_stream && stream_sel == 3'(s);

    gw_setting_reg #(.WIDTH(19), .RESET(19'd0)) u_cfg (
      .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
      .load(in_this && stream_reg == 3'd0), .d(acc_wdata[18:0]), .q(stream_cfg[s])
    );

    gw_setting_reg #(.WIDTH(32), .RESET(NCO_RESET)) u_nco_nominal (
      .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
      .load(in_this && stream_reg == 3'd2), .d(acc_wdata), .q(nco_nominal[32*s +: 32])
    );

    assign stream_base[5*s +: 5]  = stream_cfg[s][4:0];
    assign stream_count[5*s +: 5] = stream_cfg[s][9:5];
    assign stream_spf[6*s +: 6]   = stream_cfg[s][15:10];
    assign stream_rate96[s]       = stream_cfg[s][16];
    assign stream_en[s]           = stream_cfg[s][17];
    assign stream_loop_en[s]      = stream_cfg[s][18];

    // Sticky bits, a new event wins over the clear
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        underrun[s] <= 1'b0;
        drained[s]  <= 1'b0;
      end else begin
        underrun[s] <= underrun_set[s] ||
                       (underrun[s] && !(in_this && stream_reg == 3'd1 && acc_wdata[4]));
        drained[s]  <= drained_set[s] ||
                       (drained[s] && !(in_this && stream_reg == 3'd1 && acc_wdata[5]));
      end
    end
  end

  // ---------------------------------------------------------------
  // Overflow flags
  // ---------------------------------------------------------------
  logic [31:0] overflow;
  logic [31:0] overflow_clear;
  logic [31:0] overflow_set;

  assign overflow_clear = global_write(7'd16) ? acc_wdata : 32'd0;
  assign overflow_set   = overflow_valid ? 32'd1 << overflow_channel : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) overflow <= '0;
    else        overflow <= (overflow & ~overflow_clear) | overflow_set;
  end

  // ---------------------------------------------------------------
  // Event counters, a clear wins over the event
  // ---------------------------------------------------------------
  logic [15:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;

  assign counter_event = {out_drop, tick_ignored, rx_restart, rx_gap, rx_unaligned,
                          rx_early, rx_bad, rx_format, rx_unknown, rx_good};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        counter[i] <= '0;
      else if (global_write(7'(32 + i)))
        counter[i] <= '0;
      else if (counter_event[i] && counter[i] != 16'hFFFF)
        counter[i] <= counter[i] + 16'd1;
    end
  end

  // ---------------------------------------------------------------
  // Stream table staging
  // ---------------------------------------------------------------
  // A read command loads the staging registers two cycles after the
  // command, which covers a parser read port with or without an output
  // register. A command with both bits only writes, since reading the
  // entry back would return the staged values unchanged.
  logic [31:0] table_id_lo;
  logic [31:0] table_id_hi;
  logic [7:0]  table_cmd;
  logic        cmd_write;
  logic        table_read;
  logic        table_load;

  assign cmd_write = global_write(7'd66);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_write  <= 1'b0;
      table_read <= 1'b0;
      table_load <= 1'b0;
    end else begin
      tbl_write  <= cmd_write && acc_wdata[31];
      table_read <= cmd_write && acc_wdata[30] && !acc_wdata[31];
      table_load <= table_read;
    end
  end

  gw_setting_reg #(.WIDTH(32), .RESET(32'd0)) u_table_id_lo (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .load(global_write(7'd64) || table_load),
    .d(table_load ? tbl_rd_id[31:0] : acc_wdata), .q(table_id_lo)
  );

  gw_setting_reg #(.WIDTH(32), .RESET(32'd0)) u_table_id_hi (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .load(global_write(7'd65) || table_load),
    .d(table_load ? tbl_rd_id[63:32] : acc_wdata), .q(table_id_hi)
  );

  gw_setting_reg #(.WIDTH(8), .RESET(8'd0)) u_table_cmd (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .load(cmd_write || table_load),
    .d(table_load ? {tbl_rd_valid, tbl_rd_stream, table_cmd[3:0]}
                  : {acc_wdata[8], acc_wdata[6:4], acc_wdata[3:0]}),
    .q(table_cmd)
  );

  assign tbl_entry    = table_cmd[3:0];
  assign tbl_rd_entry = table_cmd[3:0];
  assign tbl_stream   = table_cmd[6:4];
  assign tbl_valid    = table_cmd[7];
  assign tbl_id       = {table_id_hi, table_id_lo};

  // ---------------------------------------------------------------
  // Coefficient window
  // ---------------------------------------------------------------
  logic coef_start;

  assign coef_start = acc_valid && in_coef && !conv_en && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) coef_req <= 1'b0;
    else        coef_req <= coef_start;
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      coef_write <= acc_write;
      coef_addr  <= acc_addr[12:2];
      coef_wdata <= acc_wdata;
    end
  end

  // ---------------------------------------------------------------
  // Read multiplexer, first stage
  // ---------------------------------------------------------------
  logic [31:0] global_data;
  logic [31:0] stream_data;
  logic [15:0] counter_data;

  always_comb begin
    counter_data = '0;
    for (int i = 0; i < COUNTERS; i++)
      if (global_word[3:0] == 4'(i)) counter_data = counter[i];
  end

  always_comb begin
    global_data = '0;
    case (global_word)
      7'd0:    global_data        = BLOCK_ID;
      7'd1:    global_data[0]     = conv_en;
      7'd2:    global_data        = {16'd0, 8'(LANES), 7'd0, busy};
      7'd3:    global_data[3:0]   = taps_groups;
      7'd4:    global_data[7:0]   = pres_offset;
      7'd5:    global_data[15:0]  = loop_kp;
      7'd6:    global_data[15:0]  = loop_ki;
      7'd7:    global_data[3:0]   = nco_shift;
      7'd8:    global_data[23:0]  = tdm_nominal;
      7'd9:    global_data        = {tdm_measured_valid, 7'd0, tdm_measured};
      7'd10:   global_data        = ch_enable;
      7'd12:   global_data        = ch_stream_word[0];
      7'd13:   global_data        = ch_stream_word[1];
      7'd14:   global_data        = ch_stream_word[2];
      7'd15:   global_data        = ch_stream_word[3];
      7'd16:   global_data        = overflow;
      7'd64:   global_data        = table_id_lo;
      7'd65:   global_data        = table_id_hi;
      7'd66:   global_data        = {23'd0, table_cmd[7], 1'b0, table_cmd[6:0]};
      default: if (global_word[6:4] == 3'b010) global_data[15:0] = counter_data;
    endcase
  end

  always_comb begin
    stream_data = '0;
    case (stream_reg)
      3'd0: stream_data[18:0] = stream_cfg[stream_sel];
      3'd1: stream_data[15:0] = {st_expected[8*stream_sel +: 8], 1'b0,
                                 st_pending[stream_sel], drained[stream_sel],
                                 underrun[stream_sel], 1'b0, st_tu[stream_sel],
                                 st_state[2*stream_sel +: 2]};
      3'd2: stream_data       = nco_nominal[32*stream_sel +: 32];
      3'd3: stream_data       = st_nco_word[32*stream_sel +: 32];
      3'd4: stream_data       = st_integrator[32*stream_sel +: 32];
      3'd5: stream_data       = st_ratio[32*stream_sel +: 32];
      3'd6: stream_data       = st_pos_hi[32*stream_sel +: 32];
      default: stream_data    = {8'd0, st_fill[8*stream_sel +: 8],
                                 st_windex[16*stream_sel +: 16]};
    endcase
  end

  // ---------------------------------------------------------------
  // Read multiplexer, second stage and response
  // ---------------------------------------------------------------
  logic        stage_valid;
  logic        stage_error;
  logic        stage_write;
  logic        stage_stream;
  logic [31:0] stage_global;
  logic [31:0] stage_stream_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stage_valid <= 1'b0;
    else        stage_valid <= acc_valid && !coef_start;
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      stage_error       <= !((in_global && global_hit) || in_stream);
      stage_write       <= acc_write;
      stage_stream      <= in_stream;
      stage_global      <= global_data;
      stage_stream_data <= stream_data;
    end
  end

  // The response registers have no reset. They change only on clock
  // edges, so the bridge never samples one that an asynchronous core
  // reset is clearing at that moment. A coefficient acknowledge that
  // arrives as the reset starts is still passed on for the same reason.
  always_ff @(posedge clk) begin
    acc_done <= stage_valid || coef_ack;
    if (stage_valid) begin
      acc_error <= stage_error;
      if (stage_error || stage_write) acc_rdata <= '0;
      else if (stage_stream)          acc_rdata <= stage_stream_data;
      else                            acc_rdata <= stage_global;
    end else if (coef_ack) begin
      acc_error <= 1'b0;
      acc_rdata <= coef_write ? 32'd0 : coef_rdata;
    end
  end

endmodule
