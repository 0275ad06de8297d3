// ===================================================================
// gwyniad_avtp_tb.sv
// Self-checking testbench of the AVTP listener
// ===================================================================

`timescale 1ns/1ps

module gwyniad_avtp_tb;

  import gwyniad_avtp_model_pkg::*;

  // =================================================================
  // Register map
  // =================================================================

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CTRL         = 16'h0004;
  localparam logic [15:0] ADDR_STATUS       = 16'h0008;
  localparam logic [15:0] ADDR_TAPS         = 16'h000C;
  localparam logic [15:0] ADDR_PRES_OFFSET  = 16'h0010;
  localparam logic [15:0] ADDR_LOOP_KP      = 16'h0014;
  localparam logic [15:0] ADDR_LOOP_KI      = 16'h0018;
  localparam logic [15:0] ADDR_NCO_SHIFT    = 16'h001C;
  localparam logic [15:0] ADDR_TDM_NOMINAL  = 16'h0020;
  localparam logic [15:0] ADDR_TDM_MEASURED = 16'h0024;
  localparam logic [15:0] ADDR_CH_ENABLE    = 16'h0028;
  localparam logic [15:0] ADDR_CH_STREAM    = 16'h0030;
  localparam logic [15:0] ADDR_OVERFLOW     = 16'h0040;
  localparam logic [15:0] ADDR_COUNTERS     = 16'h0080;
  localparam logic [15:0] ADDR_TABLE_ID_LO  = 16'h0100;
  localparam logic [15:0] ADDR_TABLE_ID_HI  = 16'h0104;
  localparam logic [15:0] ADDR_TABLE_CMD    = 16'h0108;
  localparam logic [15:0] ADDR_STREAMS      = 16'h0200;
  localparam logic [15:0] ADDR_COEFFICIENTS = 16'h2000;

  localparam int STREAM_CFG    = 0;
  localparam int STREAM_STATUS = 1;
  localparam int NCO_NOMINAL   = 2;
  localparam int NCO_WORD      = 3;
  localparam int INTEGRATOR    = 4;
  localparam int RATIO         = 5;
  localparam int POSITION      = 6;
  localparam int WRITE_INDEX   = 7;

  // counters, in address order; frame outcomes share the first six
  localparam int RX_GOOD      = 0;
  localparam int RX_UNKNOWN   = 1;
  localparam int RX_FORMAT    = 2;
  localparam int RX_BAD       = 3;
  localparam int RX_EARLY     = 4;
  localparam int RX_UNALIGNED = 5;
  localparam int RX_GAP       = 6;
  localparam int RX_RESTART   = 7;
  localparam int TICK_IGNORED = 8;
  localparam int OUT_DROPPED  = 9;
  localparam int COUNTERS     = 10;

  localparam int STATE_IDLE  = 0;
  localparam int STATE_WAIT  = 1;
  localparam int STATE_ALIGN = 2;
  localparam int STATE_RUN   = 3;

  localparam int          REVISION    = REVISION_BASE;
  localparam logic [31:0] NOMINAL_48K = 32'd488_671_835;
  localparam longint      TICK_96K    = 1125;
  localparam longint      TICK_48K    = 2250;

  // =================================================================
  // Block under test
  // =================================================================

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b1;
  logic [63:0] s_axis_tdata  = '0;
  logic [7:0]  s_axis_tkeep  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tuser  = 1'b0;
  wire         s_axis_tready;
  logic [63:0] ptp_time      = '0;
  logic        tdm_frame     = 1'b0;
  wire         tdm_valid;
  logic        tdm_ready     = 1'b1;
  wire  [23:0] tdm_sample;
  wire  [4:0]  tdm_channel;
  wire         nco_valid;
  wire  [2:0]  nco_stream;
  wire  [31:0] nco_word;
  logic        pclk          = 1'b0;
  logic        presetn       = 1'b1;
  logic        apb_psel      = 1'b0;
  logic        apb_penable   = 1'b0;
  logic        apb_pwrite    = 1'b0;
  logic [15:0] apb_paddr     = '0;
  logic [31:0] apb_pwdata    = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en       = 1'b0;
  logic        scan_mode     = 1'b0;
  logic [15:0] scan_in       = '0;
  wire  [15:0] scan_out;

  gwyniad_avtp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .ptp_time      (ptp_time),
    .tdm_frame     (tdm_frame),
    .tdm_valid     (tdm_valid),
    .tdm_ready     (tdm_ready),
    .tdm_sample    (tdm_sample),
    .tdm_channel   (tdm_channel),
    .nco_valid     (nco_valid),
    .nco_stream    (nco_stream),
    .nco_word      (nco_word),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // =================================================================
  // Clocks and time
  // =================================================================

  real    period_ns = 0.0;
  longint period_ps = '0;
  longint edge_count = 0;
  longint ptp_origin = 64'd1_000_000_000;

  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.259;
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    high_ns   = real'(period_ps / 2) / 1000.0;
    low_ns    = real'(period_ps - period_ps / 2) / 1000.0;
    /* verilator lint_off ZERODLY */
    forever begin
      #(low_ns)  clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
    /* verilator lint_on ZERODLY */
  end

  initial begin
    #3.0;
    forever begin
      #10.0 pclk = 1'b1;
      #10.0 pclk = 1'b0;
    end
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  realtime clk_rise_time = 0.0;
  always @(posedge clk) clk_rise_time = $realtime;

  function automatic longint ptp_at(input longint at_edge);
    return ptp_origin + (at_edge * period_ps) / 1000;
  endfunction

  function automatic longint edge_at(input longint time_ns);
    longint relative;
    relative = time_ns - ptp_origin;
    if (relative <= 0) return 0;
    return (relative * 1000 + period_ps - 1) / period_ps;
  endfunction

  // =================================================================
  // Results
  // =================================================================

  int    error_count = 0;
  string test_name;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL at %0.3f ns (edge %0d): %s", $realtime, edge_count, message);
    else if (error_count == 41)
      $display("BENCH FAIL: further failures are counted, not shown");
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // =================================================================
  // Model state: settings
  // =================================================================

  int          lanes = 8;
  longint      slot_cycles = 16;

  bit          conv_en = '0;
  logic [3:0]  taps_field = '0;
  logic [7:0]  pres_offset = '0;
  logic [15:0] loop_kp = '0;
  logic [15:0] loop_ki = '0;
  logic [3:0]  nco_shift = '0;
  logic [23:0] tdm_nominal = '0;
  logic [31:0] ch_enable = '0;
  logic [2:0]  ch_stream [32] = '{default: '0};
  logic [31:0] overflow_bits = '0;
  logic [15:0] counter [COUNTERS] = '{default: '0};

  logic [63:0] table_id [16] = '{default: '0};
  bit          table_valid [16] = '{default: '0};
  logic [2:0]  table_stream [16] = '{default: '0};
  logic [31:0] staging_lo = '0;
  logic [31:0] staging_hi = '0;
  logic [3:0]  staging_entry = '0;
  logic [2:0]  staging_stream = '0;
  bit          staging_valid = '0;

  // =================================================================
  // Model state: streams
  // =================================================================

  logic [18:0] stream_cfg [8] = '{default: '0};
  logic [31:0] nco_nominal [8] = '{default: '0};
  int          stream_state [8] = '{default: '0};
  logic [15:0] write_index [8] = '{default: '0};
  int          fill [8] = '{default: '0};
  logic [7:0]  expect_seq [8] = '{default: '0};
  bit          last_tu [8] = '{default: '0};
  bit          tu_seen [8] = '{default: '0};
  bit          underrun [8] = '{default: '0};
  bit          drained [8] = '{default: '0};
  bit          pending [8] = '{default: '0};
  logic [15:0] pending_index [8] = '{default: '0};
  logic [31:0] pending_time [8] = '{default: '0};
  bit          pending_tu [8] = '{default: '0};
  logic [15:0] start_index [8] = '{default: '0};
  logic [31:0] start_time [8] = '{default: '0};
  logic [47:0] position [8] = '{default: '0};
  logic [31:0] ratio_active [8] = '{default: '0};
  logic [31:0] ratio_next [8] = '{default: '0};
  logic [31:0] word [8] = '{default: '0};
  logic [31:0] integrator [8] = '{default: '0};
  bit          pending_unknown [8] = '{default: '0};
  logic [23:0] ring [32][128] = '{default: '{default: '0}};

  // Commit of a frame whose counter has been decided
  typedef struct {
    int          stream;
    bit          start;
    logic [15:0] first;
    int          advance;
    logic [7:0]  sequence_num;
    bit          tv;
    bit          tu;
    logic [31:0] timestamp;
  } commit_t;

  // Set by a test for a frame whose commit lands after the next tick
  bit      commit_after_tick = 1'b0;
  commit_t late_commits [$];

  function automatic int cfg_base(input int s);     return int'(stream_cfg[s][4:0]);        endfunction
  function automatic int cfg_channels(input int s); return int'(stream_cfg[s][9:5]) + 1;    endfunction
  function automatic int cfg_samples(input int s);  return int'(stream_cfg[s][15:10]) + 1;  endfunction
  function automatic bit cfg_rate96(input int s);   return stream_cfg[s][16];               endfunction
  function automatic bit cfg_enabled(input int s);  return stream_cfg[s][17];               endfunction
  function automatic bit cfg_loop(input int s);     return stream_cfg[s][18];               endfunction

  function automatic int taps_in_use();
    return 8 * (int'(taps_field) + 1);
  endfunction

  // TAPS of the snapshot of the last accepted tick, as the room check reads it
  logic [3:0] taps_frame = '0;

  function automatic int taps_of_frame();
    return 8 * (int'(taps_frame) + 1);
  endfunction

  function automatic longint mcr_edges();
    return 32 * slot_cycles;
  endfunction

  function automatic logic [31:0] current_word(input int s);
    if (stream_state[s] == STATE_IDLE || stream_state[s] == STATE_WAIT) return nco_nominal[s];
    return word[s];
  endfunction

  function automatic logic [31:0] current_integrator(input int s);
    if (stream_state[s] == STATE_IDLE || stream_state[s] == STATE_WAIT) return nco_nominal[s];
    return integrator[s];
  endfunction

  // =================================================================
  // Model state: ticks, measurement and outputs
  // =================================================================

  bit          core_running = '0;
  bit          any_accepted = '0;
  longint      last_tick_edge = -1_000_000;
  int          tick_count = '0;
  int          pulse_count = '0;
  longint      last_pulse_edge = -1_000_000;
  bit          window_started = '0;
  bit          window_ended = '0;
  longint      window_start_edge = '0;
  int          window_pulses = '0;
  logic [23:0] measured_period = '0;
  longint      busy_until = -1;

  function automatic logic [23:0] period_in_use();
    return window_ended ? measured_period : tdm_nominal;
  endfunction

  typedef struct packed {
    longint      arrive_edge;
    longint      slot_edge;
    int          channel;
    logic [23:0] sample;
  } arrival_t;

  typedef struct packed {
    arrival_t    item;
    bit          empty_on_arrival;
    longint      presented_edge;
  } staged_t;

  typedef struct packed {
    longint      deadline;
    logic [2:0]  stream;
    logic [31:0] word;
  } pulse_t;

  arrival_t arrivals [$];
  staged_t  stage [$];
  pulse_t   pulses [$];

  // output bus observations
  bit     bus_occupied = '0;
  longint bus_presented_edge = '0;
  logic [23:0] bus_sample = '0;
  logic [4:0]  bus_channel = '0;
  int     samples_checked = '0;
  int     samples_nonzero = '0;
  int     latency_value = -1;
  int     latency_worst = -1;
  int     spacing_value = -1;
  longint previous_present_edge = -1;
  int     previous_present_channel = -1;
  longint previous_slot_edge = -1;
  int     pulses_checked = '0;

  // tdm_ready plan: low from first to just before last
  typedef struct packed {
    longint first;
    longint last;
  } interval_t;

  interval_t ready_low [$];
  longint    toggle_first = -1;
  longint    toggle_last  = -1;

  function automatic bit ready_for(input longint at_edge);
    foreach (ready_low[i])
      if (at_edge >= ready_low[i].first && at_edge < ready_low[i].last) return 1'b0;
    if (at_edge >= toggle_first && at_edge < toggle_last) return at_edge[0];
    return 1'b1;
  endfunction

  // tdm_frame plan
  longint tick_period = 0;
  longint next_tick_edge = '0;
  bit     tick_hold = '0;
  longint tick_guard_until = '0;
  longint extra_pulses [$];

  // =================================================================
  // Register model
  // =================================================================

  function automatic bit is_stream_register(input logic [15:0] address);
    return address >= ADDR_STREAMS && address < ADDR_STREAMS + 16'h0100;
  endfunction

  function automatic bit register_exists(input logic [15:0] address);
    if (address[1:0] != 2'b00) return 1'b0;
    if (address <= ADDR_CH_ENABLE) return 1'b1;
    if (address >= ADDR_CH_STREAM && address <= ADDR_OVERFLOW) return 1'b1;
    if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 16'(4 * COUNTERS)) return 1'b1;
    if (address >= ADDR_TABLE_ID_LO && address <= ADDR_TABLE_CMD) return 1'b1;
    if (is_stream_register(address)) return 1'b1;
    if (address >= ADDR_COEFFICIENTS && address < ADDR_COEFFICIENTS + 16'h2000) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] register_value(input logic [15:0] address);
    int s;
    int offset;
    logic [31:0] value;
    if (is_stream_register(address)) begin
      s      = (int'(address) - int'(ADDR_STREAMS)) >> 5;
      offset = (int'(address) >> 2) & 7;
      case (offset)
        STREAM_CFG:    return {13'b0, stream_cfg[s]};
        STREAM_STATUS: return {16'b0, expect_seq[s], 1'b0, pending[s], drained[s], underrun[s],
                               tu_seen[s], last_tu[s], 2'(stream_state[s])};
        NCO_NOMINAL:   return nco_nominal[s];
        NCO_WORD:      return current_word(s);
        INTEGRATOR:    return current_integrator(s);
        RATIO:         return ratio_active[s];
        POSITION:      return position[s][47:16];
        default:       return {8'b0, 8'(fill[s]), write_index[s]};
      endcase
    end
    if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 16'(4 * COUNTERS))
      return {16'b0, counter[(int'(address) - int'(ADDR_COUNTERS)) >> 2]};
    if (address >= ADDR_CH_STREAM && address < ADDR_OVERFLOW) begin
      value = '0;
      for (int j = 0; j < 8; j++) value[4*j +: 3] = ch_stream[8 * ((int'(address) - int'(ADDR_CH_STREAM)) >> 2) + j];
      return value;
    end
    case (address)
      ADDR_ID:           return BLOCK_ID;
      ADDR_CTRL:         return {31'b0, conv_en};
      ADDR_STATUS:       return {16'b0, 8'(lanes), 7'b0, busy_at(edge_count)};
      ADDR_TAPS:         return {28'b0, taps_field};
      ADDR_PRES_OFFSET:  return {24'b0, pres_offset};
      ADDR_LOOP_KP:      return {16'b0, loop_kp};
      ADDR_LOOP_KI:      return {16'b0, loop_ki};
      ADDR_NCO_SHIFT:    return {28'b0, nco_shift};
      ADDR_TDM_NOMINAL:  return {8'b0, tdm_nominal};
      ADDR_TDM_MEASURED: return {window_ended, 7'b0, period_in_use()};
      ADDR_CH_ENABLE:    return ch_enable;
      ADDR_OVERFLOW:     return overflow_bits;
      ADDR_TABLE_ID_LO:  return staging_lo;
      ADDR_TABLE_ID_HI:  return staging_hi;
      ADDR_TABLE_CMD:    return {23'b0, staging_valid, 1'b0, staging_stream, staging_entry};
      default:           return 32'h0;
    endcase
  endfunction

  // Not compared: BUSY, the period in use before a measurement window has
  // ended, the ratio of a stream that is not running, and fields that an EN
  // change leaves undefined
  function automatic logic [31:0] register_mask(input logic [15:0] address);
    int s;
    int offset;
    if (address == ADDR_STATUS) return 32'hFFFF_FFFE;
    if (address == ADDR_TDM_MEASURED) return window_ended ? 32'hFFFF_FFFF : 32'h8000_0000;
    if (is_stream_register(address)) begin
      s      = (int'(address) - int'(ADDR_STREAMS)) >> 5;
      offset = (int'(address) >> 2) & 7;
      if (offset == STREAM_STATUS && pending_unknown[s]) return 32'hFFFF_FFBF;
      if (offset == WRITE_INDEX && pending_unknown[s]) return 32'h0000_FFFF;
      if (offset == RATIO && stream_state[s] != STATE_RUN) return 32'h0;
    end
    return 32'hFFFF_FFFF;
  endfunction

  // -----------------------------------------------------------------
  // Value history for register reads
  // -----------------------------------------------------------------

  // A read must match a value that the model held at some time during the
  // access. Each value stays acceptable for a settling time after the model
  // moves on, because the block applies commits and tick work a little later.
  localparam int LOG_IDS   = 200;
  localparam int LOG_DEPTH = 16;

  longint      log_edge [LOG_IDS][LOG_DEPTH] = '{default: '{default: '0}};
  logic [31:0] log_word [LOG_IDS][LOG_DEPTH] = '{default: '{default: '0}};
  int          log_head [LOG_IDS] = '{default: '0};
  int          log_size [LOG_IDS] = '{default: '0};

  function automatic int log_id(input logic [15:0] address);
    return int'(address) >> 2;
  endfunction

  function automatic longint log_slack(input int id);
    if (id >= 192) return mcr_edges() + slot_cycles + 48;
    if (id >= (int'(ADDR_STREAMS) >> 2)) return mcr_edges() + slot_cycles + 48;
    if (id == (int'(ADDR_OVERFLOW) >> 2)) return mcr_edges() + slot_cycles + 48;
    if (id >= (int'(ADDR_COUNTERS) >> 2) && id < (int'(ADDR_COUNTERS) >> 2) + 8) return 24;
    if (id >= (int'(ADDR_COUNTERS) >> 2) + 8 && id < (int'(ADDR_COUNTERS) >> 2) + COUNTERS) return 32;
    return 8;
  endfunction

  function automatic void log_put(input int id, input logic [31:0] value, input longint at_edge);
    if (log_size[id] > 0 && log_word[id][log_head[id]] === value) return;
    log_head[id] = (log_head[id] + 1) % LOG_DEPTH;
    log_word[id][log_head[id]] = value;
    log_edge[id][log_head[id]] = at_edge;
    if (log_size[id] < LOG_DEPTH) log_size[id]++;
  endfunction

  function automatic bit log_accepts(input int id, input logic [31:0] value, input logic [31:0] mask,
                                     input longint first, input longint last);
    longint held_until;
    longint slack;
    int     index;
    held_until = 64'h3FFF_FFFF_FFFF_FFFF;
    slack = log_slack(id);
    for (int i = 0; i < log_size[id]; i++) begin
      index = (log_head[id] - i + LOG_DEPTH) % LOG_DEPTH;
      if (log_edge[id][index] <= last && held_until + slack >= first &&
          ((log_word[id][index] ^ value) & mask) == 32'h0)
        return 1'b1;
      held_until = log_edge[id][index];
    end
    return log_size[id] == 0;
  endfunction

  function automatic void log_clear();
    for (int i = 0; i < LOG_IDS; i++) log_size[i] = 0;
  endfunction

  bit     log_dirty = '0;
  longint log_dirty_edge = '0;
  int     stream_count  = 8;
  int     channel_count = 32;

  // Register values are captured once per cycle after the model changed
  function automatic void log_refresh(input longint at_edge);
    if (!log_dirty || at_edge < log_dirty_edge) log_dirty_edge = at_edge;
    log_dirty = 1'b1;
  endfunction

  function automatic void log_capture(input longint at_edge);
    logic [15:0] address;
    for (int a = 0; a <= int'(ADDR_CH_ENABLE); a += 4) log_put(a >> 2, register_value(16'(a)), at_edge);
    for (int a = int'(ADDR_CH_STREAM); a <= int'(ADDR_OVERFLOW); a += 4) log_put(a >> 2, register_value(16'(a)), at_edge);
    for (int i = 0; i < COUNTERS && i < channel_count; i++) begin
      address = ADDR_COUNTERS + 16'(4 * i);
      log_put(log_id(address), register_value(address), at_edge);
    end
    for (int a = int'(ADDR_TABLE_ID_LO); a <= int'(ADDR_TABLE_CMD); a += 4) log_put(a >> 2, register_value(16'(a)), at_edge);
    for (int s = 0; s < stream_count; s++) begin
      for (int r = 0; r < stream_count; r++) begin
        address = ADDR_STREAMS + 16'(32 * s + 4 * r);
        log_put(log_id(address), register_value(address), at_edge);
      end
      log_put(192 + s, ratio_next[s], at_edge);
    end
  endfunction

  // The ratio that a read shows may be the active one or the one that
  // becomes active at the next tick: both are accepted.
  function automatic bit read_matches(input logic [15:0] address, input logic [31:0] value,
                                      input longint first, input longint last);
    logic [31:0] mask;
    int s;
    mask = register_mask(address);
    if (log_accepts(log_id(address), value, mask, first, last)) return 1'b1;
    if (is_stream_register(address) && ((int'(address) >> 2) & 7) == RATIO) begin
      s = (int'(address) - int'(ADDR_STREAMS)) >> 5;
      return log_accepts(192 + s, value, mask, first, last);
    end
    return 1'b0;
  endfunction

  // -----------------------------------------------------------------
  // Effects of a register write
  // -----------------------------------------------------------------

  function automatic void model_write(input logic [15:0] address, input logic [31:0] data);
    int s;
    int offset;
    if (is_stream_register(address)) begin
      s      = (int'(address) - int'(ADDR_STREAMS)) >> 5;
      offset = (int'(address) >> 2) & 7;
      case (offset)
        STREAM_CFG: begin
          if (data[17] && !cfg_enabled(s)) stream_state[s] = STATE_WAIT;
          if (!data[17] && cfg_enabled(s)) begin
            stream_state[s]    = STATE_IDLE;
            pending_unknown[s] = 1'b1;
          end
          stream_cfg[s] = data[18:0];
        end
        STREAM_STATUS: begin
          if (data[3]) tu_seen[s]  = 1'b0;
          if (data[4]) underrun[s] = 1'b0;
          if (data[5]) drained[s]  = 1'b0;
        end
        NCO_NOMINAL: nco_nominal[s] = data;
        default: ;
      endcase
      return;
    end
    if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 16'(4 * COUNTERS)) begin
      counter[(int'(address) - int'(ADDR_COUNTERS)) >> 2] = '0;
      return;
    end
    if (address >= ADDR_CH_STREAM && address < ADDR_OVERFLOW) begin
      for (int j = 0; j < 8; j++) ch_stream[8 * ((int'(address) - int'(ADDR_CH_STREAM)) >> 2) + j] = data[4*j +: 3];
      return;
    end
    if (address >= ADDR_COEFFICIENTS) begin
      load_coefficient_word((int'(address) - int'(ADDR_COEFFICIENTS)) >> 2, data);
      return;
    end
    case (address)
      ADDR_CTRL:        conv_en     = data[0];
      ADDR_TAPS:        taps_field  = data[3:0];
      ADDR_PRES_OFFSET: pres_offset = data[7:0];
      ADDR_LOOP_KP:     loop_kp     = data[15:0];
      ADDR_LOOP_KI:     loop_ki     = data[15:0];
      ADDR_NCO_SHIFT:   nco_shift   = data[3:0];
      ADDR_TDM_NOMINAL: tdm_nominal = data[23:0];
      ADDR_CH_ENABLE:   ch_enable   = data;
      ADDR_OVERFLOW:    overflow_bits = overflow_bits & ~data;
      ADDR_TABLE_ID_LO: staging_lo  = data;
      ADDR_TABLE_ID_HI: staging_hi  = data;
      ADDR_TABLE_CMD: begin
        staging_entry  = data[3:0];
        staging_stream = data[6:4];
        staging_valid  = data[8];
        if (data[31]) begin
          table_id[data[3:0]]     = {staging_hi, staging_lo};
          table_valid[data[3:0]]  = data[8];
          table_stream[data[3:0]] = data[6:4];
        end else if (data[30]) begin
          staging_lo     = table_id[data[3:0]][31:0];
          staging_hi     = table_id[data[3:0]][63:32];
          staging_stream = table_stream[data[3:0]];
          staging_valid  = table_valid[data[3:0]];
        end
      end
      default: ;
    endcase
  endfunction

  // -----------------------------------------------------------------
  // Core reset
  // -----------------------------------------------------------------

  function automatic void model_core_reset();
    conv_en       = 1'b0;
    taps_field    = 4'd15;
    pres_offset   = 8'd64;
    loop_kp       = 16'd256;
    loop_ki       = 16'd16;
    nco_shift     = 4'd8;
    tdm_nominal   = 24'd1_152_000;
    ch_enable     = '0;
    overflow_bits = '0;
    for (int c = 0; c < 32; c++) ch_stream[c] = '0;
    for (int i = 0; i < COUNTERS; i++) counter[i] = '0;
    for (int e = 0; e < 16; e++) begin
      table_id[e]     = '0;
      table_valid[e]  = 1'b0;
      table_stream[e] = '0;
    end
    staging_lo     = '0;
    staging_hi     = '0;
    staging_entry  = '0;
    staging_stream = '0;
    staging_valid  = 1'b0;
    for (int s = 0; s < 8; s++) begin
      stream_cfg[s]      = '0;
      nco_nominal[s]     = NOMINAL_48K;
      stream_state[s]    = STATE_IDLE;
      write_index[s]     = '0;
      fill[s]            = 0;
      expect_seq[s]      = '0;
      last_tu[s]         = 1'b0;
      tu_seen[s]         = 1'b0;
      underrun[s]        = 1'b0;
      drained[s]         = 1'b0;
      pending[s]         = 1'b0;
      pending_index[s]   = '0;
      pending_time[s]    = '0;
      pending_tu[s]      = 1'b0;
      start_index[s]     = '0;
      start_time[s]      = '0;
      position[s]        = '0;
      ratio_active[s]    = '0;
      ratio_next[s]      = '0;
      word[s]            = NOMINAL_48K;
      integrator[s]      = NOMINAL_48K;
      pending_unknown[s] = 1'b0;
    end
    taps_frame     = '0;
    late_commits.delete();
    commit_after_tick = 1'b0;
    any_accepted   = 1'b0;
    window_started = 1'b0;
    window_ended   = 1'b0;
    window_pulses  = 0;
    busy_until     = -1;
    arrivals.delete();
    stage.delete();
    pulses.delete();
    bus_occupied = 1'b0;
    log_clear();
    log_refresh(edge_count);
  endfunction

  // =================================================================
  // Model: ticks, positions and clock recovery
  // =================================================================

  function automatic bit busy_at(input longint at_edge);
    return any_accepted && at_edge >= last_tick_edge && at_edge <= busy_until;
  endfunction

  // Clock recovery cases that the loop test must reach
  logic [31:0] last_tick_time  = '0;
  bit          ptp_wrapped     = 1'b0;
  bit          error_saturated = 1'b0;
  bit          word_floor      = 1'b0;
  bit          word_ceiling    = 1'b0;
  int          tu_holds        = 0;
  logic signed [31:0] last_error [8] = '{default: '0};
  int          loop_updates [8] = '{default: 0};

  // Set while a long train of pulses runs, to log only its end
  bit bulk_pulses = 1'b0;

  function automatic void model_pulse(input longint at_edge);
    pulse_count++;
    last_pulse_edge = at_edge;

    // period measurement
    if (!window_started) begin
      window_started    = 1'b1;
      window_start_edge = at_edge;
      window_pulses     = 0;
    end else begin
      window_pulses++;
      if (window_pulses == 1024) begin
        measured_period   = 24'(at_edge - window_start_edge);
        window_ended      = 1'b1;
        window_start_edge = at_edge;
        window_pulses     = 0;
      end
    end

    if (!conv_en) begin
      if (!bulk_pulses) log_refresh(at_edge);
      return;
    end
    if (any_accepted && at_edge - last_tick_edge < longint'(mcr_edges())) begin
      if (counter[TICK_IGNORED] != 16'hFFFF) counter[TICK_IGNORED]++;
      if (!bulk_pulses) log_refresh(at_edge);
      return;
    end
    model_tick(at_edge);
  endfunction

  function automatic void model_tick(input longint at_edge);
    logic [31:0] tick_time;
    bit          was_running [8];
    bit          running [8];
    logic [47:0] snapshot_position [8];
    logic [15:0] snapshot_index [8];
    int          snapshot_fill [8];
    logic [15:0] n;
    logic [23:0] sample;
    bit          overflow;
    bit          reached;
    logic signed [31:0] error;
    arrival_t    arrival;
    pulse_t      pulse;
    int          s;

    any_accepted   = 1'b1;
    last_tick_edge = at_edge;
    tick_count++;
    tick_time = 32'(ptp_at(at_edge));
    if (tick_time < last_tick_time) ptp_wrapped = 1'b1;
    last_tick_time = tick_time;

    // advance, underrun and drain
    for (s = 0; s < stream_count; s++) begin
      was_running[s]  = stream_state[s] == STATE_RUN;
      ratio_active[s] = ratio_next[s];
      if (was_running[s]) begin
        position[s]     = position[s] + {14'b0, ratio_active[s], 2'b00};
        n = position[s][47:32];
        if (index_ge(n, write_index[s])) underrun[s] = 1'b1;
        if (index_ge(n - 16'(taps_in_use() - 1), write_index[s]) || ratio_active[s] == 32'h0) begin
          drained[s]      = 1'b1;
          stream_state[s] = STATE_WAIT;
          fill[s]         = 0;
          pending[s]      = 1'b0;
        end
      end
      running[s]           = was_running[s] && stream_state[s] == STATE_RUN;
      snapshot_position[s] = position[s];
      snapshot_index[s]    = write_index[s];
      snapshot_fill[s]     = fill[s];
    end
    taps_frame = taps_field;

    // frame of outputs
    busy_until = at_edge;
    for (int c = 0; c < channel_count; c++) begin
      if (!ch_enable[c]) continue;
      s = int'(ch_stream[c]);
      convert(snapshot_position[s], snapshot_index[s], snapshot_fill[s], running[s],
              taps_in_use(), lanes, ring[c], sample, overflow);
      if (overflow) overflow_bits[c] = 1'b1;
      arrival.arrive_edge = at_edge + longint'(c) * slot_cycles + slot_cycles + 11;
      arrival.slot_edge   = at_edge + longint'(c) * slot_cycles;
      arrival.channel     = c;
      arrival.sample      = sample;
      arrivals.push_back(arrival);
      busy_until = arrival.arrive_edge;
    end

    // alignment, phase detector and loop, then the next ratio
    for (s = 0; s < stream_count; s++) begin
      if (stream_state[s] == STATE_ALIGN) begin
        position[s]     = align_position(start_index[s], pres_offset, start_time[s], tick_time, cfg_rate96(s));
        stream_state[s] = STATE_RUN;
        word[s]         = nco_nominal[s];
        integrator[s]   = nco_nominal[s];
        pulse.deadline  = at_edge + longint'(mcr_edges());
        pulse.stream    = 3'(s);
        pulse.word      = word[s];
        pulses.push_back(pulse);
      end else if (stream_state[s] == STATE_RUN && pending[s]) begin
        phase_error(position[s], pending_index[s], pres_offset, tick_time, pending_time[s],
                    cfg_rate96(s), reached, error);
        if (reached) begin
          pending[s] = 1'b0;
          if (loop_held(pending_tu[s])) tu_holds++;
          if (cfg_loop(s) && !loop_held(pending_tu[s])) begin
            loop_update(error, loop_kp, loop_ki, integrator[s], word[s]);
            last_error[s] = error;
            loop_updates[s]++;
            if (error == 32'sh8000_0000) error_saturated = 1'b1;
            if (word[s] == 32'h0) word_floor = 1'b1;
            if (word[s] == 32'hFFFF_FFFF) word_ceiling = 1'b1;
            pulse.deadline = at_edge + longint'(mcr_edges());
            pulse.stream   = 3'(s);
            pulse.word     = word[s];
            pulses.push_back(pulse);
          end
        end
      end
      ratio_next[s] = ratio(current_word(s), period_in_use(), nco_shift);
    end

    // commits that land after the tick
    while (late_commits.size() != 0) commit_frame(late_commits.pop_front());
    log_refresh(at_edge);
  endfunction

  // =================================================================
  // Model: frames
  // =================================================================

  localparam int SLOTS       = 24;
  localparam int FRAME_BYTES = 1600;
  localparam int TAGS        = 256;

  logic [7:0] frame_data [SLOTS][FRAME_BYTES] = '{default: '{default: '0}};
  int         frame_length [SLOTS] = '{default: '0};
  bit         frame_tuser [SLOTS] = '{default: '0};
  longint     frame_due [SLOTS] = '{default: '0};
  int         frame_tag [SLOTS] = '{default: '0};
  int         frame_talker [SLOTS] = '{default: '0};
  bit         slot_busy [SLOTS] = '{default: '0};
  int         frame_queue [$];

  int         tag_outcome [TAGS] = '{default: '0};
  bit         tag_done [TAGS] = '{default: '0};
  int         outcome_total [6] = '{default: '0};

  function automatic int read_bytes(input int slot, input int first, input int count);
    int value;
    value = 0;
    for (int i = 0; i < count; i++) value = (value << 8) | int'(frame_data[slot][first + i]);
    return value;
  endfunction

  function automatic void write_samples(input int s, input int slot, input int payload,
                                        input int bytes_per_sample, input logic [15:0] first_index);
    int samples;
    int channels;
    int channel;
    int offset;
    samples  = cfg_samples(s);
    channels = cfg_channels(s);
    for (int j = 0; j < samples; j++)
      for (int k = 0; k < channels; k++) begin
        channel = cfg_base(s) + k;
        if (channel > 31) continue;
        offset = payload + (j * channels + k) * bytes_per_sample;
        ring[channel][7'(first_index + 16'(j))] = 24'(read_bytes(slot, offset, 3));
      end
  endfunction

  // The commit is taken in whatever state the stream has by then. After a
  // drain or with EN low it still sets W, F and E, and takes no packet.
  function automatic void commit_frame(input commit_t c);
    int s;
    int total;
    s = c.stream;
    write_index[s] = c.first + 16'(cfg_samples(s));
    expect_seq[s]  = c.sequence_num + 8'd1;
    last_tu[s]     = c.tu;
    if (c.tu && tu_seen_present()) tu_seen[s] = 1'b1;
    if (c.start) begin
      start_index[s]     = c.first;
      start_time[s]      = c.timestamp;
      fill[s]            = cfg_samples(s);
      pending[s]         = 1'b0;
      pending_unknown[s] = 1'b0;
      if (cfg_enabled(s)) stream_state[s] = STATE_ALIGN;
    end else begin
      total   = fill[s] + c.advance;
      fill[s] = (total > 128) ? 128 : total;
      if (stream_state[s] == STATE_RUN && c.tv && !pending[s]) begin
        pending[s]       = 1'b1;
        pending_index[s] = c.first;
        pending_time[s]  = c.timestamp;
        pending_tu[s]    = c.tu;
      end
    end
  endfunction

  function automatic void decide_commit(input int s, input bit start, input logic [15:0] first, input int advance,
                                        input logic [7:0] sequence_num, input bit tv, input bit tu,
                                        input logic [31:0] timestamp);
    commit_t c;
    c.stream       = s;
    c.start        = start;
    c.first        = first;
    c.advance      = advance;
    c.sequence_num = sequence_num;
    c.tv           = tv;
    c.tu           = tu;
    c.timestamp    = timestamp;
    if (commit_after_tick) late_commits.push_back(c);
    else                   commit_frame(c);
    commit_after_tick = 1'b0;
  endfunction

  function automatic void start_commit(input int s, input int slot, input int payload, input int bytes_per_sample,
                                       input logic [7:0] sequence_num, input logic [31:0] timestamp, input bit tu);
    write_samples(s, slot, payload, bytes_per_sample, write_index[s]);
    decide_commit(s, 1'b1, write_index[s], cfg_samples(s), sequence_num, 1'b1, tu, timestamp);
  endfunction

  function automatic bit room_ok(input int s, input logic [15:0] first_index);
    logic [15:0] n;
    n = position[s][47:32];
    return index_ge(n + 16'(128 - taps_of_frame()), first_index + 16'(cfg_samples(s) - 1));
  endfunction

  // A frame that has no stream or a wrong format has no payload length of
  // its own, so whether it is bad when it ends inside its stream_data_length
  // is left open. Such frames are kept out of the tests.
  function automatic int header_error(input int outcome, input bit short_payload);
    if (!short_payload) return outcome;
    fail("bench: a frame with a header error ends inside its stream_data_length");
    return RX_BAD;
  endfunction

  // Outcome of a frame by the rules of frame reception, applied at its end
  function automatic int model_frame(input int slot);
    int          length;
    int          o;
    logic [15:0] ethertype;
    logic [7:0]  subtype;
    bit          sv;
    logic [2:0]  version;
    bit          tv;
    logic [7:0]  sequence_num;
    bit          tu;
    logic [63:0] stream_id;
    logic [31:0] timestamp;
    logic [7:0]  format;
    logic [3:0]  nsr;
    logic [9:0]  channels_field;
    logic [7:0]  depth;
    int          data_length;
    int          entry;
    int          s;
    int          bytes_per_sample;
    int          samples;
    logic [7:0]  gap;
    logic [15:0] first;
    bit          short_payload;

    length = frame_length[slot];
    if (frame_tuser[slot] || length < 14) return RX_BAD;
    ethertype = 16'(read_bytes(slot, 12, 2));
    o = 14;
    if (ethertype == 16'h8100) begin
      if (length < 18) return RX_BAD;
      ethertype = 16'(read_bytes(slot, 16, 2));
      o = 18;
    end
    if (length < o + 24) return RX_BAD;

    subtype        = frame_data[slot][o];
    sv             = frame_data[slot][o + 1][7];
    version        = frame_data[slot][o + 1][6:4];
    tv             = frame_data[slot][o + 1][0];
    sequence_num   = frame_data[slot][o + 2];
    tu             = frame_data[slot][o + 3][0];
    stream_id      = {32'(read_bytes(slot, o + 4, 4)), 32'(read_bytes(slot, o + 8, 4))};
    timestamp      = 32'(read_bytes(slot, o + 12, 4));
    format         = frame_data[slot][o + 16];
    nsr            = frame_data[slot][o + 17][7:4];
    channels_field = {frame_data[slot][o + 17][1:0], frame_data[slot][o + 18]};
    depth          = frame_data[slot][o + 19];
    data_length    = read_bytes(slot, o + 20, 2);

    short_payload = length < o + 24 + data_length;
    if (ethertype != 16'h22F0 || subtype != 8'h02) return RX_UNKNOWN;

    entry = -1;
    for (int e = 15; e >= 0; e--)
      if (table_valid[e] && table_id[e] == stream_id) entry = e;
    if (entry < 0) return header_error(RX_UNKNOWN, short_payload);
    s = int'(table_stream[entry]);
    if (!cfg_enabled(s)) return header_error(RX_UNKNOWN, short_payload);

    samples          = cfg_samples(s);
    bytes_per_sample = (format == 8'd2) ? 4 : 3;
    if (!sv || version != 3'd0 || (format != 8'd2 && format != 8'd3) ||
        nsr != (cfg_rate96(s) ? 4'd7 : 4'd5) || int'(channels_field) != cfg_channels(s) ||
        depth != 8'd24 || data_length != samples * cfg_channels(s) * bytes_per_sample)
      return header_error(RX_FORMAT, short_payload);
    if (short_payload) return RX_BAD;

    if (stream_state[s] == STATE_ALIGN) return RX_UNALIGNED;
    if (stream_state[s] == STATE_WAIT) begin
      if (!tv) return RX_UNALIGNED;
      start_commit(s, slot, o + 24, bytes_per_sample, sequence_num, timestamp, tu);
      return RX_GOOD;
    end

    // running stream
    gap = sequence_num - expect_seq[s];
    if (int'(gap) * samples <= 128) begin
      first = write_index[s] + 16'(int'(gap) * samples);
      if (!room_ok(s, first)) return RX_EARLY;
      for (int k = 0; k < cfg_channels(s); k++) begin
        if (cfg_base(s) + k > 31) continue;
        for (int i = 0; i < int'(gap) * samples; i++)
          ring[cfg_base(s) + k][7'(write_index[s] + 16'(i))] = '0;
      end
      write_samples(s, slot, o + 24, bytes_per_sample, first);
      if (gap != 0 && counter[RX_GAP] != 16'hFFFF) counter[RX_GAP]++;
      decide_commit(s, 1'b0, first, (int'(gap) + 1) * samples, sequence_num, tv, tu, timestamp);
      return RX_GOOD;
    end

    // restart
    if (!tv) return RX_UNALIGNED;
    if (!room_ok(s, write_index[s])) return RX_EARLY;
    start_commit(s, slot, o + 24, bytes_per_sample, sequence_num, timestamp, tu);
    if (counter[RX_RESTART] != 16'hFFFF) counter[RX_RESTART]++;
    return RX_GOOD;
  endfunction

  // =================================================================
  // Frame building
  // =================================================================

  typedef struct packed {
    bit          vlan_tag;
    logic [15:0] ethertype;
    logic [7:0]  subtype;
    bit          sv;
    logic [2:0]  version;
    bit          tv;
    bit          tu;
    logic [7:0]  sequence_num;
    logic [63:0] stream_id;
    logic [31:0] timestamp;
    logic [7:0]  format;
    logic [3:0]  nsr;
    logic [9:0]  channels_field;
    logic [7:0]  bit_depth;
    logic [15:0] data_length;
    int          samples;
    int          channels;
    int          talker;
    longint      first_sample;
    int          extra;
    int          cut;
    bit          tuser;
    bit          noise;
  } frame_t;

  localparam int WAVE_TRIANGLE = 0;
  localparam int WAVE_FULL     = 1;

  bit          talker_on [8] = '{default: '0};
  bit          talker_queued [8] = '{default: '0};
  longint      talker_base_ns [8] = '{default: '0};
  longint      talker_period_fs [8] = '{default: '0};
  longint      talker_lead_ns [8] = '{default: '0};
  int          talker_frame [8] = '{default: '0};
  logic [7:0]  talker_seq [8] = '{default: '0};
  int          talker_samples [8] = '{default: '0};
  int          talker_channels [8] = '{default: '0};
  int          talker_format_mode [8] = '{default: '0};
  int          talker_tag_mode [8] = '{default: '0};
  int          talker_tv_every [8] = '{default: '0};
  int          talker_tu_every [8] = '{default: '0};
  logic [63:0] talker_id [8] = '{default: '0};
  bit          talker_rate96 [8] = '{default: '0};
  longint      talker_ts_offset [8] = '{default: '0};
  int          talker_amplitude [8] = '{default: '0};
  int          talker_wave [8] = '{default: '0};

  function automatic logic [63:0] stream_id_of(input int s);
    return 64'h0012_3456_7800_0000 | 64'(s * 17 + 1);
  endfunction

  function automatic logic [23:0] talker_sample(input int s, input int k, input longint j);
    longint step;
    longint phase;
    longint triangle;
    longint value;
    if (talker_wave[s] == WAVE_FULL) return (((j + longint'(k)) % 5) == 4) ? 24'h800001 : 24'h7FFFFF;
    step     = longint'(613 + 257 * s + 97 * k);
    phase    = (j * step) % 65536;
    if (phase < 0) phase = phase + 65536;
    triangle = (phase < 32768) ? phase : 65535 - phase;
    value    = ((triangle - 16384) * longint'(talker_amplitude[s])) / 16384;
    value    = value + ((j * 7919 + longint'(k) * 104729 + longint'(s) * 1299709) % 511) - 255;
    return value[23:0];
  endfunction

  function automatic longint talker_time(input int s, input int frame_number);
    return talker_base_ns[s] + (longint'(frame_number) * talker_samples[s] * talker_period_fs[s]) / 1_000_000;
  endfunction

  // Frame of the talker as it stands, without advancing it
  function automatic frame_t talker_frame_spec(input int s);
    frame_t f;
    int     number;
    bit     int32;
    number           = talker_frame[s];
    int32            = (talker_format_mode[s] == 2) ? number[0] : talker_format_mode[s][0];
    f.vlan_tag         = (talker_tag_mode[s] == 2) ? number[1] : talker_tag_mode[s][0];
    f.ethertype      = 16'h22F0;
    f.subtype        = 8'h02;
    f.sv             = 1'b1;
    f.version        = 3'd0;
    f.tv             = (number % talker_tv_every[s]) == 0;
    f.tu             = talker_tu_every[s] > 0 && (number % talker_tu_every[s]) == talker_tu_every[s] - 1;
    f.sequence_num   = talker_seq[s];
    f.stream_id      = talker_id[s];
    f.timestamp      = 32'(talker_time(s, number) + talker_ts_offset[s]);
    f.format         = int32 ? 8'd2 : 8'd3;
    f.nsr            = talker_rate96[s] ? 4'd7 : 4'd5;
    f.channels_field = 10'(talker_channels[s]);
    f.bit_depth      = 8'd24;
    f.data_length    = 16'(talker_samples[s] * talker_channels[s] * (int32 ? 4 : 3));
    f.samples        = talker_samples[s];
    f.channels       = talker_channels[s];
    f.talker         = s;
    f.first_sample   = longint'(number) * talker_samples[s];
    f.extra          = 0;
    f.cut            = -1;
    f.tuser          = 1'b0;
    f.noise          = 1'b1;
    return f;
  endfunction

  function automatic void talker_advance(input int s, input int frames);
    talker_frame[s] = talker_frame[s] + frames;
    talker_seq[s]   = talker_seq[s] + 8'(frames);
  endfunction

  function automatic longint talker_due(input int s);
    return edge_at(talker_time(s, talker_frame[s]) - talker_lead_ns[s]);
  endfunction

  function automatic void build_frame(input int slot, input frame_t f);
    int          o;
    int          length;
    int          bytes_per_sample;
    int          index;
    logic [23:0] sample;
    logic [7:0]  random_bits;
    bytes_per_sample = (f.format == 8'd2) ? 4 : 3;
    for (int i = 0; i < 6; i++) frame_data[slot][i] = (i == 5) ? 8'(f.talker) : 8'h91 + 8'(i);
    for (int i = 6; i < 12; i++) frame_data[slot][i] = 8'h02 + 8'(i);
    if (f.vlan_tag) begin
      frame_data[slot][12] = 8'h81;
      frame_data[slot][13] = 8'h00;
      frame_data[slot][14] = 8'h60;
      frame_data[slot][15] = 8'h02;
      o = 18;
    end else begin
      o = 14;
    end
    frame_data[slot][o - 2] = f.ethertype[15:8];
    frame_data[slot][o - 1] = f.ethertype[7:0];

    random_bits = f.noise ? 8'($urandom) : 8'h00;
    frame_data[slot][o]      = f.subtype;
    frame_data[slot][o + 1]  = {f.sv, f.version, random_bits[3:1], f.tv};
    frame_data[slot][o + 2]  = f.sequence_num;
    frame_data[slot][o + 3]  = {random_bits[7:4], 3'b000, f.tu};
    for (int i = 0; i < 8; i++) frame_data[slot][o + 4 + i] = f.stream_id[63 - 8*i -: 8];
    for (int i = 0; i < 4; i++) frame_data[slot][o + 12 + i] = f.timestamp[31 - 8*i -: 8];
    frame_data[slot][o + 16] = f.format;
    frame_data[slot][o + 17] = {f.nsr, random_bits[5:4], f.channels_field[9:8]};
    frame_data[slot][o + 18] = f.channels_field[7:0];
    frame_data[slot][o + 19] = f.bit_depth;
    frame_data[slot][o + 20] = f.data_length[15:8];
    frame_data[slot][o + 21] = f.data_length[7:0];
    frame_data[slot][o + 22] = f.noise ? 8'($urandom) : 8'h00;
    frame_data[slot][o + 23] = f.noise ? 8'($urandom) : 8'h00;

    index = o + 24;
    for (int j = 0; j < f.samples; j++)
      for (int k = 0; k < f.channels; k++) begin
        sample = talker_sample(f.talker, k, f.first_sample + longint'(j));
        frame_data[slot][index]     = sample[23:16];
        frame_data[slot][index + 1] = sample[15:8];
        frame_data[slot][index + 2] = sample[7:0];
        if (bytes_per_sample == 4) frame_data[slot][index + 3] = 8'($urandom);
        index += bytes_per_sample;
      end
    for (int i = 0; i < f.extra; i++) frame_data[slot][index + i] = 8'($urandom);
    length = index + f.extra;
    if (f.cut >= 0) length = f.cut;
    if (length > FRAME_BYTES) begin
      fail($sformatf("frame of %0d bytes does not fit the bench", length));
      length = FRAME_BYTES;
    end
    frame_length[slot] = length;
    frame_tuser[slot]  = f.tuser;
  endfunction

  function automatic int free_slot();
    for (int i = 0; i < SLOTS; i++) if (!slot_busy[i]) return i;
    return -1;
  endfunction

  function automatic int queue_frame(input frame_t f, input longint due, input int tag);
    int slot;
    slot = free_slot();
    if (slot < 0) begin
      fail("no free frame slot in the bench");
      return -1;
    end
    build_frame(slot, f);
    slot_busy[slot]    = 1'b1;
    frame_due[slot]    = due;
    frame_tag[slot]    = tag;
    frame_talker[slot] = -1;
    if (tag > 0) tag_done[tag] = 1'b0;
    frame_queue.push_back(slot);
    return slot;
  endfunction

  // Frames wait here until the bench cycle builds them into a slot
  frame_t inject_frame [$];
  longint inject_due [$];
  int     inject_tag [$];
  int     inject_talker [$];

  function automatic void talkers_step();
    int slot;
    for (int s = 0; s < stream_count; s++) begin
      if (!talker_on[s] || talker_queued[s]) continue;
      if (talker_due(s) > edge_count + 1) continue;
      inject_frame.push_back(talker_frame_spec(s));
      inject_due.push_back(talker_due(s));
      inject_tag.push_back(0);
      inject_talker.push_back(s);
      talker_queued[s] = 1'b1;
      talker_advance(s, 1);
    end
    while (inject_frame.size() != 0) begin
      slot = queue_frame(inject_frame[0], inject_due[0], inject_tag[0]);
      if (slot < 0) return;
      frame_talker[slot] = inject_talker[0];
      void'(inject_frame.pop_front());
      void'(inject_due.pop_front());
      void'(inject_tag.pop_front());
      void'(inject_talker.pop_front());
    end
  endfunction

  // =================================================================
  // AXI4-Stream driver
  // =================================================================

  int     axi_slot = -1;
  int     axi_beat = '0;
  int     axi_beats = '0;
  bit     axi_presenting = '0;
  bit     axi_ready_seen = '0;
  longint axi_first_edge = '0;
  int     axi_stalls = '0;
  int     axi_pulses_at_start = '0;
  bit     axi_hold_request = '0;
  bit     axi_hold_last    = '0;
  int     stall_ratio_x16 = 32;
  longint frame_tick_gap = 24;
  longint axi_last_edge = -1;
  longint last_beat_edge = -1;
  bit     outcome_held = 1'b0;
  int     held_slot = -1;
  int     max_frame_stalls = '0;
  int     max_stalls_outcome [6] = '{default: '0};

  function automatic bit pulses_active();
    return tick_period != 0 || extra_pulses.size() != 0;
  endfunction

  function automatic longint next_pulse_edge();
    longint next;
    next = 64'h3FFF_FFFF_FFFF_FFFF;
    if (tick_period != 0 && !tick_hold) next = next_tick_edge;
    if (extra_pulses.size() != 0 && extra_pulses[0] < next) next = extra_pulses[0];
    return next;
  endfunction

  function automatic longint commit_open_edge();
    return last_pulse_edge + mcr_edges() + 24;
  endfunction

  function automatic longint frame_estimate(input int beats);
    return longint'(beats) + longint'((beats * stall_ratio_x16) / 16) + 16;
  endfunction

  // A frame must not overlap a tdm_frame pulse: its header is judged
  // against the position before the pulse and its commit must land after
  // the clock recovery work of the last tick.
  function automatic bit frame_fits(input int beats);
    longint now;
    longint limit;
    if (!pulses_active()) return 1'b1;
    now   = edge_count + 1;
    limit = next_pulse_edge() - frame_tick_gap;
    if (now < last_pulse_edge + 24) return 1'b0;
    if (now + frame_estimate(beats) > limit) return 1'b0;
    if (commit_open_edge() + 4 > next_pulse_edge() - 24) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void frame_finished(input longint last_edge);
    int slot;
    int tag;
    int outcome;
    slot = axi_slot;
    tag  = frame_tag[slot];
    last_beat_edge = last_edge;
    if (pulse_count != axi_pulses_at_start)
      fail($sformatf("a frame of %0d beats overlapped a tdm_frame pulse (%0d stall cycles)", axi_beats, axi_stalls));

    // outcome judged later by the test
    if (outcome_held) begin
      held_slot    = slot;
      outcome_held = 1'b0;
      if (tag > 0) tag_done[tag] = 1'b1;
      return;
    end
    outcome = model_frame(slot);
    commit_after_tick = 1'b0;
    if (outcome < 6 && counter[outcome] != 16'hFFFF) counter[outcome]++;
    outcome_total[outcome]++;
    if (axi_stalls > max_frame_stalls) max_frame_stalls = axi_stalls;
    if (axi_stalls > max_stalls_outcome[outcome]) max_stalls_outcome[outcome] = axi_stalls;
    if (axi_stalls * 16 / axi_beats > stall_ratio_x16) stall_ratio_x16 = axi_stalls * 16 / axi_beats;
    if (tag > 0) begin
      tag_outcome[tag]    = outcome;
      tag_done[tag]       = 1'b1;
    end
    if (frame_talker[slot] >= 0) talker_queued[frame_talker[slot]] = 1'b0;
    slot_busy[slot] = 1'b0;
    log_refresh(last_edge);
  endfunction

  // A held frame gets the counter that the block gave it: RX_GOOD with its
  // commit, or RX_UNKNOWN without it
  function automatic void judge_held(input bit counted_good);
    int outcome;
    int tag;
    tag     = frame_tag[held_slot];
    outcome = counted_good ? model_frame(held_slot) : RX_UNKNOWN;
    if (counted_good && outcome != RX_GOOD) fail($sformatf("bench: held frame had outcome %0d, meant %0d", outcome, RX_GOOD));
    if (counter[outcome] != 16'hFFFF) counter[outcome]++;
    outcome_total[outcome]++;
    if (tag > 0) tag_outcome[tag] = outcome;
    slot_busy[held_slot] = 1'b0;
    held_slot = -1;
    log_refresh(edge_count);
  endfunction

  function automatic void present_beat();
    int first;
    int count;
    first = 8 * axi_beat;
    count = frame_length[axi_slot] - first;
    if (count > 8) count = 8;
    for (int i = 0; i < 8; i++)
      s_axis_tdata[8*i +: 8] = (i < count) ? frame_data[axi_slot][first + i] : 8'($urandom);
    s_axis_tlast  = axi_beat == axi_beats - 1;
    s_axis_tkeep  = s_axis_tlast ? 8'((1 << count) - 1) : 8'hFF;
    s_axis_tuser  = s_axis_tlast ? frame_tuser[axi_slot] : 1'($urandom);
    s_axis_tvalid = 1'b1;
    axi_presenting = 1'b1;
  endfunction

  function automatic void axi_step();
    int     pick;
    longint best;

    // beat on the bus at the edge just passed
    if (axi_presenting && axi_ready_seen) begin
      axi_presenting = 1'b0;
      if (axi_beat == axi_beats - 1) begin
        frame_finished(edge_count);
        axi_slot = -1;
      end else begin
        axi_beat++;
      end
    end else if (axi_presenting) begin
      axi_stalls++;
    end

    // next frame
    if (axi_slot < 0 && core_running && !axi_hold_request && frame_queue.size() != 0) begin
      pick = -1;
      best = 64'h3FFF_FFFF_FFFF_FFFF;
      foreach (frame_queue[i])
        if (frame_due[frame_queue[i]] <= edge_count + 1 && frame_due[frame_queue[i]] < best) begin
          best = frame_due[frame_queue[i]];
          pick = i;
        end
      if (pick >= 0 && frame_fits((frame_length[frame_queue[pick]] + 7) / 8)) begin
        axi_slot  = frame_queue[pick];
        frame_queue.delete(pick);
        axi_beat  = 0;
        axi_beats = (frame_length[axi_slot] + 7) / 8;
        axi_stalls          = 0;
        axi_first_edge      = edge_count + 1;
        axi_pulses_at_start = pulse_count;
      end
    end

    // the last beat waits for the commit window
    if (axi_slot >= 0 && !axi_presenting) begin
      if (axi_beat == axi_beats - 1 &&
          (axi_hold_last || edge_count + 1 < axi_last_edge ||
           (pulses_active() && edge_count + 1 < commit_open_edge())))
        s_axis_tvalid = 1'b0;
      else
        present_beat();
    end else if (axi_slot < 0) begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast  = 1'b0;
    end
    axi_ready_seen = s_axis_tready === 1'b1;
  endfunction

  // =================================================================
  // Output and NCO monitors
  // =================================================================

  function automatic void output_step(input longint at_edge);
    bit       ready;
    bit       transfer;
    staged_t  head;
    staged_t  entry;
    int       latency;

    ready     = ready_for(at_edge);
    tdm_ready = ready;
    if (!core_running) return;

    // a new sample on the bus
    if (tdm_valid === 1'b1 && !bus_occupied) begin
      bus_occupied       = 1'b1;
      bus_presented_edge = at_edge;
      bus_sample         = tdm_sample;
      bus_channel        = tdm_channel;
    end else if (tdm_valid === 1'b1) begin
      if (tdm_sample !== bus_sample || tdm_channel !== bus_channel)
        fail("tdm_sample or tdm_channel changed while tdm_valid waited for tdm_ready");
    end else if (tdm_valid !== 1'b0) begin
      fail("tdm_valid is unknown");
    end else if (bus_occupied) begin
      fail("tdm_valid fell before the sample was taken");
      bus_occupied = 1'b0;
    end

    transfer = tdm_valid === 1'b1 && ready;
    if (transfer) begin
      if (stage.size() == 0 && arrivals.size() != 0 && arrivals[0].arrive_edge <= at_edge + 4) begin
        entry.item             = arrivals.pop_front();
        entry.empty_on_arrival = 1'b1;
        entry.presented_edge   = -1;
        stage.push_back(entry);
      end
      if (stage.size() == 0) begin
        fail($sformatf("unexpected output sample: channel %0d, sample %06h", tdm_channel, tdm_sample));
      end else begin
        head = stage.pop_front();
        samples_checked++;
        if (head.item.sample != 24'h0) samples_nonzero++;
        if (tdm_channel !== 5'(head.item.channel) || tdm_sample !== head.item.sample)
          fail($sformatf("output mismatch: expected channel %0d sample %06h, seen channel %0d sample %06h",
                         head.item.channel, head.item.sample, tdm_channel, tdm_sample));
        if (head.empty_on_arrival && ready_for(head.item.arrive_edge + 1)) begin
          latency = int'(bus_presented_edge - head.item.slot_edge);
          if (latency_value < 0) latency_value = latency;
          if (latency > latency_worst) latency_worst = latency;
          if (latency != latency_value)
            fail($sformatf("latency from release slot to tdm_valid is %0d cycles for channel %0d, earlier %0d",
                           latency, head.item.channel, latency_value));
          if (previous_slot_edge >= 0 && head.item.channel == previous_present_channel + 1 &&
              head.item.slot_edge == previous_slot_edge + longint'(slot_cycles)) begin
            if (spacing_value < 0) spacing_value = int'(bus_presented_edge - previous_present_edge);
            else if (spacing_value != int'(bus_presented_edge - previous_present_edge))
              fail("cycles between consecutive outputs of a frame are not constant");
          end
          previous_present_edge    = bus_presented_edge;
          previous_present_channel = head.item.channel;
          previous_slot_edge       = head.item.slot_edge;
        end
      end
      bus_occupied = 1'b0;
    end

    // arrivals into the output stage
    while (arrivals.size() != 0 && arrivals[0].arrive_edge <= at_edge) begin
      entry.item             = arrivals.pop_front();
      entry.empty_on_arrival = stage.size() == 0;
      entry.presented_edge   = -1;
      if (stage.size() >= 4) begin
        if (counter[OUT_DROPPED] != 16'hFFFF) counter[OUT_DROPPED]++;
        log_refresh(at_edge);
      end else begin
        stage.push_back(entry);
      end
    end
  endfunction

  function automatic void nco_step(input longint at_edge);
    pulse_t expected;
    if (!core_running) return;
    if (nco_valid === 1'b1) begin
      if (pulses.size() == 0) begin
        fail($sformatf("unexpected nco_valid: stream %0d word %08h", nco_stream, nco_word));
      end else begin
        expected = pulses.pop_front();
        pulses_checked++;
        if (nco_stream !== expected.stream || nco_word !== expected.word)
          fail($sformatf("NCO mismatch: expected stream %0d word %08h, seen stream %0d word %08h",
                         expected.stream, expected.word, nco_stream, nco_word));
        if (at_edge > expected.deadline)
          fail($sformatf("NCO word of stream %0d came %0d cycles after its tick, later than 32 x G",
                         expected.stream, at_edge - expected.deadline + longint'(mcr_edges())));
      end
    end else if (nco_valid !== 1'b0) begin
      fail("nco_valid is unknown");
    end
    if (pulses.size() != 0 && pulses[0].deadline + 64 < at_edge) begin
      fail($sformatf("missing NCO word of stream %0d (%08h)", pulses[0].stream, pulses[0].word));
      void'(pulses.pop_front());
    end
  endfunction

  // =================================================================
  // Bench cycle
  // =================================================================

  longint edge_limit = 900_000;
  int     reset_low_edges = '0;
  int     release_edges = '0;
  bit     reset_seen = '0;
  int     quiet_failures = '0;
  realtime reset_fall_time = 0.0;

  function automatic void pulse_step(input longint at_edge);
    bit pulse;
    pulse = 1'b0;
    if (tick_period != 0) begin
      while (next_tick_edge < at_edge) next_tick_edge += tick_period;
      if (next_tick_edge == at_edge) begin
        if (!tick_hold && at_edge >= tick_guard_until) pulse = 1'b1;
        next_tick_edge += tick_period;
      end
    end
    while (extra_pulses.size() != 0 && extra_pulses[0] < at_edge) void'(extra_pulses.pop_front());
    if (extra_pulses.size() != 0 && extra_pulses[0] == at_edge) begin
      pulse = 1'b1;
      void'(extra_pulses.pop_front());
    end
    if (!core_running) pulse = 1'b0;
    tdm_frame = pulse;
    if (pulse) model_pulse(at_edge);
  endfunction

  // Rising edges of clk since rst_n rose
  always @(posedge clk) release_edges <= (rst_n === 1'b1) ? release_edges + 1 : 0;

  // The block must be quiet while its core is in reset, up to the third
  // rising edge after the release. A check in the time step in which rst_n
  // fell is skipped, because the asynchronous clear has not yet reached
  // the output registers.
  function automatic void quiet_step();
    if (rst_n !== 1'b1) reset_low_edges++;
    if (reset_low_edges >= 2) reset_seen = 1'b1;
    if (!reset_seen) return;
    if ((rst_n !== 1'b1 && $realtime > reset_fall_time) || (rst_n === 1'b1 && release_edges <= 2)) begin
      if (s_axis_tready !== 1'b0 || tdm_valid !== 1'b0 || nco_valid !== 1'b0) begin
        quiet_failures++;
        if (quiet_failures <= 5)
          fail($sformatf("outputs not quiet in core reset: s_axis_tready %b tdm_valid %b nco_valid %b (rst_n %b, %0d edges low, %0d edges since release)",
                         s_axis_tready, tdm_valid, nco_valid, rst_n, reset_low_edges, release_edges));
      end
    end
    if (scan_out !== 16'h0000) begin
      quiet_failures++;
      if (quiet_failures <= 5) fail($sformatf("scan_out is %h in functional mode", scan_out));
    end
  endfunction

  function automatic void bench_cycle();
    longint upcoming;
    upcoming = edge_count + 1;
    ptp_time = 64'(ptp_at(upcoming));
    output_step(upcoming);
    nco_step(upcoming);
    pulse_step(upcoming);
    talkers_step();
    axi_step();
    quiet_step();
    if (log_dirty) begin
      log_capture(log_dirty_edge);
      log_dirty = 1'b0;
    end
    if (edge_count == edge_limit) begin
      fail("watchdog: the run took too long");
      $display("BENCH FAIL: %0d failures", error_count);
      $finish;
    end
  endfunction

  always @(negedge clk) bench_cycle();

  // APB side in reset
  always @(negedge pclk) begin
    if (presetn === 1'b0 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail("apb_pready or apb_pslverr is not 0 while presetn is low");
  end

  // =================================================================
  // APB master
  // =================================================================

  longint apb_edges_max = 80;
  bit     apb_abort_on_reset = 1'b1;
  int     apb_accesses = '0;

  task automatic apb_bus(input  bit          write,
                              input  logic [15:0] address,
                              input  logic [31:0] data,
                              output logic [31:0] read_data,
                              output bit          error,
                              output bit          completed,
                              output longint      first,
                              output longint      last,
                              output int          waits);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 32'($urandom);
    first       = edge_count;
    completed   = 1'b0;
    error       = 1'b0;
    read_data   = '0;
    waits       = 0;
    apb_accesses++;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      if (apb_abort_on_reset && presetn !== 1'b1) break;
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        read_data = apb_prdata;
        error     = apb_pslverr === 1'b1;
        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail("apb_pslverr is unknown when apb_pready is 1");
        break;
      end
      @(negedge pclk);
      waits++;
      if (waits > 4000) begin
        fail($sformatf("APB access to %04h never completed", address));
        break;
      end
    end
    if (completed) begin
      @(posedge pclk);
      last = edge_count + 1;
      @(negedge pclk);
      if (last - first > apb_edges_max) apb_edges_max = last - first;
    end else begin
      last = edge_count;
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // -----------------------------------------------------------------
  // Access engine
  // -----------------------------------------------------------------

  // Every access goes through one process, so the bus and the model
  // updates appear once in the compiled bench.
  localparam int DO_CHECK = 0;
  localparam int DO_WRITE = 1;
  localparam int DO_READ  = 2;
  localparam int DO_RAW   = 3;
  localparam int DO_MODEL = 4;

  int          request_kind = '0;
  bit          request_write = '0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  int          request_serial = '0;
  int          done_serial = '0;
  event        request_event;
  event        done_event;
  logic [31:0] result_data = '0;
  bit          result_error = '0;
  bit          result_completed = '0;
  longint      result_first = '0;
  longint      result_last = '0;
  int          result_waits = '0;

  task automatic apb_call(input int kind, input bit write, input logic [15:0] address, input logic [31:0] data);
    int ticket;
    request_kind    = kind;
    request_write   = write;
    request_address = address;
    request_data    = data;
    request_serial++;
    ticket = request_serial;
    -> request_event;
    while (done_serial != ticket) @(done_event);
  endtask

  function automatic bit window_address(input logic [15:0] address);
    return address >= ADDR_COEFFICIENTS && address < ADDR_COEFFICIENTS + 16'h2000;
  endfunction

  task automatic engine_serve();
    bit expected;
    if (request_kind == DO_MODEL) begin
      model_write(request_address, request_data);
      log_refresh(edge_count);
      return;
    end
    apb_bus(request_write, request_address, request_data, result_data, result_error, result_completed,
            result_first, result_last, result_waits);
    if (request_kind == DO_RAW) return;
    if (!result_completed) begin
      fail($sformatf("access to %04h did not complete", request_address));
      return;
    end
    case (request_kind)
      DO_WRITE: begin
        expected = !register_exists(request_address) ||
                   (window_address(request_address) &&
                    (conv_en || busy_at(result_first) || busy_at(result_last)));
        if (result_error != expected)
          fail($sformatf("write of %08h to %04h: apb_pslverr %0d, expected %0d",
                         request_data, request_address, result_error, expected));
        if (!result_error) begin
          model_write(request_address, request_data);
          log_refresh(result_last);
        end
      end
      DO_READ: begin
        if (result_error) fail($sformatf("read of %04h refused", request_address));
      end
      default: begin
        if (result_error != !register_exists(request_address))
          fail($sformatf("read of %04h: apb_pslverr %0d", request_address, result_error));
        else if (result_error) begin
          if (result_data !== 32'h0)
            fail($sformatf("refused read of %04h returned %08h, not 0", request_address, result_data));
        end else if (!read_matches(request_address, result_data, result_first, result_last)) begin
          fail($sformatf("register %04h reads %08h, model %08h (compared bits %08h)", request_address,
                         result_data, register_value(request_address), register_mask(request_address)));
        end
      end
    endcase
  endtask

  initial begin
    int served;
    served = 0;
    forever begin
      while (request_serial == served) @(request_event);
      served = request_serial;
      engine_serve();
      done_serial = served;
      -> done_event;
    end
  end

  task automatic apb_transfer(input  bit          write,
                              input  logic [15:0] address,
                              input  logic [31:0] data,
                              output logic [31:0] read_data,
                              output bit          error,
                              output bit          completed,
                              output longint      first,
                              output longint      last,
                              output int          waits);
    apb_call(DO_RAW, write, address, data);
    read_data = result_data;
    error     = result_error;
    completed = result_completed;
    first     = result_first;
    last      = result_last;
    waits     = result_waits;
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output bit error);
    apb_call(DO_RAW, 1'b0, address, 32'h0);
    data  = result_data;
    error = result_error;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, output bit error);
    apb_call(DO_RAW, 1'b1, address, data);
    error = result_error;
  endtask

  // Write that the model follows; the outcome must be the expected one
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    apb_call(DO_WRITE, 1'b1, address, data);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    apb_call(DO_READ, 1'b0, address, 32'h0);
    value = result_data;
  endtask

  task automatic check_register(input logic [15:0] address);
    apb_call(DO_CHECK, 1'b0, address, 32'h0);
  endtask

  // Model change for a write whose outcome the test judged itself
  task automatic model_apply(input logic [15:0] address, input logic [31:0] data);
    apb_call(DO_MODEL, 1'b0, address, data);
  endtask

  function automatic logic [15:0] stream_address(input int s, input int offset);
    return ADDR_STREAMS + 16'(32 * s + 4 * offset);
  endfunction

  task automatic check_stream(input int s);
    for (int r = 0; r < 8; r++) check_register(stream_address(s, r));
  endtask

  task automatic check_counters();
    for (int i = 0; i < COUNTERS; i++) check_register(ADDR_COUNTERS + 16'(4 * i));
  endtask

  task automatic check_globals();
    for (int a = 0; a <= int'(ADDR_CH_ENABLE); a += 4) check_register(16'(a));
    for (int a = int'(ADDR_CH_STREAM); a <= int'(ADDR_OVERFLOW); a += 4) check_register(16'(a));
    for (int a = int'(ADDR_TABLE_ID_LO); a <= int'(ADDR_TABLE_CMD); a += 4) check_register(16'(a));
  endtask

  // =================================================================
  // Scheduling around ticks
  // =================================================================

  int cfg_pulses = '0;

  // Settings change only while no frame is on the port and the clock
  // recovery of the last tick has ended; a tick that would fall inside
  // the writes is skipped.
  task automatic cfg_begin(input int accesses);
    longint budget;
    axi_hold_request = 1'b1;
    budget = longint'(accesses) * apb_edges_max + 48;
    forever begin
      @(negedge clk);
      if (axi_slot >= 0) continue;
      if (!pulses_active()) break;
      if (edge_count - last_pulse_edge < mcr_edges() + 24) continue;
      if (next_pulse_edge() - edge_count >= budget) break;
      if (tick_period != 0 && budget + longint'(mcr_edges()) + 96 > tick_period) tick_hold = 1'b1;
    end
    cfg_pulses = pulse_count;
  endtask

  task automatic cfg_end();
    if (pulse_count != cfg_pulses) fail("bench: a settings write overlapped a tdm_frame pulse");
    tick_hold        = 1'b0;
    tick_guard_until = edge_count + 40;
    axi_hold_request = 1'b0;
  endtask

  // Settings writes are queued and sent in one group, so that the bus
  // access is compiled once per group rather than once per register.
  logic [15:0] group_address [8] = '{default: '0};
  logic [31:0] group_data [8] = '{default: '0};
  int          group_count = '0;

  function automatic void group_add(input logic [15:0] address, input logic [31:0] data);
    group_address[group_count] = address;
    group_data[group_count]    = data;
    group_count++;
  endfunction

  task automatic write_group();
    cfg_begin(group_count);
    for (int i = 0; i < group_count; i++) write_register(group_address[i], group_data[i]);
    cfg_end();
    group_count = 0;
  endtask

  task automatic cfg_write(input logic [15:0] address, input logic [31:0] data);
    group_add(address, data);
    write_group();
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ticks(input int count);
    int     target;
    longint limit;
    target = tick_count + count;
    limit  = edge_count + (longint'(count) + 4) * 2 * TICK_48K;
    while (tick_count < target && edge_count < limit) @(negedge clk);
    if (tick_count < target) fail("bench: accepted ticks stopped");
  endtask

  task automatic wait_tag(input int tag);
    longint limit;
    limit = edge_count + 40_000;
    while (!tag_done[tag] && edge_count < limit) @(negedge clk);
    if (!tag_done[tag]) fail($sformatf("bench: frame %0d was never sent", tag));
  endtask

  task automatic start_ticks(input longint period);
    @(negedge clk);
    tick_period    = period;
    next_tick_edge = edge_count + 64;
  endtask

  task automatic stop_ticks();
    @(negedge clk);
    tick_period = 0;
  endtask

  // Bench intent: a frame meant to exercise a rule must meet it
  function automatic void expect_outcome(input int tag, input int outcome, input string what);
    if (!tag_done[tag]) fail($sformatf("bench: %s was not sent", what));
    else if (tag_outcome[tag] != outcome)
      fail($sformatf("bench: %s had outcome %0d, meant %0d", what, tag_outcome[tag], outcome));
  endfunction

  // =================================================================
  // Stream and talker set-up
  // =================================================================

  function automatic logic [31:0] nominal_word(input bit rate96, input int shift);
    real rate;
    rate = rate96 ? 96000.0 : 48000.0;
    return 32'(longint'(rate * (2.0 ** (32 + shift)) / 108.0e6 + 0.5));
  endfunction

  function automatic void table_add(input int entry, input logic [63:0] id, input int s, input bit valid);
    group_add(ADDR_TABLE_ID_LO, id[31:0]);
    group_add(ADDR_TABLE_ID_HI, id[63:32]);
    group_add(ADDR_TABLE_CMD, 32'h8000_0000 | (32'(valid) << 8) | (32'(s) << 4) | 32'(entry));
  endfunction

  task automatic table_write(input int entry, input logic [63:0] id, input int s, input bit valid);
    table_add(entry, id, s, valid);
    write_group();
  endtask

  task automatic stream_setup(input int s, input int base, input int channels, input int samples,
                              input bit rate96, input bit loop_en);
    table_add(s, stream_id_of(s), s, 1'b1);
    group_add(stream_address(s, NCO_NOMINAL), nominal_word(rate96, int'(nco_shift)));
    group_add(stream_address(s, STREAM_CFG),
              {13'b0, loop_en, 1'b1, rate96, 6'(samples - 1), 5'(channels - 1), 5'(base)});
    write_group();
  endtask

  task automatic stream_enable(input int s, input bit enable);
    logic [31:0] value;
    value = {13'b0, stream_cfg[s]};
    value[17] = enable;
    cfg_write(stream_address(s, STREAM_CFG), value);
  endtask

  // Channels from first on belong to stream s
  task automatic map_channels(input int first, input int count, input int s);
    logic [31:0] value [4];
    for (int c = 0; c < 32; c++)
      value[c / 8][4 * (c % 8) +: 4] = (c >= first && c < first + count) ? 4'(s) : {1'b0, ch_stream[c]};
    for (int r = 0; r < 4; r++) group_add(ADDR_CH_STREAM + 16'(4 * r), value[r]);
    write_group();
  endtask

  task automatic talker_start(input int s, input bit rate96, input int samples, input int channels,
                              input real ppm, input int lead_samples);
    talker_rate96[s]      = rate96;
    talker_samples[s]     = samples;
    talker_channels[s]    = channels;
    talker_period_fs[s]   = longint'(1.0e15 / ((rate96 ? 96000.0 : 48000.0) * (1.0 + ppm * 1.0e-6)));
    talker_lead_ns[s]     = (longint'(lead_samples) * talker_period_fs[s]) / 1_000_000;
    talker_frame[s]       = 0;
    talker_id[s]          = stream_id_of(s);
    if (talker_tv_every[s] == 0) talker_tv_every[s] = 1;
    if (talker_amplitude[s] == 0) talker_amplitude[s] = 4_000_000;
    talker_base_ns[s]     = ptp_at(edge_count) + talker_lead_ns[s] + 100 + 150 * s;
    talker_on[s]          = 1'b1;
  endtask

  // The next frame of a stopped talker is presented one lead from now
  task automatic talker_resume(input int s);
    talker_base_ns[s] = ptp_at(edge_count) + talker_lead_ns[s] + 100
                      - (longint'(talker_frame[s]) * talker_samples[s] * talker_period_fs[s]) / 1_000_000;
    talker_on[s] = 1'b1;
  endtask

  task automatic talker_set_lead(input int s, input int lead_samples);
    talker_lead_ns[s] = (longint'(lead_samples) * talker_period_fs[s]) / 1_000_000;
  endtask

  // Frame built from the talker's next one, sent at once
  task automatic send_talker_frame(input int s, input frame_t f, input int tag, input bit advance);
    tag_done[tag] = 1'b0;
    inject_frame.push_back(f);
    inject_due.push_back(edge_count);
    inject_tag.push_back(tag);
    inject_talker.push_back(-1);
    if (advance) talker_advance(s, 1);
    wait_tag(tag);
  endtask

  // =================================================================
  // Resets
  // =================================================================

  // Frames on the port are lost with the core; the beats still to come
  // of the frame in flight may be sent as a frame of their own.
  task automatic core_reset_assert(input bit resend_rest);
    int     rest;
    int     slot;
    int     first;
    core_running = 1'b0;
    if (rst_n === 1'b1) reset_fall_time = $realtime;
    rst_n        = 1'b0;
    for (int s = 0; s < 8; s++) begin
      talker_on[s]     = 1'b0;
      talker_queued[s] = 1'b0;
    end
    rest = -1;
    if (axi_slot >= 0 && resend_rest) begin
      first = 8 * axi_beat;
      rest  = frame_length[axi_slot] - first;
      for (int i = 0; i < rest; i++) frame_data[axi_slot][i] = frame_data[axi_slot][first + i];
      frame_length[axi_slot] = rest;
      frame_talker[axi_slot] = -1;
      frame_tag[axi_slot]    = 0;
      frame_due[axi_slot]    = 0;
      slot = axi_slot;
    end
    foreach (frame_queue[i]) slot_busy[frame_queue[i]] = 1'b0;
    frame_queue.delete();
    inject_frame.delete();
    inject_due.delete();
    inject_tag.delete();
    inject_talker.delete();
    if (axi_slot >= 0 && !resend_rest) slot_busy[axi_slot] = 1'b0;
    if (rest > 0) frame_queue.push_back(slot);
    axi_slot       = -1;
    axi_presenting = 1'b0;
    s_axis_tvalid  = 1'b0;
    tick_period    = 0;
    extra_pulses.delete();
    ready_low.delete();
    model_core_reset();
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    wait_edges(4);
    core_running = 1'b1;
  endtask

  // =================================================================
  // Common steps
  // =================================================================

  localparam string LOWPASS = "tests/cases/coefficients_lowpass.hex";
  localparam string STRESS  = "tests/cases/coefficients_stress.hex";

  logic [31:0] coefficient_file [2048] = '{default: '0};

  task automatic bring_up();
    logic [31:0] status;
    // Both resets start released for a few cycles of each clock, so that
    // each synchronizer fills with ones and its output falls when the
    // reset is applied. A register with an asynchronous reset then sees
    // that falling edge from any start, also behind a closed clock gate;
    // a simulator sees no edge on a reset that starts low.
    #100.0;
    model_core_reset();
    rst_n   = 1'b0;
    presetn = 1'b0;
    #200.0;
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_edges(4);
    core_running = 1'b1;
    repeat (6) @(negedge pclk);

    check_register(ADDR_ID);
    read_register(ADDR_STATUS, status);
    if (status[15:8] == 8'd8 || status[15:8] == 8'd4) begin
      lanes = int'(status[15:8]);
    end else begin
      fail($sformatf("STATUS reports %0d lanes", status[15:8]));
      lanes = 8;
    end
    slot_cycles = 128 / longint'(lanes);
    log_refresh(edge_count);
    note($sformatf("%0d MAC lanes, %0d cycles per output", lanes, slot_cycles));
    check_everything();
  endtask

  // A descending load writes bank 0 last in each group of four words, an
  // ascending one bank 3, so that a write that also lands in another bank
  // is overwritten in one order and left in the other.
  task automatic load_coefficients(input string path, input bit descending = 1'b0);
    int a;
    $readmemh(path, coefficient_file);
    for (int i = 0; i < 2048; i++) begin
      a = descending ? 2047 - i : i;
      write_register(ADDR_COEFFICIENTS + 16'(4 * a), coefficient_file[a]);
    end
  endtask

  task automatic set_taps(input int taps);
    group_add(ADDR_TAPS, 32'(taps / 8 - 1));
    group_add(ADDR_PRES_OFFSET, 32'(taps / 2));
    write_group();
  endtask

  task automatic talker_defaults(input int s);
    talker_format_mode[s] = 0;
    talker_tag_mode[s]    = 0;
    talker_tv_every[s]    = 1;
    talker_tu_every[s]    = 0;
    talker_ts_offset[s]   = 0;
    talker_amplitude[s]   = 4_000_000;
    talker_wave[s]        = WAVE_TRIANGLE;
    talker_seq[s]         = 8'(17 * s);
  endtask

  task automatic check_everything();
    for (int s = 0; s < 8; s++) check_stream(s);
    check_counters();
    check_globals();
  endtask

  // Stop the traffic and wait for every expected output
  task automatic drain_outputs();
    longint limit;
    for (int s = 0; s < 8; s++) talker_on[s] = 1'b0;
    limit = edge_count + 20_000;
    while ((axi_slot >= 0 || frame_queue.size() != 0) && edge_count < limit) @(negedge clk);
    stop_ticks();
    extra_pulses.delete();
    ready_low.delete();
    toggle_first = -1;
    toggle_last  = -1;
    limit = edge_count + 4 * TICK_48K;
    while ((arrivals.size() != 0 || stage.size() != 0 || pulses.size() != 0) && edge_count < limit)
      @(negedge clk);
    wait_edges(64);
    if (arrivals.size() != 0 || stage.size() != 0)
      fail($sformatf("%0d expected output samples never came", arrivals.size() + stage.size()));
    if (pulses.size() != 0) fail($sformatf("%0d expected NCO words never came", pulses.size()));
  endtask

  // =================================================================
  // workload: eight streams at 96 kHz into 96 kHz
  // =================================================================

  task automatic test_workload();
    int samples [8];
    samples = '{12, 12, 12, 12, 16, 16, 8, 8};
    load_coefficients(LOWPASS);
    set_taps(64);
    for (int s = 0; s < 8; s++) begin
      stream_setup(s, 4 * s, 4, samples[s], 1'b1, 1'b1);
      map_channels(4 * s, 4, s);
    end
    cfg_write(ADDR_CH_ENABLE, 32'hFFFF_FFFF);
    cfg_write(ADDR_CTRL, 32'h1);
    start_ticks(TICK_96K);
    for (int s = 0; s < 8; s++) begin
      talker_defaults(s);
      talker_format_mode[s] = s % 3;
      talker_tag_mode[s]    = (s / 2) % 3;
      talker_start(s, 1'b1, samples[s], 4, 0.0, 42);
    end

    wait_ticks(50);
    check_stream(0);
    check_stream(5);
    wait_ticks(30);
    cfg_write(ADDR_CH_ENABLE, ~32'h4002_0008);
    wait_ticks(8);
    cfg_write(ADDR_CH_ENABLE, ~32'h8000_0001);
    wait_ticks(8);
    cfg_write(ADDR_CH_ENABLE, 32'hFFFF_FFFF);
    wait_ticks(24);
    check_everything();
    drain_outputs();
    check_counters();
  endtask

  // =================================================================
  // formats: frame layouts, errors and their counters at 48 kHz
  // =================================================================

  // Frame of the formats test with the fault of its tag
  function automatic frame_t changed_frame(input int tag, output int outcome, output string what);
    frame_t f;
    f = talker_frame_spec(tag == 7 ? 1 : 0);
    case (tag)
      3:  begin f.tuser = 1'b1;                   outcome = RX_BAD;     what = "frame with tuser"; end
      4:  begin f.cut = 10;                       outcome = RX_BAD;     what = "runt before the EtherType"; end
      5:  begin f.vlan_tag = 1'b1; f.cut = 16;    outcome = RX_BAD;     what = "tagged runt before the EtherType"; end
      6:  begin f.cut = 14 + 23;                  outcome = RX_BAD;     what = "frame ending in its AVTPDU header"; end
      7:  begin f.cut = 18 + 24 + 6 * 3 * 4 - 5;  outcome = RX_BAD;     what = "frame ending in its payload"; end
      8:  begin f.ethertype = 16'h0800;           outcome = RX_UNKNOWN; what = "IPv4 frame"; end
      9:  begin f.subtype = 8'h03;                outcome = RX_UNKNOWN; what = "AVTP frame of another subtype"; end
      10: begin f.stream_id = 64'hFEED_0000_0000_0000; outcome = RX_UNKNOWN; what = "frame of an unknown stream"; end
      11: begin f.stream_id = 64'hABCD_0000_0000_0004; outcome = RX_UNKNOWN; what = "frame of an invalid table entry"; end
      12: begin f.stream_id = stream_id_of(3);   outcome = RX_UNKNOWN; what = "frame of a disabled stream"; end
      13: begin
        f.stream_id = 64'hDDDD_0000_0000_0002;
        outcome     = RX_UNKNOWN;
        what        = "frame whose first matching entry names a disabled stream";
      end
      14: begin f.sv = 1'b0;                      outcome = RX_FORMAT;  what = "frame with sv clear"; end
      15: begin f.version = 3'd1;                 outcome = RX_FORMAT;  what = "frame of version 1"; end
      16: begin f.format = 8'd1; f.extra = 16;    outcome = RX_FORMAT;  what = "frame of format 1"; end
      17: begin f.format = 8'd4; f.extra = 16;    outcome = RX_FORMAT;  what = "frame of format 4"; end
      18: begin f.nsr = 4'd7;                     outcome = RX_FORMAT;  what = "frame with nsr of 96 kHz"; end
      19: begin f.channels_field = 10'd3;         outcome = RX_FORMAT;  what = "frame with three channels"; end
      20: begin f.channels_field = 10'h102;       outcome = RX_FORMAT;  what = "frame with high channel bits set"; end
      21: begin f.bit_depth = 8'd16;              outcome = RX_FORMAT;  what = "frame of bit depth 16"; end
      22: begin
        f.data_length = f.data_length + 16'd1;
        f.extra       = 8;
        outcome       = RX_FORMAT;
        what          = "frame with a long stream_data_length";
      end
      23: begin
        f.stream_id = 64'hFEED_0000_0000_0000;
        f.tuser     = 1'b1;
        outcome     = RX_BAD;
        what        = "unknown frame with tuser";
      end
      default: begin f.bit_depth = 8'd32; f.tuser = 1'b1; outcome = RX_BAD; what = "format error with tuser"; end
    endcase
    return f;
  endfunction

  task automatic send_copy(input int s, input frame_t f, input int tag, input int outcome, input string what);
    send_talker_frame(s, f, tag, 1'b0);
    expect_outcome(tag, outcome, what);
  endtask

  task automatic test_formats();
    frame_t      f;
    int          outcome;
    string       what;
    logic [63:0] id_dup;
    logic [63:0] id_dup2;
    id_dup  = 64'hDDDD_0000_0000_0001;
    id_dup2 = 64'hDDDD_0000_0000_0002;

    load_coefficients(LOWPASS);
    cfg_write(ADDR_TDM_NOMINAL, 32'd2_304_000);
    set_taps(32);
    stream_setup(0, 0, 2, 6, 1'b0, 1'b0);
    stream_setup(1, 2, 3, 6, 1'b0, 1'b0);
    stream_setup(2, 30, 4, 4, 1'b0, 1'b0);
    stream_setup(3, 12, 2, 6, 1'b0, 1'b0);
    stream_enable(3, 1'b0);
    table_write(4, 64'hABCD_0000_0000_0004, 1, 1'b0);
    table_write(5, id_dup, 0, 1'b1);
    table_write(6, id_dup, 1, 1'b1);
    table_write(7, id_dup2, 3, 1'b1);
    table_write(8, id_dup2, 1, 1'b1);
    table_write(9, 64'h0123_4567_89AB_CDEF, 5, 1'b1);
    map_channels(0, 2, 0);
    map_channels(2, 3, 1);
    map_channels(30, 2, 2);
    cfg_write(ADDR_CH_ENABLE, 32'hC000_001F);
    cfg_write(ADDR_CTRL, 32'h1);

    // table read-back
    group_add(ADDR_TABLE_ID_LO, 32'h0);
    group_add(ADDR_TABLE_ID_HI, 32'h0);
    group_add(ADDR_TABLE_CMD, 32'h4000_0009);
    write_group();
    for (int a = int'(ADDR_TABLE_ID_LO); a <= int'(ADDR_TABLE_CMD); a += 4) check_register(16'(a));

    start_ticks(TICK_48K);
    for (int s = 0; s < 3; s++) talker_defaults(s);
    talker_format_mode[0] = 2;
    talker_format_mode[1] = 1;
    talker_tag_mode[1]    = 1;
    talker_tag_mode[2]    = 2;
    talker_tu_every[0]    = 3;

    // frames before alignment
    talker_rate96[2] = 1'b0; talker_samples[2] = 4; talker_channels[2] = 4;
    talker_period_fs[2] = 64'd20_833_333_333; talker_id[2] = stream_id_of(2);
    talker_amplitude[2] = 4_000_000; talker_base_ns[2] = ptp_at(edge_count) + 400_000;
    f = talker_frame_spec(2);
    f.tv = 1'b0;
    send_copy(2, f, 1, RX_UNALIGNED, "frame with tv clear in WAIT");

    talker_start(0, 1'b0, 6, 2, 0.0, 30);
    talker_start(1, 1'b0, 6, 3, 0.0, 30);
    while (stream_state[0] != STATE_ALIGN) @(negedge clk);
    tick_hold = 1'b1;
    f = talker_frame_spec(0);
    send_copy(0, f, 2, RX_UNALIGNED, "frame in ALIGN");
    tick_hold = 1'b0;
    talker_start(2, 1'b0, 4, 4, 0.0, 30);
    wait_ticks(8);

    // bad, unknown and format-error frames, and the first row that wins
    for (int tag = 3; tag <= 24; tag++) begin
      f = changed_frame(tag, outcome, what);
      send_copy(tag == 7 ? 1 : 0, f, tag, outcome, what);
      if (tag == 7 || tag == 13 || tag == 22) wait_ticks(2);
    end

    // good frames through other routes
    talker_on[0] = 1'b0;
    while (talker_queued[0] || edge_count + 1 < talker_due(0)) @(negedge clk);
    f = talker_frame_spec(0); f.stream_id = id_dup;
    send_talker_frame(0, f, 25, 1'b1);
    expect_outcome(25, RX_GOOD, "frame of a duplicated ID");
    while (edge_count + 1 < talker_due(0)) @(negedge clk);
    f = talker_frame_spec(0); f.extra = 11;
    send_talker_frame(0, f, 26, 1'b1);
    expect_outcome(26, RX_GOOD, "frame with bytes after its payload");
    talker_on[0] = 1'b1;

    wait_ticks(10);
    check_everything();
    drain_outputs();
    check_counters();

    // any write clears a counter
    for (int i = 0; i < COUNTERS; i++) write_register(ADDR_COUNTERS + 16'(4 * i), $urandom);
    check_counters();
  endtask

  // =================================================================
  // sequence: gaps, wrap, corrupted headers and restarts
  // =================================================================

  // Next frame of a stopped talker, changed and sent at its due time
  task automatic send_at_due(input int s, input frame_t f, input int tag, input bit advance);
    while (talker_queued[s]) @(negedge clk);
    while (edge_count + 1 < talker_due(s)) @(negedge clk);
    send_talker_frame(s, f, tag, advance);
  endtask

  task automatic test_sequence();
    frame_t f;
    load_coefficients(LOWPASS);
    set_taps(40);
    stream_setup(0, 0, 2, 8, 1'b1, 1'b0);
    stream_setup(1, 4, 2, 4, 1'b1, 1'b1);
    map_channels(0, 2, 0);
    map_channels(4, 2, 1);
    cfg_write(ADDR_CH_ENABLE, 32'h0000_0033);
    cfg_write(ADDR_CTRL, 32'h1);
    start_ticks(TICK_96K);
    talker_defaults(0);
    talker_defaults(1);
    talker_seq[0] = 8'd251;
    talker_start(0, 1'b1, 8, 2, 0.0, 30);
    talker_start(1, 1'b1, 4, 2, 0.0, 30);
    wait_ticks(40);
    check_stream(0);

    // one frame lost
    talker_on[0] = 1'b0;
    while (talker_queued[0]) @(negedge clk);
    talker_advance(0, 1);
    f = talker_frame_spec(0);
    send_at_due(0, f, 1, 1'b1);
    expect_outcome(1, RX_GOOD, "frame after one lost frame");
    talker_on[0] = 1'b1;
    wait_ticks(12);

    // two frames lost, tv clear on the next
    talker_on[0] = 1'b0;
    while (talker_queued[0]) @(negedge clk);
    talker_advance(0, 2);
    f = talker_frame_spec(0);
    f.tv = 1'b0;
    send_at_due(0, f, 2, 1'b1);
    expect_outcome(2, RX_GOOD, "frame with tv clear after two lost frames");
    talker_on[0] = 1'b1;
    wait_ticks(12);
    check_stream(0);

    // nine frames lost: a gap of 36 samples
    talker_on[1] = 1'b0;
    while (talker_queued[1]) @(negedge clk);
    talker_advance(1, 9);
    f = talker_frame_spec(1);
    send_at_due(1, f, 8, 1'b1);
    expect_outcome(8, RX_GOOD, "frame after nine lost frames");
    talker_on[1] = 1'b1;
    wait_ticks(12);
    check_stream(1);

    // corrupted header: sequence number one ahead and tuser set
    talker_on[0] = 1'b0;
    while (talker_queued[0]) @(negedge clk);
    f = talker_frame_spec(0);
    f.sequence_num = f.sequence_num + 8'd1;
    f.tuser = 1'b1;
    send_at_due(0, f, 3, 1'b0);
    expect_outcome(3, RX_BAD, "corrupted frame");
    talker_on[0] = 1'b1;
    wait_ticks(12);
    check_stream(0);

    // a gap of exactly 128 samples cannot fit; one more frame restarts
    talker_on[0] = 1'b0;
    while (talker_queued[0]) @(negedge clk);
    f = talker_frame_spec(0);
    f.sequence_num = f.sequence_num + 8'd16;
    send_at_due(0, f, 4, 1'b0);
    expect_outcome(4, RX_EARLY, "gap of 128 samples");
    f.sequence_num = f.sequence_num + 8'd1;
    send_talker_frame(0, f, 5, 1'b1);
    expect_outcome(5, RX_GOOD, "restart after a gap of 136 samples");
    talker_seq[0] = f.sequence_num + 8'd1;
    talker_on[0] = 1'b1;
    wait_ticks(16);
    check_stream(0);

    // restart without a timestamp changes nothing
    talker_on[0] = 1'b0;
    while (talker_queued[0]) @(negedge clk);
    f = talker_frame_spec(0);
    f.sequence_num = f.sequence_num + 8'd100;
    f.tv = 1'b0;
    send_at_due(0, f, 6, 1'b0);
    expect_outcome(6, RX_UNALIGNED, "restart frame with tv clear");
    talker_on[0] = 1'b1;
    wait_ticks(12);

    // a repeated frame restarts the stream
    talker_on[0] = 1'b0;
    while (talker_queued[0]) @(negedge clk);
    talker_advance(0, -1);
    f = talker_frame_spec(0);
    send_talker_frame(0, f, 7, 1'b1);
    expect_outcome(7, RX_GOOD, "repeated frame");
    talker_on[0] = 1'b1;
    wait_ticks(20);

    check_everything();
    drain_outputs();
    check_counters();
  endtask

  // =================================================================
  // window: arrival window at TAPS 8 and 128
  // =================================================================

  int early_stall_limit = 24;

  task automatic test_window();
    frame_t f;
    load_coefficients(LOWPASS);
    set_taps(8);
    stream_setup(0, 0, 2, 4, 1'b1, 1'b0);
    stream_setup(1, 2, 2, 4, 1'b1, 1'b0);
    stream_setup(2, 4, 2, 4, 1'b1, 1'b0);
    stream_enable(2, 1'b0);
    map_channels(0, 2, 0);
    map_channels(2, 2, 1);
    map_channels(4, 2, 2);
    cfg_write(ADDR_CH_ENABLE, 32'h0000_000F);
    cfg_write(ADDR_CTRL, 32'h1);
    start_ticks(TICK_96K);
    talker_defaults(0);
    talker_defaults(1);
    talker_start(0, 1'b1, 4, 2, 0.0, 14);
    talker_start(1, 1'b1, 4, 2, 0.0, 130);

    // stream 1 lies outside its window; its frames go just before stream 0's
    talker_base_ns[1] = talker_base_ns[0] + (116 * talker_period_fs[1]) / 1_000_000 - 20;
    wait_ticks(40);
    if (outcome_total[RX_EARLY] == 0) fail("bench: stream 1 produced no early frame");
    if (max_stalls_outcome[RX_EARLY] > early_stall_limit)
      fail($sformatf("s_axis_tready held low %0d cycles in a frame that was dropped as early", max_stalls_outcome[RX_EARLY]));
    check_stream(0);
    check_stream(1);

    // a frame whose last sample would land in a live slot
    talker_on[0] = 1'b0;
    while (talker_queued[0]) @(negedge clk);
    f = talker_frame_spec(0);
    f.sequence_num = f.sequence_num + 8'd30;
    send_at_due(0, f, 1, 1'b0);
    expect_outcome(1, RX_EARLY, "frame 120 samples ahead");
    talker_on[0] = 1'b1;
    wait_ticks(10);
    check_counters();

    // TAPS 128: frames are accepted only once all their samples are due
    stream_enable(0, 1'b0);
    stream_enable(1, 1'b0);
    talker_on[0] = 1'b0;
    talker_on[1] = 1'b0;
    cfg_write(ADDR_CH_ENABLE, 32'h0000_0030);
    set_taps(128);
    stream_enable(2, 1'b1);
    talker_defaults(2);
    talker_start(2, 1'b1, 4, 2, 0.0, 50);
    wait_ticks(30);
    check_stream(2);
    talker_on[2] = 1'b0;
    while (talker_queued[2]) @(negedge clk);
    f = talker_frame_spec(2);
    f.sequence_num = f.sequence_num + 8'd10;
    send_at_due(2, f, 2, 1'b0);
    expect_outcome(2, RX_EARLY, "frame 40 samples ahead at TAPS 128");
    talker_on[2] = 1'b1;
    wait_ticks(12);

    check_everything();
    drain_outputs();
    check_counters();
  endtask

  // =================================================================
  // stop: a stream stops, drains and comes back
  // =================================================================

  task automatic test_stop();
    int     first_underrun;
    int     first_drain;
    load_coefficients(LOWPASS);
    set_taps(24);
    group_add(ADDR_LOOP_KP, 32'd8192);
    group_add(ADDR_LOOP_KI, 32'd1024);
    write_group();
    stream_setup(0, 0, 2, 6, 1'b1, 1'b1);
    stream_setup(1, 2, 2, 6, 1'b1, 1'b0);
    map_channels(0, 2, 0);
    map_channels(2, 2, 1);
    cfg_write(ADDR_CH_ENABLE, 32'h0000_000F);
    cfg_write(ADDR_CTRL, 32'h1);
    start_ticks(TICK_96K);
    talker_defaults(0);
    talker_defaults(1);
    talker_start(0, 1'b1, 6, 2, 300.0, 20);
    talker_start(1, 1'b1, 6, 2, 0.0, 20);
    wait_ticks(40);
    check_stream(0);

    talker_on[0]   = 1'b0;
    first_underrun = -1;
    first_drain    = -1;
    for (int t = 0; t < 40 && first_drain < 0; t++) begin
      wait_ticks(1);
      if (underrun[0] && first_underrun < 0) first_underrun = tick_count;
      if (drained[0] && first_drain < 0) first_drain = tick_count;
      check_register(stream_address(0, STREAM_STATUS));
    end
    if (first_drain < 0 || first_underrun < 0 || first_underrun >= first_drain)
      fail("bench: stream 0 did not underrun and then drain");
    for (int t = 0; t < 4; t++) begin
      wait_ticks(1);
      check_register(stream_address(0, STREAM_STATUS));
    end
    check_stream(0);
    cfg_write(stream_address(0, STREAM_STATUS), 32'h0000_0030);
    check_register(stream_address(0, STREAM_STATUS));

    talker_resume(0);
    wait_ticks(30);

    // a packet committed behind the read position is reached late
    talker_on[0] = 1'b0;
    while (talker_queued[0]) @(negedge clk);
    while (!index_ge(position[0][47:32], write_index[0] + 16'(pres_offset) + 16'd4)) @(negedge clk);
    if (stream_state[0] != STATE_RUN || pending[0]) fail("bench: stream 0 not running without a packet");
    send_talker_frame(0, talker_frame_spec(0), 1, 1'b1);
    expect_outcome(1, RX_GOOD, "frame behind the read position");
    wait_ticks(3);
    check_stream(0);

    check_everything();
    drain_outputs();
    check_counters();
  endtask

  // =================================================================
  // loop: media clock recovery against the model
  // =================================================================

  // First accepted tick at which the packet of stream s is reached, if no
  // tick is skipped and the ratio holds
  function automatic longint reach_edge(input int s, input logic [15:0] packet_index);
    logic [47:0] at;
    logic [47:0] target;
    logic [47:0] difference;
    longint      tick_edge;
    at        = position[s];
    target    = {packet_index + 16'(pres_offset), 32'h0};
    tick_edge = next_tick_edge;
    for (int i = 0; i < 200; i++) begin
      at = at + {14'b0, ratio_next[s], 2'b00};
      difference = at - target;
      if (!difference[47]) return tick_edge;
      tick_edge += tick_period;
    end
    return -1;
  endfunction

  task automatic test_loop();
    frame_t      f;
    longint      reach;
    logic [15:0] index;
    load_coefficients(LOWPASS);

    // gPTP time crosses 2^32 about 60 ticks after the streams start
    ptp_origin = 64'h1_0000_0000 - 64'd600_000 - (edge_count * period_ps) / 1000;

    set_taps(48);
    group_add(ADDR_NCO_SHIFT, 32'd6);
    group_add(ADDR_LOOP_KP, 32'd12000);
    group_add(ADDR_LOOP_KI, 32'd16384);
    write_group();
    stream_setup(0, 0, 2, 2, 1'b1, 1'b1);
    stream_setup(1, 2, 2, 3, 1'b1, 1'b1);
    stream_setup(2, 4, 2, 2, 1'b0, 1'b0);
    stream_setup(3, 6, 1, 2, 1'b1, 1'b1);
    stream_setup(4, 7, 1, 2, 1'b1, 1'b1);
    cfg_write(stream_address(4, NCO_NOMINAL), 32'hFFFF_0000);
    for (int s = 0; s < 4; s++) map_channels(2 * s, 2, s);
    map_channels(7, 1, 4);
    cfg_write(ADDR_CH_ENABLE, 32'h0000_00FF);
    cfg_write(ADDR_CTRL, 32'h1);
    start_ticks(TICK_96K);

    for (int s = 0; s < 5; s++) talker_defaults(s);
    talker_tu_every[0] = 4;
    talker_tv_every[1] = 3;
    talker_ts_offset[4] = -64'd1_000_000;
    talker_start(0, 1'b1, 2, 2, 250.0, 30);
    talker_start(1, 1'b1, 3, 2, -300.0, 30);
    talker_start(2, 1'b0, 2, 2, 80.0, 30);
    talker_start(3, 1'b1, 2, 1, 0.0, 30);

    for (int t = 0; t < 10; t++) begin
      wait_ticks(3);
      check_register(stream_address(0, RATIO));
      check_register(stream_address(1, RATIO));
      check_register(stream_address(t % 4, NCO_WORD));
      check_register(stream_address(t % 4, INTEGRATOR));
      check_register(stream_address(t % 4, STREAM_STATUS));
    end

    // a packet presented 2^31 ns from now drives the integrator to 0
    talker_on[3] = 1'b0;
    while (talker_queued[3] || pending[3]) @(negedge clk);
    while (edge_count + 1 < talker_due(3)) @(negedge clk);
    index = write_index[3];
    reach = reach_edge(3, index);
    f = talker_frame_spec(3);
    f.tv = 1'b1;
    f.timestamp = 32'(ptp_at(reach)) + 32'h8000_0000 - 32'd20;
    send_talker_frame(3, f, 1, 1'b1);
    expect_outcome(1, RX_GOOD, "packet far in the future");
    wait_ticks(12);
    check_stream(3);

    // a word near the top saturates ratio, integrator and word
    talker_start(4, 1'b1, 2, 1, 0.0, 30);
    for (int t = 0; t < 12; t++) begin
      wait_ticks(2);
      check_register(stream_address(4, NCO_WORD));
    end
    check_stream(4);
    talker_on[4] = 1'b0;

    for (int t = 0; t < 12; t++) begin
      wait_ticks(3);
      check_register(stream_address(0, RATIO));
      check_register(stream_address(1, NCO_WORD));
      check_register(stream_address(0, POSITION));
    end
    talker_on[3] = 1'b0;
    stream_enable(3, 1'b0);
    check_stream(3);
    check_everything();
    if (!ptp_wrapped) fail("bench: ptp_time did not cross 2^32 at a tick");
    if (!error_saturated) fail("bench: no phase error saturated");
    if (!word_floor || !word_ceiling) fail("bench: the NCO word did not reach both of its limits");
    drain_outputs();
  endtask

  // =================================================================
  // backpressure: tdm_ready low and the four-sample output stage
  // =================================================================

  function automatic longint arrival_edge(input longint tick_edge, input int channel);
    return tick_edge + longint'(channel) * slot_cycles + slot_cycles + 11;
  endfunction

  task automatic low_ready(input longint first, input longint last);
    interval_t interval;
    interval.first = first;
    interval.last  = last;
    ready_low.push_back(interval);
  endtask

  task automatic test_backpressure();
    longint k;
    longint half;
    logic [15:0] dropped;
    load_coefficients(LOWPASS);
    set_taps(32);
    for (int s = 0; s < 4; s++) begin
      stream_setup(s, 4 * s, 4, 6, 1'b1, 1'b0);
      map_channels(4 * s, 4, s);
    end
    cfg_write(ADDR_CH_ENABLE, 32'h0000_FFFF);
    cfg_write(ADDR_CTRL, 32'h1);
    start_ticks(TICK_96K);
    for (int s = 0; s < 4; s++) begin
      talker_defaults(s);
      talker_start(s, 1'b1, 6, 4, 0.0, 30);
    end
    wait_ticks(20);
    half = slot_cycles / 2;

    // ready low over ten release slots: four kept, six dropped
    wait_ticks(1);
    k = last_tick_edge;
    low_ready(arrival_edge(k, 2) + half, arrival_edge(k, 12) + half);
    wait_ticks(2);
    check_register(ADDR_COUNTERS + 16'(4 * OUT_DROPPED));

    // ready high for exactly one arrival edge while the stage is full
    wait_ticks(1);
    k = last_tick_edge;
    dropped = counter[OUT_DROPPED];
    low_ready(arrival_edge(k, 1) + half, arrival_edge(k, 6));
    low_ready(arrival_edge(k, 6) + 1, arrival_edge(k, 10) + half);
    wait_ticks(2);
    check_same_cycle(dropped);

    // ready toggling every cycle loses nothing
    wait_ticks(1);
    k = last_tick_edge;
    dropped = counter[OUT_DROPPED];
    toggle_first = k + 4;
    toggle_last  = k + mcr_edges() + 64;
    wait_ticks(2);
    if (counter[OUT_DROPPED] != dropped) fail("bench: toggling tdm_ready dropped samples in the model");

    // ready low across a tick
    wait_ticks(1);
    k = last_tick_edge;
    low_ready(arrival_edge(k, 13) + half, arrival_edge(k + TICK_96K, 3) + half);
    wait_ticks(3);
    check_counters();
    wait_ticks(6);
    check_everything();
    drain_outputs();
    check_counters();

    // TICK_IGNORED stops at its top value
    for (int s = 0; s < 4; s++) stream_enable(s, 1'b0);
    cfg_write(ADDR_CH_ENABLE, 32'h0);
    write_register(ADDR_COUNTERS + 16'(4 * TICK_IGNORED), 32'h0);
    @(negedge clk);
    k = edge_count + 40;
    bulk_pulses = 1'b1;
    for (int i = 0; i < 66_000; i++) extra_pulses.push_back(k + 2 * i);
    while (extra_pulses.size() != 0) @(negedge clk);
    bulk_pulses = 1'b0;
    log_refresh(edge_count);
    wait_edges(40);
    if (counter[TICK_IGNORED] != 16'hFFFF) fail("bench: TICK_IGNORED did not reach its top value");
    check_counters();
    check_register(ADDR_TDM_MEASURED);
  endtask

  // A transfer and an arrival in one cycle keep the stage at four. The
  // arrival cycle follows from a release latency of G + 12 cycles.
  task automatic check_same_cycle(input logic [15:0] dropped_before);
    if (counter[OUT_DROPPED] - dropped_before != 16'd4)
      fail($sformatf("bench: the same-cycle case drops %0d samples in the model", counter[OUT_DROPPED] - dropped_before));
    check_register(ADDR_COUNTERS + 16'(4 * OUT_DROPPED));
  endtask

  // =================================================================
  // coef: coefficient window, BUSY and overflow
  // =================================================================

  task automatic check_coefficient(input int address, input bit expect_refused);
    logic [31:0] value;
    bit          error;
    apb_read(ADDR_COEFFICIENTS + 16'(4 * address), value, error);
    if (error != expect_refused)
      fail($sformatf("coefficient read %0d: apb_pslverr %0d, expected %0d", address, error, expect_refused));
    else if (error && value !== 32'h0)
      fail($sformatf("refused coefficient read %0d returned %08h", address, value));
    else if (!error && value !== coefficient_word(address))
      fail($sformatf("coefficient word %0d reads %08h, written %08h", address, value, coefficient_word(address)));
  endtask

  task automatic test_coef();
    bit          error;
    logic [31:0] status;
    longint      limit;
    int          busy_reads;
    load_coefficients(LOWPASS);
    for (int a = 0; a < 2048; a += 61) check_coefficient(a, 1'b0);
    check_coefficient(2047, 1'b0);

    set_taps(64);
    stream_setup(0, 28, 4, 4, 1'b1, 1'b0);
    map_channels(28, 4, 0);
    cfg_write(ADDR_CH_ENABLE, 32'hF000_0000);
    cfg_write(ADDR_CTRL, 32'h1);
    start_ticks(TICK_96K);
    talker_defaults(0);
    talker_start(0, 1'b1, 4, 4, 0.0, 40);
    wait_ticks(20);

    // refused while CONV_EN is 1
    check_coefficient(5, 1'b1);
    apb_write(ADDR_COEFFICIENTS + 16'(4 * 5), 32'h1234_5678, error);
    if (!error) fail("coefficient write accepted while CONV_EN is 1");

    // refused while BUSY right after CONV_EN falls, accepted after
    wait_ticks(1);
    write_register(ADDR_CTRL, 32'h0);
    apb_write(ADDR_COEFFICIENTS + 16'(4 * 7), 32'h0BAD_0BAD, error);
    if (edge_count + 8 < busy_until && !error) fail("coefficient write accepted while BUSY is 1");
    if (edge_count + 8 >= busy_until) fail("bench: BUSY ended before the refused write was over");
    busy_reads = 0;
    limit = edge_count + 4000;
    do begin
      read_register(ADDR_STATUS, status);
      busy_reads++;
      if (status[0] && edge_count > busy_until + 64) fail("BUSY still 1 long after the last sample of the frame");
    end while (status[0] && edge_count < limit);
    if (busy_reads < 2) fail("BUSY was not seen during the frame");
    write_register(ADDR_COEFFICIENTS + 16'(4 * 7), 32'h0BAD_0BAD);
    check_coefficient(7, 1'b0);
    check_coefficient(5, 1'b0);

    // full-scale table: outputs overflow and lanes wrap
    load_coefficients(STRESS, 1'b1);
    for (int a = 3; a < 2048; a += 97) check_coefficient(a, 1'b0);
    talker_wave[0] = WAVE_FULL;
    wait_edges(10 * int'(TICK_96K));
    cfg_write(ADDR_CTRL, 32'h1);
    wait_ticks(30);
    check_register(ADDR_OVERFLOW);
    cfg_write(ADDR_OVERFLOW, 32'hFFFF_FFFF);
    check_register(ADDR_OVERFLOW);
    wait_ticks(4);
    check_register(ADDR_OVERFLOW);
    if (overflow_bits == 32'h0) fail("bench: the full-scale table caused no overflow");

    // A filter of tap 0 alone, H = 1 in every phase, over TAPS 8. With the
    // full-scale wave most sums lie just below a multiple of 2^23, so that
    // a few LSBs added by a tap whose coefficient is 0 carry into the output.
    cfg_write(ADDR_CTRL, 32'h0);
    wait_edges(int'(mcr_edges()) + 64);
    for (int q = 0; q < 32; q++)
      for (int m = 0; m < 4; m++) write_register(ADDR_COEFFICIENTS + 16'(4 * (64 * q + m)), 32'(m == 0));
    set_taps(8);

    // a restart with a short lead brings the new samples to tap 0 at once
    stream_enable(0, 1'b0);
    talker_on[0] = 1'b0;
    talker_set_lead(0, 6);
    stream_enable(0, 1'b1);
    talker_resume(0);
    cfg_write(ADDR_CTRL, 32'h1);
    wait_ticks(12);
    if (stream_state[0] != STATE_RUN) fail("bench: stream 0 not running with the one-tap filter");
    check_everything();
    drain_outputs();
  endtask

  // =================================================================
  // reset_core: rst_n alone in mid-traffic
  // =================================================================

  task automatic traffic_setup();
    set_taps(32);
    stream_setup(0, 0, 4, 6, 1'b1, 1'b0);
    stream_setup(1, 4, 4, 8, 1'b1, 1'b1);
    map_channels(0, 4, 0);
    map_channels(4, 4, 1);
    cfg_write(ADDR_CH_ENABLE, 32'h0000_00FF);
    cfg_write(ADDR_CTRL, 32'h1);
    start_ticks(TICK_96K);
    talker_defaults(0);
    talker_defaults(1);
    talker_start(0, 1'b1, 6, 4, 0.0, 30);
    talker_start(1, 1'b1, 8, 4, 0.0, 30);
  endtask

  // An access in flight when rst_n falls and one right after it rises
  task automatic core_reset_round(input bit in_flight_write);
    logic [31:0] value;
    bit          error;
    bit          completed;
    longint      first;
    longint      last;
    int          waits;
    logic [31:0] second_value;
    bit          second_error;
    bit          second_completed;

    // a frame and an access in flight
    while (!(axi_slot >= 0 && axi_beat >= 1 && axi_beats - axi_beat > 6)) @(negedge clk);
    fork
      begin
        if (in_flight_write)
          apb_transfer(1'b1, ADDR_PRES_OFFSET, 32'h5A, value, error, completed, first, last, waits);
        else
          apb_transfer(1'b0, ADDR_ID, 32'h0, value, error, completed, first, last, waits);
      end
      begin
        @(posedge apb_penable);
        @(negedge clk);
        #1.0;
        core_reset_assert(1'b1);
        #60.0;
        rst_n = 1'b1;
      end
    join

    if (!completed) fail("access in flight at rst_n never completed");
    if (!in_flight_write && !error && value !== BLOCK_ID)
      fail($sformatf("read in flight at rst_n returned %08h", value));
    if (error && value !== 32'h0) fail("refused read in flight at rst_n did not return 0");

    // the first access after the release
    apb_transfer(1'b1, ADDR_LOOP_KI, 32'h77, second_value, second_error, second_completed, first, last, waits);
    if (!second_completed) fail("access after the release of rst_n never completed");
    wait_edges(2);
    core_running = 1'b1;
    if (!second_error) begin
      model_apply(ADDR_LOOP_KI, 32'h77);
    end
    repeat (10) @(negedge pclk);
    check_register(ADDR_PRES_OFFSET);
    check_register(ADDR_LOOP_KI);
    check_register(ADDR_TAPS);
    check_register(ADDR_CTRL);
    check_stream(1);
    check_counters();
  endtask

  task automatic read_table();
    for (int e = 0; e < 16; e++) begin
      write_register(ADDR_TABLE_CMD, 32'h4000_0000 | 32'(e));
      for (int a = int'(ADDR_TABLE_ID_LO); a <= int'(ADDR_TABLE_CMD); a += 4) check_register(16'(a));
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    bit          error;
    bit          completed;
    longint      first;
    longint      last;
    int          waits;
    load_coefficients(LOWPASS);
    traffic_setup();
    wait_ticks(16);

    // odd number of accesses, then a write in flight
    if (apb_accesses % 2 == 0) check_register(ADDR_ID);
    core_reset_round(1'b1);
    traffic_setup();
    wait_ticks(14);
    check_everything();

    // even number, then a read in flight
    if (apb_accesses % 2 == 1) check_register(ADDR_ID);
    core_reset_round(1'b0);

    // a full stream table, which the reset must clear
    for (int e = 0; e < 16; e++)
      table_write(e, 64'hA5C3_0000_0000_0000 | (64'(e) * 64'h0001_0203_0405_0607), e % 7 + 1, 1'b1);
    read_table();

    // accesses while the core is held in reset
    @(negedge clk);
    core_reset_assert(1'b0);
    repeat (6) @(negedge pclk);
    apb_transfer(1'b1, ADDR_TAPS, 32'h2, value, error, completed, first, last, waits);
    if (!completed || !error || waits != 0)
      fail($sformatf("write in core reset: completed %0d pslverr %0d after %0d wait cycles", completed, error, waits));
    apb_transfer(1'b0, ADDR_ID, 32'h0, value, error, completed, first, last, waits);
    if (!completed || !error || waits != 0 || value !== 32'h0)
      fail($sformatf("read in core reset: pslverr %0d, %0d wait cycles, data %08h", error, waits, value));
    #1000.0;
    core_reset_release();
    repeat (8) @(negedge pclk);
    check_register(ADDR_TAPS);
    read_table();

    traffic_setup();
    wait_ticks(14);
    check_everything();
    drain_outputs();

    // rst_n in the cycles of single accesses, with CONV_EN 0
    reset_sweeps(1'b1);
    check_everything();
  endtask

  // =================================================================
  // reset_apb: presetn alone, both resets, and a sweep over one access
  // =================================================================

  logic [15:0] register_list [] = '{ADDR_CTRL, ADDR_TAPS, ADDR_PRES_OFFSET, ADDR_LOOP_KP, ADDR_LOOP_KI,
                                    ADDR_NCO_SHIFT, ADDR_TDM_NOMINAL, ADDR_CH_ENABLE, 16'h0030, 16'h0034,
                                    16'h0038, 16'h003C, ADDR_TABLE_ID_LO, ADDR_TABLE_ID_HI};
  logic [15:0] read_only_list [] = '{ADDR_ID, ADDR_STATUS, ADDR_TDM_MEASURED, 16'h020C, 16'h0210, 16'h0214,
                                     16'h0218, 16'h021C, 16'h02EC, 16'h02FC};
  logic [15:0] unlisted_list [] = '{16'h002C, 16'h0044, 16'h007C, 16'h00A8, 16'h00FC, 16'h010C, 16'h01FC,
                                    16'h0300, 16'h1FFC, 16'h4000, 16'hFFFC};

  // Writes value to a staging register with a reset starting a given
  // number of pclk cycles after the setup phase. Returns the value read
  // back afterwards, which the caller judges.
  task automatic reset_during_access(input logic [15:0] address, input logic [31:0] data,
                                     input int delay, input bit apb_side, input bit core_side,
                                     output bit completed, output bit error, output logic [31:0] after);
    logic [31:0] unused;
    longint      first;
    longint      last;
    int          waits;
    bit          read_error;
    fork
      apb_transfer(1'b1, address, data, unused, error, completed, first, last, waits);
      begin
        @(posedge apb_psel);
        repeat (delay) @(negedge pclk);
        #3.0;
        if (core_side) core_reset_assert(1'b0);
        if (apb_side) presetn = 1'b0;
        #60.0;
        if (apb_side) presetn = 1'b1;
        if (core_side) rst_n = 1'b1;
      end
    join
    wait_edges(4);
    core_running = 1'b1;
    repeat (12) @(negedge pclk);
    apb_read(address, after, read_error);
    if (read_error) fail($sformatf("read of %04h refused after a reset", address));
  endtask

  // -----------------------------------------------------------------
  // Reset edge in every clk cycle of one access
  // -----------------------------------------------------------------

  localparam logic [15:0] SWEEP_COEFFICIENT = ADDR_COEFFICIENTS + 16'(4 * 1234);

  function automatic logic [31:0] sweep_value(input logic [15:0] address);
    if (window_address(address)) return coefficient_word((int'(address) - int'(ADDR_COEFFICIENTS)) >> 2);
    return register_value(address);
  endfunction

  // Writable bits; EN stays 0 so that a STREAM_CFG write changes no state
  function automatic logic [31:0] sweep_bits(input logic [15:0] address);
    if (address == ADDR_TAPS) return 32'h0000_000F;
    if (is_stream_register(address)) return 32'h0005_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  // The reset edge falls 1 ns before each rising edge of clk from the
  // setup phase to the completion, so that it lies in the cycle in which
  // the core performs the access and in the one in which the response is
  // loaded. A write leaves the old or the complete new value; a read
  // returns the whole word or is refused.
  task automatic reset_sweep(input bit core_side, input bit write, input logic [15:0] address);
    logic [31:0] old;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] after;
    bit          error;
    bit          completed;
    bit          read_error;
    longint      first;
    longint      last;
    int          waits;
    int          cycles;

    first = edge_count;
    if (write) begin
      write_register(address, sweep_value(address));
    end else begin
      apb_read(address, after, read_error);
      if (read_error || after !== sweep_value(address))
        fail($sformatf("read of %04h: apb_pslverr %0d, %08h, held %08h", address, read_error, after, sweep_value(address)));
    end
    cycles = int'(edge_count - first) + 2;

    for (int d = 0; d < cycles; d++) begin
      if (core_side && !write && !window_address(address))
        write_register(address, 32'hA5C3_5A3C ^ 32'(d * 32'h0101_0101));
      old  = sweep_value(address);
      data = old ^ sweep_bits(address);
      fork
        apb_transfer(write, address, data, read_data, error, completed, first, last, waits);
        begin
          @(posedge apb_psel);
          repeat (d) @(posedge clk);
          #(period_ns - 1.0);
          if (core_side) core_reset_assert(1'b0);
          else           presetn = 1'b0;
          #60.0;
          if (core_side) rst_n = 1'b1;
          else           presetn = 1'b1;
        end
      join
      wait_edges(4);
      core_running = 1'b1;
      repeat (12) @(negedge pclk);
      apb_read(address, after, read_error);
      if (read_error) fail($sformatf("read of %04h refused after a reset", address));

      // outcome of the access
      if (core_side) begin
        if (!completed) fail($sformatf("rst_n at cycle %0d: access to %04h never completed", d, address));
        if (error && read_data !== 32'h0) fail($sformatf("rst_n at cycle %0d: refused access returned %08h", d, read_data));
        if (d < 4 && !error) fail($sformatf("rst_n at cycle %0d: access to %04h not refused", d, address));
        if (!write && !error && read_data !== old)
          fail($sformatf("rst_n at cycle %0d: read of %04h returned %08h, held %08h", d, address, read_data, old));
      end else begin
        if (completed && error) fail($sformatf("presetn at cycle %0d: access to %04h refused", d, address));
        if (completed && !write && read_data !== old)
          fail($sformatf("presetn at cycle %0d: read of %04h returned %08h, held %08h", d, address, read_data, old));
      end

      // what the register or word holds now
      if (write && (window_address(address) || !core_side)) begin
        if (completed && !error && after !== data)
          fail($sformatf("reset at cycle %0d: completed write to %04h not performed (%08h)", d, address, after));
        else if (after !== old && after !== data)
          fail($sformatf("reset at cycle %0d: %04h reads %08h, neither %08h nor %08h", d, address, after, old, data));
        if (after === data) model_apply(address, data);
      end else if (after !== sweep_value(address)) begin
        fail($sformatf("reset at cycle %0d: %04h reads %08h, expected %08h", d, address, after, sweep_value(address)));
      end
      check_register(ADDR_ID);
    end
  endtask

  task automatic reset_sweeps(input bit core_side);
    reset_sweep(core_side, 1'b1, ADDR_CH_ENABLE);
    reset_sweep(core_side, 1'b1, stream_address(7, STREAM_CFG));
    reset_sweep(core_side, 1'b1, ADDR_TAPS);
    reset_sweep(core_side, 1'b1, SWEEP_COEFFICIENT);
    reset_sweep(core_side, 1'b0, ADDR_CH_ENABLE);
    reset_sweep(core_side, 1'b0, SWEEP_COEFFICIENT);
  endtask

  // A later write is never undone by a stale request
  task automatic no_replay(input logic [15:0] address, input logic [31:0] data);
    write_register(address, data);
    check_register(address);
    repeat (20) @(negedge pclk);
    check_register(address);
  endtask

  task automatic write_mask(input logic [15:0] address);
    logic [31:0] keep;
    keep = register_value(address);
    write_register(address, 32'hFFFF_FFFF);
    check_register(address);
    write_register(address, 32'h0);
    check_register(address);
    write_register(address, keep);
  endtask

  task automatic test_reset_apb();
    bit          completed;
    bit          error;
    logic [31:0] after;
    logic [31:0] old;
    logic [31:0] unused;
    longint      first;
    longint      last;
    int          waits;
    int          access_cycles;

    load_coefficients(LOWPASS);
    traffic_setup();
    wait_ticks(10);

    // presetn alone at its minimum length; the core keeps running
    @(negedge pclk);
    #5.0 presetn = 1'b0;
    #60.0 presetn = 1'b1;
    repeat (8) @(negedge pclk);
    check_globals();
    check_stream(0);
    wait_ticks(4);

    // length of one access, in pclk cycles
    @(negedge pclk);
    first = edge_count;
    write_register(ADDR_TABLE_ID_LO, 32'h0);
    access_cycles = int'((edge_count - first) * period_ps / 20_000) + 2;

    // presetn swept over the cycles of an access
    apb_abort_on_reset = 1'b1;
    for (int d = 0; d <= access_cycles; d++) begin
      old = staging_lo;
      reset_during_access(ADDR_TABLE_ID_LO, 32'h1000 + 32'(d), d, 1'b1, 1'b0, completed, error, after);
      if (completed && !error && after !== 32'h1000 + 32'(d))
        fail($sformatf("presetn at cycle %0d: completed write not performed (%08h)", d, after));
      if (after !== old && after !== 32'h1000 + 32'(d))
        fail($sformatf("presetn at cycle %0d: TABLE_ID_LO reads %08h", d, after));
      staging_lo = after;
      log_refresh(edge_count);
      no_replay(ADDR_TABLE_ID_LO, 32'h2000 + 32'(d));
    end
    check_globals();
    check_stream(1);

    // an access that starts inside presetn waits for it
    apb_abort_on_reset = 1'b0;
    @(negedge pclk);
    #4.0 presetn = 1'b0;
    fork
      apb_transfer(1'b1, ADDR_TABLE_ID_HI, 32'hC0FF_EE00, unused, error, completed, first, last, waits);
      begin
        #200.0 presetn = 1'b1;
      end
    join
    if (!completed || error) fail("access started in presetn was not performed after it");
    else begin
      model_apply(ADDR_TABLE_ID_HI, 32'hC0FF_EE00);
    end
    check_register(ADDR_TABLE_ID_HI);
    apb_abort_on_reset = 1'b1;
    drain_outputs();

    // presetn in the cycles of single accesses, with CONV_EN 0
    write_register(ADDR_CTRL, 32'h0);
    wait_edges(int'(mcr_edges()) + 64);
    reset_sweeps(1'b0);
    check_globals();

    // rst_n swept over the cycles of an access
    for (int d = 0; d <= access_cycles; d++) begin
      reset_during_access(ADDR_TABLE_ID_LO, 32'h3000 + 32'(d), d, 1'b0, 1'b1, completed, error, after);
      if (after !== 32'h0) fail($sformatf("rst_n at cycle %0d: TABLE_ID_LO reads %08h, not its reset value", d, after));
      no_replay(ADDR_TABLE_ID_LO, 32'h4000 + 32'(d));
    end

    // both resets swept over the cycles of an access
    for (int d = 0; d <= access_cycles; d++) begin
      reset_during_access(ADDR_TABLE_ID_LO, 32'h5000 + 32'(d), d, 1'b1, 1'b1, completed, error, after);
      if (after !== 32'h0 && after !== 32'h5000 + 32'(d))
        fail($sformatf("both resets at cycle %0d: TABLE_ID_LO reads %08h", d, after));
      staging_lo = after;
      log_refresh(edge_count);
      no_replay(ADDR_TABLE_ID_LO, 32'h6000 + 32'(d));
    end

    // normal accesses after both resets
    @(negedge clk);
    core_reset_assert(1'b0);
    presetn = 1'b0;
    #100.0;
    presetn = 1'b1;
    core_reset_release();
    repeat (8) @(negedge pclk);
    check_everything();

    foreach (register_list[i]) write_mask(register_list[i]);
    write_register(ADDR_TABLE_CMD, 32'h3FFF_FFFF);
    check_register(ADDR_TABLE_CMD);
    for (int s = 0; s < 8; s += 7) begin
      write_mask(stream_address(s, NCO_NOMINAL));
      write_mask(stream_address(s, STREAM_CFG));
    end
    for (int a = 0; a < read_only_list.size(); a++) begin
      write_register(read_only_list[a], 32'h5A5A_A5A5);
      check_register(read_only_list[a]);
    end
    foreach (unlisted_list[i]) begin
      write_register(unlisted_list[i], 32'hFFFF_FFFF);
      check_register(unlisted_list[i]);
    end
    check_everything();
  endtask

  // =================================================================
  // enable: channels enabled late and streams started late
  // =================================================================

  task automatic test_enable();
    frame_t      f;
    logic [31:0] value;
    load_coefficients(LOWPASS);
    set_taps(32);
    stream_setup(0, 0, 4, 6, 1'b1, 1'b0);
    stream_setup(1, 8, 2, 4, 1'b1, 1'b1);
    stream_setup(2, 16, 4, 6, 1'b1, 1'b0);
    stream_setup(3, 24, 2, 4, 1'b1, 1'b1);
    map_channels(0, 4, 0);
    map_channels(8, 2, 1);
    map_channels(16, 4, 2);
    map_channels(24, 2, 3);
    cfg_write(ADDR_CH_ENABLE, 32'h030F_030D);
    cfg_write(ADDR_CTRL, 32'h1);
    start_ticks(TICK_96K);
    for (int s = 0; s < 4; s++) talker_defaults(s);
    talker_start(0, 1'b1, 6, 4, 0.0, 30);
    talker_start(1, 1'b1, 4, 2, 0.0, 30);
    wait_ticks(30);

    // channel 1 joins its running stream
    cfg_write(ADDR_CH_ENABLE, 32'h030F_030F);
    wait_ticks(6);
    cfg_write(ADDR_CH_ENABLE, 32'h030F_020F);
    wait_ticks(4);
    cfg_write(ADDR_CH_ENABLE, 32'h030F_030F);
    wait_ticks(4);
    check_stream(0);

    // stream 2 starts long after its channels were enabled
    talker_start(2, 1'b1, 6, 4, 0.0, 34);
    wait_ticks(12);
    check_stream(2);

    // stream 3 starts with a presentation time already past
    talker_rate96[3] = 1'b1; talker_samples[3] = 4; talker_channels[3] = 2;
    talker_period_fs[3] = 64'd10_416_666_667; talker_id[3] = stream_id_of(3);
    talker_lead_ns[3] = (30 * talker_period_fs[3]) / 1_000_000;
    talker_frame[3] = 0;
    talker_base_ns[3] = ptp_at(edge_count) - 48_000;
    f = talker_frame_spec(3);
    send_talker_frame(3, f, 1, 1'b1);
    expect_outcome(1, RX_GOOD, "start frame presented in the past");
    wait_ticks(1);
    while (stream_state[3] != STATE_RUN) @(negedge clk);
    talker_on[3] = 1'b1;
    wait_ticks(20);
    check_everything();
    drain_outputs();

    // seven streams align at one tick and stream 6 is disabled and enabled
    // again while the alignments are being worked through
    for (int s = 0; s < 7; s++) begin
      if (cfg_enabled(s)) stream_enable(s, 1'b0);
      stream_setup(s, 4 * s, 1, 4, 1'b1, 1'b0);
      talker_defaults(s);
      talker_start(s, 1'b1, 4, 1, 0.0, 30);
      talker_on[s] = 1'b0;
      send_talker_frame(s, talker_frame_spec(s), 2 + s, 1'b1);
      expect_outcome(2 + s, RX_GOOD, "start frame");
    end
    @(negedge clk);
    extra_pulses.push_back(edge_count + 8);
    wait_edges(20);
    value = {13'b0, stream_cfg[6]};
    value[17] = 1'b0;
    write_register(stream_address(6, STREAM_CFG), value);
    value[17] = 1'b1;
    write_register(stream_address(6, STREAM_CFG), value);
    wait_edges(int'(mcr_edges()));
    check_stream(6);
    check_everything();
    drain_outputs();

    // EN falls while a frame of the stream is on the port
    axi_hold_last = 1'b1;
    tag_done[9] = 1'b0;
    inject_frame.push_back(talker_frame_spec(1));
    inject_due.push_back(edge_count);
    inject_tag.push_back(9);
    inject_talker.push_back(-1);
    talker_advance(1, 1);
    while (!(axi_slot >= 0 && frame_tag[axi_slot] == 9 && axi_beat == axi_beats - 1)) @(negedge clk);
    value = {13'b0, stream_cfg[1]};
    value[17] = 1'b0;
    write_register(stream_address(1, STREAM_CFG), value);
    axi_hold_last = 1'b0;
    wait_tag(9);
    expect_outcome(9, RX_UNKNOWN, "frame whose stream was disabled during it");
    check_stream(1);
    check_counters();

    // Start frames of 64 samples, each followed by EN falling and rising,
    // move the write index of stream 0 past 2^13 without ticks. EN falls
    // only after the commit, which may come 16 cycles after the last beat. Channel 0
    // is released in the tick cycle itself, so its output checks the upper
    // index bits on that path.
    stream_enable(0, 1'b0);
    stream_setup(0, 0, 1, 64, 1'b1, 1'b0);
    talker_defaults(0);
    talker_start(0, 1'b1, 64, 1, 0.0, 30);
    talker_on[0] = 1'b0;
    while (!(write_index[0] >= 16'h2040 && write_index[0] < 16'h4000)) begin
      send_talker_frame(0, talker_frame_spec(0), 10, 1'b1);
      expect_outcome(10, RX_GOOD, "start frame of 64 samples");
      wait_edges(24);
      stream_enable(0, 1'b0);
      stream_enable(0, 1'b1);
    end
    stream_enable(0, 1'b0);
    stream_setup(0, 0, 4, 6, 1'b1, 1'b0);
    cfg_write(ADDR_CH_ENABLE, 32'h0000_000F);
    start_ticks(TICK_96K);
    talker_defaults(0);
    talker_start(0, 1'b1, 6, 4, 0.0, 30);
    wait_ticks(20);
    if (stream_state[0] != STATE_RUN || !write_index[0][13]) fail("bench: stream 0 not running above index 2^13");
    check_stream(0);
    drain_outputs();
  endtask

  // =================================================================
  // timestep: a talker clock step of 1.5 s drains the stream
  // =================================================================

  // Four stepped frames, so that the stream is drained before the last of
  // them arrives and aligns again on a good frame. A stepped start frame
  // would set the position 72,000 samples back, which wraps to 6,464
  // samples behind its write index.
  localparam int STEP_FRAMES = 4;

  task automatic test_timestep();
    int     first;
    int     limit;
    load_coefficients(LOWPASS);
    group_add(ADDR_TAPS, 32'd3);
    group_add(ADDR_PRES_OFFSET, 32'd16);
    group_add(ADDR_NCO_SHIFT, 32'd0);
    group_add(ADDR_LOOP_KP, 32'd30000);
    group_add(ADDR_LOOP_KI, 32'd4500);
    write_group();
    stream_setup(0, 0, 1, 6, 1'b0, 1'b1);
    cfg_write(stream_address(0, NCO_NOMINAL), 32'd1_908_874);
    map_channels(0, 1, 0);
    cfg_write(ADDR_CH_ENABLE, 32'h0000_0001);
    cfg_write(ADDR_CTRL, 32'h1);
    start_ticks(TICK_96K);
    talker_defaults(0);
    talker_start(0, 1'b0, 6, 1, 120.0, 24);
    wait_ticks(60);
    check_stream(0);
    if (stream_state[0] != STATE_RUN) fail("bench: stream 0 not running before the step");

    // the first stepped frame becomes the pending packet
    while (talker_queued[0] || pending[0]) @(negedge clk);
    first = talker_frame[0];
    talker_ts_offset[0] = 64'd1_500_000_000;
    while (talker_frame[0] < first + STEP_FRAMES) @(negedge clk);
    talker_ts_offset[0] = 0;

    limit = tick_count + 80;
    while (!drained[0] && tick_count < limit) wait_ticks(1);
    if (!drained[0]) fail("bench: the step did not drain stream 0");
    if (!word_floor) fail("bench: the step did not drive the NCO word to 0");
    wait_edges(int'(mcr_edges()) + 64);
    check_stream(0);

    // aligned again on a good frame, and on time
    limit = tick_count + 40;
    while (stream_state[0] != STATE_RUN && tick_count < limit) wait_ticks(1);
    if (stream_state[0] != STATE_RUN) fail("bench: stream 0 was not aligned again");
    if ($signed(start_time[0] - 32'(ptp_at(edge_count))) > 32'sd1_000_000)
      fail("bench: stream 0 was aligned on a stepped frame");
    first = loop_updates[0];
    limit = tick_count + 120;
    while (loop_updates[0] < first + 2 && tick_count < limit) wait_ticks(1);
    wait_ticks(4);
    if (last_error[0] > 32'sd2000 || last_error[0] < -32'sd2000)
      fail($sformatf("bench: phase error %0d ns after the new alignment", last_error[0]));
    check_everything();
    drain_outputs();
    check_counters();
  endtask

  // =================================================================
  // commit_drain, commit_enable: a drain or EN falling before a commit
  // =================================================================

  // First tick edge from now at which a drain test on the given write
  // index holds, if the ratio holds
  function automatic longint drain_edge(input int s, input logic [15:0] index);
    logic [47:0] at;
    longint      tick_edge;
    at        = position[s];
    tick_edge = next_tick_edge;
    for (int i = 0; i < 400; i++) begin
      at = at + {14'b0, ratio_next[s], 2'b00};
      if (index_ge(at[47:32] - 16'(taps_in_use() - 1), index)) return tick_edge;
      tick_edge += tick_period;
    end
    return -1;
  endfunction

  // Register read with no model check
  task automatic raw_read(input logic [15:0] address, output logic [31:0] value);
    bit error;
    apb_read(address, value, error);
    if (error) fail($sformatf("read of %04h refused", address));
  endtask

  // Cycles from the setup phase of the EN write to the last beat. They
  // span the cycle in which EN falls at the frame's count, for both
  // bridge latencies of the block.
  localparam int COMMIT_FIRST = 10;
  localparam int COMMIT_LAST  = 32;

  task automatic test_commit_drain();
    frame_t      f;
    longint      tick_edge;
    logic [15:0] index;
    logic [31:0] status;

    load_coefficients(LOWPASS);
    set_taps(16);
    stream_setup(0, 0, 1, 2, 1'b1, 1'b0);
    map_channels(0, 1, 0);
    cfg_write(ADDR_CH_ENABLE, 32'h0000_0001);
    cfg_write(ADDR_CTRL, 32'h1);
    start_ticks(TICK_96K);
    talker_defaults(0);
    talker_seq[0] = 8'h97;
    talker_start(0, 1'b1, 2, 1, 0.0, 12);
    while (talker_frame[0] < 10) @(negedge clk);
    talker_on[0] = 1'b0;
    while (talker_queued[0] || axi_slot >= 0) @(negedge clk);
    wait_ticks(2);
    check_stream(0);
    if (stream_state[0] != STATE_RUN || expect_seq[0] != 8'ha1) fail("bench: stream 0 not running and expecting 0xa1");

    // the last beat 5 cycles before the tick that drains on the old W
    index     = write_index[0];
    tick_edge = drain_edge(0, index);
    if (tick_edge < 0 || drain_edge(0, index + 16'd2) == tick_edge) fail("bench: no tick drains on the old W alone");
    while (edge_count + 80 < tick_edge) @(negedge clk);
    f = talker_frame_spec(0);
    frame_tick_gap    = 0;
    axi_last_edge     = tick_edge - 5;
    commit_after_tick = 1'b1;
    send_talker_frame(0, f, 1, 1'b1);
    expect_outcome(1, RX_GOOD, "frame ending 5 cycles before a draining tick");
    frame_tick_gap = 24;
    axi_last_edge  = -1;
    if (last_beat_edge != tick_edge - 5) fail($sformatf("bench: last beat %0d cycles before the tick", tick_edge - last_beat_edge));
    wait_ticks(1);
    wait_edges(int'(mcr_edges()) + 64);
    raw_read(stream_address(0, STREAM_STATUS), status);
    if (status[1:0] == 2'(STATE_RUN)) fail("bench: the commit took effect before the tick, so no drain was met");
    check_stream(0);
    check_counters();
    talker_resume(0);
    wait_ticks(12);
    check_everything();
    drain_outputs();
    check_counters();
  endtask

  // EN falls and rises again as the commit reaches the stream. The frame
  // may be counted before EN falls or after it.
  task automatic test_commit_enable();
    logic [31:0] value;
    logic [31:0] good_before;
    logic [31:0] unknown_before;
    logic [31:0] good_after;
    logic [31:0] unknown_after;
    longint      start_edge;
    bit          error;
    int          goods;
    int          unknowns;

    load_coefficients(LOWPASS);
    set_taps(16);
    stream_setup(0, 0, 1, 2, 1'b1, 1'b0);
    map_channels(0, 1, 0);
    cfg_write(ADDR_CH_ENABLE, 32'h0000_0001);
    cfg_write(ADDR_CTRL, 32'h1);
    start_ticks(TICK_96K);
    talker_defaults(0);
    talker_start(0, 1'b1, 2, 1, 0.0, 12);
    wait_ticks(12);
    goods    = 0;
    unknowns = 0;
    for (int offset = COMMIT_FIRST; offset <= COMMIT_LAST; offset++) begin
      while (stream_state[0] != STATE_RUN || pending_unknown[0]) wait_ticks(1);
      talker_on[0] = 1'b0;
      while (talker_queued[0] || axi_slot >= 0) @(negedge clk);
      wait_ticks(1);
      while (edge_count < commit_open_edge()) @(negedge clk);
      tick_hold = 1'b1;
      raw_read(ADDR_COUNTERS + 16'(4 * RX_UNKNOWN), unknown_before);

      outcome_held  = 1'b1;
      axi_hold_last = 1'b1;
      tag_done[2]   = 1'b0;
      inject_frame.push_back(talker_frame_spec(0));
      inject_due.push_back(edge_count);
      inject_tag.push_back(2);
      inject_talker.push_back(-1);
      talker_advance(0, 1);
      while (!(axi_slot >= 0 && axi_beat == axi_beats - 1)) @(negedge clk);
      wait_edges(32);
      value = {13'b0, stream_cfg[0]};
      value[17] = 1'b0;

      // The read of RX_GOOD sets the time base. It starts at one phase of
      // clk against pclk, so that the EN write lands a fixed number of
      // cycles after it.
      do @(negedge pclk); while (!($realtime - clk_rise_time >= 1.0 && $realtime - clk_rise_time < 1.4));
      fork
        begin
          raw_read(ADDR_COUNTERS + 16'(4 * RX_GOOD), good_before);
          apb_write(stream_address(0, STREAM_CFG), value, error);
        end
        begin
          @(posedge apb_psel);
          start_edge = edge_count;
          axi_hold_last = 1'b0;
          axi_last_edge = start_edge + longint'(offset);
        end
      join
      if (error) fail("STREAM_CFG write refused");
      axi_last_edge = -1;
      value[17] = 1'b1;
      apb_write(stream_address(0, STREAM_CFG), value, error);
      raw_read(ADDR_COUNTERS + 16'(4 * RX_GOOD), good_after);
      raw_read(ADDR_COUNTERS + 16'(4 * RX_UNKNOWN), unknown_after);
      if (held_slot < 0) fail("bench: the frame did not end");
      else if (good_after - good_before == 32'd1 && unknown_after == unknown_before) begin
        judge_held(1'b1);
        goods++;
      end else if (unknown_after - unknown_before == 32'd1 && good_after == good_before) begin
        judge_held(1'b0);
        unknowns++;
      end else begin
        fail($sformatf("frame with EN falling at its end: RX_GOOD %0d to %0d, RX_UNKNOWN %0d to %0d",
                       good_before, good_after, unknown_before, unknown_after));
        judge_held(1'b1);
      end
      value[17] = 1'b0;
      model_apply(stream_address(0, STREAM_CFG), value);
      value[17] = 1'b1;
      model_apply(stream_address(0, STREAM_CFG), value);
      check_stream(0);
      check_counters();
      tick_hold = 1'b0;
      talker_resume(0);
    end
    if (goods == 0 || unknowns == 0)
      fail($sformatf("bench: EN fell %0d times after the count and %0d times before it", goods, unknowns));
    wait_ticks(8);
    check_everything();
    drain_outputs();
    check_counters();
  endtask

  // =================================================================
  // room: TAPS written between ticks, then a frame at the room limit
  // =================================================================

  function automatic bit fits_taps(input int s, input int taps);
    return index_ge(position[s][47:32] + 16'(128 - taps), write_index[s] + 16'(cfg_samples(s) - 1));
  endfunction

  task automatic test_room();
    frame_t f;
    int     frames;
    load_coefficients(LOWPASS);
    set_taps(64);
    stream_setup(0, 0, 2, 4, 1'b1, 1'b0);
    map_channels(0, 2, 0);
    cfg_write(ADDR_CH_ENABLE, 32'h0000_0003);
    cfg_write(ADDR_CTRL, 32'h1);
    start_ticks(TICK_96K);
    talker_defaults(0);
    talker_start(0, 1'b1, 4, 2, 0.0, 40);
    wait_ticks(20);
    check_stream(0);

    // in-order frames up to the room limit of TAPS 64
    talker_on[0] = 1'b0;
    while (talker_queued[0] || axi_slot >= 0) @(negedge clk);
    frames = 0;
    forever begin
      wait_ticks(1);
      while (edge_count < commit_open_edge()) @(negedge clk);
      if (!fits_taps(0, 64)) break;
      while (fits_taps(0, 64) && frames < 40) begin
        send_talker_frame(0, talker_frame_spec(0), 3, 1'b1);
        expect_outcome(3, RX_GOOD, "frame within the room of TAPS 64");
        frames++;
      end
    end
    if (!fits_taps(0, 56)) fail("bench: the next frame does not fit the room of TAPS 56");

    // TAPS 56 from the next accepted tick
    tick_hold = 1'b1;
    write_register(ADDR_TAPS, 32'd6);
    f = talker_frame_spec(0);
    send_talker_frame(0, f, 4, 1'b0);
    expect_outcome(4, RX_EARLY, "frame that fits only the room of TAPS 56");
    tick_hold = 1'b0;
    check_counters();
    check_stream(0);
    wait_ticks(1);
    while (edge_count < commit_open_edge()) @(negedge clk);
    send_talker_frame(0, f, 5, 1'b1);
    expect_outcome(5, RX_GOOD, "the same frame after the tick");
    talker_resume(0);
    wait_ticks(10);
    check_everything();
    drain_outputs();
    check_counters();
  endtask

  // =================================================================
  // rate48: 96 kHz into 48 kHz and 48 kHz into 96 kHz
  // =================================================================

  task automatic test_rate48();
    longint at;
    load_coefficients(LOWPASS);
    set_taps(32);
    check_register(ADDR_TDM_MEASURED);

    // a measurement window of 1024 periods of 16 cycles
    @(negedge clk);
    at = edge_count + 40;
    for (int i = 0; i <= 1024; i++) extra_pulses.push_back(at + 16 * i);
    while (extra_pulses.size() != 0) @(negedge clk);
    wait_edges(8);
    if (!window_ended || measured_period != 24'd16_384) fail("bench: measurement window not as planned");
    check_register(ADDR_TDM_MEASURED);
    cfg_write(ADDR_NCO_SHIFT, 32'd0);

    // 96 kHz stream, frame every 2250 cycles, ratio 2
    stream_setup(0, 0, 4, 8, 1'b1, 1'b0);
    cfg_write(stream_address(0, NCO_NOMINAL), 32'h2000_0000);
    map_channels(0, 4, 0);
    cfg_write(ADDR_CH_ENABLE, 32'h0000_000F);
    cfg_write(ADDR_CTRL, 32'h1);
    start_ticks(TICK_48K);
    talker_defaults(0);
    talker_start(0, 1'b1, 8, 4, 0.0, 40);
    wait_ticks(40);
    check_stream(0);

    // ignored and accepted extra pulses
    wait_ticks(1);
    @(negedge clk);
    extra_pulses.push_back(last_tick_edge + longint'(mcr_edges()) - 1);
    extra_pulses.push_back(last_tick_edge + longint'(mcr_edges()) + 600);
    wait_ticks(3);
    check_register(ADDR_COUNTERS + 16'(4 * TICK_IGNORED));

    // 48 kHz stream, frame every 1125 cycles, ratio 1/2
    stream_enable(0, 1'b0);
    talker_on[0] = 1'b0;
    stream_setup(1, 4, 4, 4, 1'b0, 1'b0);
    cfg_write(stream_address(1, NCO_NOMINAL), 32'h0800_0000);
    map_channels(4, 4, 1);
    cfg_write(ADDR_CH_ENABLE, 32'h0000_00F0);
    start_ticks(TICK_96K);
    talker_defaults(1);
    talker_start(1, 1'b0, 4, 4, 0.0, 30);
    wait_ticks(50);
    check_everything();

    // TAPS 128 at a ratio of 3, so that the oldest taps hold samples soon.
    // The talker runs at three times its nominal rate to keep up.
    stream_enable(1, 1'b0);
    talker_on[1] = 1'b0;
    set_taps(128);
    stream_setup(2, 8, 2, 16, 1'b1, 1'b0);
    cfg_write(stream_address(2, NCO_NOMINAL), 32'h3000_0000);
    map_channels(8, 2, 2);
    cfg_write(ADDR_CH_ENABLE, 32'h0000_0300);
    talker_defaults(2);
    talker_start(2, 1'b1, 16, 2, 2.0e6, 20);
    wait_ticks(60);
    if (fill[2] != 128) fail("bench: stream 2 did not fill its 128 taps");
    check_stream(2);
    drain_outputs();
  endtask

  // =================================================================
  // Run
  // =================================================================

  // The release latency of the specification, G + 12 cycles
  task automatic check_release_latency();
    if (latency_value < 0) fail("no output sample was timed");
    else if (longint'(latency_value) != slot_cycles + 12)
      fail($sformatf("latency from release slot to tdm_valid is %0d cycles, specified %0d",
                     latency_value, slot_cycles + 12));
    if (spacing_value >= 0 && longint'(spacing_value) != slot_cycles)
      fail($sformatf("consecutive outputs are %0d cycles apart, not %0d", spacing_value, slot_cycles));
  endtask

  // Both resets between the tests of one run; the memories keep their
  // contents, as after a reset of the block
  task automatic bench_restart();
    drain_outputs();
    @(negedge clk);
    core_reset_assert(1'b0);
    presetn = 1'b0;
    #200.0;
    presetn = 1'b1;
    core_reset_release();
    repeat (6) @(negedge pclk);
    axi_hold_request   = 1'b0;
    axi_hold_last      = 1'b0;
    apb_abort_on_reset = 1'b1;
    check_everything();
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":     test_workload();
      "formats":      test_formats();
      "sequence":     test_sequence();
      "window":       test_window();
      "stop":         test_stop();
      "loop":         test_loop();
      "backpressure": test_backpressure();
      "coef":         test_coef();
      "reset_core":   test_reset_core();
      "reset_apb":    test_reset_apb();
      "enable":       test_enable();
      "rate48":       test_rate48();
      "timestep":     test_timestep();
      "commit_drain":  test_commit_drain();
      "commit_enable": test_commit_enable();
      "room":         test_room();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test takes one name or several separated by commas
  initial begin
    string names [$];
    int    first;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    revision = REVISION;
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    bring_up();
    foreach (names[i]) begin
      if (i > 0) bench_restart();
      run_test(names[i]);
      if (names[i] == "workload") begin
        check_release_latency();
        $display("FIGURE cycles_per_output %0d", spacing_value);
        $display("FIGURE latency_excess_cycles %0d", longint'(latency_worst) - slot_cycles);
      end
    end

    note($sformatf("%0d samples (%0d not zero) and %0d NCO words checked; frames good %0d unknown %0d format %0d bad %0d early %0d unaligned %0d; %0d clk cycles",
                   samples_checked, samples_nonzero, pulses_checked, outcome_total[RX_GOOD], outcome_total[RX_UNKNOWN],
                   outcome_total[RX_FORMAT], outcome_total[RX_BAD], outcome_total[RX_EARLY],
                   outcome_total[RX_UNALIGNED], edge_count));
    if (samples_checked == 0) fail("no output sample was checked");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", error_count);
    $finish;
  end

  // Clocks can stop if the bench hangs before the first edge
  initial begin
    #20_000_000.0;
    $display("BENCH FAIL: watchdog on simulated time");
    $finish;
  end

endmodule
