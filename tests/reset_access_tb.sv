// ===================================================================
// reset_access_tb.sv
// Register accesses cut by either reset, with delays
// ===================================================================

`timescale 1ns/1ps

module reset_access_tb;

  // The netlist runs with one unit delay on every cell, so the reset
  // reaches each pin at a time set by its depth. The sweep places the
  // reset edge half a unit off the grid, which gives each ordering of
  // reset and clock edge exactly one trial.
  localparam real CLK_PERIOD   = 20.0;
  localparam real PCLK_PERIOD  = 2 * CLK_PERIOD;
  localparam real PCLK_PHASE   = 5.0;
  localparam real UNIT         = 0.1;
  localparam int  WINDOW_UNITS = 40;
  localparam int  EDGE_LIMIT   = 24;
  localparam int  APB_TIMEOUT  = 200;
  localparam int  MAX_REPORTS  = 3;

  localparam logic [15:0] ADDR_CTRL        = 16'h0004;
  localparam logic [15:0] ADDR_TAPS        = 16'h000C;
  localparam logic [15:0] ADDR_TDM_NOMINAL = 16'h0020;
  localparam logic [15:0] ADDR_CH_ENABLE   = 16'h0028;
  localparam logic [15:0] ADDR_STREAM_CFG  = 16'h0200;
  localparam logic [15:0] ADDR_COEF        = 16'h2000;

  // =================================================================
  // Block under test
  // =================================================================

  logic        clk  = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic [63:0] s_axis_tdata  = '0;
  logic [7:0]  s_axis_tkeep  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tuser  = 1'b0;
  wire         s_axis_tready;
  logic [63:0] ptp_time      = '0;
  logic        tdm_frame     = 1'b0;
  wire         tdm_valid;
  logic        tdm_ready     = 1'b0;
  wire  [23:0] tdm_sample;
  wire  [4:0]  tdm_channel;
  wire         nco_valid;
  wire  [2:0]  nco_stream;
  wire  [31:0] nco_word;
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

  gwyniad_avtp dut (.*);

  // pclk is locked to clk at a fixed phase, so every access meets the
  // core clock at the same point and one calibration serves a case.
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  always @(posedge clk) ptp_time <= ptp_time + 64'd9;

  // =================================================================
  // Probes
  // =================================================================

  // Nets of the flat netlist, by name
  wire bridge_busy = dut.\u_apb_bridge.u_core.busy ;
  wire ack_toggle  = dut.\u_apb_bridge.u_core.ack_toggle ;

  realtime last_clk_edge;
  always @(posedge clk) last_clk_edge = $realtime;

  // =================================================================
  // Coefficient banks
  // =================================================================

  // Word A of the window is word {A[10:6], A[5:2]} of bank A[1:0]
  logic [31:0] shadow [4][512];

  function automatic int bank_of(input int word);
    return word & 3;
  endfunction

  function automatic int index_of(input int word);
    return ((word >> 6) << 4) | ((word >> 2) & 15);
  endfunction

  function automatic logic [31:0] coef_word(input int bank, input int index);
    case (bank)
      0:       return dut.\u_converter.g_coef[0].u_sram.u_macro .memory[index];
      1:       return dut.\u_converter.g_coef[1].u_sram.u_macro .memory[index];
      2:       return dut.\u_converter.g_coef[2].u_sram.u_macro .memory[index];
      default: return dut.\u_converter.g_coef[3].u_sram.u_macro .memory[index];
    endcase
  endfunction

  task automatic load_coef(input int bank, input int index, input logic [31:0] value);
    case (bank)
      0:       dut.\u_converter.g_coef[0].u_sram.u_macro .memory[index] = value;
      1:       dut.\u_converter.g_coef[1].u_sram.u_macro .memory[index] = value;
      2:       dut.\u_converter.g_coef[2].u_sram.u_macro .memory[index] = value;
      default: dut.\u_converter.g_coef[3].u_sram.u_macro .memory[index] = value;
    endcase
    shadow[bank][index] = value;
  endtask

  // =================================================================
  // Checks
  // =================================================================

  int    errors;
  int    case_errors;
  int    trials;
  int    failed_trials;
  bit    trial_failed;
  string trial_name;

  function automatic void fail(string message);
    errors++;
    case_errors++;
    trial_failed = 1'b1;
    if (case_errors <= MAX_REPORTS) $display("reset_access: FAIL %s: %s", trial_name, message);
  endfunction

  // =================================================================
  // APB master
  // =================================================================

  // The master is reset by presetn too, so an access that presetn meets
  // is dropped and reports nothing.
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output bit done);
    done      = 1'b0;
    read_data = 'x;
    error     = 1'bx;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < APB_TIMEOUT && presetn; cycle++) begin
      @(posedge pclk or negedge presetn);
      if (!presetn) break;
      if (apb_pready === 1'b1) begin
        done      = 1'b1;
        read_data = apb_prdata;
        error     = apb_pslverr;
        break;
      end
    end
    if (!done && presetn) fail($sformatf("no apb_pready for the access to 0x%04h", address));
    if (presetn) @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    bit          done;
    apb_access(1'b1, address, value, data, error, done);
    if (done && error !== 1'b0) fail($sformatf("write 0x%04h gave apb_pslverr %b", address, error));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic error;
    bit   done;
    apb_access(1'b0, address, '0, value, error, done);
    if (done && error !== 1'b0) fail($sformatf("read 0x%04h gave apb_pslverr %b", address, error));
  endtask

  // =================================================================
  // Register set under watch
  // =================================================================

  // These are the targets and every register that a target address
  // with some bits cleared can reach.
  localparam int WATCHED = 12;

  logic [15:0] watch_address [WATCHED];
  logic [31:0] watch_mask    [WATCHED];
  logic [31:0] watch_value   [WATCHED];

  initial begin
    watch_address[0] = ADDR_CTRL;        watch_mask[0] = 32'h0000_0001;
    watch_address[1] = ADDR_TAPS;        watch_mask[1] = 32'h0000_000F;
    watch_address[2] = ADDR_TDM_NOMINAL; watch_mask[2] = 32'h00FF_FFFF;
    watch_address[3] = ADDR_CH_ENABLE;   watch_mask[3] = 32'hFFFF_FFFF;
    for (int s = 0; s < 8; s++) begin
      watch_address[4 + s] = ADDR_STREAM_CFG + 16'(32 * s);
      watch_mask[4 + s]    = 32'h0007_FFFF;
    end
  end

  // Known contents, written after every core reset
  task automatic set_registers();
    write_register(ADDR_CTRL, 32'd0);
    write_register(ADDR_TAPS, 32'd5);
    write_register(ADDR_TDM_NOMINAL, 32'h0012_3456);
    write_register(ADDR_CH_ENABLE, 32'h5555_AAAA);
    for (int s = 0; s < 8; s++)
      write_register(ADDR_STREAM_CFG + 16'(32 * s), 32'h0001_2340 + s);
    for (int i = 0; i < WATCHED; i++) read_register(watch_address[i], watch_value[i]);
  endtask

  // A target holds its old or its whole new value, and every other
  // register and coefficient word holds its old value. The registers
  // are left out after a core reset, which clears them.
  task automatic check_state(input logic [15:0] target, input logic [31:0] new_value, input bit registers);
    logic [31:0] value;
    logic [31:0] word;
    int          target_word;

    for (int i = 0; i < WATCHED && registers; i++) begin
      read_register(watch_address[i], value);
      value &= watch_mask[i];
      if ($isunknown(value))
        fail($sformatf("0x%04h reads 0x%08h", watch_address[i], value));
      else if (watch_address[i] == target && value == (new_value & watch_mask[i]))
        watch_value[i] = value;
      else if (value != watch_value[i])
        fail($sformatf("0x%04h reads 0x%08h, not 0x%08h", watch_address[i], value, watch_value[i]));
    end

    target_word = target >= ADDR_COEF ? (target - ADDR_COEF) >> 2 : -1;
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 512; index++) begin
        word = coef_word(bank, index);
        if (target_word >= 0 && bank == bank_of(target_word) && index == index_of(target_word)
            && word === new_value)
          shadow[bank][index] = word;
        else if (word !== shadow[bank][index])
          fail($sformatf("coefficient bank %0d word %0d holds 0x%08h, not 0x%08h", bank, index, word,
                         shadow[bank][index]));
      end
  endtask

  // =================================================================
  // Resets
  // =================================================================

  // Each reset is low for three pclk cycles and is released at a pclk
  // falling edge, 5 ns before a clk edge.
  task automatic release_after_reset(input bit core);
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    if (core) rst_n = 1'b1;
    else      presetn = 1'b1;
    repeat (20) @(posedge clk);
  endtask

  // =================================================================
  // Trials
  // =================================================================

  typedef enum { WRITE_PRESETN, WRITE_RST_N, READ_RST_N } kind_t;

  int busy_edge;
  int ack_edge;

  // One access from a pclk falling edge. The reset edge, if any, is
  // placed an offset before a given clk edge counted from that start.
  // Without reset the trial finds the edges at which the bridge takes
  // the request and loads the response.
  task automatic access_trial(input kind_t kind, input logic [15:0] address, input logic [31:0] value,
                              input bit cut, input int edge_index, input real offset,
                              output logic [31:0] read_data, output logic error, output bit done);
    realtime start;

    @(negedge pclk);
    start = last_clk_edge;
    fork
      apb_access(kind != READ_RST_N, address, value, read_data, error, done);
      if (cut) begin
        #(start + edge_index * CLK_PERIOD - offset - $realtime);
        if (kind == WRITE_PRESETN) presetn = 1'b0;
        else                       rst_n   = 1'b0;
      end else begin
        busy_edge = -1;
        ack_edge  = -1;
        @(posedge bridge_busy);
        busy_edge = int'((last_clk_edge - start) / CLK_PERIOD);
        @(ack_toggle);
        ack_edge = int'((last_clk_edge - start) / CLK_PERIOD);
      end
    join
  endtask

  task automatic run_case(input string name, input kind_t kind, input logic [15:0] address,
                          input logic [31:0] value);
    logic [31:0] read_data;
    logic        error;
    bit          done;
    logic [31:0] old_value;
    bit          core;
    bit          coefficient;
    int          bank;
    int          index;
    int          case_trials;
    int          case_failed;

    core        = kind != WRITE_PRESETN;
    coefficient = address >= ADDR_COEF;
    bank        = bank_of((address - ADDR_COEF) >> 2);
    index       = index_of((address - ADDR_COEF) >> 2);
    case_trials = 0;
    case_failed = 0;
    case_errors = 0;

    // Calibration, without reset
    trial_name   = $sformatf("%s, calibration", name);
    trial_failed = 1'b0;
    set_registers();
    if (kind == READ_RST_N && !coefficient) write_register(address, value);
    old_value = coefficient ? shadow[bank][index] : value;
    for (int i = 0; i < WATCHED; i++)
      if (kind == WRITE_PRESETN && watch_address[i] == address) old_value = watch_value[i];

    access_trial(kind, address, value, 1'b0, 0, 0.0, read_data, error, done);
    if (busy_edge < 0 || ack_edge <= busy_edge || ack_edge > EDGE_LIMIT) begin
      fail($sformatf("calibration found the request taken at edge %0d and the response at %0d", busy_edge,
                     ack_edge));
      return;
    end
    if (kind == READ_RST_N) begin
      if (read_data !== (coefficient ? old_value : value) || error !== 1'b0)
        fail($sformatf("read gave 0x%08h apb_pslverr %b", read_data, error));
    end else begin
      check_state(address, value, 1'b1);
    end
    $display("reset_access: %s, request taken at clk edge %0d, response at edge %0d", name, busy_edge,
             ack_edge);

    // Sweep
    for (int edge_index = busy_edge; edge_index <= ack_edge; edge_index++)
      for (int step = 0; step < WINDOW_UNITS + 3; step++) begin
        real offset;
        offset = step < WINDOW_UNITS ? (step + 0.5) * UNIT
                                     : (step - WINDOW_UNITS + 1) * CLK_PERIOD / 4 + UNIT / 2;

        // Old contents back, and a failed trial's damage taken as the
        // new reference
        if (trial_failed) begin
          for (int b = 0; b < 4; b++)
            for (int i = 0; i < 512; i++) shadow[b][i] = coef_word(b, i);
          if (!core) set_registers();
        end
        trial_name   = $sformatf("%s, reset %.2f ns before clk edge %0d", name, offset, edge_index);
        trial_failed = 1'b0;
        if (coefficient && kind != READ_RST_N && shadow[bank][index] !== old_value) begin
          write_register(address, old_value);
          shadow[bank][index] = old_value;
        end
        if (kind == WRITE_PRESETN && !coefficient) write_register(address, old_value);
        if (kind == WRITE_PRESETN && !coefficient)
          for (int i = 0; i < WATCHED; i++)
            if (watch_address[i] == address) watch_value[i] = old_value & watch_mask[i];
        if (kind == READ_RST_N && !coefficient) write_register(address, value);

        access_trial(kind, address, value, 1'b1, edge_index, offset, read_data, error, done);
        if (done && $isunknown({error, read_data}))
          fail($sformatf("access completed with apb_pslverr %b and 0x%08h", error, read_data));
        else if (kind == READ_RST_N && done && error === 1'b0 && read_data !== (coefficient ? old_value : value))
          fail($sformatf("read completed without apb_pslverr and gave 0x%08h, not 0x%08h", read_data,
                         coefficient ? old_value : value));
        release_after_reset(core);
        check_state(kind == READ_RST_N ? 16'hFFFF : address, value, !core);

        case_trials++;
        if (trial_failed) case_failed++;
      end

    trials        += case_trials;
    failed_trials += case_failed;
    $display("reset_access: %s, %0d of %0d trials failed", name, case_failed, case_trials);
  endtask

  // =================================================================
  // Sequence
  // =================================================================

  initial begin
    $timeformat(-9, 2, " ns", 12);
    rst_n   = 1'b0;
    presetn = 1'b0;

    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 512; index++)
        load_coef(bank, index, {8'(bank), 8'(index >> 8), 8'(index), 8'h5A});

    #(3 * PCLK_PERIOD);
    @(negedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (200) @(posedge clk);

    run_case("CH_ENABLE write, presetn", WRITE_PRESETN, ADDR_CH_ENABLE, 32'hFFFF_FFFF);
    run_case("TAPS write, presetn", WRITE_PRESETN, ADDR_TAPS, 32'd10);
    run_case("STREAM_CFG7 write, presetn", WRITE_PRESETN, ADDR_STREAM_CFG + 16'h00E0, 32'h0005_FFFF);
    run_case("coefficient 2047 write, presetn", WRITE_PRESETN, 16'h3FFC, 32'hFFFF_FFFF);
    run_case("CH_ENABLE read, rst_n", READ_RST_N, ADDR_CH_ENABLE, 32'h0);
    run_case("coefficient 2047 read, rst_n", READ_RST_N, 16'h3FFC, 32'h0);
    run_case("coefficient 2047 write, rst_n", WRITE_RST_N, 16'h3FFC, 32'hFFFF_FFFF);

    if (errors == 0)
      $display("reset_access: PASS, %0d trials, every access whole or not performed", trials);
    else
      $error("reset_access: FAIL, %0d of %0d trials, %0d errors", failed_trials, trials, errors);
    $finish;
  end

endmodule
