// Trace and lag sums of a request, the sixteen beam powers and the four kept beams.
module beam_pass (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

  // BEATS FROM THE INGEST
  input  logic          req_first,
  input  logic          beat_valid,
  input  logic [127:0]  beat_data,
  input  logic [3:0]    beat_diagonal,
  input  logic [7:0]    beat_lag,

  // SEARCH CONTROL
  input  logic [15:0]   cfg_beam_subset,
  input  logic          beam_start,
  output logic          beam_done,
  output logic [2:0]    kept_count,
  output logic [15:0]   kept_beams          // beam j in search order at [4j+3:4j]
);

  localparam int POWER_W = 43;              // P(l) / 2, which orders the beams as P(l) does

  typedef enum logic [2:0] {
    IDLE,
    DIGITS,
    SETTLE,
    COMBINE,
    INSERT,
    FINISH
  } state_t;

  // one CSD digit of a twiddle magnitude: valid, shift, negative
  typedef struct packed {
    logic       valid;
    logic [3:0] shift;
    logic       negative;
  } digit_t;

  logic                       gated_clk;
  logic                       busy;

  logic signed [25:0]         trace;
  logic signed [24:0]         lag_re [3];
  logic signed [24:0]         lag_im [3];
  logic signed [17:0]         trace_add;
  logic signed [17:0]         trace_add_q;
  logic                       trace_valid;   // trace_add_q is to be added
  logic                       trace_clear;   // the beat of trace_add_q starts a request
  logic signed [15:0]         lag_add_re [3];
  logic signed [15:0]         lag_add_im [3];

  state_t                     state;
  logic [2:0]                 beam;          // beams beam and beam + 8
  logic [1:0]                 lag;           // 0 trace, then lags 2, 1, 3 of the sums
  logic                       part;          // 0 for Re S c, 1 for - Im S s
  logic [2:0]                 digit;
  logic                       upper;         // inserting beam + 8

  logic                       digit_valid;   // row decoded, shifted in the next cycle
  logic [1:0]                 digit_target;
  logic                       digit_load;
  logic                       digit_negative;
  logic [3:0]                 digit_shift;
  logic signed [25:0]         digit_source;

  logic                       op_valid;
  logic [1:0]                 op_target;     // 0 even sum, 1 odd sum, 2 candidate
  logic                       op_load;
  logic                       op_negative;
  logic signed [POWER_W-1:0]  op_value;

  logic signed [POWER_W-1:0]  even_sum;      // 8192 T + Re(S2 w^2l)
  logic signed [POWER_W-1:0]  odd_sum;       // Re(S1 w^l) + Re(S3 w^3l)
  logic signed [POWER_W-1:0]  candidate;
  logic [3:0]                 candidate_beam;

  logic signed [POWER_W-1:0]  kept_power [4];
  logic [3:0]                 kept_beam [4];
  logic [3:0]                 kept_valid;
  logic [3:0]                 beaten;        // candidate ranks above kept entry k
  logic [3:0]                 beaten_q;

  logic [3:0]                 twiddle;
  logic [1:0]                 quarter;
  logic [1:0]                 fraction;
  logic [2:0]                 constant;
  digit_t                     current;
  logic                       last_digit;
  logic                       last_part;
  logic signed [25:0]         source;
  logic                       source_negative;
  logic signed [POWER_W-1:0]  augend;
  logic signed [POWER_W-1:0]  addend;
  logic signed [POWER_W-1:0]  total;

  // CLOCK GATE
  assign busy = (state != IDLE) | op_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (beat_valid | req_first | trace_valid | trace_clear | beam_start | busy | beam_done),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // TRACE AND LAG SUMS
  // A beat holds at most one entry of each lag and, in the last beat of a
  // subband, two diagonal entries.
  always_comb begin
    trace_add = '0;
    for (int e = 0; e < 4; e++)
      if (beat_diagonal[e])
        trace_add = trace_add + 18'(signed'(beat_data[32*e +: 16]));
    for (int d = 0; d < 3; d++) begin
      lag_add_re[d] = '0;
      lag_add_im[d] = '0;
      for (int e = 0; e < 4; e++) begin
        if (beat_lag[2*e +: 2] == 2'(d + 1)) begin
          lag_add_re[d] = beat_data[32*e +: 16];
          lag_add_im[d] = beat_data[32*e + 16 +: 16];
        end
      end
    end
  end

  // The diagonal parts of a beat are summed in one cycle and added to T in
  // the next. beam_start comes at least two cycles after the last beat.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      trace_valid <= 1'b0;
      trace_clear <= 1'b0;
    end else begin
      trace_valid <= beat_valid;
      trace_clear <= req_first;
    end
  end

  always_ff @(posedge gated_clk) begin
    trace_add_q <= trace_add;
    if (trace_clear)
      trace <= trace_valid ? 26'(trace_add_q) : '0;
    else if (trace_valid)
      trace <= trace + 26'(trace_add_q);
  end

  always_ff @(posedge gated_clk) begin
    if (req_first) begin
      for (int d = 0; d < 3; d++) begin
        lag_re[d] <= beat_valid ? 25'(lag_add_re[d]) : '0;
        lag_im[d] <= beat_valid ? 25'(lag_add_im[d]) : '0;
      end
    end else if (beat_valid) begin
      for (int d = 0; d < 3; d++) begin
        lag_re[d] <= lag_re[d] + 25'(lag_add_re[d]);
        lag_im[d] <= lag_im[d] + 25'(lag_add_im[d]);
      end
    end
  end

  // TWIDDLE DIGITS
  // Re(S w^m) = x c[r] - y s[r] with (x, y) = j^k S and m = 4k + r, so only
  // the magnitudes 16384, 15137, 11585 and 6270 are multiplied, digit by digit.
  function automatic digit_t csd_digit(input logic [2:0] constant_id, input logic [2:0] index);
    digit_t d;
    d = '0;
    case (constant_id)
      3'd0: if (index == 3'd0) d = '{1'b1, 4'd14, 1'b0};                 // 16384
      3'd1: case (index)                                                  // 15137
              3'd0: d = '{1'b1, 4'd14, 1'b0};
              3'd1: d = '{1'b1, 4'd10, 1'b1};
              3'd2: d = '{1'b1, 4'd8,  1'b1};
              3'd3: d = '{1'b1, 4'd5,  1'b0};
              3'd4: d = '{1'b1, 4'd0,  1'b0};
              default: d = '0;
            endcase
      3'd2: case (index)                                                  // 11585
              3'd0: d = '{1'b1, 4'd13, 1'b0};
              3'd1: d = '{1'b1, 4'd12, 1'b0};
              3'd2: d = '{1'b1, 4'd10, 1'b1};
              3'd3: d = '{1'b1, 4'd8,  1'b0};
              3'd4: d = '{1'b1, 4'd6,  1'b0};
              3'd5: d = '{1'b1, 4'd0,  1'b0};
              default: d = '0;
            endcase
      3'd3: case (index)                                                  // 6270
              3'd0: d = '{1'b1, 4'd12, 1'b0};
              3'd1: d = '{1'b1, 4'd11, 1'b0};
              3'd2: d = '{1'b1, 4'd7,  1'b0};
              3'd3: d = '{1'b1, 4'd1,  1'b1};
              default: d = '0;
            endcase
      default: d = '0;
    endcase
    return d;
  endfunction

  always_comb begin
    case (lag)
      2'd1:    twiddle = {beam[2:0], 1'b0};
      2'd2:    twiddle = {1'b0, beam};
      default: twiddle = 4'({beam, 1'b0} + {1'b0, beam});
    endcase
    quarter  = twiddle[3:2];
    fraction = twiddle[1:0];

    // constant of c[r] for part 0, of s[r] for part 1 (4 means none)
    case ({part, fraction})
      3'b000: constant = 3'd0;
      3'b001: constant = 3'd1;
      3'b010: constant = 3'd2;
      3'b011: constant = 3'd3;
      3'b100: constant = 3'd4;
      3'b101: constant = 3'd3;
      3'b110: constant = 3'd2;
      default: constant = 3'd1;
    endcase
    current    = csd_digit(constant, digit);
    last_digit = ~csd_digit(constant, digit + 3'd1).valid;
    last_part  = part | (fraction == 2'd0);

    // x = j^k S for part 0, y for part 1
    if (part == quarter[0])
      source = 26'(lag_re[lag == 2'd1 ? 1 : lag == 2'd2 ? 0 : 2]);
    else
      source = 26'(lag_im[lag == 2'd1 ? 1 : lag == 2'd2 ? 0 : 2]);
    if (part)
      source_negative = ~quarter[1] ^ current.negative;
    else
      source_negative = (quarter[1] ^ quarter[0]) ^ current.negative;
  end

  // POWER ENGINE
  // A row is decoded in one cycle and shifted into the adder operand in the
  // next, so the digit tables and the shifter are not in series.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state       <= IDLE;
      digit_valid <= 1'b0;
      beam        <= 3'd0;
      lag         <= 2'd0;
      part        <= 1'b0;
      digit       <= 3'd0;
      upper       <= 1'b0;
      op_valid    <= 1'b0;
      kept_valid  <= 4'd0;
      beam_done   <= 1'b0;
    end else begin
      digit_valid <= 1'b0;
      beam_done   <= 1'b0;
      case (state)
        IDLE: begin
          if (beam_start) begin
            state      <= DIGITS;
            beam       <= 3'd0;
            lag        <= 2'd0;
            part       <= 1'b0;
            digit      <= 3'd0;
            kept_valid <= 4'd0;
          end
        end

        DIGITS: begin
          if (lag == 2'd0) begin
            digit_valid    <= 1'b1;
            digit_target   <= 2'd0;
            digit_load     <= 1'b1;
            digit_negative <= 1'b0;
            digit_shift    <= 4'd13;
            digit_source   <= trace;
            lag            <= 2'd1;
          end else begin
            digit_valid    <= current.valid;
            digit_target   <= (lag == 2'd1) ? 2'd0 : 2'd1;
            digit_load     <= (lag == 2'd2) && !part && digit == 3'd0;
            digit_negative <= source_negative;
            digit_shift    <= current.shift;
            digit_source   <= source;
            if (!last_digit) begin
              digit <= digit + 3'd1;
            end else if (!last_part) begin
              part  <= 1'b1;
              digit <= 3'd0;
            end else begin
              part  <= 1'b0;
              digit <= 3'd0;
              if (lag == 2'd3)
                state <= SETTLE;
              else
                lag <= lag + 2'd1;
            end
          end
        end

        // the last row leaves the decode stage, then the adder
        SETTLE: begin
          if (!digit_valid)
            state <= COMBINE;
        end

        COMBINE: begin
          state <= INSERT;
        end

        // the candidate meets all four kept entries at once
        INSERT: begin
          if (!op_valid) begin
            beaten_q <= beaten & {4{cfg_beam_subset[candidate_beam]}};
            state    <= FINISH;
          end
        end

        FINISH: begin
          for (int k = 0; k < 4; k++) begin
            if (beaten_q[k]) begin
              if (k == 0 || !beaten_q[k - 1]) begin
                kept_power[k] <= candidate;
                kept_beam[k]  <= candidate_beam;
                kept_valid[k] <= 1'b1;
              end else begin
                kept_power[k] <= kept_power[k - 1];
                kept_beam[k]  <= kept_beam[k - 1];
                kept_valid[k] <= kept_valid[k - 1];
              end
            end
          end

          if (!upper) begin
            upper <= 1'b1;
            state <= COMBINE;
          end else begin
            upper <= 1'b0;
            lag   <= 2'd0;
            if (beam == 3'd7) begin
              state     <= IDLE;
              beam_done <= 1'b1;
            end else begin
              beam  <= beam + 3'd1;
              state <= DIGITS;
            end
          end
        end

        default: state <= IDLE;
      endcase

      op_valid <= digit_valid | (state == COMBINE);
    end
  end

  // The adder operand loads every cycle, so no wide enable hangs on the
  // decode stage: a shifted row, or in COMBINE the odd sum for E + O or E - O.
  always_ff @(posedge gated_clk) begin
    if (state == COMBINE) begin
      op_target   <= 2'd2;
      op_load     <= 1'b0;
      op_negative <= upper;
      op_value    <= odd_sum;
    end else begin
      op_target   <= digit_target;
      op_load     <= digit_load;
      op_negative <= digit_negative;
      op_value    <= POWER_W'(digit_source) <<< digit_shift;
    end
  end

  // ADDER
  always_comb begin
    case (op_target)
      2'd0:    augend = op_load ? '0 : even_sum;
      2'd1:    augend = op_load ? '0 : odd_sum;
      default: augend = even_sum;
    endcase
    addend = op_value ^ {POWER_W{op_negative}};
    total  = augend + addend + POWER_W'(op_negative);
  end

  always_ff @(posedge gated_clk) begin
    if (op_valid) begin
      case (op_target)
        2'd0: even_sum <= total;
        2'd1: odd_sum  <= total;
        default: begin
          candidate      <= total;
          candidate_beam <= {upper, beam};
        end
      endcase
    end
  end

  // COMPARE
  // The list is sorted, so the beaten entries are the lowest ones and the
  // candidate goes in place of the first of them. Equal powers go to the
  // lower beam index.
  always_comb begin
    for (int k = 0; k < 4; k++)
      beaten[k] = ~kept_valid[k]
                | (candidate > kept_power[k])
                | (candidate == kept_power[k] && candidate_beam < kept_beam[k]);
  end

  // KEPT BEAMS
  always_comb begin
    kept_count = 3'd0;
    kept_beams = '0;
    for (int k = 0; k < 4; k++) begin
      kept_count = kept_count + 3'(kept_valid[k]);
      if (kept_valid[k])
        kept_beams[4*k +: 4] = kept_beam[k];
    end
  end

endmodule
