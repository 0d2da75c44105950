// Partial products of the square of a 27-bit signed value, as rows whose sum modulo 2^54 is the square or its negation.
module lane_square_rows #(
  parameter bit NEGATE = 1'b0
) (
  input  logic [25:0]       ones,      // value, or its ones' complement when negative
  input  logic              negative,
  output logic [15:0][53:0] rows       // row 15 is a constant
);

  // With u the ones' complement of a negative value v, v^2 = u^2 + 2u + 1.
  // u^2 is the diagonal bits u_i at 2i and the cross products u_i u_j at
  // i + j + 1. Line i spans bits 2i to i + 26, so lines i and i + 13 never
  // overlap for i from 1 to 12 and share one row.
  function automatic logic [53:0] line_support(int i);
    logic [53:0] support;
    support = '0;
    support[2*i] = 1'b1;
    for (int j = i + 1; j < 26; j++)
      support[i+j+1] = 1'b1;
    return support;
  endfunction

  function automatic logic [53:0] row_support(int r);
    if (r < 12)
      return line_support(r + 1) | line_support(r + 14);
    else if (r == 12)
      return line_support(0);
    else if (r == 13)
      return line_support(13);
    else
      return 54'h7ffffff;
  endfunction

  // A negated row is its dots inverted, less the sum of its dot weights:
  // -x = (x ^ support) - support for x inside its support.
  function automatic logic [53:0] negate_constant();
    logic [53:0] total;
    total = '0;
    for (int r = 0; r < 15; r++)
      total = total - row_support(r);
    return total;
  endfunction

  logic [25:0][53:0] lines;
  logic [14:0][53:0] raw;

  for (genvar i = 0; i < 26; i++) begin : g_line
    always_comb begin
      lines[i] = '0;
      lines[i][2*i] = ones[i];
      for (int j = i + 1; j < 26; j++)
        lines[i][i+j+1] = ones[i] & ones[j];
    end
  end

  for (genvar r = 1; r < 13; r++) begin : g_packed
    assign raw[r-1] = lines[r] | lines[r+13];
  end

  assign raw[12] = lines[0];
  assign raw[13] = lines[13];
  assign raw[14] = 54'({ones & {26{negative}}, negative});

  for (genvar r = 0; r < 15; r++) begin : g_row
    if (NEGATE) begin : g_negate
      assign rows[r] = raw[r] ^ row_support(r);
    end else begin : g_plain
      assign rows[r] = raw[r];
    end
  end

  assign rows[15] = NEGATE ? negate_constant() : 54'd0;

endmodule
