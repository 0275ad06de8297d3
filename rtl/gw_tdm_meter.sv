// ===================================================================
// gw_tdm_meter.sv
// Output frame period over 1024 tdm_frame pulses
// ===================================================================

module gw_tdm_meter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame,
  input  logic [23:0] nominal,
  output logic [23:0] measured,
  output logic        measured_valid
);

  logic        started;
  logic [9:0]  pulse_count;
  logic [23:0] cycle_count;
  logic [23:0] window;
  logic        window_end;

  assign window_end = frame && started && pulse_count == 10'd1023;

  // Window counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started     <= 1'b0;
      pulse_count <= 10'd0;
      cycle_count <= 24'd0;
    end else begin
      if (frame) begin
        started <= 1'b1;
      end

      if (frame && started) begin
        pulse_count <= pulse_count + 10'd1;
      end

      // The count holds at its top so that a stopped frame never wraps it.
      if (frame && (window_end || !started)) begin
        cycle_count <= 24'd1;
      end else if (started && cycle_count != 24'hFF_FFFF) begin
        cycle_count <= cycle_count + 24'd1;
      end
    end
  end

  // Result of the last window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window         <= 24'd0;
      measured_valid <= 1'b0;
    end else if (window_end) begin
      window         <= cycle_count;
      measured_valid <= 1'b1;
    end
  end

  assign measured = measured_valid ? window : nominal;

endmodule
