// MDET filter hub complex multiply-accumulate on three products

module mdet_filter_mac_gauss #(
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
  input  logic                       accumulate,

  // start value and offset of the sum stage
  input  logic signed [ACC_BITS-1:0] load_re,
  input  logic signed [ACC_BITS-1:0] load_im,
  input  logic signed [ACC_BITS-1:0] offset_re,
  input  logic signed [ACC_BITS-1:0] offset_im,

  // sum register, three steps after the issue
  output logic signed [ACC_BITS-1:0] acc_re,
  output logic signed [ACC_BITS-1:0] acc_im
);

  // The product (x + iy)(c + id) is c(x + y) - y(c + d) + i(c(x + y) + x(d - c)),
  // and conj(a) enters as -y.
  localparam int P_BITS = A_BITS + B_BITS + 1;

  logic signed [A_BITS:0]     a_sum;
  logic signed [A_BITS-1:0]   a_real;
  logic signed [A_BITS-1:0]   a_imag;
  logic signed [B_BITS-1:0]   b_real;
  logic signed [B_BITS:0]     b_difference;
  logic signed [B_BITS:0]     b_sum;
  logic                       conj_a_multiply;
  logic                       accumulate_multiply;
  logic signed [P_BITS-1:0]   product_sum;
  logic signed [P_BITS-1:0]   product_real;
  logic signed [P_BITS-1:0]   product_imag;
  logic                       conj_a_sum;
  logic                       accumulate_sum;
  logic signed [ACC_BITS-1:0] term_imag;
  logic                       carry_imag;
  logic signed [ACC_BITS-1:0] start_re;
  logic signed [ACC_BITS-1:0] start_im;

  // form the pre-sums
  always_ff @(posedge clk) begin
    if (conj_a) begin
      a_sum <= (A_BITS + 1)'(a_re) - (A_BITS + 1)'(a_im);
    end else begin
      a_sum <= (A_BITS + 1)'(a_re) + (A_BITS + 1)'(a_im);
    end
    a_real <= a_re;
    a_imag <= a_im;
    b_real <= b_re;
    b_difference <= (B_BITS + 1)'(b_im) - (B_BITS + 1)'(b_re);
    b_sum <= (B_BITS + 1)'(b_re) + (B_BITS + 1)'(b_im);
    conj_a_multiply <= conj_a;
    accumulate_multiply <= accumulate;
  end

  // register the products
  always_ff @(posedge clk) begin
    product_sum <= a_sum * b_real;
    product_real <= a_real * b_difference;
    product_imag <= a_imag * b_sum;
    conj_a_sum <= conj_a_multiply;
    accumulate_sum <= accumulate_multiply;
  end

  // accumulate
  // The subtracted product is inverted and its carry-in joins the sum.
  assign term_imag = ACC_BITS'(product_imag) ^ {ACC_BITS{~conj_a_sum}};
  assign carry_imag = ~conj_a_sum;

  assign start_re = accumulate_sum ? acc_re : load_re;
  assign start_im = accumulate_sum ? acc_im : load_im;

  always_ff @(posedge clk) begin
    acc_re <= start_re + ACC_BITS'(product_sum) + term_imag + offset_re + ACC_BITS'(carry_imag);
    acc_im <= start_im + ACC_BITS'(product_sum) + ACC_BITS'(product_real) + offset_im;
  end

endmodule
