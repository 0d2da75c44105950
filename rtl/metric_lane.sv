// Metric lane: one co-phase hypothesis a cycle against the broadcast Gram terms, accumulated over the subbands of a pass.
module metric_lane
  import timpani_pkg::*;
#(
  parameter int LANES = 2,
  parameter int LANE  = 0
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,

  // GRAM BROADCAST
  input  logic [GRAM_BITS-1:0] gram_bus,
  input  logic                 slot_start,
  input  logic [4:0]           slot_subband,
  input  logic                 slot_first,
  input  logic                 slot_last,
  input  logic [TAG_W-1:0]     slot_tag,

  // NOISE TERMS OF THE REQUEST
  input  logic [21:0]          n1,
  input  logic [21:0]          n2,
  input  logic [17:0]          noise_r1,
  input  logic [17:0]          noise_r2,

  // CANDIDATE
  output logic                 cand_valid,
  output logic [63:0]          cand_word,
  output logic [5:0]           cand_h,
  output logic [TAG_W-1:0]     cand_tag,
  output logic                 lane_busy,

  // MEMORY BIST
  input  logic                 bist_en,
  input  logic                 bist_write,
  input  logic                 bist_read,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_expect,
  input  logic                 bist_clear,
  output logic [4/LANES-1:0]   bist_fail
);

  localparam int SLOT    = 64 / LANES;
  localparam int INDEX_W = (LANES == 4) ? 4 : 5;
  localparam int LANE_W  = (LANES == 4) ? 2 : 1;
  localparam int MACROS  = 4 / LANES;
  localparam int DEPTH   = 12;                  // stage of the accumulator write and the candidate

  // Co-phase selects of hypothesis h = LANE + LANES k: per panel pair
  // 01 02 03 12 13 23 the quarter turn d = p_g' - p_g, a swap of re and im
  // when d is odd, and the negations of the re and im parts.
  function automatic logic [24:0] cophase_select(logic [INDEX_W-1:0] index);
    logic [5:0]      h;
    logic [5:0][1:0] turn;
    logic [5:0]      swap;
    logic [5:0]      negate_a;
    logic [5:0]      negate_b;
    logic [2:0]      count_a;
    logic [3:0]      count_ab;
    h       = {index, LANE_W'(LANE)};
    turn[0] = h[1:0];
    turn[1] = h[3:2];
    turn[2] = h[5:4];
    turn[3] = h[3:2] - h[1:0];
    turn[4] = h[5:4] - h[1:0];
    turn[5] = h[5:4] - h[3:2];
    count_a  = '0;
    count_ab = '0;
    for (int p = 0; p < 6; p++) begin
      swap[p]     = turn[p][0];
      negate_a[p] = turn[p][1] ^ turn[p][0];
      negate_b[p] = turn[p][1];
      count_a     = count_a + 3'(negate_a[p]);
      count_ab    = count_ab + 4'(negate_a[p]) + 4'(negate_b[p]);
    end
    return {count_a, count_ab, negate_b, negate_a, swap};
  endfunction

  logic                gated_clk;
  logic                reset_q;
  logic                run_q;
  logic [INDEX_W-1:0]  index_q;
  logic                active;
  logic [INDEX_W-1:0]  index_next;
  logic                slot_gen_q;

  logic [5:0]          swap_next;
  logic [5:0]          negate_a_next;
  logic [5:0]          negate_b_next;
  logic [3:0]          count_form_next;
  logic [2:0]          count_hermitian_next;

  logic [1:0]              info_first_q;
  logic [1:0]              info_last_q;
  logic [1:0][4:0]         info_subband_q;
  logic [1:0][TAG_W-1:0]   info_tag_q;

  logic [DEPTH:1]                valid_pipe;
  logic [DEPTH-1:1]              gen_pipe;
  logic [DEPTH:1][INDEX_W-1:0]   index_pipe;

  logic [25:0] form_a;
  logic [25:0] form_x_re;
  logic [25:0] form_x_im;
  logic [25:0] form_a2;
  logic [25:0] form_x2_re;
  logic [25:0] form_x2_im;
  logic [25:0] form_d_re;
  logic [25:0] form_d_im;
  logic [25:0] form_c01_re;
  logic [25:0] form_c01_im;
  logic [25:0] form_c10_re;
  logic [25:0] form_c10_im;

  logic [26:0] noise2;
  logic [26:0] a_wide;
  logic [26:0] a2_wide;
  logic [26:0] left0;
  logic [26:0] left1;
  logic [26:0] right0;
  logic [26:0] right1;
  logic [26:0] cross0_re;
  logic [26:0] cross0_im;
  logic [26:0] cross1_re;
  logic [26:0] cross1_im_negated;
  logic [53:0] det0;
  logic [53:0] det1;

  logic [26:0] level_base_q;
  logic [26:0] sum_q;
  logic [26:0] diff_q;
  logic        sum_nonpositive;
  logic        diff_nonpositive;
  logic [1:0]  best_turn;
  logic [26:0] level_base_2q;
  logic [26:0] sum_2q;
  logic [26:0] diff_2q;
  logic        negate_sum_q;
  logic        negate_diff_q;
  logic [26:0] level;
  logic [26:0] level_q;
  logic [26:0] level_2q;
  logic [10:4][1:0] rank1_turn_pipe;

  logic [53:0] log_value0;
  logic [17:0] log_offset0;
  logic [18:0] metric0;
  logic [18:0] metric1;
  logic        rank2_choose_one;
  logic [18:0] metric_q;
  logic [1:0]  cophase_q;

  logic                read_q;
  logic [MACROS-1:0]   macro_read;
  logic [MACROS-1:0]   macro_write;
  logic [6:0]          read_address;
  logic [6:0]          write_address;
  logic [MACROS-1:0][63:0] macro_rdata;
  logic [MACROS-1:0][63:0] rdata_q;

  logic [63:0]         base_word;
  logic [27:0]         wideband;
  logic [35:0]         cophase_fields;
  logic                slot11_first;
  logic                slot11_last;
  logic [4:0]          slot11_subband;
  logic [63:0]         word_q;
  logic                write_q;
  logic                cand_valid_q;
  logic [TAG_W-1:0]    tag_q;

  // CLOCK GATE
  assign lane_busy = run_q | (|valid_pipe);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (slot_start | lane_busy),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // HYPOTHESIS SEQUENCE
  // index_q rests at 0 between slots, so the co-phase selects of the first
  // hypothesis are already in the form registers when slot_start arrives.
  // The selects of index 0 are loaded in the last cycles of the reset, which
  // lasts at least two cycles. They take the reset through a flop, because
  // the reset pin reaches the whole core and leaves no time for the decode.
  always_ff @(posedge clk)
    reset_q <= reset;

  assign active     = slot_start | run_q;
  assign index_next = (active && !reset_q) ? index_q + 1'b1 : '0;


  // The selects are decoded from index_q alone. index_q is 0 whenever run_q
  // is low, so a slot_start from the broadcast only picks the constant
  // selects of hypothesis 1, which keeps its long wire off the decode.
  always_comb begin
    logic [24:0] selects;
    if (reset_q)
      selects = cophase_select('0);
    else if (run_q)
      selects = cophase_select(index_q + 1'b1);
    else if (slot_start)
      selects = cophase_select(INDEX_W'(1));
    else
      selects = cophase_select('0);
    {count_hermitian_next, count_form_next, negate_b_next, negate_a_next, swap_next} = selects;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      run_q      <= 1'b0;
      index_q    <= '0;
      slot_gen_q <= 1'b0;
    end else begin
      run_q      <= active & (index_q != INDEX_W'(SLOT - 1));
      index_q    <= index_next;
      slot_gen_q <= slot_gen_q ^ slot_start;
    end
  end

  // SLOT QUALIFIERS
  // Two slots at most are in the pipeline at once, because its depth is under
  // one slot, so each hypothesis carries one bit that picks its slot's entry.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      info_first_q <= '0;
      info_last_q  <= '0;
    end else if (slot_start) begin
      info_first_q[~slot_gen_q] <= slot_first;
      info_last_q[~slot_gen_q]  <= slot_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slot_start) begin
      info_subband_q[~slot_gen_q] <= slot_subband;
      info_tag_q[~slot_gen_q]     <= slot_tag;
    end
  end

  // CONTROL PIPELINE
  always_ff @(posedge gated_clk) begin
    if (reset)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[DEPTH-1:1], active};
  end

  always_ff @(posedge gated_clk) begin
    gen_pipe   <= {gen_pipe[DEPTH-2:1], slot_gen_q ^ slot_start};
    index_pipe <= {index_pipe[DEPTH-1:1], index_q};
  end

  // QUADRATIC FORMS, STAGES 0-1
  lane_hermitian u_form_a (
    .clk               (gated_clk),
    .swap_next         (swap_next),
    .negate_a_next     (negate_a_next),
    .negate_count_next (count_hermitian_next),
    .diagonal          (gram_bus[GRAM_W*HD_BASE +: 4*GRAM_W]),
    .upper             (gram_bus[GRAM_W*HU_BASE +: 12*GRAM_W]),
    .form              (form_a)
  );

  lane_quadratic u_form_x (
    .clk               (gated_clk),
    .swap_next         (swap_next),
    .negate_a_next     (negate_a_next),
    .negate_b_next     (negate_b_next),
    .negate_count_next (count_form_next),
    .terms             (gram_bus[GRAM_W*X_BASE +: 32*GRAM_W]),
    .form_re           (form_x_re),
    .form_im           (form_x_im)
  );

  lane_hermitian u_form_a2 (
    .clk               (gated_clk),
    .swap_next         (swap_next),
    .negate_a_next     (negate_a_next),
    .negate_count_next (count_hermitian_next),
    .diagonal          (gram_bus[GRAM_W*HD2_BASE +: 4*GRAM_W]),
    .upper             (gram_bus[GRAM_W*HU2_BASE +: 12*GRAM_W]),
    .form              (form_a2)
  );

  lane_quadratic u_form_x2 (
    .clk               (gated_clk),
    .swap_next         (swap_next),
    .negate_a_next     (negate_a_next),
    .negate_b_next     (negate_b_next),
    .negate_count_next (count_form_next),
    .terms             (gram_bus[GRAM_W*X2_BASE +: 32*GRAM_W]),
    .form_re           (form_x2_re),
    .form_im           (form_x2_im)
  );

  lane_quadratic u_form_d (
    .clk               (gated_clk),
    .swap_next         (swap_next),
    .negate_a_next     (negate_a_next),
    .negate_b_next     (negate_b_next),
    .negate_count_next (count_form_next),
    .terms             (gram_bus[GRAM_W*D_BASE +: 32*GRAM_W]),
    .form_re           (form_d_re),
    .form_im           (form_d_im)
  );

  lane_quadratic u_form_c01 (
    .clk               (gated_clk),
    .swap_next         (swap_next),
    .negate_a_next     (negate_a_next),
    .negate_b_next     (negate_b_next),
    .negate_count_next (count_form_next),
    .terms             (gram_bus[GRAM_W*C01_BASE +: 32*GRAM_W]),
    .form_re           (form_c01_re),
    .form_im           (form_c01_im)
  );

  lane_quadratic u_form_c10 (
    .clk               (gated_clk),
    .swap_next         (swap_next),
    .negate_a_next     (negate_a_next),
    .negate_b_next     (negate_b_next),
    .negate_count_next (count_form_next),
    .terms             (gram_bus[GRAM_W*C10_BASE +: 32*GRAM_W]),
    .form_re           (form_c10_re),
    .form_im           (form_c10_im)
  );

  // RANK-2 OPERANDS, STAGE 2
  //   left_n  = N2 + A + 2 Re(j^n x)       right_n = N2 + A2 - 2 Re(j^n x2)
  //   b_0 = delta - g01 + g10              b_1 = delta - j g01 - j g10
  // Only |Im b_1| matters, so its negation is formed instead.
  assign noise2  = {5'b0, n2};
  assign a_wide  = {form_a[25], form_a};
  assign a2_wide = {form_a2[25], form_a2};

  lane_add3 u_left0 (
    .a       (noise2),
    .b       (a_wide),
    .c       ({form_x_re, 1'b0}),
    .carry_a (1'b0),
    .carry_b (1'b0),
    .sum     (left0)
  );

  lane_add3 u_left1 (
    .a       (noise2),
    .b       (a_wide),
    .c       (~{form_x_im, 1'b0}),
    .carry_a (1'b1),
    .carry_b (1'b0),
    .sum     (left1)
  );

  lane_add3 u_right0 (
    .a       (noise2),
    .b       (a2_wide),
    .c       (~{form_x2_re, 1'b0}),
    .carry_a (1'b1),
    .carry_b (1'b0),
    .sum     (right0)
  );

  lane_add3 u_right1 (
    .a       (noise2),
    .b       (a2_wide),
    .c       ({form_x2_im, 1'b0}),
    .carry_a (1'b0),
    .carry_b (1'b0),
    .sum     (right1)
  );

  lane_add3 u_cross0_re (
    .a       ({form_d_re[25], form_d_re}),
    .b       (~{form_c01_re[25], form_c01_re}),
    .c       ({form_c10_re[25], form_c10_re}),
    .carry_a (1'b1),
    .carry_b (1'b0),
    .sum     (cross0_re)
  );

  lane_add3 u_cross0_im (
    .a       ({form_d_im[25], form_d_im}),
    .b       (~{form_c01_im[25], form_c01_im}),
    .c       ({form_c10_im[25], form_c10_im}),
    .carry_a (1'b1),
    .carry_b (1'b0),
    .sum     (cross0_im)
  );

  lane_add3 u_cross1_re (
    .a       ({form_d_re[25], form_d_re}),
    .b       ({form_c01_im[25], form_c01_im}),
    .c       ({form_c10_im[25], form_c10_im}),
    .carry_a (1'b0),
    .carry_b (1'b0),
    .sum     (cross1_re)
  );

  lane_add3 u_cross1_im (
    .a       (~{form_d_im[25], form_d_im}),
    .b       ({form_c01_re[25], form_c01_re}),
    .c       ({form_c10_re[25], form_c10_re}),
    .carry_a (1'b1),
    .carry_b (1'b0),
    .sum     (cross1_im_negated)
  );

  // DETERMINANTS, STAGES 2-5
  lane_determinant u_det0 (
    .clk      (gated_clk),
    .left     (left0),
    .right    (right0),
    .cross_re (cross0_re),
    .cross_im (cross0_im),
    .det      (det0)
  );

  lane_determinant u_det1 (
    .clk      (gated_clk),
    .left     (left1),
    .right    (right1),
    .cross_re (cross1_re),
    .cross_im (cross1_im_negated),
    .det      (det1)
  );

  // RANK-1 LEVEL, STAGES 2-5
  // With s = Re x + Im x and t = Re x - Im x, 2 v_n is s + t, t - s, -s - t
  // or s - t for n = 0 to 3, and v_n is largest where s and t have the signs
  // that pick n, the lowest n on ties.
  always_ff @(posedge gated_clk) begin
    level_base_q <= {5'b0, n1} + a_wide;
    sum_q        <= {form_x_re[25], form_x_re} + {form_x_im[25], form_x_im};
    diff_q       <= {form_x_re[25], form_x_re} - {form_x_im[25], form_x_im};
  end

  assign sum_nonpositive  = sum_q[26] | (sum_q == '0);
  assign diff_nonpositive = diff_q[26] | (diff_q == '0);

  always_comb begin
    if (!sum_q[26] && !diff_q[26])
      best_turn = 2'd0;
    else if (sum_nonpositive && !diff_q[26])
      best_turn = 2'd1;
    else if (sum_nonpositive && diff_nonpositive)
      best_turn = 2'd2;
    else
      best_turn = 2'd3;
  end

  // s and t are stored already complemented where negated, so the add that
  // follows starts from flops. The carries complete the negation.
  always_ff @(posedge gated_clk) begin
    level_base_2q      <= level_base_q;
    sum_2q             <= sum_q ^ {27{best_turn[1] ^ best_turn[0]}};
    diff_2q            <= diff_q ^ {27{best_turn[1]}};
    negate_sum_q       <= best_turn[1] ^ best_turn[0];
    negate_diff_q      <= best_turn[1];
    rank1_turn_pipe[4] <= best_turn;
  end

  lane_add3 u_level (
    .a       (level_base_2q),
    .b       (sum_2q),
    .c       (diff_2q),
    .carry_a (negate_sum_q),
    .carry_b (negate_diff_q),
    .sum     (level)
  );

  always_ff @(posedge gated_clk) begin
    level_q  <= level;
    level_2q <= level_q;
    for (int j = 5; j <= 10; j++)
      rank1_turn_pipe[j] <= rank1_turn_pipe[j-1];
  end

  // LOG2, STAGES 6-9
  assign log_value0  = info_tag_q[gen_pipe[6]][TAG_W-1] ? det0 : {{27{level_2q[26]}}, level_2q};
  assign log_offset0 = info_tag_q[gen_pipe[8]][TAG_W-1] ? noise_r2 : noise_r1;

  lane_log2 u_log0 (
    .clk    (gated_clk),
    .value  (log_value0),
    .offset (log_offset0),
    .result (metric0)
  );

  lane_log2 u_log1 (
    .clk    (gated_clk),
    .value  (det1),
    .offset (noise_r2),
    .result (metric1)
  );

  // CO-PHASE CHOICE, STAGE 10
  assign rank2_choose_one = info_tag_q[gen_pipe[10]][TAG_W-1] && ($signed(metric1) > $signed(metric0));

  always_ff @(posedge gated_clk) begin
    metric_q  <= rank2_choose_one ? metric1 : metric0;
    cophase_q <= info_tag_q[gen_pipe[10]][TAG_W-1] ? {1'b0, rank2_choose_one} : rank1_turn_pipe[10];
  end

  // ACCUMULATOR READ, STAGE 9
  // Hypothesis k lives in macro k mod MACROS at address k / MACROS. The read
  // for the next subband comes a slot after this subband's write, and read
  // data goes straight into rdata_q.
  always_ff @(posedge gated_clk) begin
    if (reset)
      read_q <= 1'b0;
    else
      read_q <= valid_pipe[8] & ~info_first_q[gen_pipe[8]];
  end

  assign read_address  = 7'(index_pipe[9] >> (MACROS - 1));
  assign write_address = 7'(index_pipe[DEPTH] >> (MACROS - 1));

  for (genvar m = 0; m < MACROS; m++) begin : g_port
    assign macro_read[m]  = read_q & (32'(index_pipe[9]) % MACROS == m);
    assign macro_write[m] = write_q & (32'(index_pipe[DEPTH]) % MACROS == m);
  end

  always_ff @(posedge gated_clk) begin
    rdata_q <= macro_rdata;
  end

  // ACCUMULATE, STAGE 11
  assign slot11_first   = info_first_q[gen_pipe[11]];
  assign slot11_last    = info_last_q[gen_pipe[11]];
  assign slot11_subband = info_subband_q[gen_pipe[11]];

  assign base_word = slot11_first ? 64'd0 : rdata_q[32'(index_pipe[11]) % MACROS];
  assign wideband  = base_word[27:0] + {{9{metric_q[18]}}, metric_q};

  for (genvar s = 0; s < 18; s++) begin : g_field
    assign cophase_fields[2*s+1:2*s] = (slot11_subband == 5'(s)) ? cophase_q : base_word[29+2*s:28+2*s];
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_q      <= 1'b0;
      cand_valid_q <= 1'b0;
    end else begin
      write_q      <= valid_pipe[11] & ~slot11_last;
      cand_valid_q <= valid_pipe[11] & slot11_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    word_q <= {cophase_fields, wideband};
    tag_q  <= info_tag_q[gen_pipe[11]];
  end

  // WRITE OR CANDIDATE, STAGE 12
  assign cand_valid = cand_valid_q;
  assign cand_word  = word_q;
  assign cand_h     = {index_pipe[DEPTH], LANE_W'(LANE)};
  assign cand_tag   = tag_q;

  // ACCUMULATOR MACROS
  sram_2p_128x64 u_acc0 (
    .clk         (clk),
    .reset       (reset),
    .wen         (macro_write[0]),
    .waddr       (write_address),
    .wdata       (word_q),
    .ren         (macro_read[0]),
    .raddr       (read_address),
    .rdata       (macro_rdata[0]),
    .bist_en     (bist_en),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  if (MACROS > 1) begin : g_acc1
    sram_2p_128x64 u_acc1 (
      .clk         (clk),
      .reset       (reset),
      .wen         (macro_write[1]),
      .waddr       (write_address),
      .wdata       (word_q),
      .ren         (macro_read[1]),
      .raddr       (read_address),
      .rdata       (macro_rdata[1]),
      .bist_en     (bist_en),
      .bist_write  (bist_write),
      .bist_read   (bist_read),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[1])
    );
  end

endmodule
