// Three-operand adder modulo 2^W with up to two carry-ins: one full-adder level and one carry-propagate add.
module lane_add3 #(
  parameter int W = 27
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  input  logic [W-1:0] c,
  input  logic         carry_a,
  input  logic         carry_b,
  output logic [W-1:0] sum
);

  logic [2:0][W-1:0] rows;
  logic [1:0][W-1:0] reduced;

  assign rows[0] = a;
  assign rows[1] = b;
  assign rows[2] = c;

  lane_csa #(.W(W), .ROWS_IN(3), .ROWS_OUT(2)) u_csa (
    .rows_in  (rows),
    .rows_out (reduced)
  );

  // The carry row has a free low bit for carry_a. carry_b rides in below the
  // least significant bit, where the constant one turns it into a carry.
  assign sum = W'(({reduced[0], 1'b1} + {reduced[1][W-1:1], carry_a, carry_b}) >> 1);

endmodule
