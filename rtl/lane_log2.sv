// Table logarithm LOG2(max(x, 1)) of a 54-bit signed value in units of 1/4096, less an offset, four clocks to the result.
module lane_log2 (
  input  logic        clk,

  input  logic [53:0] value,
  input  logic [17:0] offset,    // taken two clocks after its value
  output logic [18:0] result     // signed
);

  // T[s] for s = 0 to 15, and T[s+1] - T[s]
  function automatic logic [11:0] table_base(logic [3:0] s);
    case (s)
      4'd0:  return 12'd0;
      4'd1:  return 12'd358;
      4'd2:  return 12'd696;
      4'd3:  return 12'd1016;
      4'd4:  return 12'd1319;
      4'd5:  return 12'd1607;
      4'd6:  return 12'd1882;
      4'd7:  return 12'd2145;
      4'd8:  return 12'd2396;
      4'd9:  return 12'd2637;
      4'd10: return 12'd2869;
      4'd11: return 12'd3092;
      4'd12: return 12'd3307;
      4'd13: return 12'd3514;
      4'd14: return 12'd3715;
      default: return 12'd3908;
    endcase
  endfunction

  function automatic logic [8:0] table_step(logic [3:0] s);
    case (s)
      4'd0:  return 9'd358;
      4'd1:  return 9'd338;
      4'd2:  return 9'd320;
      4'd3:  return 9'd303;
      4'd4:  return 9'd288;
      4'd5:  return 9'd275;
      4'd6:  return 9'd263;
      4'd7:  return 9'd251;
      4'd8:  return 9'd241;
      4'd9:  return 9'd232;
      4'd10: return 9'd223;
      4'd11: return 9'd215;
      4'd12: return 9'd207;
      4'd13: return 9'd201;
      4'd14: return 9'd193;
      default: return 9'd188;
    endcase
  endfunction

  logic [52:0] positive;
  logic [5:0]  exponent;
  logic [52:0] positive_q;
  logic [5:0]  exponent_q;
  logic [9:0]  fraction;
  logic [5:0]  exponent_2q;
  logic [9:0]  fraction_q;

  logic [3:0]        segment;
  logic [5:0]        position;
  logic [8:0]        step;
  logic [7:0][24:0]  rows;
  logic [2:0][24:0]  partial;
  logic [2:0][24:0]  partial_q;
  logic [1:0][24:0]  final_rows;

  // LEADING ONE
  // Zero and negative values give LOG2(1) = 0: exponent 0 and fraction 0.
  assign positive = value[53] ? 53'd0 : value[52:0];

  always_comb begin
    exponent = 6'd0;
    for (int i = 1; i < 53; i++)
      if (positive[i])
        exponent = 6'(i);
  end

  always_ff @(posedge clk) begin
    positive_q <= positive;
    exponent_q <= exponent;
  end

  // NORMALIZE
  // (x * 1024) >> e is 1024 + f for x from 2^e to 2^(e+1) - 1.
  assign fraction = 10'({positive_q, 10'b0} >> exponent_q);

  always_ff @(posedge clk) begin
    exponent_2q <= exponent_q;
    fraction_q  <= fraction;
  end

  // TABLE AND INTERPOLATION
  // The sum is 64 * (4096 e + T[s] - offset) + step * r, and the result is
  // its floor over 64. The +1 of the negated offset sits in the low bits of
  // the base row, which are otherwise zero.
  assign segment  = fraction_q[9:6];
  assign position = fraction_q[5:0];
  assign step     = table_step(segment);

  assign rows[0] = {1'b0, exponent_2q, table_base(segment), 6'b000001};
  assign rows[1] = {~{1'b0, offset}, 6'b111111};

  for (genvar k = 0; k < 6; k++) begin : g_step
    assign rows[2+k] = 25'({9{position[k]}} & step) << k;
  end

  lane_csa #(.W(25), .ROWS_IN(8), .ROWS_OUT(3)) u_tree (
    .rows_in  (rows),
    .rows_out (partial)
  );

  always_ff @(posedge clk) begin
    partial_q <= partial;
  end

  // RESULT
  lane_csa #(.W(25), .ROWS_IN(3), .ROWS_OUT(2)) u_final (
    .rows_in  (partial_q),
    .rows_out (final_rows)
  );

  always_ff @(posedge clk) begin
    result <= 19'((final_rows[0] + final_rows[1]) >> 6);
  end

endmodule
