// Selector: running best of the lane candidates in search order, and the two-word report on the stream and into the report buffer.
module selector
  import timpani_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        reset,

  // LANE CANDIDATES
  input  logic [LANES-1:0]            cand_valid,
  input  logic [LANES-1:0][63:0]      cand_word,
  input  logic [LANES-1:0][5:0]       cand_h,
  input  logic [LANES-1:0][TAG_W-1:0] cand_tag,

  // SEARCH CONTROL
  input  logic                        search_start,
  input  logic                        report_request,
  input  logic [2:0]                  report_code,
  input  logic [4:0]                  report_nsb,
  input  logic [15:0]                 report_seq,
  output logic                        report_written,
  output logic                        report_sent,
  output logic [2:0]                  report_final_code,
  output logic                        selector_idle,

  // REPORT STREAM
  output logic                        rpt_valid,
  output logic [63:0]                 rpt_data,
  output logic                        rpt_last,
  input  logic                        rpt_ready,

  // REPORT BUFFER WRITE PORT
  output logic                        rbuf_wen,
  output logic [5:0]                  rbuf_waddr,
  output logic [63:0]                 rbuf_wdata
);

  localparam int ENTRY_W = TAG_W + 6 + 64;     // {tag, h, word}
  localparam int LEVELS  = (LANES == 4) ? 2 : 1;
  localparam int GROUPS  = 8;                  // data bytes, each with its own copy of the word-0 flag

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    SEND
  } state_t;

  // The upper candidate wins only with a strictly greater wideband metric, so
  // the lower lane, which holds the earlier hypothesis, keeps a tie.
  function automatic logic upper_wins(logic lower_valid, logic [27:0] lower,
                                      logic upper_valid, logic [27:0] upper);
    return upper_valid && (!lower_valid || ($signed(upper) > $signed(lower)));
  endfunction

  logic [LANES-1:0][ENTRY_W-1:0] lane_entry;

  logic [LANES/2-1:0]              pair_valid_q;
  logic [LANES/2-1:0][ENTRY_W-1:0] pair_entry_q;
  logic                            tree_valid;
  logic [ENTRY_W-1:0]              tree_entry;
  logic                            tree_busy;

  logic               best_valid_q;
  logic [ENTRY_W-1:0] best_q;
  logic               replace;

  state_t      state_q;
  logic [2:0]  code_q;
  logic [4:0]  nsb_q;
  logic [15:0] seq_q;
  logic        found;
  logic [2:0]  final_code;
  logic [63:0] word0;
  logic [63:0] word1;
  logic        start_report;
  logic        taken;

  logic [63:0] word1_q;
  logic        rpt_valid_n_q;                  // port flops, stored inverted
  logic        rpt_last_n_q;
  logic        rpt_valid_q;
  logic        rpt_last_q;
  logic [GROUPS-1:0] first_word_q;             // word 0 is on the port
  logic [63:0] rpt_data_n_q;
  logic        second_write_q;
  logic        rbuf_wen_q;
  logic [5:0]  rbuf_waddr_q;
  logic [63:0] rbuf_wdata_q;
  logic        written_q;
  logic        sent_q;
  logic [2:0]  final_code_q;

  // LANE REDUCTION
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lane_entry[i] = {cand_tag[i], cand_h[i], cand_word[i]};
  end

  for (genvar i = 0; i < LANES / 2; i++) begin : g_pair
    always_ff @(posedge clk) begin
      if (reset)
        pair_valid_q[i] <= 1'b0;
      else
        pair_valid_q[i] <= cand_valid[2*i] | cand_valid[2*i+1];
    end

    always_ff @(posedge clk) begin
      pair_entry_q[i] <= upper_wins(cand_valid[2*i], cand_word[2*i][27:0], cand_valid[2*i+1], cand_word[2*i+1][27:0])
                         ? lane_entry[2*i+1] : lane_entry[2*i];
    end
  end

  if (LEVELS == 2) begin : g_second_level
    logic               quad_valid_q;
    logic [ENTRY_W-1:0] quad_entry_q;

    always_ff @(posedge clk) begin
      if (reset)
        quad_valid_q <= 1'b0;
      else
        quad_valid_q <= |pair_valid_q;
    end

    always_ff @(posedge clk) begin
      quad_entry_q <= upper_wins(pair_valid_q[0], pair_entry_q[0][27:0], pair_valid_q[1], pair_entry_q[1][27:0])
                      ? pair_entry_q[1] : pair_entry_q[0];
    end

    assign tree_valid = quad_valid_q;
    assign tree_entry = quad_entry_q;
    assign tree_busy  = (|pair_valid_q) | quad_valid_q;
  end else begin : g_single_level
    assign tree_valid = pair_valid_q[0];
    assign tree_entry = pair_entry_q[0];
    assign tree_busy  = pair_valid_q[0];
  end

  // RUNNING BEST
  assign replace = upper_wins(best_valid_q, best_q[27:0], tree_valid, tree_entry[27:0]);

  always_ff @(posedge clk) begin
    if (reset || search_start)
      best_valid_q <= 1'b0;
    else if (tree_valid)
      best_valid_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (replace)
      best_q <= tree_entry;
  end

  // REPORT WORDS
  // best_q is {tag, h, word}, tag = {rank2, beam, q}.
  assign found      = (code_q == CODE_OK) && best_valid_q;
  assign final_code = ((code_q == CODE_OK) && !best_valid_q) ? CODE_NONE : code_q;
  assign word0      = found ? best_q[63:0] : 64'd0;

  always_comb begin
    word1        = '0;
    word1[17:13] = nsb_q;
    word1[18]    = found;
    word1[21:19] = final_code;
    word1[47:32] = seq_q;
    if (found) begin
      word1[0]    = best_q[ENTRY_W-1];
      word1[4:1]  = best_q[ENTRY_W-2:ENTRY_W-5];
      word1[6:5]  = best_q[ENTRY_W-6:ENTRY_W-7];
      word1[12:7] = best_q[69:64];
    end
  end

  // REPORT SEQUENCE
  // A request waits in DRAIN until the reduction tree is empty, so the
  // running best holds the last candidate of the search.
  assign start_report = (state_q == DRAIN) && !tree_busy && (cand_valid == '0);
  assign taken        = rpt_valid_q & rpt_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE:
          if (report_request)
            state_q <= DRAIN;
        DRAIN:
          if (start_report)
            state_q <= SEND;
        default:
          if (taken && rpt_last_q)
            state_q <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE && report_request) begin
      code_q <= report_code;
      nsb_q  <= report_nsb;
      seq_q  <= report_seq;
    end
  end

  // REPORT PORT SLICE
  // rpt_valid, rpt_data and rpt_last come straight from flops. The flops
  // hold them inverted, because the kit's flops have only an inverting
  // output and the ports then need no inverter. rpt_ready selects the next
  // word of the slice, because a word taken at one edge must not be offered
  // again after it.
  assign rpt_valid_q = ~rpt_valid_n_q;
  assign rpt_last_q  = ~rpt_last_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      rpt_valid_n_q <= 1'b1;
      rpt_last_n_q  <= 1'b1;
      sent_q        <= 1'b0;
    end else begin
      sent_q <= taken & rpt_last_q;
      if (start_report) begin
        rpt_valid_n_q <= 1'b0;
        rpt_last_n_q  <= 1'b1;
      end else if (taken) begin
        rpt_valid_n_q <= rpt_last_q;
        rpt_last_n_q  <= rpt_last_q;
      end
    end
  end

  // The data flops turn to word 1 when word 0 is taken. Each byte has its
  // own copy of the word-0 flag, so rpt_ready, which arrives late from the
  // port, drives a few gates and no enable of 64 flops.
  always_ff @(posedge clk) begin
    if (reset)
      first_word_q <= '0;
    else if (start_report)
      first_word_q <= '1;
    else
      first_word_q <= first_word_q & ~{GROUPS{rpt_ready}};
  end

  always_ff @(posedge clk) begin
    if (start_report)
      word1_q <= word1;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_byte
    always_ff @(posedge clk) begin
      if (start_report)
        rpt_data_n_q[8*g +: 8] <= ~word0[8*g +: 8];
      else if (first_word_q[g] && rpt_ready)
        rpt_data_n_q[8*g +: 8] <= ~word1_q[8*g +: 8];
    end
  end

  // REPORT BUFFER WRITES
  always_ff @(posedge clk) begin
    if (reset) begin
      rbuf_wen_q     <= 1'b0;
      second_write_q <= 1'b0;
      written_q      <= 1'b0;
    end else begin
      rbuf_wen_q     <= start_report | second_write_q;
      second_write_q <= start_report;
      written_q      <= rbuf_wen_q & rbuf_waddr_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (start_report) begin
      rbuf_waddr_q <= {seq_q[4:0], 1'b0};
      rbuf_wdata_q <= word0;
      final_code_q <= final_code;
    end else if (second_write_q) begin
      rbuf_waddr_q <= {seq_q[4:0], 1'b1};
      rbuf_wdata_q <= word1_q;
    end
  end

  // OUTPUTS
  assign rpt_valid         = rpt_valid_q;
  assign rpt_data          = ~rpt_data_n_q;
  assign rpt_last          = rpt_last_q;
  assign rbuf_wen          = rbuf_wen_q;
  assign rbuf_waddr        = rbuf_waddr_q;
  assign rbuf_wdata        = rbuf_wdata_q;
  assign report_written    = written_q;
  assign report_sent       = sent_q;
  assign report_final_code = final_code_q;
  assign selector_idle     = (state_q == IDLE) && !tree_busy && !rbuf_wen_q && !second_write_q;

endmodule
