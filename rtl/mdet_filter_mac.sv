// MDET filter hub complex multiply-accumulate on three products

module mdet_filter_mac #(
  parameter int A_BITS = 18,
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

  // start value and offsets of the sum step
  input  logic signed [ACC_BITS-1:0] load_re,
  input  logic signed [ACC_BITS-1:0] load_im,
  input  logic signed [ACC_BITS-1:0] offset_re,
  input  logic signed [ACC_BITS-1:0] offset_im,
  input  logic                       unit_re,
  input  logic                       unit_im,

  // sum register, three steps after the issue
  output logic signed [ACC_BITS-1:0] acc_re,
  output logic signed [ACC_BITS-1:0] acc_im
);

  // With a = x + iy and b = c + id, the product is c(x + y) - y(c + d)
  // + i(c(x + y) + x(d - c)). conj(a) enters as -y in the pre-sum and as
  // the sign of y(c + d), and a * conj(b) is formed as conj(conj(a) b), so
  // the pre-sums never overflow. For a real b = r the same three products
  // hold r, and x r is subtracted in the imaginary part.
  localparam int P_BITS = A_BITS + B_BITS + 1;

  logic signed [A_BITS:0]     a_sum;
  logic signed [A_BITS-1:0]   a_real;
  logic signed [A_BITS-1:0]   a_imag;
  logic signed [B_BITS-1:0]   b_real;
  logic signed [B_BITS:0]     b_difference;
  logic signed [B_BITS:0]     b_sum;
  logic                       conj_product;
  logic                       subtract_sum_re_multiply;
  logic                       subtract_sum_im_multiply;
  logic                       subtract_real_multiply;
  logic                       subtract_imag_multiply;
  logic                       direct_multiply;
  logic                       accumulate_multiply;
  logic signed [B_BITS:0]     multiply_sum;
  logic signed [B_BITS:0]     multiply_difference;
  logic signed [B_BITS:0]     multiply_real;
  logic signed [P_BITS-1:0]   product_sum;
  logic signed [P_BITS-1:0]   product_real;
  logic signed [P_BITS-1:0]   product_imag;
  logic                       subtract_sum_re;
  logic                       subtract_sum_im;
  logic                       subtract_real;
  logic                       subtract_imag;
  logic                       accumulate_sum;
  logic signed [ACC_BITS-1:0] term_sum_re;
  logic signed [ACC_BITS-1:0] term_sum_im;
  logic signed [ACC_BITS-1:0] term_real;
  logic signed [ACC_BITS-1:0] term_imag;
  logic [12:0]                small_re;
  logic [12:0]                small_im;
  logic signed [ACC_BITS-1:0] start_re;
  logic signed [ACC_BITS-1:0] start_im;

  // form the pre-sums
  assign conj_product = conj_a ^ conj_b;

  always_ff @(posedge clk) begin
    if (conj_product) begin
      a_sum <= (A_BITS + 1)'(a_re) - (A_BITS + 1)'(a_im);
    end else begin
      a_sum <= (A_BITS + 1)'(a_re) + (A_BITS + 1)'(a_im);
    end
    b_difference <= (B_BITS + 1)'(b_im) - (B_BITS + 1)'(b_re);
    b_sum <= (B_BITS + 1)'(b_re) + (B_BITS + 1)'(b_im);
    a_real <= a_re;
    a_imag <= a_im;
    b_real <= b_re;
    subtract_sum_re_multiply <= negate;
    subtract_sum_im_multiply <= negate ^ conj_b;
    subtract_real_multiply <= negate ^ conj_b ^ use_direct;
    subtract_imag_multiply <= negate ^ ~conj_product;
    direct_multiply <= use_direct;
    accumulate_multiply <= accumulate;
  end

  // register the products
  assign multiply_sum = direct_multiply ? (B_BITS + 1)'(direct) : (B_BITS + 1)'(b_real);
  assign multiply_difference = direct_multiply ? (B_BITS + 1)'(direct) : b_difference;
  assign multiply_real = direct_multiply ? (B_BITS + 1)'(direct) : b_sum;

  always_ff @(posedge clk) begin
    product_sum <= a_sum * multiply_sum;
    product_real <= a_real * multiply_difference;
    product_imag <= a_imag * multiply_real;
    subtract_sum_re <= subtract_sum_re_multiply;
    subtract_sum_im <= subtract_sum_im_multiply;
    subtract_real <= subtract_real_multiply;
    subtract_imag <= subtract_imag_multiply;
    accumulate_sum <= accumulate_multiply;
  end

  // invert subtracted products
  // The carry-in of each inversion and an added 2^12 share one small operand.
  assign term_sum_re = ACC_BITS'(product_sum) ^ {ACC_BITS{subtract_sum_re}};
  assign term_sum_im = ACC_BITS'(product_sum) ^ {ACC_BITS{subtract_sum_im}};
  assign term_real = ACC_BITS'(product_real) ^ {ACC_BITS{subtract_real}};
  assign term_imag = ACC_BITS'(product_imag) ^ {ACC_BITS{subtract_imag}};
  assign small_re = {unit_re, 10'd0, 2'({1'b0, subtract_sum_re} + {1'b0, subtract_imag})};
  assign small_im = {unit_im, 10'd0, 2'({1'b0, subtract_sum_im} + {1'b0, subtract_real})};

  // accumulate
  assign start_re = accumulate_sum ? acc_re : load_re;
  assign start_im = accumulate_sum ? acc_im : load_im;

  always_ff @(posedge clk) begin
    acc_re <= start_re + term_sum_re + term_imag + offset_re + ACC_BITS'(small_re);
    acc_im <= start_im + term_sum_im + term_real + offset_im + ACC_BITS'(small_im);
  end

endmodule
