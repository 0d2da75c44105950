// Noise terms of a request from the configured noise variance, with a pipelined LOG2.
module search_noise (
  input  logic        clk,
  input  logic [15:0] cfg_noise,
  output logic [21:0] n1,          // 32 sigma2
  output logic [21:0] n2,          // 64 sigma2
  output logic [17:0] noise_r1,    // LOG2(sigma2) + 20480
  output logic [17:0] noise_r2     // 2 LOG2(sigma2) + 49152
);

  // The pipeline has no reset: it follows cfg_noise, which changes only between
  // requests, and settles six cycles after it.

  logic [3:0]  exponent_comb;
  logic [3:0]  exponent1;
  logic [15:0] noise1;
  logic [9:0]  fraction_comb;
  logic [3:0]  exponent2;
  logic [9:0]  fraction2;
  logic [11:0] table_comb;
  logic [8:0]  step_comb;
  logic [3:0]  exponent3;
  logic [11:0] table3;
  logic [8:0]  step_low3;     // a copy for each partial product
  logic [8:0]  step_high3;
  logic [5:0]  interp3;
  logic [15:0] base4;
  logic [11:0] product_low4;
  logic [11:0] product_high4;
  logic [21:0] sum_scaled;
  logic [15:0] log5;

  // SCALED NOISE
  assign n1 = {1'b0, cfg_noise, 5'd0};
  assign n2 = {cfg_noise, 6'd0};

  // STAGE 1, LEADING ONE
  always_comb begin
    exponent_comb = 4'd0;
    for (int i = 0; i < 16; i++)
      if (cfg_noise[i])
        exponent_comb = 4'(i);
  end

  always_ff @(posedge clk) begin
    exponent1 <= exponent_comb;
    noise1    <= cfg_noise;
  end

  // STAGE 2, FRACTION
  // The ten bits below the leading one, zero-filled when fewer exist.
  assign fraction_comb = 10'((noise1 << (4'd15 - exponent1)) >> 5);

  always_ff @(posedge clk) begin
    exponent2 <= exponent1;
    fraction2 <= fraction_comb;
  end

  // STAGE 3, TABLE
  // T[k] = round(4096 log2(1 + k/16)) and the step T[k+1] - T[k].
  always_comb begin
    case (fraction2[9:6])
      4'd0:    begin table_comb = 12'd0;    step_comb = 9'd358; end
      4'd1:    begin table_comb = 12'd358;  step_comb = 9'd338; end
      4'd2:    begin table_comb = 12'd696;  step_comb = 9'd320; end
      4'd3:    begin table_comb = 12'd1016; step_comb = 9'd303; end
      4'd4:    begin table_comb = 12'd1319; step_comb = 9'd288; end
      4'd5:    begin table_comb = 12'd1607; step_comb = 9'd275; end
      4'd6:    begin table_comb = 12'd1882; step_comb = 9'd263; end
      4'd7:    begin table_comb = 12'd2145; step_comb = 9'd251; end
      4'd8:    begin table_comb = 12'd2396; step_comb = 9'd241; end
      4'd9:    begin table_comb = 12'd2637; step_comb = 9'd232; end
      4'd10:   begin table_comb = 12'd2869; step_comb = 9'd223; end
      4'd11:   begin table_comb = 12'd3092; step_comb = 9'd215; end
      4'd12:   begin table_comb = 12'd3307; step_comb = 9'd207; end
      4'd13:   begin table_comb = 12'd3514; step_comb = 9'd201; end
      4'd14:   begin table_comb = 12'd3715; step_comb = 9'd193; end
      default: begin table_comb = 12'd3908; step_comb = 9'd188; end
    endcase
  end

  always_ff @(posedge clk) begin
    exponent3  <= exponent2;
    table3     <= table_comb;
    step_low3  <= step_comb;
    step_high3 <= step_comb;
    interp3    <= fraction2[5:0];
  end

  // STAGE 4, PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    base4         <= {exponent3, table3};
    product_low4  <= 12'(step_low3 * interp3[2:0]);
    product_high4 <= 12'(step_high3 * interp3[5:3]);
  end

  // STAGE 5, LOG2
  // floor((64 base + step * r) / 64) keeps the interpolation's floor exact.
  assign sum_scaled = {base4, 6'd0} + {10'd0, product_low4} + {7'd0, product_high4, 3'd0};

  always_ff @(posedge clk) begin
    log5 <= 16'(sum_scaled >> 6);
  end

  // STAGE 6, OFFSETS
  always_ff @(posedge clk) begin
    noise_r1 <= {2'd0, log5} + 18'd20480;
    noise_r2 <= {1'd0, log5, 1'b0} + 18'd49152;
  end

endmodule
