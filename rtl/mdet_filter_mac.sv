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

  // sum of the products, one cycle after the product registers
  output logic signed [ACC_BITS-1:0] acc_re,
  output logic signed [ACC_BITS-1:0] acc_im
);

  localparam int P_BITS = A_BITS + B_BITS;

  logic signed [P_BITS-1:0]   product_rr;
  logic signed [P_BITS-1:0]   product_ii;
  logic signed [P_BITS-1:0]   product_ri;
  logic signed [P_BITS-1:0]   product_ir;
  logic                       conj_a_sum;
  logic                       conj_b_sum;
  logic                       accumulate_sum;
  logic signed [ACC_BITS-1:0] sum_re;
  logic signed [ACC_BITS-1:0] sum_im;

  // product registers
  always_ff @(posedge clk) begin
    product_rr <= a_re * b_re;
    product_ii <= a_im * b_im;
    product_ri <= a_re * b_im;
    product_ir <= a_im * b_re;
    conj_a_sum <= conj_a;
    conj_b_sum <= conj_b;
    accumulate_sum <= accumulate;
  end

  // combine with the conjugate signs
  always_comb begin
    if (conj_a_sum || conj_b_sum) begin
      sum_re = ACC_BITS'(product_rr) + ACC_BITS'(product_ii);
    end else begin
      sum_re = ACC_BITS'(product_rr) - ACC_BITS'(product_ii);
    end
    if (conj_b_sum) begin
      sum_im = ACC_BITS'(product_ir) - ACC_BITS'(product_ri);
    end else if (conj_a_sum) begin
      sum_im = ACC_BITS'(product_ri) - ACC_BITS'(product_ir);
    end else begin
      sum_im = ACC_BITS'(product_ri) + ACC_BITS'(product_ir);
    end
  end

  // accumulator
  always_ff @(posedge clk) begin
    if (accumulate_sum) begin
      acc_re <= acc_re + sum_re;
      acc_im <= acc_im + sum_im;
    end else begin
      acc_re <= sum_re;
      acc_im <= sum_im;
    end
  end

endmodule
