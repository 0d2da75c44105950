// Complex quadratic form of a 4x4 Gram term under the panel co-phases, two cycles from terms to sum.
module lane_quadratic (
  input  logic              clk,

  // Selects come one cycle ahead of the terms they apply to.
  input  logic [5:0]        swap_next,          // per panel pair 01 02 03 12 13 23
  input  logic [5:0]        negate_a_next,
  input  logic [5:0]        negate_b_next,
  input  logic [3:0]        negate_count_next,

  input  logic [31:0][21:0] terms,              // M[g][g'] re at 2(4g+g'), im next

  output logic [25:0]       form_re,
  output logic [25:0]       form_im
);

  localparam int W       = 26;
  localparam int ROWS    = 17;
  localparam int PARTIAL = 4;

  function automatic int pair_index(int g, int h);
    if (g == 0)
      return h - 1;
    else if (g == 1)
      return h + 1;
    else
      return 5;
  endfunction

  logic [1:0][5:0]           swap;             // copies for the upper and the lower term of a pair
  logic [5:0]                negate_a;
  logic [5:0]                negate_b;
  logic [3:0]                negate_count;
  logic [ROWS-1:0][W-1:0]    rows_re;
  logic [ROWS-1:0][W-1:0]    rows_im;
  logic [PARTIAL-1:0][W-1:0] partial_re;
  logic [PARTIAL-1:0][W-1:0] partial_im;
  logic [PARTIAL-1:0][W-1:0] partial_re_q;
  logic [PARTIAL-1:0][W-1:0] partial_im_q;
  logic [1:0][W-1:0]         final_re;
  logic [1:0][W-1:0]         final_im;

  // SELECT REGISTERS
  // Each form keeps its own copy, which spares the selects a die-wide fanout.
  always_ff @(posedge clk) begin
    swap         <= {2{swap_next}};
    negate_a     <= negate_a_next;
    negate_b     <= negate_b_next;
    negate_count <= negate_count_next;
  end

  // QUARTER TURNS
  // Each term enters the tree offset by 2^21 (sign bit inverted), and a negated
  // term enters as its ones' complement. The constant row takes the 16 offsets
  // back and adds one per negated term.
  for (genvar t = 0; t < 16; t++) begin : g_term
    localparam int G = t / 4;
    localparam int H = t % 4;

    logic [21:0] term_re;
    logic [21:0] term_im;
    logic [21:0] pick_re;
    logic [21:0] pick_im;

    assign term_re = terms[2*t];
    assign term_im = terms[2*t+1];

    if (G == H) begin : g_diagonal
      assign pick_re = term_re;
      assign pick_im = term_im;
    end else if (G < H) begin : g_upper
      localparam int P = pair_index(G, H);
      assign pick_re = (swap[0][P] ? term_im : term_re) ^ {22{negate_a[P]}};
      assign pick_im = (swap[0][P] ? term_re : term_im) ^ {22{negate_b[P]}};
    end else begin : g_lower
      localparam int P = pair_index(H, G);
      assign pick_re = (swap[1][P] ? term_im : term_re) ^ {22{negate_b[P]}};
      assign pick_im = (swap[1][P] ? term_re : term_im) ^ {22{negate_a[P]}};
    end

    assign rows_re[t] = {4'b0, ~pick_re[21], pick_re[20:0]};
    assign rows_im[t] = {4'b0, ~pick_im[21], pick_im[20:0]};
  end

  assign rows_re[16] = {1'b1, 21'b0, negate_count};
  assign rows_im[16] = {1'b1, 21'b0, negate_count};

  // FIRST CYCLE
  lane_csa #(.W(W), .ROWS_IN(ROWS), .ROWS_OUT(PARTIAL)) u_tree_re (
    .rows_in  (rows_re),
    .rows_out (partial_re)
  );

  lane_csa #(.W(W), .ROWS_IN(ROWS), .ROWS_OUT(PARTIAL)) u_tree_im (
    .rows_in  (rows_im),
    .rows_out (partial_im)
  );

  always_ff @(posedge clk) begin
    partial_re_q <= partial_re;
    partial_im_q <= partial_im;
  end

  // SECOND CYCLE
  lane_csa #(.W(W), .ROWS_IN(PARTIAL), .ROWS_OUT(2)) u_final_re (
    .rows_in  (partial_re_q),
    .rows_out (final_re)
  );

  lane_csa #(.W(W), .ROWS_IN(PARTIAL), .ROWS_OUT(2)) u_final_im (
    .rows_in  (partial_im_q),
    .rows_out (final_im)
  );

  always_ff @(posedge clk) begin
    form_re <= final_re[0] + final_re[1];
    form_im <= final_im[0] + final_im[1];
  end

endmodule
