// Pipelined 2x2 determinant (left * right - cross_re^2 - cross_im^2) of 27-bit signed operands, four clocks to the result.
module lane_determinant (
  input  logic        clk,

  input  logic [26:0] left,
  input  logic [26:0] right,
  input  logic [26:0] cross_re,
  input  logic [26:0] cross_im,

  output logic [53:0] det
);

  localparam int ROWS    = 46;
  localparam int PARTIAL = 10;

  logic [27:0] right_wide;
  logic [13:0] digit_one;
  logic [13:0] digit_two;
  logic [13:0] digit_negate;

  logic [26:0] left_q;
  logic [13:0] digit_one_q;
  logic [13:0] digit_two_q;
  logic [13:0] digit_negate_q;
  logic [25:0] re_ones_q;
  logic        re_negative_q;
  logic [25:0] im_ones_q;
  logic        im_negative_q;

  logic [14:0][53:0]        product_rows;
  logic [15:0][53:0]        re_rows;
  logic [15:0][53:0]        im_rows;
  logic [ROWS-1:0][53:0]    rows;
  logic [PARTIAL-1:0][53:0] partial;
  logic [PARTIAL-1:0][53:0] partial_q;
  logic [1:0][53:0]         merged;
  logic [1:0][53:0]         merged_q;

  // BOOTH DIGITS
  assign right_wide = {right[26], right};

  for (genvar i = 0; i < 14; i++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high   = right_wide[2*i+1];
    assign middle = right_wide[2*i];
    if (i == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_next
      assign low = right_wide[2*i-1];
    end

    assign digit_one[i]    = middle ^ low;
    assign digit_two[i]    = (high & ~middle & ~low) | (~high & middle & low);
    assign digit_negate[i] = high;
  end

  // OPERAND REGISTERS
  always_ff @(posedge clk) begin
    left_q         <= left;
    digit_one_q    <= digit_one;
    digit_two_q    <= digit_two;
    digit_negate_q <= digit_negate;
    re_ones_q      <= cross_re[25:0] ^ {26{cross_re[26]}};
    re_negative_q  <= cross_re[26];
    im_ones_q      <= cross_im[25:0] ^ {26{cross_im[26]}};
    im_negative_q  <= cross_im[26];
  end

  // PARTIAL PRODUCTS
  // The squares enter negated, dot by dot, so the product and both squares
  // share one carry-save tree. Their constants are folded into one row.
  lane_product_rows u_product (
    .multiplicand (left_q),
    .digit_one    (digit_one_q),
    .digit_two    (digit_two_q),
    .digit_negate (digit_negate_q),
    .rows         (product_rows)
  );

  lane_square_rows #(.NEGATE(1'b1)) u_square_re (
    .ones     (re_ones_q),
    .negative (re_negative_q),
    .rows     (re_rows)
  );

  lane_square_rows #(.NEGATE(1'b1)) u_square_im (
    .ones     (im_ones_q),
    .negative (im_negative_q),
    .rows     (im_rows)
  );

  assign rows[14:0]  = product_rows;
  assign rows[29:15] = re_rows[14:0];
  assign rows[44:30] = im_rows[14:0];
  assign rows[45]    = re_rows[15] + im_rows[15];

  // FIRST TREE STAGE
  lane_csa #(.W(54), .ROWS_IN(ROWS), .ROWS_OUT(PARTIAL)) u_tree (
    .rows_in  (rows),
    .rows_out (partial)
  );

  always_ff @(posedge clk) begin
    partial_q <= partial;
  end

  // SECOND TREE STAGE
  lane_csa #(.W(54), .ROWS_IN(PARTIAL), .ROWS_OUT(2)) u_merge (
    .rows_in  (partial_q),
    .rows_out (merged)
  );

  always_ff @(posedge clk) begin
    merged_q <= merged;
  end

  // CARRY-PROPAGATE ADD
  always_ff @(posedge clk) begin
    det <= merged_q[0] + merged_q[1];
  end

endmodule
