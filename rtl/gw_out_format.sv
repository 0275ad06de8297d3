// ===================================================================
// gw_out_format.sv
// Output sample format and overflow flag
// ===================================================================

module gw_out_format (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [4:0]  in_channel,
  input  logic [50:0] in_sum,

  output logic        out_valid,
  output logic [4:0]  out_channel,
  output logic [23:0] out_sample,
  output logic        overflow_valid
);

  // Truncation
  // The sum has wrapped when its top five bits disagree.
  logic wrapped;

  assign wrapped = !(&in_sum[50:46] || !(|in_sum[50:46]));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid      <= 1'b0;
      overflow_valid <= 1'b0;
      out_channel    <= '0;
      out_sample     <= '0;
    end else begin
      out_valid      <= in_valid;
      overflow_valid <= in_valid && wrapped;
      if (in_valid) begin
        out_channel <= in_channel;
        out_sample  <= in_sum[46:23];
      end
    end

endmodule
