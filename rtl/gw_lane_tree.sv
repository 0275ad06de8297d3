// ===================================================================
// gw_lane_tree.sv
// Two-stage sum of the lane accumulators
// ===================================================================

module gw_lane_tree #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic [4:0]             in_channel,
  input  logic [LANES-1:0][47:0] acc,

  output logic                   sum_valid,
  output logic [4:0]             sum_channel,
  output logic [50:0]            sum,
  output logic                   busy
);

  // Carry-save stage
  logic [LANES-1:0][50:0] extended;
  logic [50:0]            tree_sum;
  logic [50:0]            tree_carry;

  always_comb
    for (int i = 0; i < LANES; i++)
      extended[i] = {{3{acc[i][47]}}, acc[i]};

  gw_carry_save #(
    .ROWS  (LANES),
    .WIDTH (51)
  ) u_tree (
    .operand (extended),
    .sum     (tree_sum),
    .carry   (tree_carry)
  );

  logic        partial_valid;
  logic [4:0]  partial_channel;
  logic [50:0] partial_sum;
  logic [50:0] partial_carry;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      partial_valid   <= 1'b0;
      partial_channel <= '0;
    end else begin
      partial_valid <= in_valid;
      if (in_valid)
        partial_channel <= in_channel;
    end

  always_ff @(posedge clk)
    if (in_valid) begin
      partial_sum   <= tree_sum;
      partial_carry <= tree_carry;
    end

  // Carry-propagate stage
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sum_valid   <= 1'b0;
      sum_channel <= '0;
    end else begin
      sum_valid <= partial_valid;
      if (partial_valid)
        sum_channel <= partial_channel;
    end

  always_ff @(posedge clk)
    if (partial_valid)
      sum <= partial_sum + partial_carry;

  assign busy = partial_valid || sum_valid;

endmodule
