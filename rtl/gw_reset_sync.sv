// ===================================================================
// gw_reset_sync.sv
// Reset synchronizer with test bypass
// ===================================================================

module gw_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) stages <= 2'b00;
    else           stages <= {stages[0], 1'b1};
  end

  // Scan mode hands the reset pin straight to the flops
  assign rst_n_out = test_mode ? rst_n_in : stages[1];

endmodule
