// ===================================================================
// gw_coef_interp.sv
// Coefficient selection and phase interpolation for one lane
// ===================================================================

module gw_coef_interp #(
  parameter int LANES = 8
) (
  input  logic        clk,

  // capture stage
  input  logic        odd_tap,
  input  logic        use_coef,
  input  logic        p31,
  input  logic [7:0]  frac,
  input  logic [31:0] word0,
  input  logic [31:0] word1,
  input  logic [15:0] next_low,

  output logic [23:0] coef
);

  // Tap pair of the bank
  // At phase 31 the upper neighbour is phase 0 one tap later, found in
  // the other half of the port 1 word or in the next bank's low half.
  logic [15:0] even_h0;
  logic [15:0] even_h1;
  logic [15:0] odd_h0;
  logic [15:0] odd_h1;

  assign even_h0 = word0[15:0];
  assign even_h1 = p31 ? word1[31:16] : word1[15:0];
  assign odd_h0  = word0[31:16];
  assign odd_h1  = p31 ? next_low : word1[31:16];

  logic [15:0] tap_h0;
  logic [15:0] tap_h1;

  if (LANES == 8) begin : g_pair
    assign tap_h0 = odd_tap ? odd_h0 : even_h0;
    assign tap_h1 = odd_tap ? odd_h1 : even_h1;
  end else begin : g_serial
    // The words are read once a group, so hold the odd tap for the
    // second cycle.
    logic [15:0] held_h0;
    logic [15:0] held_h1;

    always_ff @(posedge clk)
      if (!odd_tap) begin
        held_h0 <= odd_h0;
        held_h1 <= odd_h1;
      end

    assign tap_h0 = odd_tap ? held_h0 : even_h0;
    assign tap_h1 = odd_tap ? held_h1 : even_h1;
  end

  // Difference
  logic signed [15:0] h0_q;
  logic signed [16:0] delta_q;
  logic        [7:0]  frac_q;

  always_ff @(posedge clk)
    if (use_coef) begin
      h0_q    <= tap_h0;
      delta_q <= $signed({tap_h1[15], tap_h1}) - $signed({tap_h0[15], tap_h0});
      frac_q  <= frac;
    end else begin
      h0_q    <= '0;
      delta_q <= '0;
      frac_q  <= '0;
    end

  // Interpolation
  // h0 * (256 - a) + h1 * a = 256 * h0 + (h1 - h0) * a, which fits 24
  // bits, so the sum is formed modulo 2^24.
  logic signed [23:0] weighted;

  assign weighted = $signed({h0_q, 8'b0}) + delta_q * $signed({1'b0, frac_q});

  always_ff @(posedge clk)
    coef <= weighted;

endmodule
