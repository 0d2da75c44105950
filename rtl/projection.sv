// Bank read sequencer and Gram projection of one subband per slot into the shadow register.
module projection
  import timpani_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic [4:0]             cfg_num_subbands,

  // PASSES
  input  logic                   pass_valid,
  output logic                   pass_ready,
  input  logic [TAG_W-1:0]       pass_tag,
  output logic                   front_idle,

  // BANK READS
  output logic [19:0]            bank_read,
  output logic [7:0]             bank_read_addr,
  input  logic [1279:0]          bank_read_data,

  // SHADOW GRAM REGISTER
  output logic [GRAM_BITS-1:0]   shadow_next,
  output logic [GRAM_TERMS-1:0]  shadow_load,
  output logic                   reload,
  output logic [4:0]             reload_subband,
  output logic                   reload_first,
  output logic                   reload_last,
  output logic [TAG_W-1:0]       reload_tag
);

  localparam int READS = 56 / LANES;       // read cycles of a subband
  localparam int SLOT  = 64 / LANES;       // cycles of a Gram reload
  localparam int UNITS = LANES / 2;        // off-diagonal blocks a cycle
  localparam int SUM_PORTS = 8 * LANES / 2;  // registered result ports, the rest are panel sums

  // negated sums, bit k for port k (S0, Sba, Sb, Sa, re and im)
  localparam logic [7:0] PAIR_FIRST  = 8'b1000_0000;
  localparam logic [7:0] PAIR_SECOND = 8'b0111_0000;
  localparam logic [7:0] CROSS_UPPER = 8'b1000_0000;
  localparam logic [7:0] CROSS_LOWER = 8'b1000_1010;

  // A read on its way down the pipeline. The beam travels apart, because
  // only the rotators' selects need it.
  typedef struct packed {
    logic             valid;
    logic [4:0]       cycle;
    logic [1:0]       q;
  } token_t;

  typedef struct packed {
    logic [4:0]       subband;
    logic             first;
    logic             last;
    logic [TAG_W-1:0] tag;
  } slot_info_t;

  // TERM SOURCES
  // Every shadow term is written once a subband, by one result port in one
  // cycle of the result stage. Ports 0-7 combine the first block unit's sums
  // (with the second's or the previous cycle's), ports 8-15 take the second
  // unit alone, ports 16-19 are the diagonal panel terms.
  function automatic int pair_index(input int g, input int h);
    return h - 1 + (g == 1 ? 2 : 0) + (g == 2 ? 3 : 0);
  endfunction

  function automatic int cross_source(input int base_port, input int t, input int copy);
    int port;
    int cycle;
    port  = base_port + ((LANES == 4 && copy == 1) ? 8 : 0);
    cycle = (LANES == 4) ? t : 2 * t + copy;
    return 64 * port + cycle;
  endfunction

  function automatic int pair_source(input int port, input int p);
    return 64 * port + ((LANES == 4) ? p : 2 * p + 1);
  endfunction

  function automatic int diagonal_source(input int port, input int g);
    return 64 * port + ((LANES == 4) ? 2 * g + 1 : 4 * g + 3);
  endfunction

  // cross-polarization term: sum k of block (2g, 2g'+1), or of its mirror
  function automatic int cross_term(input int upper_port, input int lower_port, input int g, input int h, input int part);
    if (g == h)
      return cross_source(upper_port + part, 12 + g / 2, g % 2);
    if (g < h)
      return cross_source(upper_port + part, 6 + pair_index(g, h), 0);
    return cross_source(lower_port + part, 6 + pair_index(h, g), 1);
  endfunction

  function automatic int term_source(input int term);
    int index;
    int part;
    int g;
    int h;
    part = term % 2;
    if (term < 4)
      return diagonal_source(16, term);
    if (term < 16)
      return pair_source(part, (term - 4) / 2);
    if (term < 48) begin
      index = (term - 16) / 2;
      return cross_term(0, 0, index / 4, index % 4, part);
    end
    if (term < 52)
      return diagonal_source(17, term - 48);
    if (term < 64)
      return pair_source(2 + part, (term - 52) / 2);
    if (term < 96) begin
      index = (term - 64) / 2;
      return cross_term(2, 2, index / 4, index % 4, part);
    end
    index = (term - 96 - 32 * ((term - 96) / 32)) / 2;
    g     = index / 4;
    h     = index % 4;
    if (term < 128) begin
      if (g == h)
        return diagonal_source(18 + part, g);
      if (g < h)
        return pair_source(4 + part, pair_index(g, h));
      return pair_source(6 + part, pair_index(h, g));
    end
    if (term < 160)
      return cross_term(4, 6, g, h, part);
    if (g == h)
      return cross_source(6 + part, 12 + g / 2, g % 2);
    if (g < h)
      return cross_source(4 + part, 6 + pair_index(g, h), 1);
    return cross_source(6 + part, 6 + pair_index(h, g), 0);
  endfunction

  logic                 gated_clk;
  logic                 busy;

  // read sequencer
  logic                 pending_valid;
  logic [TAG_W-1:0]     pending_tag;
  logic                 pass_active;
  logic [TAG_W-1:0]     active_tag;
  logic [4:0]           next_subband;
  logic                 issuing;
  logic [4:0]           issue_cycle;
  logic [7:0]           issue_addr;
  slot_info_t           issue_info;
  slot_info_t           done_info;
  logic [4:0]           start_wait;
  logic                 start;
  logic                 take_pass;
  logic [4:0]           start_subband;
  logic [TAG_W-1:0]     start_tag;
  logic [5:0]           slot_timer;

  token_t               read_token;
  logic [3:0]           read_beam;
  token_t               macro_token;
  logic [3:0]           macro_beam;
  token_t               capture_token;
  token_t               turn_token;
  token_t               product_token;
  token_t               rotate_token;
  logic                 row_valid;
  logic [4:0]           row_cycle;
  logic                 result_valid;
  logic [4:0]           result_cycle;
  logic                 port_valid;
  logic [4:0]           port_cycle;

  // datapath
  logic [63:0]          captured [20];
  logic [511:0]         block_words [UNITS];
  logic [175:0]         block_sums [UNITS];
  logic [175:0]         previous_sums;
  logic [64*LANES-1:0]  diagonal_words;
  logic [87:0]          panel_terms;
  logic [21:0]          port_value [20];
  logic [21:0]          port_q [SUM_PORTS];

  // CLOCK GATE
  assign busy = pending_valid | pass_active | issuing | read_token.valid | macro_token.valid
              | capture_token.valid | turn_token.valid | product_token.valid | rotate_token.valid | row_valid
              | result_valid | port_valid | reload | (slot_timer != 6'd0);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pass_valid | busy | ~front_idle),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // PASS HANDOVER
  // One pass waits behind the one being read, so its first subband starts
  // one slot after the last subband of the pass before.
  assign start         = ~issuing & (start_wait == 5'd0) & (pass_active | pending_valid);
  assign take_pass     = start & ~pass_active;
  assign start_subband = take_pass ? 5'd0 : next_subband;
  assign start_tag     = take_pass ? pending_tag : active_tag;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pass_ready    <= 1'b0;
      pass_active   <= 1'b0;
      next_subband  <= 5'd0;
      start_wait    <= 5'd0;
    end else begin
      if (pass_valid && pass_ready) begin
        pending_valid <= 1'b1;
        pending_tag   <= pass_tag;
      end else if (take_pass) begin
        pending_valid <= 1'b0;
      end
      pass_ready <= ~(pending_valid & ~take_pass) & ~(pass_valid & pass_ready);

      if (start) begin
        active_tag   <= start_tag;
        next_subband <= start_subband + 5'd1;
        pass_active  <= start_subband != cfg_num_subbands - 5'd1;
        start_wait   <= 5'(SLOT - 1);
      end else if (start_wait != 5'd0) begin
        start_wait <= start_wait - 5'd1;
      end
    end
  end

  // READ SEQUENCER
  // Two lanes read banks 0-9 in even cycles and 10-19 in odd ones at the same
  // address. Four lanes read all twenty banks every cycle.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      issuing    <= 1'b0;
      read_token <= '0;
      bank_read  <= 20'd0;
    end else begin
      if (start) begin
        issuing            <= 1'b1;
        issue_cycle        <= 5'd0;
        issue_addr         <= 8'(14 * start_subband);
        issue_info.subband <= start_subband;
        issue_info.first   <= start_subband == 5'd0;
        issue_info.last    <= start_subband == cfg_num_subbands - 5'd1;
        issue_info.tag     <= start_tag;
      end else if (issuing) begin
        issue_cycle <= issue_cycle + 5'd1;
        if (LANES == 4 || issue_cycle[0])
          issue_addr <= issue_addr + 8'd1;
        if (issue_cycle == 5'(READS - 1))
          issuing <= 1'b0;
      end

      read_token.valid <= issuing;
      read_token.cycle <= issue_cycle;
      read_token.q     <= issue_info.tag[1:0];
      read_beam        <= issue_info.tag[5:2];
      bank_read_addr   <= issue_addr;
      if (!issuing)
        bank_read <= 20'd0;
      else if (LANES == 4)
        bank_read <= '1;
      else
        bank_read <= issue_cycle[0] ? 20'hFFC00 : 20'h003FF;
      if (issuing && issue_cycle == 5'(READS - 1))
        done_info <= issue_info;
    end
  end

  // TOKEN PIPELINE
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      macro_token   <= '0;
      capture_token <= '0;
      turn_token    <= '0;
      product_token <= '0;
      rotate_token  <= '0;
      row_valid     <= 1'b0;
      row_cycle     <= 5'd0;
      result_valid  <= 1'b0;
      result_cycle  <= 5'd0;
      port_valid    <= 1'b0;
      port_cycle    <= 5'd0;
    end else begin
      macro_token   <= read_token;
      macro_beam    <= read_beam;
      capture_token <= macro_token;
      turn_token    <= capture_token;
      product_token <= turn_token;
      rotate_token  <= product_token;
      row_valid     <= rotate_token.valid;
      row_cycle     <= rotate_token.cycle;
      result_valid  <= row_valid;
      result_cycle  <= row_cycle;
      port_valid    <= result_valid;
      port_cycle    <= result_cycle;
    end
  end

  // CAPTURE REGISTERS
  // Macro read data goes straight into these flops. With two lanes each half
  // of the banks has its own gate and loads only in its own cycles.
  for (genvar half = 0; half < 2; half++) begin : gen_capture
    logic capture_clk;
    logic capture_enable;

    if (LANES == 4) begin : gen_every_cycle
      assign capture_enable = macro_token.valid;
    end else begin : gen_own_cycles
      assign capture_enable = macro_token.valid & (macro_token.cycle[0] == 1'(half));
    end

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (capture_enable),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (capture_clk)
    );

    for (genvar k = 10 * half; k < 10 * half + 10; k++) begin : gen_bank
      logic [63:0] word;

      always_ff @(posedge capture_clk)
        word <= bank_read_data[64*k +: 64];

      assign captured[k] = word;
    end
  end

  // BLOCK UNITS
  // With two lanes each 16-bit part has its own copy of the half select,
  // which would otherwise drive 640 mux inputs from one flop.
  if (LANES == 4) begin : gen_words_four
    always_comb begin
      for (int u = 0; u < UNITS; u++)
        for (int w = 0; w < 8; w++)
          block_words[u][64*w +: 64] = captured[10*u + w];
    end

    assign diagonal_words = {captured[18], captured[19], captured[9], captured[8]};
  end else begin : gen_words_two
    logic [39:0] half_select;              // part p of entry e of bank pair w at 4w + 2e + p

    always_ff @(posedge gated_clk)
      half_select <= {40{macro_token.cycle[0]}};

    always_comb begin
      for (int w = 0; w < 8; w++)
        for (int h = 0; h < 4; h++)
          block_words[0][64*w + 16*h +: 16] = half_select[4*w + h] ? captured[10 + w][16*h +: 16]
                                                                   : captured[w][16*h +: 16];
      for (int w = 8; w < 10; w++)
        for (int h = 0; h < 4; h++)
          diagonal_words[64*(w - 8) + 16*h +: 16] = half_select[4*w + h] ? captured[10 + w][16*h +: 16]
                                                                         : captured[w][16*h +: 16];
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : gen_unit
    proj_block u_block (
      .clk           (gated_clk),
      .block_words   (block_words[u]),
      .beam          (macro_beam),
      .row_offset    (product_token.q),
      .column_offset (rotate_token.q),
      .block_sums    (block_sums[u])
    );
  end

  proj_diag #(.LANES(LANES)) u_diag (
    .clk            (gated_clk),
    .diagonal_words (diagonal_words),
    .beam           (macro_beam),
    .offset         (product_token.q),
    .second_half    (product_token.cycle[0]),
    .panel_start    (LANES == 4 ? ~rotate_token.cycle[0] : rotate_token.cycle[1:0] == 2'd0),
    .negate_block   (LANES == 4 ? rotate_token.cycle[0] : rotate_token.cycle[1]),
    .panel_terms    (panel_terms)
  );

  // RESULT PORTS
  // With two lanes the first block of a same-polarization pair is held one
  // cycle and combined with the second. With four lanes the two units read
  // the pair in the same cycle.
  always_ff @(posedge gated_clk)
    previous_sums <= block_sums[0];

  // The port selects are decoded from the cycle one stage ahead, one copy per
  // port, so the adders take them straight from flops.
  logic [7:0] pair_q;                      // ports 0-7 combine two blocks
  logic [7:0] single_q;                    // the same inverted, for the clear of one term
  logic [7:0] mirror_q;                    // the block is a lower copy-1 block

  always_ff @(posedge gated_clk) begin
    if (LANES == 4) begin
      pair_q   <= {8{row_cycle < 5'd6}};
      single_q <= {8{row_cycle >= 5'd6}};
      mirror_q <= {8{row_cycle < 5'd12}};
    end else begin
      pair_q   <= {8{row_cycle[4:1] < 4'd6}};
      single_q <= {8{row_cycle[4:1] >= 4'd6}};
      mirror_q <= {8{row_cycle[0] && row_cycle[4:1] < 4'd12}};
    end
  end

  always_comb begin
    logic [175:0] first_sums;
    logic [175:0] second_sums;

    if (LANES == 4) begin
      first_sums  = block_sums[0];
      second_sums = block_sums[UNITS - 1];
    end else begin
      first_sums  = previous_sums;
      second_sums = block_sums[0];
    end

    // ports 0-7: pair combine, or the upper block alone (four lanes) or the
    // cycle's block alone (two lanes)
    for (int k = 0; k < 8; k++) begin
      logic        first_negate;
      logic        second_negate;
      logic [21:0] first_term;
      logic [21:0] second_term;
      if (pair_q[k]) begin
        first_negate  = PAIR_FIRST[k];
        second_negate = PAIR_SECOND[k];
      end else if (LANES == 4) begin
        first_negate  = CROSS_UPPER[k];
        second_negate = 1'b0;
      end else begin
        first_negate  = 1'b0;
        second_negate = mirror_q[k] ? CROSS_LOWER[k] : CROSS_UPPER[k];
      end
      first_term  = first_sums[22*k +: 22] ^ {22{first_negate}};
      second_term = second_sums[22*k +: 22] ^ {22{second_negate}};
      if (single_q[k] && LANES == 4)
        second_term = '0;
      if (single_q[k] && LANES != 4)
        first_term = '0;
      port_value[k] = first_term + second_term + 22'(first_negate | second_negate);
    end

    // ports 8-15: the lower block alone, four lanes only
    for (int k = 0; k < 8; k++) begin
      logic negate;
      negate            = mirror_q[k] ? CROSS_LOWER[k] : CROSS_UPPER[k];
      port_value[8 + k] = (second_sums[22*k +: 22] ^ {22{negate}}) + 22'(negate);
    end

    for (int k = 0; k < 4; k++)
      port_value[16 + k] = panel_terms[22*k +: 22];
  end

  // PORT REGISTERS
  // The sum ports are registered before they fan out to the shadow terms,
  // so their terms load one cycle after the result stage. The panel sums
  // are flops already and keep loading in the result stage, because they
  // change every cycle.
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < SUM_PORTS; k++)
      port_q[k] <= port_value[k];
  end

  // SHADOW WRITES
  for (genvar k = 0; k < GRAM_TERMS; k++) begin : gen_term
    localparam int SOURCE = term_source(k);
    localparam int PORT   = SOURCE / 64;
    localparam int CYCLE  = SOURCE % 64;

    if (PORT < 16) begin : gen_sum_port
      assign shadow_next[GRAM_W*k +: GRAM_W] = port_q[PORT];
      assign shadow_load[k] = port_valid & (port_cycle == 5'(CYCLE));
    end else begin : gen_panel_port
      assign shadow_next[GRAM_W*k +: GRAM_W] = port_value[PORT];
      assign shadow_load[k] = result_valid & (result_cycle == 5'(CYCLE));
    end
  end

  // RELOAD AND SLOT TIMING
  // The broadcast takes the shadow one cycle after the last port load of the
  // subband, and the slot then lasts SLOT cycles from slot_start.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      reload         <= 1'b0;
      reload_subband <= 5'd0;
      reload_first   <= 1'b0;
      reload_last    <= 1'b0;
      reload_tag     <= '0;
      slot_timer     <= 6'd0;
      front_idle     <= 1'b1;
    end else begin
      reload <= port_valid & (port_cycle == 5'(READS - 1));
      if (port_valid && port_cycle == 5'(READS - 1)) begin
        reload_subband <= done_info.subband;
        reload_first   <= done_info.first;
        reload_last    <= done_info.last;
        reload_tag     <= done_info.tag;
      end
      if (reload)
        slot_timer <= 6'(SLOT);
      else if (slot_timer != 6'd0)
        slot_timer <= slot_timer - 6'd1;
      front_idle <= ~busy & ~(pass_valid & pass_ready);
    end
  end

endmodule
