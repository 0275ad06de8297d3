// ===================================================================
// gw_mcr_multiplier.sv
// Pipelined signed-by-unsigned multiplier of the MCR
// ===================================================================

module gw_mcr_multiplier (
  input  logic               clk,

  input  logic               load,
  input  logic signed [32:0] multiplicand,
  input  logic        [26:0] multiplier,
  output logic signed [59:0] product
);

  // -----------------------------------------------------------------
  // Operands
  // -----------------------------------------------------------------

  logic signed [32:0] operand_a;
  logic        [26:0] operand_b;

  always_ff @(posedge clk) begin
    if (load) begin
      operand_a <= multiplicand;
      operand_b <= multiplier;
    end
  end

  // -----------------------------------------------------------------
  // Partial products of three 9-bit slices
  // -----------------------------------------------------------------

  logic signed [41:0] partial_0;
  logic signed [41:0] partial_1;
  logic signed [41:0] partial_2;

  always_ff @(posedge clk) begin
    partial_0 <= operand_a * $signed({1'b0, operand_b[8:0]});
    partial_1 <= operand_a * $signed({1'b0, operand_b[17:9]});
    partial_2 <= operand_a * $signed({1'b0, operand_b[26:18]});
  end

  // -----------------------------------------------------------------
  // Sum of the slices
  // -----------------------------------------------------------------

  logic signed [59:0] term_0;
  logic signed [59:0] term_1;
  logic signed [59:0] term_2;

  assign term_0 = 60'(partial_0);
  assign term_1 = 60'(partial_1) <<< 9;
  assign term_2 = 60'(partial_2) <<< 18;

  always_ff @(posedge clk) begin
    product <= term_0 + term_1 + term_2;
  end

endmodule
