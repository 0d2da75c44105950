// Rotated sums of one off-diagonal 4x4 block: G(l,l), G(l',l'), G(l,l') and its mirror.
module proj_block (
  input  logic          clk,
  input  logic [511:0]   block_words,     // word 2a + b[1] holds (a, b) in half b[0]
  input  logic [3:0]     beam,            // beam, one clock ahead of block_words
  input  logic [1:0]     row_offset,      // q of the row stage, one clock ahead
  input  logic [1:0]     column_offset,   // q of the column stage, one clock ahead
  output logic [175:0]   block_sums       // 22-bit re, im of S0, Sba, Sb, Sa from bit 0 up
);

  logic signed [17:0] rotated_re [4][4];
  logic signed [17:0] rotated_im [4][4];
  logic               round_re [4][4];
  logic               round_im [4][4];
  logic [31:0]        diagonal_stage [4];
  logic [31:0]        diagonal_middle [4];
  logic [31:0]        diagonal_late [4];

  logic signed [19:0] plain_re [4];      // sum over b of z, row a
  logic signed [19:0] plain_im [4];
  logic signed [19:0] turned_re [4];     // sum over b of j^(qb) z, row a
  logic signed [19:0] turned_im [4];
  logic [21:0]        sums_re [4];       // S0, Sba, Sb, Sa
  logic [21:0]        sums_im [4];
  // swaps of terms 3 and 1 and negations of terms 3 to 1 of a turned sum
  // (term 0 is never turned and term 2 never swapped)
  typedef struct packed {
    logic [1:0] swap;
    logic [2:0] negate;
  } turns_t;

  turns_t [3:0][1:0]  row_turns_q;       // each row, re and im
  turns_t [1:0][1:0]  column_turns_q;    // Sba and Sa, re and im

  // STAGE SELECTS
  // Terms k = 0 to 3 are turned by j^(qk) in the row stage and j^(-qk) in
  // the column stage. With x = q1 ^ q0 the turns are 0, q, 2q = (q0, 0) and
  // 3q = (x, q0), so terms 1 and 3 swap on q0, and the real half of a
  // forward turn negates terms 3 to 1 on q1, q0 and x. A backward turn
  // negates on x, q0 and q1, and the imaginary half has the two the other
  // way round. q comes a clock early and each sum has its own select flops.
  function automatic turns_t turns_of(input logic [1:0] q, input logic forward, input logic imaginary);
    turns_t turns;
    turns.swap   = {q[0], q[0]};
    turns.negate = (forward ^ imaginary) ? {q[1], q[0], q[1] ^ q[0]} : {q[1] ^ q[0], q[0], q[1]};
    return turns;
  endfunction

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      row_turns_q[a][0] <= turns_of(row_offset, 1'b1, 1'b0);
      row_turns_q[a][1] <= turns_of(row_offset, 1'b1, 1'b1);
    end
    for (int k = 0; k < 2; k++) begin
      column_turns_q[k][0] <= turns_of(column_offset, 1'b0, 1'b0);
      column_turns_q[k][1] <= turns_of(column_offset, 1'b0, 1'b1);
    end
  end

  // ROTATORS
  // Slot (a, b) always carries lag b - a, so each rotator has a fixed lag and
  // the lag-0 slots need no rotation.
  for (genvar a = 0; a < 4; a++) begin : gen_row
    for (genvar b = 0; b < 4; b++) begin : gen_column
      if (a == b) begin : gen_plain
        always_ff @(posedge clk) begin
          diagonal_stage[a]  <= block_words[64*(2*a + b/2) + 32*(b%2) +: 32];
          diagonal_middle[a] <= diagonal_stage[a];
          diagonal_late[a]   <= diagonal_middle[a];
        end
        assign rotated_re[a][b] = 18'(signed'(diagonal_late[a][15:0]));
        assign rotated_im[a][b] = 18'(signed'(diagonal_late[a][31:16]));
        assign round_re[a][b]   = 1'b0;
        assign round_im[a][b]   = 1'b0;
      end else begin : gen_rotated
        twiddle_rotator #(.LAG(b - a)) u_rotator (
          .clk         (clk),
          .beam        (beam),
          .entry       (block_words[64*(2*a + b/2) + 32*(b%2) +: 32]),
          .rotated_re  (rotated_re[a][b]),
          .rotated_im  (rotated_im[a][b]),
          .round_re    (round_re[a][b]),
          .round_im    (round_im[a][b])
        );
      end
    end
  end

  // TURNED SUMS
  // A quarter turn takes the real or imaginary half and may negate it. A
  // rotated term is a floor part f and a rounding bit c, and -(f + c) is
  // ~f + ~c, so a negated term goes in as a one's complement with its bit
  // inverted and each sum stays a single multi-operand adder.
  function automatic logic [21:0] turned_sum(input logic [3:0][21:0] re, input logic [3:0][21:0] im,
                                             input logic [3:0] carry_re, input logic [3:0] carry_im,
                                             input logic [3:0] swap, input logic [3:0] negate,
                                             input logic imaginary);
    logic [21:0] total;
    logic [21:0] pick;
    logic        pick_carry;
    logic [2:0]  ones;
    total = '0;
    ones  = '0;
    for (int n = 0; n < 4; n++) begin
      if (swap[n] ^ imaginary) begin
        pick       = im[n];
        pick_carry = carry_im[n];
      end else begin
        pick       = re[n];
        pick_carry = carry_re[n];
      end
      total = total + (pick ^ {22{negate[n]}});
      ones  = ones + 3'(pick_carry ^ negate[n]);
    end
    return total + 22'(ones);
  endfunction

  function automatic logic [3:0] swaps(input logic [1:0] swap);
    return {swap[1], 1'b0, swap[0], 1'b0};
  endfunction

  function automatic logic [3:0] negations(input logic [2:0] negate);
    return {negate, 1'b0};
  endfunction

  // ROW SUMS
  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      logic [3:0][21:0] re;
      logic [3:0][21:0] im;
      logic [3:0]       carry_re;
      logic [3:0]       carry_im;
      for (int b = 0; b < 4; b++) begin
        re[b]       = 22'(rotated_re[a][b]);
        im[b]       = 22'(rotated_im[a][b]);
        carry_re[b] = round_re[a][b];
        carry_im[b] = round_im[a][b];
      end
      plain_re[a]  <= 20'(turned_sum(re, im, carry_re, carry_im, '0, '0, 1'b0));
      plain_im[a]  <= 20'(turned_sum(re, im, carry_re, carry_im, '0, '0, 1'b1));
      turned_re[a] <= 20'(turned_sum(re, im, carry_re, carry_im, swaps(row_turns_q[a][0].swap),
                                     negations(row_turns_q[a][0].negate), 1'b0));
      turned_im[a] <= 20'(turned_sum(re, im, carry_re, carry_im, swaps(row_turns_q[a][1].swap),
                                     negations(row_turns_q[a][1].negate), 1'b1));
    end
  end

  // COLUMN SUMS
  always_ff @(posedge clk) begin
    logic [3:0][21:0] plain_column_re;
    logic [3:0][21:0] plain_column_im;
    logic [3:0][21:0] turned_column_re;
    logic [3:0][21:0] turned_column_im;
    for (int a = 0; a < 4; a++) begin
      plain_column_re[a]  = 22'(plain_re[a]);
      plain_column_im[a]  = 22'(plain_im[a]);
      turned_column_re[a] = 22'(turned_re[a]);
      turned_column_im[a] = 22'(turned_im[a]);
    end
    sums_re[0] <= turned_sum(plain_column_re, plain_column_im, '0, '0, '0, '0, 1'b0);
    sums_im[0] <= turned_sum(plain_column_re, plain_column_im, '0, '0, '0, '0, 1'b1);
    sums_re[1] <= turned_sum(turned_column_re, turned_column_im, '0, '0, swaps(column_turns_q[0][0].swap),
                             negations(column_turns_q[0][0].negate), 1'b0);
    sums_im[1] <= turned_sum(turned_column_re, turned_column_im, '0, '0, swaps(column_turns_q[0][1].swap),
                             negations(column_turns_q[0][1].negate), 1'b1);
    sums_re[2] <= turned_sum(turned_column_re, turned_column_im, '0, '0, '0, '0, 1'b0);
    sums_im[2] <= turned_sum(turned_column_re, turned_column_im, '0, '0, '0, '0, 1'b1);
    sums_re[3] <= turned_sum(plain_column_re, plain_column_im, '0, '0, swaps(column_turns_q[1][0].swap),
                             negations(column_turns_q[1][0].negate), 1'b0);
    sums_im[3] <= turned_sum(plain_column_re, plain_column_im, '0, '0, swaps(column_turns_q[1][1].swap),
                             negations(column_turns_q[1][1].negate), 1'b1);
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      block_sums[44*k +: 22]      = sums_re[k];
      block_sums[44*k + 22 +: 22] = sums_im[k];
    end
  end

endmodule
