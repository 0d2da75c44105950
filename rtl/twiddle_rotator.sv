// Exact rotation of one covariance entry by a sixteenth root of unity for a fixed lag.
module twiddle_rotator #(
  parameter int LAG = 1                      // b - a of every entry this rotator sees
) (
  input  logic               clk,
  input  logic [3:0]         beam,           // beam of the entry, one clock ahead of it
  input  logic [31:0]        entry,          // {Q, I}
  output logic signed [17:0] rotated_re,     // rot() is this plus round_re, three clocks after the entry
  output logic signed [17:0] rotated_im,
  output logic               round_re,
  output logic               round_im
);

  localparam logic [3:0] LAG_INDEX = 4'(LAG);
  localparam bit         ODD_LAG   = LAG % 2 != 0;

  logic [3:0]         twiddle;
  logic [1:0]         fraction;
  logic [1:0]         turn;

  logic [1:0]         swap;                  // j^k x takes u from Q; a copy for u and for v
  logic [3:0]         negate;                // u, v, -v in main_re, u in main_im
  logic               second_select;         // twiddle 2 mod 4
  logic               unit_select;           // twiddle 0 mod 4

  logic signed [17:0] u_part;
  logic signed [17:0] v_part;
  logic signed [17:0] main_re_next;
  logic signed [17:0] main_im_next;

  // the mode of the product rows, a flop for each row that needs it
  typedef struct packed {
    logic second_top;                        // row 0: 2^13 in place of 2^14
    logic second_middle;                     // row 3: 2^6 in place of 2^5
    logic second_high;                       // row 5: the main in place of the partner
    logic unit;                              // rows 1, 2 and 4 are 0
  } mode_t;

  mode_t [1:0]        mode;                  // real and imaginary half
  logic [1:0][1:0]    odd_mode;              // row 3 used, row 2 negative; each half
  logic signed [17:0] main_re;
  logic signed [17:0] main_im;
  logic signed [16:0] partner_re;
  logic signed [16:0] partner_im;

  logic [8:0][31:0]   rows_re;
  logic [8:0][31:0]   rows_im;
  logic [1:0][31:0]   reduced_re;
  logic [1:0][31:0]   reduced_im;
  logic [18:0]        upper_sum_re;          // carry-save bits 31:13 of the product
  logic [18:0]        upper_carry_re;
  logic               low_carry_re;          // carry out of bits 12:0
  logic [18:0]        upper_sum_im;
  logic [18:0]        upper_carry_im;
  logic               low_carry_im;
  logic [18:0]        total_re;
  logic [18:0]        total_im;

  // TWIDDLE DECODE
  // rot(x, 4k + r) = rot(j^k x, r) exactly, and rot(x, 3) = rot(j x, -1), so
  // the product stage only multiplies by w^0, w^1, w^-1 or w^2. The selects
  // are decoded from the beam a clock early and come straight from flops.
  // With (u, v) = j^k x, u = +-I or +-Q and v the other part:
  //   w^0:  main (u, v)
  //   w^1:  main (u, v), partner (-v, u)
  //   w^-1: main (u, v), partner (v, -u)
  //   w^2:  main (u - v, u + v)
  assign twiddle  = 4'(beam * LAG_INDEX);
  assign fraction = twiddle[1:0];
  assign turn     = twiddle[3:2] + 2'(fraction == 2'd3);

  always_ff @(posedge clk) begin
    swap          <= {2{turn[0]}};
    negate[0]     <= turn[0] ^ turn[1];
    negate[1]     <= turn[1];
    negate[2]     <= ~turn[1];
    negate[3]     <= turn[0] ^ turn[1];
    second_select <= fraction == 2'd2;
    unit_select   <= fraction == 2'd0;
  end

  // OPERANDS
  // Each main half is one add of the two parts with their signs, and a
  // negated part enters as its complement with a carry.
  assign u_part = 18'(signed'(swap[0] ? entry[31:16] : entry[15:0]));
  assign v_part = 18'(signed'(swap[1] ? entry[15:0] : entry[31:16]));

  lane_add3 #(.W(18)) u_main_re (
    .a       (u_part ^ {18{negate[0]}}),
    .b       ((v_part ^ {18{negate[2]}}) & {18{second_select}}),
    .c       ('0),
    .carry_a (negate[0]),
    .carry_b (negate[2] & second_select),
    .sum     (main_re_next)
  );

  lane_add3 #(.W(18)) u_main_im (
    .a       (v_part ^ {18{negate[1]}}),
    .b       ((u_part ^ {18{negate[3]}}) & {18{second_select}}),
    .c       ('0),
    .carry_a (negate[1]),
    .carry_b (negate[3] & second_select),
    .sum     (main_im_next)
  );

  always_ff @(posedge clk) begin
    mode    <= {2{second_select, second_select, second_select, unit_select}};
    main_re <= main_re_next;
    main_im <= main_im_next;
  end

  // PARTNER
  // An even lag never turns by w^1 or w^-1, so it has no partner.
  if (ODD_LAG) begin : gen_partner
    logic       odd_select;                  // twiddle 1 or 3 mod 4
    logic [1:0] partner_negate;              // +-v in partner_re, +-u in partner_im

    always_ff @(posedge clk) begin
      odd_select        <= fraction[0];
      partner_negate[0] <= (fraction == 2'd1) ^ turn[1];
      partner_negate[1] <= (fraction == 2'd3) ^ turn[0] ^ turn[1];
    end

    always_ff @(posedge clk) begin
      odd_mode   <= {2{odd_select, odd_select}};
      partner_re <= odd_select ? 17'((v_part ^ {18{partner_negate[0]}}) + 18'(partner_negate[0])) : '0;
      partner_im <= odd_select ? 17'((u_part ^ {18{partner_negate[1]}}) + 18'(partner_negate[1])) : '0;
    end
  end else begin : gen_no_partner
    assign odd_mode   = '0;
    assign partner_re = '0;
    assign partner_im = '0;
  end

  // PRODUCT ROWS
  // 15137 = 2^14 - 2^10 - 2^8 + 2^5 + 1, 11585 = 2^13 + 2^12 - 2^10 + 2^8 +
  // 2^6 + 1 and 6270 = 2^12 + 2^11 + 2^7 - 2^1. A negative row enters as the
  // complement of its operand, and the 2^s that this takes away sit in the
  // free low bits of the top row. The partner is 0 outside w^1 and w^-1, and
  // for w^2 its 2^12 row carries the main's.
  function automatic logic [8:0][31:0] product_rows(input logic signed [17:0] main, input logic signed [16:0] partner,
                                                    input mode_t row_mode, input logic [1:0] odd_rows);
    logic [8:0][31:0] rows;
    logic [31:0]      m;
    logic [31:0]      kept;
    logic [31:0]      c;
    m       = 32'(main);
    kept    = row_mode.unit ? '0 : m;
    c       = 32'(partner);
    rows[0] = (row_mode.second_top ? m << 13 : m << 14) | 32'((1 << 10) + (1 << 1)) | (32'(odd_rows[0]) << 8);
    rows[1] = ~kept << 10;
    rows[2] = (kept ^ {32{odd_rows[0]}}) << 8;
    rows[3] = row_mode.second_middle ? m << 6 : odd_rows[1] ? m << 5 : '0;
    rows[4] = kept;
    rows[5] = row_mode.second_high ? m << 12 : c << 12;
    rows[6] = c << 11;
    rows[7] = c << 7;
    rows[8] = ~c << 1;
    return rows;
  endfunction

  assign rows_re = product_rows(main_re, partner_re, mode[0], odd_mode[0]);
  assign rows_im = product_rows(main_im, partner_im, mode[1], odd_mode[1]);

  lane_csa #(.W(32), .ROWS_IN(9), .ROWS_OUT(2)) u_tree_re (
    .rows_in  (rows_re),
    .rows_out (reduced_re)
  );

  lane_csa #(.W(32), .ROWS_IN(9), .ROWS_OUT(2)) u_tree_im (
    .rows_in  (rows_im),
    .rows_out (reduced_im)
  );

  // Only the carry of bits 12:0 is kept, because the result takes bits 31:13.
  always_ff @(posedge clk) begin
    upper_sum_re   <= reduced_re[0][31:13];
    upper_carry_re <= reduced_re[1][31:13];
    low_carry_re   <= 1'(({1'b0, reduced_re[0][12:0]} + {1'b0, reduced_re[1][12:0]}) >> 13);
    upper_sum_im   <= reduced_im[0][31:13];
    upper_carry_im <= reduced_im[1][31:13];
    low_carry_im   <= 1'(({1'b0, reduced_im[0][12:0]} + {1'b0, reduced_im[1][12:0]}) >> 13);
  end

  // RESULT
  // (sum + 8192) >> 14 is sum[31:14] + sum[13], and the adders downstream
  // take the rounding bit as a carry.
  assign total_re = upper_sum_re + upper_carry_re + 19'(low_carry_re);
  assign total_im = upper_sum_im + upper_carry_im + 19'(low_carry_im);

  always_ff @(posedge clk) begin
    rotated_re <= total_re[18:1];
    rotated_im <= total_im[18:1];
    round_re   <= total_re[0];
    round_im   <= total_im[0];
  end

endmodule
