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

  // real operand of the issue step, in place of b when use_direct is set
  input  logic signed [B_BITS-1:0]   direct,

  // offset of the sum step, given in the multiply step
  input  logic signed [ACC_BITS-1:0] offset_re,
  input  logic signed [ACC_BITS-1:0] offset_im,

  // sum register, three steps after the issue
  output logic signed [ACC_BITS-1:0] acc_re,
  output logic signed [ACC_BITS-1:0] acc_im
);

  // With a = x + iy and b = c + id, the real part is xc - yd and the
  // imaginary part xd + yc. conj(a) and conj(b) flip the signs of the y and
  // d products, and a real b = r enters as c = r, d = 0.
  //
  // The issue step encodes c and d as radix-4 Booth digits, with each
  // product's sign folded into its digits, so the multiply step starts at
  // the partial products and sums the two products of each part in one tree.
  // The offset joins that tree at its last level, and the tree's sum and
  // carry words are registered without an add, for the sum step to add
  // them to the accumulator.
  localparam int DIGITS = B_BITS / 2;
  localparam int ROW_BITS = A_BITS + 1;

  typedef struct packed {
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] negative;
  } digits_t;

  function automatic digits_t encode(input logic signed [B_BITS-1:0] value, input logic flip);
    logic [B_BITS:0] padded;
    padded = {value, 1'b0};
    for (int k = 0; k < DIGITS; k++) begin
      encode.one[k] = padded[2*k+1] ^ padded[2*k];
      encode.two[k] = (padded[2*k+2] & ~padded[2*k+1] & ~padded[2*k]) | (~padded[2*k+2] & padded[2*k+1] & padded[2*k]);
      encode.negative[k] = (padded[2*k+2] & ~(padded[2*k+1] & padded[2*k])) ^ flip;
    end
  endfunction

  // A negative digit inverts its row and adds one at the row's lowest bit.
  // A zero digit may be negative too, and then gives -1 + 1.
  //
  // A row enters with its sign bit inverted and no extension, which adds
  // 2^(ROW_BITS - 1) at its place; the constant in the carries term takes
  // those back for both products.
  function automatic logic [ACC_BITS-1:0] row(input logic signed [A_BITS-1:0] value, input digits_t digits, input int k);
    logic [ROW_BITS-1:0] selected;
    selected = digits.two[k] ? (ROW_BITS'(value) << 1) : digits.one[k] ? ROW_BITS'(value) : '0;
    selected = selected ^ {ROW_BITS{digits.negative[k]}};
    return ACC_BITS'({~selected[ROW_BITS-1], selected[ROW_BITS-2:0]}) << (2 * k);
  endfunction

  function automatic logic [ACC_BITS-1:0] sign_constant();
    sign_constant = '0;
    for (int k = 0; k < DIGITS; k++) begin
      sign_constant = sign_constant - (ACC_BITS'(2) << (2 * k + ROW_BITS - 1));
    end
  endfunction

  // The carry-ins of both products sit at the even bits, so their sum
  // fits one term without carries between digits, below the constant.
  function automatic logic [ACC_BITS-1:0] carries(input digits_t first, input digits_t second);
    carries = sign_constant();
    for (int k = 0; k < DIGITS; k++) begin
      carries[2*k] = first.negative[k] ^ second.negative[k];
      carries[2*k+1] = first.negative[k] & second.negative[k];
    end
  endfunction

  // Sums of more than two terms are reduced with carry-save adders here and
  // end in one two-term add. Synthesis maps only two-term adds as prefix
  // adders, and a longer sum as one adder with a ripple carry.
  localparam int TERMS = 2 * DIGITS + 2;

  function automatic int reduced(input int count);
    return (count < 3) ? count : 2 * (count / 3) + count % 3;
  endfunction

  function automatic int count_at(input int level);
    int count;
    count = TERMS;
    for (int l = 0; l < level; l++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int levels();
    int count;
    levels = 0;
    count = TERMS;
    while (count > 2) begin
      count = reduced(count);
      levels++;
    end
  endfunction

  localparam int LEVELS = levels();

  logic signed [A_BITS-1:0]   x_for_c;
  logic signed [A_BITS-1:0]   x_for_d;
  logic signed [A_BITS-1:0]   y_for_c;
  logic signed [A_BITS-1:0]   y_for_d;
  digits_t                    digits_xc;
  digits_t                    digits_yd;
  digits_t                    digits_xd;
  digits_t                    digits_yc;
  logic signed [B_BITS-1:0]   multiply_c;
  logic signed [B_BITS-1:0]   multiply_d;
  logic                       accumulate_multiply;
  logic [ACC_BITS-1:0]        product_re [2];
  logic [ACC_BITS-1:0]        product_im [2];
  logic                       accumulate_sum_re;
  logic                       accumulate_sum_im;
  logic signed [ACC_BITS-1:0] start_re;
  logic signed [ACC_BITS-1:0] start_im;

  // register the operands, a copy for each multiplier
  // One register per operand drove the Booth rows of two multipliers, and
  // placement buffered that fanout over 1.6 ns. The copies are kept, since
  // synthesis merges registers with equal inputs.
  assign multiply_c = use_direct ? direct : b_re;
  assign multiply_d = use_direct ? '0 : b_im;

  (* keep *)
  always_ff @(posedge clk) begin
    x_for_c <= a_re;
    x_for_d <= a_re;
    y_for_c <= a_im;
    y_for_d <= a_im;
    digits_xc <= encode(multiply_c, negate);
    digits_yd <= encode(multiply_d, negate ^ ~(conj_a ^ conj_b));
    digits_xd <= encode(multiply_d, negate ^ conj_b);
    digits_yc <= encode(multiply_c, negate ^ conj_a);
  end

  always_ff @(posedge clk) begin
    accumulate_multiply <= accumulate;
  end

  // partial products of each part
  logic [ACC_BITS-1:0] tree_re [LEVELS+1][TERMS];
  logic [ACC_BITS-1:0] tree_im [LEVELS+1][TERMS];

  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      tree_re[0][2*k] = row(x_for_c, digits_xc, k);
      tree_re[0][2*k+1] = row(y_for_d, digits_yd, k);
      tree_im[0][2*k] = row(x_for_d, digits_xd, k);
      tree_im[0][2*k+1] = row(y_for_c, digits_yc, k);
    end
    tree_re[0][TERMS-2] = carries(digits_xc, digits_yd);
    tree_im[0][TERMS-2] = carries(digits_xd, digits_yc);
    tree_re[0][TERMS-1] = offset_re;
    tree_im[0][TERMS-1] = offset_im;
  end

  // reduce them to two terms
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = count_at(l);
    for (genvar g = 0; g < COUNT / 3; g++) begin : g_adder
      assign tree_re[l+1][2*g] = tree_re[l][3*g] ^ tree_re[l][3*g+1] ^ tree_re[l][3*g+2];
      assign tree_re[l+1][2*g+1] = ((tree_re[l][3*g] & tree_re[l][3*g+1]) | (tree_re[l][3*g] & tree_re[l][3*g+2]) | (tree_re[l][3*g+1] & tree_re[l][3*g+2])) << 1;
      assign tree_im[l+1][2*g] = tree_im[l][3*g] ^ tree_im[l][3*g+1] ^ tree_im[l][3*g+2];
      assign tree_im[l+1][2*g+1] = ((tree_im[l][3*g] & tree_im[l][3*g+1]) | (tree_im[l][3*g] & tree_im[l][3*g+2]) | (tree_im[l][3*g+1] & tree_im[l][3*g+2])) << 1;
    end
    for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
      assign tree_re[l+1][2*(COUNT/3)+r] = tree_re[l][3*(COUNT/3)+r];
      assign tree_im[l+1][2*(COUNT/3)+r] = tree_im[l][3*(COUNT/3)+r];
    end
  end

  always_ff @(posedge clk) begin
    product_re <= tree_re[LEVELS][0:1];
    product_im <= tree_im[LEVELS][0:1];
  end

  // a copy of the accumulate flag for each part
  // The real and imaginary parts' adders are placed up to 1 mm apart, and
  // one flag register between them gave each part's 40 selects a long wire.
  // The copies are kept, since synthesis merges registers with equal inputs.
  (* keep *)
  always_ff @(posedge clk) begin
    accumulate_sum_re <= accumulate_multiply;
    accumulate_sum_im <= accumulate_multiply;
  end

  // accumulate
  assign start_re = accumulate_sum_re ? acc_re : '0;
  assign start_im = accumulate_sum_im ? acc_im : '0;

  logic [ACC_BITS-1:0] sum_re;
  logic [ACC_BITS-1:0] sum_im;
  logic [ACC_BITS-1:0] carry_re;
  logic [ACC_BITS-1:0] carry_im;

  assign sum_re = start_re ^ product_re[0] ^ product_re[1];
  assign sum_im = start_im ^ product_im[0] ^ product_im[1];
  assign carry_re = ((start_re & product_re[0]) | (start_re & product_re[1]) | (product_re[0] & product_re[1])) << 1;
  assign carry_im = ((start_im & product_im[0]) | (start_im & product_im[1]) | (product_im[0] & product_im[1])) << 1;

  always_ff @(posedge clk) begin
    acc_re <= sum_re + carry_re;
    acc_im <= sum_im + carry_im;
  end

endmodule
