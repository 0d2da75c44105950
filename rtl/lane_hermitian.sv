// Real quadratic form A of a Hermitian Gram term (Hd, Hu) under the panel co-phases, two cycles from terms to sum.
module lane_hermitian (
  input  logic              clk,

  // Selects come one cycle ahead of the terms they apply to.
  input  logic [5:0]        swap_next,
  input  logic [5:0]        negate_a_next,
  input  logic [2:0]        negate_count_next,

  input  logic [3:0][21:0]  diagonal,           // Hd[g]
  input  logic [11:0][21:0] upper,              // Hu pair p: re at 2p, im at 2p+1

  output logic [25:0]       form
);

  localparam int W       = 26;
  localparam int ROWS    = 11;
  localparam int PARTIAL = 4;

  logic [5:0]                swap;
  logic [5:0]                negate_a;
  logic [2:0]                negate_count;
  logic [ROWS-1:0][W-1:0]    rows;
  logic [PARTIAL-1:0][W-1:0] partial;
  logic [PARTIAL-1:0][W-1:0] partial_q;
  logic [1:0][W-1:0]         final_rows;

  // SELECT REGISTERS
  always_ff @(posedge clk) begin
    swap         <= swap_next;
    negate_a     <= negate_a_next;
    negate_count <= negate_count_next;
  end

  // DIAGONAL
  for (genvar g = 0; g < 4; g++) begin : g_diagonal
    assign rows[g] = {4'b0, ~diagonal[g][21], diagonal[g][20:0]};
  end

  // PAIRS, REAL PART OF THE QUARTER TURN, DOUBLED
  for (genvar p = 0; p < 6; p++) begin : g_pair
    logic [21:0] pick;

    assign pick      = (swap[p] ? upper[2*p+1] : upper[2*p]) ^ {22{negate_a[p]}};
    assign rows[4+p] = {3'b0, ~pick[21], pick[20:0], 1'b0};
  end

  // The offsets of 4 single and 6 doubled terms add up to -2^25, as in the complex form.
  assign rows[10] = {1'b1, 21'b0, negate_count, 1'b0};

  // FIRST CYCLE
  lane_csa #(.W(W), .ROWS_IN(ROWS), .ROWS_OUT(PARTIAL)) u_tree (
    .rows_in  (rows),
    .rows_out (partial)
  );

  always_ff @(posedge clk) begin
    partial_q <= partial;
  end

  // SECOND CYCLE
  lane_csa #(.W(W), .ROWS_IN(PARTIAL), .ROWS_OUT(2)) u_final (
    .rows_in  (partial_q),
    .rows_out (final_rows)
  );

  always_ff @(posedge clk) begin
    form <= final_rows[0] + final_rows[1];
  end

endmodule
