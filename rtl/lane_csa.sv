// Carry-save compressor: levels of full adders that reduce rows to fewer rows of the same sum, modulo 2^W.
module lane_csa #(
  parameter int W        = 26,
  parameter int ROWS_IN  = 3,
  parameter int ROWS_OUT = 2
) (
  input  logic [ROWS_IN-1:0][W-1:0]  rows_in,
  output logic [ROWS_OUT-1:0][W-1:0] rows_out
);

  // TREE SHAPE
  function automatic int reduce(int count);
    return (count / 3) * 2 + (count % 3);
  endfunction

  function automatic int count_at(int level);
    int count;
    count = ROWS_IN;
    for (int l = 0; l < level; l++)
      count = reduce(count);
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS_IN;
    levels = 0;
    for (int l = 0; l < 16; l++) begin
      if (count > ROWS_OUT) begin
        count  = reduce(count);
        levels = levels + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL  = count_at(LEVELS);

  logic [LEVELS:0][ROWS_IN-1:0][W-1:0] level_rows;

  assign level_rows[0] = rows_in;

  // FULL-ADDER LEVELS
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = count_at(l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = reduce(COUNT);

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [W-1:0] a;
      logic [W-1:0] b;
      logic [W-1:0] c;
      logic [W-2:0] carry;

      assign a     = level_rows[l][3*g];
      assign b     = level_rows[l][3*g+1];
      assign c     = level_rows[l][3*g+2];
      assign carry = (a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0]) | (b[W-2:0] & c[W-2:0]);

      assign level_rows[l+1][2*g]   = a ^ b ^ c;
      assign level_rows[l+1][2*g+1] = {carry, 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign level_rows[l+1][r - GROUPS] = level_rows[l][r];
    end

    for (genvar r = NEXT; r < ROWS_IN; r++) begin : g_unused
      assign level_rows[l+1][r] = '0;
    end
  end

  // OUTPUT ROWS
  for (genvar r = 0; r < ROWS_OUT; r++) begin : g_out
    if (r < FINAL) begin : g_row
      assign rows_out[r] = level_rows[LEVELS][r];
    end else begin : g_zero
      assign rows_out[r] = '0;
    end
  end

endmodule
