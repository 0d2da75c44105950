// Diagonal-block Gram terms of one panel at a time: Hd, Hd2 and D[g][g].
module proj_diag #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic [64*LANES-1:0]   diagonal_words,   // four lanes: I parts, (0,1)(0,2), (1,2)(1,3), (2,3)(0,3);
                                                  // two lanes: I parts or (2,3)(0,3), then (0,1)(0,2) or (1,2)(1,3)
  input  logic [3:0]            beam,             // in the rotators' first stage
  input  logic [1:0]            offset,           // q in the contribution stage
  input  logic                  second_half,      // two lanes: the block's second cycle, in the contribution stage
  input  logic                  panel_start,      // first block cycle of a panel, in the sum stage
  input  logic                  negate_block,     // block 2g + 1, in the sum stage
  output logic [87:0]           panel_terms       // Hd, Hd2, D re, D im from bit 0 up, 22 bits each
);

  localparam int WORDS = LANES;

  // positions (a1, b1), (a2, b2) of the two entries of each four-lane word
  localparam logic [1:0] PAIR_A1 [4] = '{2'd0, 2'd0, 2'd1, 2'd2};
  localparam logic [1:0] PAIR_B1 [4] = '{2'd0, 2'd1, 2'd2, 2'd3};
  localparam logic [1:0] PAIR_A2 [4] = '{2'd0, 2'd0, 2'd1, 2'd0};
  localparam logic [1:0] PAIR_B2 [4] = '{2'd0, 2'd2, 2'd3, 2'd3};

  logic signed [17:0] low_re [WORDS];
  logic signed [17:0] low_im [WORDS];
  logic signed [17:0] high_re [WORDS];
  logic signed [17:0] high_im [WORDS];
  logic [3:0]         round [WORDS];        // low re, low im, high re, high im
  logic [63:0]        reals_stage;
  logic [63:0]        reals_late;
  logic [87:0]        contribution [WORDS];   // Gll, Gpp, Glp re, Glp im from bit 0 up
  logic [21:0]        add_hd;
  logic [21:0]        add_hd2;
  logic [21:0]        add_re;
  logic [21:0]        add_im;
  logic [21:0]        hd;
  logic [21:0]        hd2;
  logic [21:0]        d_re;
  logic [21:0]        d_im;

  // TURNED SUMS
  // As in the off-diagonal blocks: a negated term f + c goes in as ~f + ~c.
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

  // Contribution of two rotated entries z1 at (a1, b1) and z2 at (a2, b2) to
  // G(l,l), G(l',l') and G(l,l') of their block. The mirror of z adds
  // j^(qa) conj(z), which is conj(j^(-qa) z), or j^(2 - qa) z in the
  // imaginary half.
  function automatic logic [87:0] pair_contribution(input logic signed [17:0] z1_re, input logic signed [17:0] z1_im,
                                                    input logic signed [17:0] z2_re, input logic signed [17:0] z2_im,
                                                    input logic [3:0] rounding,
                                                    input logic [1:0] a1, input logic [1:0] b1,
                                                    input logic [1:0] a2, input logic [1:0] b2,
                                                    input logic [1:0] q);
    logic [3:0][21:0] re;
    logic [3:0][21:0] im;
    logic [3:0]       carry_re;
    logic [3:0]       carry_im;
    logic [3:0][1:0]  turn_offset;
    logic [3:0][1:0]  turn_cross_re;
    logic [3:0][1:0]  turn_cross_im;
    logic [21:0]      same;
    logic [21:0]      offset_sum;
    re       = {22'(z2_re), 22'(z2_re), 22'(z1_re), 22'(z1_re)};
    im       = {22'(z2_im), 22'(z2_im), 22'(z1_im), 22'(z1_im)};
    carry_re = {rounding[2], rounding[2], rounding[0], rounding[0]};
    carry_im = {rounding[3], rounding[3], rounding[1], rounding[1]};
    turn_offset   = {2'd0, 2'(q * (b2 - a2)), 2'd0, 2'(q * (b1 - a1))};
    turn_cross_re = {2'(-(q * a2)), 2'(q * b2), 2'(-(q * a1)), 2'(q * b1)};
    turn_cross_im = {2'd2 - 2'(q * a2), 2'(q * b2), 2'd2 - 2'(q * a1), 2'(q * b1)};
    same       = 22'(z1_re) + 22'(z2_re) + 22'(rounding[0]) + 22'(rounding[2]);
    offset_sum = turned_sum({22'd0, re[2], 22'd0, re[0]}, {22'd0, im[2], 22'd0, im[0]},
                            {1'b0, carry_re[2], 1'b0, carry_re[0]}, {1'b0, carry_im[2], 1'b0, carry_im[0]},
                            turn_offset, 1'b0);
    return {turned_sum(re, im, carry_re, carry_im, turn_cross_im, 1'b1),
            turned_sum(re, im, carry_re, carry_im, turn_cross_re, 1'b0),
            offset_sum << 1,
            same << 1};
  endfunction

  function automatic logic [87:0] reals_sum(input logic [63:0] reals, input logic [1:0] q);
    logic [3:0][21:0] re;
    logic [3:0][1:0]  turn;
    logic [21:0]      total;
    for (int a = 0; a < 4; a++) begin
      re[a]   = 22'(signed'(reals[16*a +: 16]));
      turn[a] = 2'(q * 2'(a));
    end
    total = re[0] + re[1] + re[2] + re[3];
    return {turned_sum(re, '0, '0, '0, turn, 1'b1), turned_sum(re, '0, '0, '0, turn, 1'b0), total, total};
  endfunction

  // ROTATORS AND REALS
  for (genvar w = 0; w < WORDS; w++) begin : gen_word
    if (LANES == 4 && w == 0) begin : gen_reals
      assign low_re[w]  = '0;
      assign low_im[w]  = '0;
      assign high_re[w] = '0;
      assign high_im[w] = '0;
      assign round[w]   = '0;
    end else begin : gen_pair
      // the high entry is (0,3) on the lane that carries (2,3)(0,3), else lag 2
      localparam int HIGH_LAG = (LANES == 4 && w == 3) || (LANES == 2 && w == 0) ? 3 : 2;

      twiddle_rotator #(.LAG(1)) u_low (
        .clk         (clk),
        .entry       (diagonal_words[64*w +: 32]),
        .beam        (beam),
        .rotated_re  (low_re[w]),
        .rotated_im  (low_im[w]),
        .round_re    (round[w][0]),
        .round_im    (round[w][1])
      );

      twiddle_rotator #(.LAG(HIGH_LAG)) u_high (
        .clk         (clk),
        .entry       (diagonal_words[64*w + 32 +: 32]),
        .beam        (beam),
        .rotated_re  (high_re[w]),
        .rotated_im  (high_im[w]),
        .round_re    (round[w][2]),
        .round_im    (round[w][3])
      );
    end
  end

  always_ff @(posedge clk) begin
    reals_stage <= diagonal_words[63:0];
    reals_late  <= reals_stage;
  end

  // CONTRIBUTIONS
  always_ff @(posedge clk) begin
    if (LANES == 4) begin
      contribution[0] <= reals_sum(reals_late, offset);
      for (int w = 1; w < WORDS; w++)
        contribution[w] <= pair_contribution(low_re[w], low_im[w], high_re[w], high_im[w], round[w],
                                             PAIR_A1[w], PAIR_B1[w], PAIR_A2[w], PAIR_B2[w], offset);
    end else begin
      if (second_half)
        contribution[0] <= pair_contribution(low_re[0], low_im[0], high_re[0], high_im[0], round[0],
                                             2'd2, 2'd3, 2'd0, 2'd3, offset);
      else
        contribution[0] <= reals_sum(reals_late, offset);
      contribution[1] <= pair_contribution(low_re[1], low_im[1], high_re[1], high_im[1], round[1],
                                           {1'b0, second_half}, {1'b0, second_half} + 2'd1,
                                           {1'b0, second_half}, {1'b0, second_half} + 2'd2, offset);
    end
  end

  // PANEL SUMS
  always_comb begin
    add_hd  = '0;
    add_hd2 = '0;
    add_re  = '0;
    add_im  = '0;
    for (int w = 0; w < WORDS; w++) begin
      add_hd  = add_hd + contribution[w][21:0];
      add_hd2 = add_hd2 + contribution[w][43:22];
      add_re  = add_re + contribution[w][65:44];
      add_im  = add_im + contribution[w][87:66];
    end
  end

  always_ff @(posedge clk) begin
    hd   <= (panel_start ? '0 : hd) + add_hd;
    hd2  <= (panel_start ? '0 : hd2) + add_hd2;
    d_re <= (panel_start ? '0 : d_re) + (add_re ^ {22{negate_block}}) + 22'(negate_block);
    d_im <= (panel_start ? '0 : d_im) + (add_im ^ {22{negate_block}}) + 22'(negate_block);
  end

  assign panel_terms = {d_im, d_re, hd2, hd};

endmodule
