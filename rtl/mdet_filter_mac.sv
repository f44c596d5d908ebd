// MDET filter hub complex multiply-accumulate

module mdet_filter_mac #(
  parameter int A_BITS = 20,
  parameter int B_BITS = 18,
  parameter int ACC_BITS = 40
) (
  input  logic                       clk,

  // operands and control of the multiply stage
  input  logic signed [A_BITS-1:0]   a_re,
  input  logic signed [A_BITS-1:0]   a_im,
  input  logic signed [B_BITS-1:0]   b_re,
  input  logic signed [B_BITS-1:0]   b_im,
  input  logic                       conj_a,
  input  logic                       conj_b,
  input  logic                       accumulate,
  input  logic                       negate,

  // start value and offsets of the sum stage
  input  logic signed [ACC_BITS-1:0] load_re,
  input  logic signed [ACC_BITS-1:0] load_im,
  input  logic signed [ACC_BITS-1:0] offset_re,
  input  logic signed [ACC_BITS-1:0] offset_im,
  input  logic                       unit_re,
  input  logic                       unit_im,

  // sum register, one cycle after the product registers
  output logic signed [ACC_BITS-1:0] acc_re,
  output logic signed [ACC_BITS-1:0] acc_im
);

  localparam int P_BITS = A_BITS + B_BITS;

  logic signed [P_BITS-1:0]   product_rr;
  logic signed [P_BITS-1:0]   product_ii;
  logic signed [P_BITS-1:0]   product_ri;
  logic signed [P_BITS-1:0]   product_ir;
  logic                       subtract_rr;
  logic                       subtract_ii;
  logic                       subtract_ri;
  logic                       subtract_ir;
  logic                       accumulate_sum;
  logic signed [ACC_BITS-1:0] term_rr;
  logic signed [ACC_BITS-1:0] term_ii;
  logic signed [ACC_BITS-1:0] term_ri;
  logic signed [ACC_BITS-1:0] term_ir;
  logic [1:0]                 carry_re;
  logic [1:0]                 carry_im;
  logic [12:0]                small_re;
  logic [12:0]                small_im;
  logic signed [ACC_BITS-1:0] start_re;
  logic signed [ACC_BITS-1:0] start_im;

  // register the products
  always_ff @(posedge clk) begin
    product_rr <= a_re * b_re;
    product_ii <= a_im * b_im;
    product_ri <= a_re * b_im;
    product_ir <= a_im * b_re;
    subtract_rr <= negate;
    subtract_ii <= negate ^ ~(conj_a ^ conj_b);
    subtract_ri <= negate ^ conj_b;
    subtract_ir <= negate ^ conj_a;
    accumulate_sum <= accumulate;
  end

  // invert subtracted products
  // The carry-in of each inversion joins the sum.
  assign term_rr = ACC_BITS'(product_rr) ^ {ACC_BITS{subtract_rr}};
  assign term_ii = ACC_BITS'(product_ii) ^ {ACC_BITS{subtract_ii}};
  assign term_ri = ACC_BITS'(product_ri) ^ {ACC_BITS{subtract_ri}};
  assign term_ir = ACC_BITS'(product_ir) ^ {ACC_BITS{subtract_ir}};
  assign carry_re = {1'b0, subtract_rr} + {1'b0, subtract_ii};
  assign carry_im = {1'b0, subtract_ri} + {1'b0, subtract_ir};

  // merge the carry-ins and the added 2^12
  assign small_re = {unit_re, 10'd0, carry_re};
  assign small_im = {unit_im, 10'd0, carry_im};

  assign start_re = accumulate_sum ? acc_re : load_re;
  assign start_im = accumulate_sum ? acc_im : load_im;

  // accumulate
  always_ff @(posedge clk) begin
    acc_re <= start_re + term_rr + term_ii + offset_re + ACC_BITS'(small_re);
    acc_im <= start_im + term_ri + term_ir + offset_im + ACC_BITS'(small_im);
  end

endmodule
