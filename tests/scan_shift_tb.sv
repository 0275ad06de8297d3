// ===================================================================
// scan_shift_tb.sv
// Random pattern shifted through every scan chain
// ===================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam real SHIFT_PERIOD = 40.0;

  // =================================================================
  // Block under test
  // =================================================================

  logic        shift_clock = 1'b0;
  logic [15:0] scan_in     = '0;
  wire  [15:0] scan_out;
  wire         s_axis_tready;
  wire         tdm_valid;
  wire  [23:0] tdm_sample;
  wire  [4:0]  tdm_channel;
  wire         nco_valid;
  wire  [2:0]  nco_stream;
  wire  [31:0] nco_word;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // Both clock ports carry the shift clock, the resets are released and
  // every functional input is held low.
  gwyniad_avtp dut (
    .clk           (shift_clock),
    .rst_n         (1'b1),
    .s_axis_tdata  (64'h0),
    .s_axis_tkeep  (8'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tready (s_axis_tready),
    .ptp_time      (64'h0),
    .tdm_frame     (1'b0),
    .tdm_valid     (tdm_valid),
    .tdm_ready     (1'b0),
    .tdm_sample    (tdm_sample),
    .tdm_channel   (tdm_channel),
    .nco_valid     (nco_valid),
    .nco_stream    (nco_stream),
    .nco_word      (nco_word),
    .pclk          (shift_clock),
    .presetn       (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (16'h0),
    .apb_pwdata    (32'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;

  // =================================================================
  // Chain lengths
  // =================================================================

  int length [CHAINS];
  int longest;
  int flops;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan_shift: FAIL, no length for chain %0d", chain);
      longest = length[chain] > longest ? length[chain] : longest;
      flops  += length[chain];
    end
  end

  // =================================================================
  // Shift and compare
  // =================================================================

  // Every chain starts from X, so its output must stay X for exactly its
  // length in shifts. A chain may hold an even or odd number of inverters,
  // so its polarity is taken from the first bit out and then held.
  bit pattern  [CHAINS][$];
  int inverted [CHAINS];
  int errors   [CHAINS];
  int compared [CHAINS];
  int edges;

  function automatic void fail(int chain, string message);
    errors[chain]++;
    if (errors[chain] <= 5) $display("scan_shift: chain %0d after %0d shifts: %s", chain, edges, message);
  endfunction

  always @(posedge shift_clock) edges++;

  function automatic void next_bits();
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain].push_back($urandom_range(1));
      scan_in[chain] = pattern[chain][$];
    end
  endfunction

  initial begin
    int  shifts;
    int  failed;
    int  lag;
    bit  expected;

    #1;
    shifts = 2 * longest + 32;
    for (int chain = 0; chain < CHAINS; chain++) inverted[chain] = -1;
    next_bits();

    // Outputs are compared half a cycle after each shift, and the bit
    // driven before edge n is pattern[n - 1].
    while (edges < shifts) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lag = edges - length[chain];
        if (lag < 0) begin
          if (!$isunknown(scan_out[chain]))
            fail(chain, $sformatf("scan_out is %b before the chain is full", scan_out[chain]));
        end else if ($isunknown(scan_out[chain])) begin
          fail(chain, "scan_out is X once the chain is full");
        end else begin
          if (inverted[chain] < 0) inverted[chain] = scan_out[chain] ^ pattern[chain][lag];
          expected = pattern[chain][lag] ^ inverted[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected)
            fail(chain, $sformatf("scan_out is %b, expected %b", scan_out[chain], expected));
        end
      end
      next_bits();
    end

    // =================================================================
    // Summary
    // =================================================================

    $display("scan_shift: chain  flops  compared  polarity  errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: %5d  %5d  %8d  %s  %6d", chain, length[chain], compared[chain],
               inverted[chain] < 0 ? "unknown " : inverted[chain] ? "inverted" : "true    ", errors[chain]);
      if (errors[chain] != 0 || compared[chain] < length[chain]) failed++;
    end

    if (failed == 0)
      $display("scan_shift: PASS, %0d chains, %0d flops, %0d shifts", CHAINS, flops, shifts);
    else
      $error("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
