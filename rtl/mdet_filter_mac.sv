// MDET filter hub complex multiply-accumulate

module mdet_filter_mac #(
  parameter int A_BITS = 20,
  parameter int B_BITS = 18,
  parameter int ACC_BITS = 40
) (
  input  logic                       clk,

  // operands and control of the issue step
  input  logic signed [A_BITS-1:0]   a_re,
  input  logic signed [A_BITS-1:0]   a_im,
  input  logic signed [B_BITS-1:0]   b_re,
  input  logic signed [B_BITS-1:0]   b_im,
  input  logic                       conj_a,
  input  logic                       conj_b,
  input  logic                       use_direct,
  input  logic                       accumulate,
  input  logic                       negate,

  // real operand of the multiply step, in place of b when use_direct was set
  input  logic signed [B_BITS-1:0]   direct,

  // offset of the sum step, given in the multiply step
  input  logic signed [ACC_BITS-1:0] offset_re,
  input  logic signed [ACC_BITS-1:0] offset_im,

  // sum register, three steps after the issue
  output logic signed [ACC_BITS-1:0] acc_re,
  output logic signed [ACC_BITS-1:0] acc_im
);

  // With a = x + iy and b = c + id, the real part is xc - yd and the
  // imaginary part xd + yc. The four products need no pre-sums, so the
  // issue step only registers the operands. conj(a) and conj(b) flip the
  // signs of the y and d products, and a real b = r enters as c = r, d = 0.
  // The issue step clears d, and r replaces c in the multiply step.
  localparam int P_BITS = A_BITS + B_BITS;

  logic signed [A_BITS-1:0]   x;
  logic signed [A_BITS-1:0]   y;
  logic signed [B_BITS-1:0]   c;
  logic signed [B_BITS-1:0]   d;
  logic                       subtract_xc_multiply;
  logic                       subtract_yd_multiply;
  logic                       subtract_xd_multiply;
  logic                       subtract_yc_multiply;
  logic                       direct_multiply;
  logic                       accumulate_multiply;
  logic signed [B_BITS-1:0]   multiply_c;
  logic signed [P_BITS-1:0]   product_xc;
  logic signed [P_BITS-1:0]   product_yd;
  logic signed [P_BITS-1:0]   product_xd;
  logic signed [P_BITS-1:0]   product_yc;
  logic                       subtract_xc;
  logic                       subtract_yd;
  logic                       subtract_xd;
  logic                       subtract_yc;
  logic                       accumulate_sum;
  logic signed [ACC_BITS-1:0] offset_sum_re;
  logic signed [ACC_BITS-1:0] offset_sum_im;
  logic signed [ACC_BITS-1:0] term_xc;
  logic signed [ACC_BITS-1:0] term_yd;
  logic signed [ACC_BITS-1:0] term_xd;
  logic signed [ACC_BITS-1:0] term_yc;
  logic signed [ACC_BITS-1:0] start_re;
  logic signed [ACC_BITS-1:0] start_im;

  // register the operands
  always_ff @(posedge clk) begin
    x <= a_re;
    y <= a_im;
    c <= b_re;
    d <= use_direct ? '0 : b_im;
    subtract_xc_multiply <= negate;
    subtract_yd_multiply <= negate ^ ~(conj_a ^ conj_b);
    subtract_xd_multiply <= negate ^ conj_b;
    subtract_yc_multiply <= negate ^ conj_a;
    direct_multiply <= use_direct;
    accumulate_multiply <= accumulate;
  end

  // register the products
  assign multiply_c = direct_multiply ? direct : c;

  always_ff @(posedge clk) begin
    product_xc <= x * multiply_c;
    product_yd <= y * d;
    product_xd <= x * d;
    product_yc <= y * multiply_c;
    subtract_xc <= subtract_xc_multiply;
    subtract_yd <= subtract_yd_multiply;
    subtract_xd <= subtract_xd_multiply;
    subtract_yc <= subtract_yc_multiply;
    accumulate_sum <= accumulate_multiply;
  end

  // add the carry-ins of the inverted products to the offsets
  // The offsets' low twelve bits never exceed 2048, so the carry-ins
  // never carry out of them and the upper bits pass unchanged.
  always_ff @(posedge clk) begin
    offset_sum_re <= {offset_re[ACC_BITS-1:12], 12'(offset_re[11:0] + 12'(subtract_xc_multiply) + 12'(subtract_yd_multiply))};
    offset_sum_im <= {offset_im[ACC_BITS-1:12], 12'(offset_im[11:0] + 12'(subtract_xd_multiply) + 12'(subtract_yc_multiply))};
  end

  // invert subtracted products
  assign term_xc = ACC_BITS'(product_xc) ^ {ACC_BITS{subtract_xc}};
  assign term_yd = ACC_BITS'(product_yd) ^ {ACC_BITS{subtract_yd}};
  assign term_xd = ACC_BITS'(product_xd) ^ {ACC_BITS{subtract_xd}};
  assign term_yc = ACC_BITS'(product_yc) ^ {ACC_BITS{subtract_yc}};

  // accumulate
  assign start_re = accumulate_sum ? acc_re : '0;
  assign start_im = accumulate_sum ? acc_im : '0;

  always_ff @(posedge clk) begin
    acc_re <= start_re + term_xc + term_yd + offset_sum_re;
    acc_im <= start_im + term_xd + term_yc + offset_sum_im;
  end

endmodule
