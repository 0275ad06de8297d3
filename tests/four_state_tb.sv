// ===================================================================
// four_state_tb.sv
// Control outputs known after reset, from X
// ===================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD   = 9.259;
  localparam real PCLK_PERIOD  = 20.0;
  localparam int  RESET_CYCLES = 10;
  localparam int  IDLE_CYCLES  = 600;
  localparam int  APB_TIMEOUT  = 100;

  localparam logic [15:0] ADDR_ID     = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_TAPS   = 16'h000C;
  localparam logic [15:0] ADDR_NONE   = 16'h0FF0;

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

  always #(CLK_PERIOD / 2)  clk  = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // gPTP time advances as it does at the bridge
  always @(posedge clk) ptp_time <= ptp_time + 64'd9;

  // =================================================================
  // Checks
  // =================================================================

  int errors;
  int unknown [string];
  bit checking;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("%0t: FAIL %s", $realtime, message);
  endfunction

  function automatic void check(string name, logic value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) fail($sformatf("%s is X", name));
      unknown[name]++;
    end
  endfunction

  // Outputs are sampled on the falling edge, half a cycle after the
  // registers that drive them.
  always @(negedge clk) if (checking) begin
    check("s_axis_tready", s_axis_tready);
    check("tdm_valid", tdm_valid);
    check("nco_valid", nco_valid);
    for (int chain = 0; chain < 16; chain++) check($sformatf("scan_out[%0d]", chain), scan_out[chain]);
  end

  always @(negedge pclk) if (checking) begin
    check("apb_pready", apb_pready);
    check("apb_pslverr", apb_pslverr);
  end

  // =================================================================
  // APB master
  // =================================================================

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int cycle = 0; ; cycle++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      if (cycle == APB_TIMEOUT) begin
        fail($sformatf("no apb_pready for the access to 0x%04h", address));
        break;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask,
                             input logic [31:0] value, input logic error_value);
    logic [31:0] data;
    logic        error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== error_value || (data & mask) !== (value & mask))
      fail($sformatf("read 0x%04h gave 0x%08h error %b, expected 0x%08h error %b",
                     address, data, error, value, error_value));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    apb_access(1'b1, address, value, data, error);
    if (error !== 1'b0) fail($sformatf("write 0x%04h gave error %b", address, error));
  endtask

  // =================================================================
  // Sequence
  // =================================================================

  initial begin
    $timeformat(-9, 1, " ns", 12);
    rst_n   = 1'b0;
    presetn = 1'b0;

    // Checks start once the resets have been low for the specification's
    // minimum of three pclk cycles.
    #(3 * PCLK_PERIOD);
    checking = 1'b1;
    repeat (RESET_CYCLES - 3) @(posedge pclk);
    @(negedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;

    repeat (200) @(posedge clk);
    expect_read(ADDR_ID, '1, 32'h4757_4156, 1'b0);
    expect_read(ADDR_STATUS, 32'h0000_FF00, 32'h0000_0800, 1'b0);
    expect_write(ADDR_TAPS, 32'd7);
    expect_read(ADDR_TAPS, 32'h0000_000F, 32'd7, 1'b0);
    expect_read(ADDR_NONE, '1, 32'h0, 1'b1);

    repeat (IDLE_CYCLES) @(posedge clk);
    checking = 1'b0;

    foreach (unknown[name])
      $display("four_state: %s X in %0d samples", name, unknown[name]);
    if (errors == 0)
      $display("four_state: PASS, control outputs known through reset and %0d cycles after", IDLE_CYCLES + 200);
    else
      $error("four_state: FAIL, %0d outputs X, %0d other errors", unknown.num(), errors - unknown.num());
    $finish;
  end

endmodule
