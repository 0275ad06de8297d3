// ===================================================================
// gw_rx_buffer.sv
// AXI4-Stream pin registers and beat buffer
// ===================================================================

module gw_rx_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Stream pins
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  // parser side
  input  logic        pop,
  input  logic        body_open,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [3:0]  head_bytes,
  output logic        head_last,
  output logic        head_user,
  output logic        next_valid,
  output logic [15:0] next_data
);

  localparam int DEPTH     = 3;
  localparam int BEAT_BITS = 64 + 4 + 2;

  // Beats from this index on wait until the parser has decided the header.
  // A short frame then cannot lie complete in the buffer during a gap fill,
  // which would push its commit far past its last beat.
  localparam logic [2:0] HEADER_BEATS = 3'd5;

  // ---------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------
  logic        ready_q;
  logic        in_valid;
  logic [63:0] in_data;
  logic [7:0]  in_keep;
  logic        in_last;
  logic        in_user;

  assign s_axis_tready = ready_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) in_valid <= 1'b0;
    else        in_valid <= s_axis_tvalid & ready_q;

  always_ff @(posedge clk)
    if (s_axis_tvalid & ready_q) begin
      in_data <= s_axis_tdata;
      in_keep <= s_axis_tkeep;
      in_last <= s_axis_tlast;
      in_user <= s_axis_tuser;
    end

  // ---------------------------------------------------------------
  // Beat buffer
  // ---------------------------------------------------------------
  // One-hot pointers keep the head and next reads to AND-OR muxes.
  logic [DEPTH-1:0][BEAT_BITS-1:0] beat_mem;
  logic [DEPTH-1:0] write_sel;
  logic [DEPTH-1:0] read_sel;
  logic [DEPTH-1:0] next_sel;
  logic [1:0]       beat_count;
  logic [3:0]       in_bytes;
  logic [BEAT_BITS-1:0] head_beat;
  logic [BEAT_BITS-1:0] next_beat;

  always_comb begin
    in_bytes = '0;
    for (int i = 0; i < 8; i++) in_bytes = in_bytes + 4'(in_keep[i]);
  end

  always_ff @(posedge clk)
    for (int i = 0; i < DEPTH; i++)
      if (in_valid && write_sel[i]) beat_mem[i] <= {in_user, in_last, in_bytes, in_data};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_sel  <= DEPTH'(1);
      read_sel   <= DEPTH'(1);
      beat_count <= '0;
    end else begin
      if (in_valid) write_sel <= {write_sel[DEPTH-2:0], write_sel[DEPTH-1]};
      if (pop)      read_sel  <= next_sel;
      beat_count <= beat_count + 2'(in_valid) - 2'(pop);
    end

  assign next_sel = {read_sel[DEPTH-2:0], read_sel[DEPTH-1]};

  always_comb begin
    head_beat = '0;
    next_beat = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_sel[i]) head_beat = head_beat | beat_mem[i];
      if (next_sel[i]) next_beat = next_beat | beat_mem[i];
    end
  end

  assign head_valid = beat_count != 2'd0;
  assign next_valid = beat_count[1];
  assign {head_user, head_last, head_bytes, head_data} = head_beat;
  assign next_data  = next_beat[15:0];

  // ---------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------
  // Ready is registered, so a beat is assumed to arrive whenever ready is
  // high. The count then covers the beat in the pin registers, the one that
  // may be taken at this edge and the one that the new ready admits.
  logic [2:0] pin_index;
  logic [2:0] arrival_index;
  logic [2:0] admit_index;
  logic [2:0] held_beats;
  logic       room;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        pin_index <= '0;
    else if (in_valid) pin_index <= in_last ? 3'd0 : arrival_index;

  always_comb begin
    arrival_index = (pin_index == 3'd7) ? 3'd7 : pin_index + 3'd1;
    if (in_valid)
      admit_index = in_last ? 3'(ready_q) : arrival_index + 3'(ready_q && arrival_index != 3'd7);
    else
      admit_index = pin_index + 3'(ready_q && pin_index != 3'd7);
    held_beats = 3'(beat_count) + 3'(in_valid) + 3'(ready_q) - 3'(pop);
    room       = held_beats < 3'(DEPTH);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) ready_q <= 1'b0;
    else        ready_q <= room && (admit_index < HEADER_BEATS || body_open);

endmodule
