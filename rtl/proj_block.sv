// Rotated sums of one off-diagonal 4x4 block: G(l,l), G(l',l'), G(l,l') and its mirror.
module proj_block (
  input  logic          clk,
  input  logic [511:0]   block_words,     // word 2a + b[1] holds (a, b) in half b[0]
  input  logic [3:0]     beam,            // beam in the rotators' first stage
  input  logic [1:0]     row_offset,      // q in the row stage
  input  logic [1:0]     column_offset,   // q in the column stage
  output logic [175:0]   block_sums       // 22-bit re, im of S0, Sba, Sb, Sa from bit 0 up
);

  logic signed [17:0] rotated_re [4][4];
  logic signed [17:0] rotated_im [4][4];
  logic               round_re [4][4];
  logic               round_im [4][4];
  logic [31:0]        diagonal_stage [4];
  logic [31:0]        diagonal_late [4];

  logic signed [19:0] plain_re [4];      // sum over b of z, row a
  logic signed [19:0] plain_im [4];
  logic signed [19:0] turned_re [4];     // sum over b of j^(qb) z, row a
  logic signed [19:0] turned_im [4];
  logic [21:0]        sums_re [4];       // S0, Sba, Sb, Sa
  logic [21:0]        sums_im [4];

  // ROTATORS
  // Slot (a, b) always carries lag b - a, so each rotator has a fixed lag and
  // the lag-0 slots need no rotation.
  for (genvar a = 0; a < 4; a++) begin : gen_row
    for (genvar b = 0; b < 4; b++) begin : gen_column
      if (a == b) begin : gen_plain
        always_ff @(posedge clk) begin
          diagonal_stage[a] <= block_words[64*(2*a + b/2) + 32*(b%2) +: 32];
          diagonal_late[a]  <= diagonal_stage[a];
        end
        assign rotated_re[a][b] = 18'(signed'(diagonal_late[a][15:0]));
        assign rotated_im[a][b] = 18'(signed'(diagonal_late[a][31:16]));
        assign round_re[a][b]   = 1'b0;
        assign round_im[a][b]   = 1'b0;
      end else begin : gen_rotated
        twiddle_rotator #(.LAG(b - a)) u_rotator (
          .clk         (clk),
          .entry       (block_words[64*(2*a + b/2) + 32*(b%2) +: 32]),
          .beam        (beam),
          .rotated_re  (rotated_re[a][b]),
          .rotated_im  (rotated_im[a][b]),
          .round_re    (round_re[a][b]),
          .round_im    (round_im[a][b])
        );
      end
    end
  end

  // TURNED SUMS
  // A quarter turn j^t takes the real or imaginary half and may negate it.
  // A rotated term is a floor part f and a rounding bit c, and -(f + c) is
  // ~f + ~c, so a negated term goes in as a one's complement with its bit
  // inverted and each sum stays a single multi-operand adder.
  function automatic logic [21:0] turned_sum(input logic [3:0][21:0] re, input logic [3:0][21:0] im,
                                             input logic [3:0] carry_re, input logic [3:0] carry_im,
                                             input logic [3:0][1:0] turn, input logic imaginary);
    logic [21:0] total;
    logic [21:0] pick;
    logic        pick_carry;
    logic        negate;
    logic [2:0]  ones;
    total = '0;
    ones  = '0;
    for (int n = 0; n < 4; n++) begin
      if (imaginary) begin
        pick       = turn[n][0] ? re[n] : im[n];
        pick_carry = turn[n][0] ? carry_re[n] : carry_im[n];
        negate     = turn[n][1];
      end else begin
        pick       = turn[n][0] ? im[n] : re[n];
        pick_carry = turn[n][0] ? carry_im[n] : carry_re[n];
        negate     = turn[n][0] ^ turn[n][1];
      end
      total = total + (pick ^ {22{negate}});
      ones  = ones + 3'(pick_carry ^ negate);
    end
    return total + 22'(ones);
  endfunction

  // ROW SUMS
  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      logic [3:0][21:0] re;
      logic [3:0][21:0] im;
      logic [3:0]       carry_re;
      logic [3:0]       carry_im;
      logic [3:0][1:0]  turn;
      for (int b = 0; b < 4; b++) begin
        re[b]       = 22'(rotated_re[a][b]);
        im[b]       = 22'(rotated_im[a][b]);
        carry_re[b] = round_re[a][b];
        carry_im[b] = round_im[a][b];
        turn[b]     = 2'(row_offset * 2'(b));
      end
      plain_re[a]  <= 20'(turned_sum(re, im, carry_re, carry_im, '0, 1'b0));
      plain_im[a]  <= 20'(turned_sum(re, im, carry_re, carry_im, '0, 1'b1));
      turned_re[a] <= 20'(turned_sum(re, im, carry_re, carry_im, turn, 1'b0));
      turned_im[a] <= 20'(turned_sum(re, im, carry_re, carry_im, turn, 1'b1));
    end
  end

  // COLUMN SUMS
  always_ff @(posedge clk) begin
    logic [3:0][21:0] plain_column_re;
    logic [3:0][21:0] plain_column_im;
    logic [3:0][21:0] turned_column_re;
    logic [3:0][21:0] turned_column_im;
    logic [3:0][1:0]  turn;
    for (int a = 0; a < 4; a++) begin
      plain_column_re[a]  = 22'(plain_re[a]);
      plain_column_im[a]  = 22'(plain_im[a]);
      turned_column_re[a] = 22'(turned_re[a]);
      turned_column_im[a] = 22'(turned_im[a]);
      turn[a]             = 2'(-(column_offset * 2'(a)));
    end
    sums_re[0] <= turned_sum(plain_column_re, plain_column_im, '0, '0, '0, 1'b0);
    sums_im[0] <= turned_sum(plain_column_re, plain_column_im, '0, '0, '0, 1'b1);
    sums_re[1] <= turned_sum(turned_column_re, turned_column_im, '0, '0, turn, 1'b0);
    sums_im[1] <= turned_sum(turned_column_re, turned_column_im, '0, '0, turn, 1'b1);
    sums_re[2] <= turned_sum(turned_column_re, turned_column_im, '0, '0, '0, 1'b0);
    sums_im[2] <= turned_sum(turned_column_re, turned_column_im, '0, '0, '0, 1'b1);
    sums_re[3] <= turned_sum(plain_column_re, plain_column_im, '0, '0, turn, 1'b0);
    sums_im[3] <= turned_sum(plain_column_re, plain_column_im, '0, '0, turn, 1'b1);
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      block_sums[44*k +: 22]      = sums_re[k];
      block_sums[44*k + 22 +: 22] = sums_im[k];
    end
  end

endmodule
