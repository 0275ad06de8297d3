// ===================================================================
// gw_stream_table.sv
// Stream ID table with registered lookup
// ===================================================================

module gw_stream_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // register file port
  input  logic        tbl_write,
  input  logic [3:0]  tbl_entry,
  input  logic [63:0] tbl_id,
  input  logic [2:0]  tbl_stream,
  input  logic        tbl_valid,
  input  logic [3:0]  tbl_rd_entry,
  output logic [63:0] tbl_rd_id,
  output logic [2:0]  tbl_rd_stream,
  output logic        tbl_rd_valid,

  // lookup from the parser
  input  logic        lookup,
  input  logic [63:0] lookup_id,
  output logic        lookup_hit,
  output logic [2:0]  lookup_stream
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0][63:0] entry_id;
  logic [ENTRIES-1:0][2:0]  entry_stream;
  logic [ENTRIES-1:0]       entry_valid;

  // ---------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------
  // One clock gate per entry replaces a hold mux on every bit.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] id_q;
    logic [2:0]  stream_q;
    logic        valid_q;

    gw_clock_gate u_gate (
      .clk         (clk),
      .enable      (tbl_write && tbl_entry == 4'(e)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n)
      if (!rst_n) begin
        id_q     <= '0;
        stream_q <= '0;
        valid_q  <= 1'b0;
      end else begin
        id_q     <= tbl_id;
        stream_q <= tbl_stream;
        valid_q  <= tbl_valid;
      end

    assign entry_id[e]     = id_q;
    assign entry_stream[e] = stream_q;
    assign entry_valid[e]  = valid_q;
  end

  // ---------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------
  assign tbl_rd_id     = entry_id[tbl_rd_entry];
  assign tbl_rd_stream = entry_stream[tbl_rd_entry];
  assign tbl_rd_valid  = entry_valid[tbl_rd_entry];

  // ---------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------
  // The stream numbers are captured with the match vector. A table write
  // in the next cycle then cannot pair a new stream with the old ID.
  logic [ENTRIES-1:0]      match_q;
  logic [ENTRIES-1:0][2:0] match_stream_q;

  always_ff @(posedge clk)
    if (lookup)
      for (int e = 0; e < ENTRIES; e++) begin
        match_q[e]        <= entry_valid[e] && (entry_id[e] == lookup_id);
        match_stream_q[e] <= entry_stream[e];
      end

  // Lowest entry wins
  always_comb begin
    lookup_hit    = |match_q;
    lookup_stream = '0;
    for (int e = ENTRIES - 1; e >= 0; e--)
      if (match_q[e]) lookup_stream = match_stream_q[e];
  end

endmodule
