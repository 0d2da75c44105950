// Exact rotation of one covariance entry by a sixteenth root of unity for a fixed lag.
module twiddle_rotator #(
  parameter int LAG = 1                      // b - a of every entry this rotator sees
) (
  input  logic               clk,
  input  logic [31:0]        entry,          // {Q, I}
  input  logic [3:0]         beam,           // beam of the entry, in the first stage
  output logic signed [17:0] rotated_re,     // rot() is this plus round_re
  output logic signed [17:0] rotated_im,
  output logic               round_re,
  output logic               round_im
);

  localparam logic [3:0] LAG_INDEX = 4'(LAG);

  logic [3:0]         twiddle;
  logic [1:0]         fraction;
  logic [1:0]         turn;
  logic signed [16:0] value [4];             // I, Q, -I, -Q
  logic signed [16:0] turned_re;
  logic signed [16:0] turned_im;
  logic signed [16:0] minus_re;
  logic signed [16:0] minus_im;

  logic               second_power;          // twiddle 2 mod 4
  logic               unit_power;            // twiddle 0 mod 4
  logic signed [17:0] main_re;
  logic signed [17:0] main_im;
  logic signed [16:0] partner_re;
  logic signed [16:0] partner_im;
  logic signed [18:0] sum_re;               // bits 31:13 of the product
  logic signed [18:0] sum_im;

  // QUARTER TURN
  // rot(x, 4k + r) = rot(j^k x, r) exactly, and rot(x, 3) = rot(j x, -1), so
  // the product stage only multiplies by w^0, w^1, w^-1 or w^2.
  assign twiddle  = 4'(beam * LAG_INDEX);
  assign fraction = twiddle[1:0];
  assign turn     = twiddle[3:2] + 2'(fraction == 2'd3);

  assign value[0] = 17'(signed'(entry[15:0]));
  assign value[1] = 17'(signed'(entry[31:16]));
  assign value[2] = -value[0];
  assign value[3] = -value[1];

  // j^k x = (value[(0, 3, 2, 1)[k]], value[(1, 0, 3, 2)[k]])
  assign turned_re = value[2'd0 - turn];
  assign turned_im = value[2'd1 - turn];
  assign minus_re  = value[2'd2 - turn];
  assign minus_im  = value[2'd3 - turn];

  // For w^1 the product stage forms A main + B partner, with (re, -im) for
  // the real half and (im, re) for the imaginary half. For w^-1 the partner
  // signs swap, and for w^2 it forms C main with main = re - im and re + im.
  always_ff @(posedge clk) begin
    second_power <= fraction == 2'd2;
    unit_power   <= fraction == 2'd0;
    case (fraction)
      2'd1: begin
        main_re  <= 18'(turned_re);
        main_im  <= 18'(turned_im);
        partner_re <= minus_im;
        partner_im <= turned_re;
      end
      2'd2: begin
        main_re  <= 18'(turned_re) - 18'(turned_im);
        main_im  <= 18'(turned_re) + 18'(turned_im);
        partner_re <= '0;
        partner_im <= '0;
      end
      2'd3: begin
        main_re  <= 18'(turned_re);
        main_im  <= 18'(turned_im);
        partner_re <= turned_im;
        partner_im <= minus_re;
      end
      default: begin
        main_re  <= 18'(turned_re);
        main_im  <= 18'(turned_im);
        partner_re <= '0;
        partner_im <= '0;
      end
    endcase
  end

  // PRODUCT
  // The rows of 15137 = 2^14 - 2^10 - 2^8 + 2^5 + 1 and of 11585 = 2^13 +
  // 2^12 - 2^10 + 2^8 + 2^6 + 1 share their -2^10 and +1 rows, and the
  // partner takes the rows of 6270 = 2^12 + 2^11 + 2^7 - 2^1.
  function automatic logic signed [31:0] rotate_sum(input logic signed [17:0] main, input logic signed [16:0] partner,
                                                    input logic second, input logic unit);
    logic signed [31:0] m;
    logic signed [31:0] c;
    logic signed [31:0] top;
    logic signed [31:0] upper;
    logic signed [31:0] middle;
    logic signed [31:0] lower;
    logic signed [31:0] shared;
    logic signed [31:0] partner_rows;
    m          = 32'(main);
    c          = 32'(partner);
    top        = second ? m <<< 13 : m <<< 14;
    upper      = unit ? '0 : second ? m <<< 12 : -(m <<< 8);
    middle     = unit ? '0 : second ? m <<< 8 : m <<< 5;
    lower      = second ? m <<< 6 : '0;
    shared     = unit ? '0 : m - (m <<< 10);
    partner_rows = (c <<< 12) + (c <<< 11) + (c <<< 7) - (c <<< 1);
    return top + upper + middle + lower + shared + partner_rows;
  endfunction

  assign sum_re = 19'(rotate_sum(main_re, partner_re, second_power, unit_power) >>> 13);
  assign sum_im = 19'(rotate_sum(main_im, partner_im, second_power, unit_power) >>> 13);

  // (sum + 8192) >> 14 is sum[31:14] + sum[13], and the adders downstream
  // take the rounding bit as a carry.
  always_ff @(posedge clk) begin
    rotated_re <= sum_re[18:1];
    rotated_im <= sum_im[18:1];
    round_re   <= sum_re[0];
    round_im   <= sum_im[0];
  end

endmodule
