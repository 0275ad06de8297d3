// ===================================================================
// gw_mac_lane.sv
// Pipelined 24x24 multiply and lane accumulator
// ===================================================================

module gw_mac_lane (
  input  logic        clk,
  input  logic        test_mode,

  input  logic [23:0] sample,
  input  logic [23:0] coef,

  // product stage
  input  logic        mac_valid,
  input  logic        mac_first,

  output logic [47:0] acc
);

  // Radix-4 Booth rows
  // The sample is recoded, so a selected zero sample gives zero rows
  // whatever the coefficient holds. The negation of each row is finished
  // by one bit in the extra row.
  logic [47:0]        coef_wide;
  logic [12:0][47:0]  rows;

  assign coef_wide = {{24{coef[23]}}, coef};

  always_comb begin
    logic [24:0] window;

    window = {sample, 1'b0};
    rows   = '0;
    for (int d = 0; d < 12; d++) begin
      logic [2:0]  digit;
      logic        one;
      logic        two;
      logic        negative;
      logic [47:0] magnitude;

      digit     = window[2*d +: 3];
      one       = digit[1] ^ digit[0];
      two       = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
      negative  = digit[2] & ~(digit[1] & digit[0]);
      magnitude = one ? coef_wide : (two ? coef_wide << 1 : '0);
      rows[d]   = (negative ? ~magnitude : magnitude) << (2 * d);
      rows[12][2*d] = negative;
    end
  end

  logic [47:0] tree_sum;
  logic [47:0] tree_carry;

  gw_carry_save #(
    .ROWS  (13),
    .WIDTH (48)
  ) u_tree (
    .operand (rows),
    .sum     (tree_sum),
    .carry   (tree_carry)
  );

  // Multiply stages
  logic [47:0] sum_q;
  logic [47:0] carry_q;
  logic [47:0] product_q;

  always_ff @(posedge clk) begin
    sum_q     <= tree_sum;
    carry_q   <= tree_carry;
    product_q <= sum_q + carry_q;
  end

  // Accumulator
  logic acc_clk;

  gw_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (mac_valid),
    .test_enable (test_mode),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk)
    acc <= mac_first ? product_q : acc + product_q;

endmodule
