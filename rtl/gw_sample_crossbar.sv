// ===================================================================
// gw_sample_crossbar.sv
// Two-stage ring bank to lane sample crossbar
// ===================================================================

module gw_sample_crossbar #(
  parameter int LANES = 8
) (
  input  logic                  clk,

  // capture stage
  input  logic [7:0][23:0]      bank_sample,
  input  logic [1:0]            rotate,

  // first stage
  input  logic                  half,
  input  logic                  shift,
  input  logic [7:0]            mask,

  output logic [LANES-1:0][23:0] lane_sample
);

  // Coarse rotation by an even number of banks
  // Position m takes bank (2 * rotate - m) mod 8, so the fine stage only
  // moves each sample by one position.
  logic [7:0][23:0] spread;

  always_ff @(posedge clk)
    for (int m = 0; m < 8; m++)
      spread[m] <= bank_sample[3'({rotate, 1'b0} - 3'(m))];

  // Fine rotation and sample window
  // Tap position i of the group comes from bank (n - i) mod 8, and a tap
  // outside the window takes a selected zero because unwritten words are
  // unknown.
  always_ff @(posedge clk)
    for (int i = 0; i < LANES; i++) begin
      logic [2:0] position;

      position = (LANES == 8) ? 3'(i) : 3'(2 * i) | {2'b0, half};
      lane_sample[i] <= mask[position] ? spread[position - {2'b0, shift}] : '0;
    end

endmodule
