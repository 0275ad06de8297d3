// ===================================================================
// gw_out_stage.sv
// Four-sample output queue on the valid/ready bus
// ===================================================================

module gw_out_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [4:0]  in_channel,
  input  logic [23:0] in_sample,

  // bus pins
  input  logic        tdm_ready,
  output logic        tdm_valid,
  output logic [23:0] tdm_sample,
  output logic [4:0]  tdm_channel,

  output logic        out_drop
);

  localparam int DEPTH = 4;

  // Entry 0 is the bus register, and the queue shifts toward it.
  logic [DEPTH-1:0]        full;
  logic [28:0]             bus_q;
  logic [DEPTH-1:1][28:0]  queue_q;
  logic [DEPTH-1:0][28:0]  entry;

  logic                    transfer;
  logic [DEPTH-1:0]        kept_full;
  logic [DEPTH-1:0][28:0]  kept_entry;
  logic [DEPTH-1:0]        open;
  logic                    accept;
  logic [DEPTH-1:0]        next_full;
  logic [DEPTH-1:0][28:0]  next_entry;

  assign entry = {queue_q, bus_q};

  // tdm_ready reaches the registers without a stage of its own, because
  // a transfer must free its entry at the same edge.
  always_comb begin
    transfer   = full[0] && tdm_ready;
    kept_full  = transfer ? {1'b0, full[DEPTH-1:1]} : full;
    kept_entry = transfer ? {entry[DEPTH-1], entry[DEPTH-1:1]} : entry;

    // first empty entry
    open   = ~kept_full & {kept_full[DEPTH-2:0], 1'b1};
    accept = in_valid && !kept_full[DEPTH-1];

    next_full  = kept_full;
    next_entry = kept_entry;
    for (int i = 0; i < DEPTH; i++)
      if (accept && open[i]) begin
        next_full[i]  = 1'b1;
        next_entry[i] = {in_channel, in_sample};
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      full     <= '0;
      bus_q    <= '0;
      out_drop <= 1'b0;
    end else begin
      full     <= next_full;
      bus_q    <= next_entry[0];
      out_drop <= in_valid && !accept;
    end

  always_ff @(posedge clk)
    queue_q <= next_entry[DEPTH-1:1];

  assign tdm_valid   = full[0];
  assign tdm_channel = bus_q[28:24];
  assign tdm_sample  = bus_q[23:0];

endmodule
