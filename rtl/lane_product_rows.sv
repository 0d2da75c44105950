// Radix-4 Booth partial products of a 27x27 signed product, as 15 rows whose sum modulo 2^54 is the product.
module lane_product_rows (
  input  logic [26:0]       multiplicand,
  input  logic [13:0]       digit_one,     // Booth digit is +-1
  input  logic [13:0]       digit_two,     // Booth digit is +-2
  input  logic [13:0]       digit_negate,
  output logic [14:0][53:0] rows
);

  // Every row enters with its sign bit inverted, which adds 2^28 at its weight.
  // The constant takes all of those back.
  function automatic logic [53:0] sign_constant();
    logic [53:0] total;
    total = '0;
    for (int i = 0; i < 14; i++)
      total = total - (54'd1 << (28 + 2 * i));
    return total;
  endfunction

  localparam logic [53:0] SIGN_CONSTANT = sign_constant();

  logic [28:0] single;
  logic [28:0] double;
  logic [53:0] negate_bits;

  assign single = {{2{multiplicand[26]}}, multiplicand};
  assign double = {multiplicand[26], multiplicand, 1'b0};

  // PARTIAL PRODUCTS
  for (genvar i = 0; i < 14; i++) begin : g_row
    logic [28:0] magnitude;
    logic [28:0] term;

    assign magnitude = ({29{digit_one[i]}} & single) | ({29{digit_two[i]}} & double);
    assign term      = magnitude ^ {29{digit_negate[i]}};

    assign rows[i]   = 54'({~term[28], term[27:0]}) << (2 * i);
  end

  // NEGATE CARRIES AND SIGN CONSTANT
  always_comb begin
    negate_bits = '0;
    for (int i = 0; i < 14; i++)
      negate_bits[2*i] = digit_negate[i];
  end

  assign rows[14] = SIGN_CONSTANT | negate_bits;

endmodule
