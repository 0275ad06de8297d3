// ===================================================================
// gw_sram.sv
// Two-port SRAM macro with read capture registers
// ===================================================================

module gw_sram (
  input  logic        clk,

  // read and write port
  input  logic        p0_cs,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  // read port
  input  logic        p1_cs,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_cs),
    .web0   (~p0_we),
    .wmask0 (4'hF),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (~p1_cs),
    .addr1  (p1_addr),
    .dout1  (macro_dout1)
  );

  // Read capture
  // The macro drives its outputs only after the falling edge, so these
  // registers take the pins by wire alone and sit beside the macro.
  always_ff @(posedge clk) begin
    p0_rdata <= macro_dout0;
    p1_rdata <= macro_dout1;
  end

endmodule
