// ===================================================================
// gw_carry_save.sv
// Carry-save reduction of several rows to two
// ===================================================================

// ROWS must be at least 2.
module gw_carry_save #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 48
) (
  input  logic [ROWS-1:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Rows left after a number of levels, each level taking three rows to two
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    for (int l = 0; l < 32; l++)
      if (rows_after(l) > 2)
        levels = l + 1;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  always_comb begin
    logic [ROWS-1:0][WIDTH-1:0] work;
    logic [ROWS-1:0][WIDTH-1:0] next;
    int                         count;
    int                         triples;

    work = operand;
    for (int l = 0; l < LEVELS; l++) begin
      count   = rows_after(l);
      triples = count / 3;
      next    = '0;

      // full adders on each complete triple
      for (int t = 0; t < ROWS / 3; t++)
        if (t < triples) begin
          next[2*t]   = work[3*t] ^ work[3*t+1] ^ work[3*t+2];
          next[2*t+1] = (work[3*t] & work[3*t+1] | work[3*t] & work[3*t+2] |
                         work[3*t+1] & work[3*t+2]) << 1;
        end

      // rows left over pass to the next level
      for (int u = 0; u < ROWS; u++)
        if (u >= 3 * triples && u < count)
          next[u - triples] = work[u];

      work = next;
    end

    sum   = work[0];
    carry = work[1];
  end

endmodule
