// ===================================================================
// gw_setting_reg.sv
// Clock-gated settings register
// ===================================================================

module gw_setting_reg #(
  parameter int               WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // The gate is also open during reset. A two-state simulation starts
  // with the synchronized reset already low, so without a clock edge
  // here the reset value would never be loaded.
  gw_clock_gate u_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) q <= RESET;
    else        q <= d;
  end

endmodule
