// Diagonal-block Gram terms of one panel at a time: Hd, Hd2 and D[g][g].
module proj_diag #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic [64*LANES-1:0]   diagonal_words,   // four lanes: I parts, (0,1)(0,2), (1,2)(1,3), (2,3)(0,3);
                                                  // two lanes: I parts or (2,3)(0,3), then (0,1)(0,2) or (1,2)(1,3)
  input  logic [3:0]            beam,             // one clock ahead of diagonal_words
  input  logic [1:0]            offset,           // q of the contribution stage, one clock ahead
  input  logic                  second_half,      // two lanes: the block's second cycle, as offset
  input  logic                  panel_start,      // first block cycle of a panel, sum stage, one clock ahead
  input  logic                  negate_block,     // block 2g + 1, as panel_start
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
  logic [63:0]        reals_middle;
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
  logic [3:0]         panel_start_q;        // a copy for each sum
  logic [1:0]         negate_q;             // D re, D im

  // the swaps and negations of the four terms of a turned sum
  typedef struct packed {
    logic [3:0] swap;
    logic [3:0] negate;
  } turns_t;

  // STAGE SELECTS
  // The panel selects come a clock early and are held in local copies,
  // because each clears or negates a whole row of terms.
  always_ff @(posedge clk) begin
    panel_start_q <= {4{panel_start}};
    negate_q      <= {2{negate_block}};
  end

  // TURNED SUMS
  // As in the off-diagonal blocks: a negated term f + c goes in as ~f + ~c.
  function automatic logic [21:0] turned_sum(input logic [3:0][21:0] re, input logic [3:0][21:0] im,
                                             input logic [3:0] carry_re, input logic [3:0] carry_im,
                                             input turns_t turns, input logic imaginary);
    logic [21:0] total;
    logic [21:0] pick;
    logic        pick_carry;
    logic [2:0]  ones;
    total = '0;
    ones  = '0;
    for (int n = 0; n < 4; n++) begin
      if (turns.swap[n] ^ imaginary) begin
        pick       = im[n];
        pick_carry = carry_im[n];
      end else begin
        pick       = re[n];
        pick_carry = carry_re[n];
      end
      total = total + (pick ^ {22{turns.negate[n]}});
      ones  = ones + 3'(pick_carry ^ turns.negate[n]);
    end
    return total + 22'(ones);
  endfunction

  // The turn j^(qk) of a term at position k, from q3 = {q1 ^ q0, q1, q0}:
  // the turns q, 2q = (q0, 0) and 3q = (q1 ^ q0, q0) swap on q0, and negate
  // the real half on q1 ^ q0, q0, q1 and the imaginary half on q1, q0,
  // q1 ^ q0. These decode the selects a clock ahead of their flops.
  function automatic logic turn_swap(input logic q0, input logic odd);
    return odd & q0;
  endfunction

  function automatic logic turn_negate(input logic [2:0] q3, input logic [1:0] k, input logic imaginary);
    case (k)
      2'd1:    return imaginary ? q3[1] : q3[2];
      2'd2:    return q3[0];
      2'd3:    return imaginary ? q3[2] : q3[1];
      default: return 1'b0;
    endcase
  endfunction

  // G(l,l') of a pair: z1 at (a1, b1) and z2 at (a2, b2) turned by j^(qb),
  // and their mirrors, which add j^(qa) conj(z) = conj(j^(-qa) z), that is
  // j^(-qa) z in the real half and j^(2 - qa) z in the imaginary half.
  function automatic turns_t cross_turns(input logic [2:0] q3, input logic [1:0] a1, input logic [1:0] b1,
                                         input logic [1:0] a2, input logic [1:0] b2, input logic imaginary);
    turns_t turns;
    turns.swap   = {turn_swap(q3[0], a2[0]), turn_swap(q3[0], b2[0]), turn_swap(q3[0], a1[0]), turn_swap(q3[0], b1[0])};
    turns.negate = {turn_negate(q3, -a2, imaginary) ^ imaginary, turn_negate(q3, b2, imaginary),
                    turn_negate(q3, -a1, imaginary) ^ imaginary, turn_negate(q3, b1, imaginary)};
    return turns;
  endfunction

  // G(l',l') of a pair: the two entries turned by j^(q (b - a))
  function automatic turns_t lag_turns(input logic [2:0] q3, input logic [1:0] lag1, input logic [1:0] lag2);
    turns_t turns;
    turns.swap   = {1'b0, turn_swap(q3[0], lag2[0]), 1'b0, turn_swap(q3[0], lag1[0])};
    turns.negate = {1'b0, turn_negate(q3, lag2, 1'b0), 1'b0, turn_negate(q3, lag1, 1'b0)};
    return turns;
  endfunction

  // the four I parts of a block turned by j^(qa)
  function automatic turns_t reals_turns(input logic [2:0] q3, input logic imaginary);
    turns_t turns;
    for (int a = 0; a < 4; a++) begin
      turns.swap[a]   = turn_swap(q3[0], a[0]);
      turns.negate[a] = turn_negate(q3, 2'(a), imaginary);
    end
    return turns;
  endfunction

  // Contribution of two rotated entries to G(l,l), G(l',l') and G(l,l') of
  // their block.
  function automatic logic [87:0] pair_contribution(input logic signed [17:0] z1_re, input logic signed [17:0] z1_im,
                                                    input logic signed [17:0] z2_re, input logic signed [17:0] z2_im,
                                                    input logic [3:0] rounding, input turns_t lag,
                                                    input turns_t cross_re, input turns_t cross_im);
    logic [3:0][21:0] re;
    logic [3:0][21:0] im;
    logic [3:0]       carry_re;
    logic [3:0]       carry_im;
    logic [21:0]      same;
    logic [21:0]      offset_sum;
    re       = {22'(z2_re), 22'(z2_re), 22'(z1_re), 22'(z1_re)};
    im       = {22'(z2_im), 22'(z2_im), 22'(z1_im), 22'(z1_im)};
    carry_re = {rounding[2], rounding[2], rounding[0], rounding[0]};
    carry_im = {rounding[3], rounding[3], rounding[1], rounding[1]};
    same       = 22'(z1_re) + 22'(z2_re) + 22'(rounding[0]) + 22'(rounding[2]);
    offset_sum = turned_sum({22'd0, re[2], 22'd0, re[0]}, {22'd0, im[2], 22'd0, im[0]},
                            {1'b0, carry_re[2], 1'b0, carry_re[0]}, {1'b0, carry_im[2], 1'b0, carry_im[0]},
                            lag, 1'b0);
    return {turned_sum(re, im, carry_re, carry_im, cross_im, 1'b1),
            turned_sum(re, im, carry_re, carry_im, cross_re, 1'b0),
            offset_sum << 1,
            same << 1};
  endfunction

  function automatic logic [87:0] reals_sum(input logic [63:0] reals, input turns_t turns_re, input turns_t turns_im);
    logic [3:0][21:0] re;
    logic [21:0]      total;
    for (int a = 0; a < 4; a++)
      re[a] = 22'(signed'(reals[16*a +: 16]));
    total = re[0] + re[1] + re[2] + re[3];
    return {turned_sum(re, '0, '0, '0, turns_im, 1'b1), turned_sum(re, '0, '0, '0, turns_re, 1'b0), total, total};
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
        .beam        (beam),
        .entry       (diagonal_words[64*w +: 32]),
        .rotated_re  (low_re[w]),
        .rotated_im  (low_im[w]),
        .round_re    (round[w][0]),
        .round_im    (round[w][1])
      );

      twiddle_rotator #(.LAG(HIGH_LAG)) u_high (
        .clk         (clk),
        .beam        (beam),
        .entry       (diagonal_words[64*w + 32 +: 32]),
        .rotated_re  (high_re[w]),
        .rotated_im  (high_im[w]),
        .round_re    (round[w][2]),
        .round_im    (round[w][3])
      );
    end
  end

  always_ff @(posedge clk) begin
    reals_stage  <= diagonal_words[63:0];
    reals_middle <= reals_stage;
    reals_late   <= reals_middle;
  end

  // CONTRIBUTIONS
  // Each turned sum has its own select flops, loaded a clock early from q
  // and, with two lanes, from the half. Selects that no q or half changes
  // are constants and get no flop. With two lanes word 0 holds the I parts
  // or (2,3)(0,3), and word 1 (0,1)(0,2) or (1,2)(1,3).
  localparam int SUMS = (LANES == 4) ? 11 : 8;

  function automatic turns_t sum_turns(input int index, input logic [1:0] q, input logic half);
    logic [2:0] q3;
    logic [1:0] a;
    logic [1:0] w;
    q3 = {q[1] ^ q[0], q};
    a  = {1'b0, half};
    if (LANES == 4) begin
      if (index < 2)
        return reals_turns(q3, index == 1);
      w = 2'(1 + (index - 2) / 3);
      case ((index - 2) % 3)
        0:       return lag_turns(q3, PAIR_B1[w] - PAIR_A1[w], PAIR_B2[w] - PAIR_A2[w]);
        1:       return cross_turns(q3, PAIR_A1[w], PAIR_B1[w], PAIR_A2[w], PAIR_B2[w], 1'b0);
        default: return cross_turns(q3, PAIR_A1[w], PAIR_B1[w], PAIR_A2[w], PAIR_B2[w], 1'b1);
      endcase
    end
    case (index)
      0:       return reals_turns(q3, 1'b0);
      1:       return reals_turns(q3, 1'b1);
      2:       return lag_turns(q3, 2'd1, 2'd3);
      3:       return cross_turns(q3, 2'd2, 2'd3, 2'd0, 2'd3, 1'b0);
      4:       return cross_turns(q3, 2'd2, 2'd3, 2'd0, 2'd3, 1'b1);
      5:       return lag_turns(q3, 2'd1, 2'd2);
      6:       return cross_turns(q3, a, a + 2'd1, a, a + 2'd2, 1'b0);
      default: return cross_turns(q3, a, a + 2'd1, a, a + 2'd2, 1'b1);
    endcase
  endfunction

  function automatic turns_t varying_turns(input int index);
    turns_t mask;
    mask = '0;
    for (int q = 0; q < 4; q++)
      for (int half = 0; half < 2; half++)
        mask = mask | (sum_turns(index, 2'(q), 1'(half)) ^ sum_turns(index, 2'd0, 1'b0));
    return mask;
  endfunction

  turns_t [SUMS-1:0] turns_next;
  turns_t [SUMS-1:0] turns_q;

  for (genvar i = 0; i < SUMS; i++) begin : gen_sum_select
    localparam turns_t VARYING = varying_turns(i);
    localparam turns_t FIXED   = sum_turns(i, 2'd0, 1'b0);

    assign turns_next[i] = sum_turns(i, offset, second_half);

    for (genvar b = 0; b < $bits(turns_t); b++) begin : gen_bit
      if (VARYING[b]) begin : gen_flop
        always_ff @(posedge clk)
          turns_q[i][b] <= turns_next[i][b];
      end else begin : gen_fixed
        assign turns_q[i][b] = FIXED[b];
      end
    end
  end

  if (LANES == 4) begin : gen_contribution_four
    always_ff @(posedge clk) begin
      contribution[0] <= reals_sum(reals_late, turns_q[0], turns_q[1]);
      for (int w = 1; w < WORDS; w++)
        contribution[w] <= pair_contribution(low_re[w], low_im[w], high_re[w], high_im[w], round[w],
                                             turns_q[3*w - 1], turns_q[3*w], turns_q[3*w + 1]);
    end
  end else begin : gen_contribution_two
    // word 0 has a copy of the half for each quarter of its result
    logic [3:0]  pair_select_q;
    logic [87:0] pair0;
    logic [87:0] reals0;

    always_ff @(posedge clk)
      pair_select_q <= {4{second_half}};

    assign reals0 = reals_sum(reals_late, turns_q[0], turns_q[1]);
    assign pair0  = pair_contribution(low_re[0], low_im[0], high_re[0], high_im[0], round[0],
                                      turns_q[2], turns_q[3], turns_q[4]);

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++)
        contribution[0][22*k +: 22] <= pair_select_q[k] ? pair0[22*k +: 22] : reals0[22*k +: 22];
      contribution[1] <= pair_contribution(low_re[1], low_im[1], high_re[1], high_im[1], round[1],
                                           turns_q[5], turns_q[6], turns_q[7]);
    end
  end

  // PANEL SUMS
  // Block 2g + 1 is subtracted as the complement of each contribution plus
  // one per word, so each sum stays a single multi-operand add.
  always_comb begin
    add_hd  = '0;
    add_hd2 = '0;
    add_re  = 22'(WORDS) & {22{negate_q[0]}};
    add_im  = 22'(WORDS) & {22{negate_q[1]}};
    for (int w = 0; w < WORDS; w++) begin
      add_hd  = add_hd + contribution[w][21:0];
      add_hd2 = add_hd2 + contribution[w][43:22];
      add_re  = add_re + (contribution[w][65:44] ^ {22{negate_q[0]}});
      add_im  = add_im + (contribution[w][87:66] ^ {22{negate_q[1]}});
    end
  end

  always_ff @(posedge clk) begin
    hd   <= (panel_start_q[0] ? '0 : hd) + add_hd;
    hd2  <= (panel_start_q[1] ? '0 : hd2) + add_hd2;
    d_re <= (panel_start_q[2] ? '0 : d_re) + add_re;
    d_im <= (panel_start_q[3] ? '0 : d_im) + add_im;
  end

  assign panel_terms = {d_im, d_re, hd2, hd};

endmodule
