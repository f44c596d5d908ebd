// MDET filter hub factorization

module mdet_filter_factor #(
  parameter int RAW_BITS = 27
) (
  input  logic                       clk,
  input  logic                       core_rst_n,
  input  logic [1:0]                 nsts,

  // Gram matrix of the tone
  input  logic                       start,
  input  logic signed [RAW_BITS-1:0] raw_re [10],
  input  logic signed [RAW_BITS-1:0] raw_im [10],
  input  logic [7:0]                 raw_tone,

  // factors for the inversion
  output logic                       busy,
  output logic                       last,
  output logic signed [17:0]         u_re [6],
  output logic signed [17:0]         u_im [6],
  output logic [16:0]                recip_mantissa [4],
  output logic [4:0]                 recip_exponent [4],
  output logic signed [5:0]          exponent,
  output logic                       clamped,
  output logic [7:0]                 tone
);

  // Entries below the diagonal are numbered (1,0) (2,0) (3,0) (2,1) (3,1)
  // (3,2) in l, u and the operand tables, and f holds (2,1) (3,1) (3,2).
  // The Gram entries follow the lane order (0,0) (0,1) ... (3,3).

  localparam int SHIFT_BITS = RAW_BITS + 17;
  localparam logic [17:0] PIVOT_FLOOR = 18'd128;

  typedef enum logic [3:0] {
    A_ZERO, A_G01, A_G02, A_G03, A_F21, A_F31, A_F32, A_L21, A_L31, A_L32
  } a_source_t;

  typedef enum logic [2:0] {
    B_L10, B_L20, B_L30, B_L21, B_L31, B_U10, B_U20, B_U21
  } b_source_t;

  typedef enum logic [2:0] {
    D_NONE, D_RECIP, D_L10, D_L21, D_L32
  } direct_t;

  typedef enum logic [2:0] {
    P_NONE, P_LOWER, P_FACTOR, P_PIVOT, P_UNIT
  } post_t;

  logic [5:0]          step;
  logic [4:0]          norm_shift;
  logic signed [17:0]  gn_re [10];
  logic signed [17:0]  gn_im [10];
  logic signed [17:0]  l_re [6];
  logic signed [17:0]  l_im [6];
  logic signed [19:0]  f_re [3];
  logic signed [19:0]  f_im [3];
  logic [17:0]         pivot;
  logic                pivot_new;
  logic [16:0]         mantissa;
  logic [4:0]          length;

  // step counter, a tone takes the start cycle and steps 1 to 35
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      step <= 6'd0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        step <= 6'd1;
      end else if (busy) begin
        if (step == 6'd35) begin
          busy <= 1'b0;
        end
        step <= step + 6'd1;
      end
    end
  end

  assign last = busy && step == 6'd35;

  // exponent of the largest diagonal entry
  logic [RAW_BITS-1:0] diagonal_or;
  logic [4:0]          diagonal_length;

  assign diagonal_or = raw_re[0] | raw_re[4] | raw_re[7] | raw_re[9];

  always_comb begin
    diagonal_length = 5'd0;
    for (int b = 0; b < RAW_BITS; b++) begin
      if (diagonal_or[b]) begin
        diagonal_length = 5'(b + 1);
      end
    end
  end

  assign exponent = signed'({1'b0, norm_shift}) - 6'sd17;

  always_ff @(posedge clk) begin
    if (start) begin
      norm_shift <= diagonal_length;
      tone <= raw_tone;
    end
  end

  // normalize entry step-1 to 18 bits
  logic [3:0]                  norm_index;
  logic signed [RAW_BITS-1:0]  norm_in_re;
  logic signed [RAW_BITS-1:0]  norm_in_im;
  logic signed [17:0]          norm_re;
  logic signed [17:0]          norm_im;
  logic                        norm_absent;

  function automatic logic signed [17:0] normalize(input logic signed [RAW_BITS-1:0] value, input logic [4:0] shift);
    logic signed [SHIFT_BITS:0] wide;
    logic signed [SHIFT_BITS:0] rounding;
    logic signed [SHIFT_BITS:0] shifted;
    wide = (SHIFT_BITS + 1)'(value) <<< 17;
    rounding = (shift == 5'd0) ? '0 : ((SHIFT_BITS + 1)'(1) <<< (shift - 5'd1));
    shifted = (wide + rounding) >>> shift;
    if (shifted > 131071) begin
      return 18'sd131071;
    end else if (shifted < -131072) begin
      return -18'sd131072;
    end else begin
      return shifted[17:0];
    end
  endfunction

  assign norm_index = 4'(step - 6'd1);
  assign norm_in_re = raw_re[norm_index];
  assign norm_in_im = raw_im[norm_index];

  // absent streams get a unit pivot
  always_comb begin
    case (norm_index)
      4'd4: norm_absent = nsts < 2'd1;
      4'd7: norm_absent = nsts < 2'd2;
      4'd9: norm_absent = nsts < 2'd3;
      default: norm_absent = 1'b0;
    endcase
  end

  assign norm_re = norm_absent ? 18'sd65536 : normalize(norm_in_re, norm_shift);
  assign norm_im = normalize(norm_in_im, norm_shift);

  always_ff @(posedge clk) begin
    if (busy && step >= 6'd1 && step <= 6'd10) begin
      gn_re[norm_index] <= norm_re;
      gn_im[norm_index] <= norm_im;
    end
  end

  // operand table
  a_source_t a_source;
  b_source_t b_source;
  direct_t   direct;
  logic      conj_b;
  logic      accumulate;

  always_comb begin
    a_source = A_ZERO;
    b_source = B_L10;
    direct = D_NONE;
    conj_b = 1'b0;
    accumulate = 1'b0;
    if (busy) begin
      case (step)
        // column 0: l(i,0) = f(i,0) / d0
        6'd5:  begin a_source = A_G01; direct = D_RECIP; end
        6'd6:  begin a_source = A_G02; direct = D_RECIP; end
        6'd7:  begin a_source = A_G03; direct = D_RECIP; end
        // pivot 1, f(2,1), f(3,1)
        6'd8:  begin a_source = A_G01; direct = D_L10; conj_b = 1'b1; end
        6'd9:  begin a_source = A_G02; b_source = B_L10; conj_b = 1'b1; end
        6'd10: begin a_source = A_G03; b_source = B_L10; conj_b = 1'b1; end
        // u(1,0)
        6'd13: begin a_source = A_ZERO; end
        // column 1
        6'd15: begin a_source = A_F21; direct = D_RECIP; end
        6'd16: begin a_source = A_F31; direct = D_RECIP; end
        // pivot 2
        6'd17: begin a_source = A_G02; b_source = B_L20; conj_b = 1'b1; end
        6'd18: begin a_source = A_F21; direct = D_L21; conj_b = 1'b1; accumulate = 1'b1; end
        // f(3,2)
        6'd19: begin a_source = A_G03; b_source = B_L20; conj_b = 1'b1; end
        6'd20: begin a_source = A_F31; b_source = B_L21; conj_b = 1'b1; accumulate = 1'b1; end
        // u(2,0), u(2,1)
        6'd21: begin a_source = A_L21; b_source = B_U10; end
        6'd22: begin a_source = A_ZERO; end
        // column 2
        6'd25: begin a_source = A_F32; direct = D_RECIP; end
        // pivot 3
        6'd26: begin a_source = A_G03; b_source = B_L30; conj_b = 1'b1; end
        6'd27: begin a_source = A_F31; b_source = B_L31; conj_b = 1'b1; accumulate = 1'b1; end
        6'd28: begin a_source = A_F32; direct = D_L32; conj_b = 1'b1; accumulate = 1'b1; end
        // u(3,1), u(3,0)
        6'd29: begin a_source = A_L32; b_source = B_U21; end
        6'd30: begin a_source = A_L31; b_source = B_U10; end
        6'd31: begin a_source = A_L32; b_source = B_U20; accumulate = 1'b1; end
        default: begin end
      endcase
    end
  end

  // operand registers
  logic signed [19:0] a_re;
  logic signed [19:0] a_im;
  logic signed [17:0] b_re;
  logic signed [17:0] b_im;
  direct_t            direct_multiply;
  logic               conj_b_multiply;
  logic               accumulate_multiply;

  always_ff @(posedge clk) begin
    case (a_source)
      A_G01: begin a_re <= 20'(gn_re[1]); a_im <= -20'(gn_im[1]); end
      A_G02: begin a_re <= 20'(gn_re[2]); a_im <= -20'(gn_im[2]); end
      A_G03: begin a_re <= 20'(gn_re[3]); a_im <= -20'(gn_im[3]); end
      A_F21: begin a_re <= f_re[0]; a_im <= f_im[0]; end
      A_F31: begin a_re <= f_re[1]; a_im <= f_im[1]; end
      A_F32: begin a_re <= f_re[2]; a_im <= f_im[2]; end
      A_L21: begin a_re <= 20'(l_re[3]); a_im <= 20'(l_im[3]); end
      A_L31: begin a_re <= 20'(l_re[4]); a_im <= 20'(l_im[4]); end
      A_L32: begin a_re <= 20'(l_re[5]); a_im <= 20'(l_im[5]); end
      default: begin a_re <= '0; a_im <= '0; end
    endcase
    case (b_source)
      B_L10: begin b_re <= l_re[0]; b_im <= l_im[0]; end
      B_L20: begin b_re <= l_re[1]; b_im <= l_im[1]; end
      B_L30: begin b_re <= l_re[2]; b_im <= l_im[2]; end
      B_L21: begin b_re <= l_re[3]; b_im <= l_im[3]; end
      B_L31: begin b_re <= l_re[4]; b_im <= l_im[4]; end
      B_U10: begin b_re <= u_re[0]; b_im <= u_im[0]; end
      B_U20: begin b_re <= u_re[1]; b_im <= u_im[1]; end
      default: begin b_re <= u_re[3]; b_im <= u_im[3]; end
    endcase
    direct_multiply <= direct;
    conj_b_multiply <= conj_b;
    accumulate_multiply <= accumulate;
  end

  // multiplier inputs, with the newest l or 1/d taken straight from its register
  logic signed [17:0] multiply_b_re;
  logic signed [17:0] multiply_b_im;

  always_comb begin
    case (direct_multiply)
      D_RECIP: begin multiply_b_re = signed'({1'b0, mantissa}); multiply_b_im = '0; end
      D_L10:   begin multiply_b_re = l_re[0]; multiply_b_im = l_im[0]; end
      D_L21:   begin multiply_b_re = l_re[3]; multiply_b_im = l_im[3]; end
      D_L32:   begin multiply_b_re = l_re[5]; multiply_b_im = l_im[5]; end
      default: begin multiply_b_re = b_re; multiply_b_im = b_im; end
    endcase
  end

  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;

  mdet_filter_mac #(
    .A_BITS   (20),
    .B_BITS   (18),
    .ACC_BITS (40)
  ) u_mac (
    .clk        (clk),
    .a_re       (a_re),
    .a_im       (a_im),
    .b_re       (multiply_b_re),
    .b_im       (multiply_b_im),
    .conj_a     (1'b0),
    .conj_b     (conj_b_multiply),
    .accumulate (accumulate_multiply),
    .acc_re     (acc_re),
    .acc_im     (acc_im)
  );

  // post table, three steps after the issue
  post_t    post;
  logic [2:0] post_index;

  always_comb begin
    post = P_NONE;
    post_index = 3'd0;
    if (busy) begin
      case (step)
        6'd8:  begin post = P_LOWER;  post_index = 3'd0; end
        6'd9:  begin post = P_LOWER;  post_index = 3'd1; end
        6'd10: begin post = P_LOWER;  post_index = 3'd2; end
        6'd11: begin post = P_PIVOT;  post_index = 3'd1; end
        6'd12: begin post = P_FACTOR; post_index = 3'd0; end
        6'd13: begin post = P_FACTOR; post_index = 3'd1; end
        6'd16: begin post = P_UNIT;   post_index = 3'd0; end
        6'd18: begin post = P_LOWER;  post_index = 3'd3; end
        6'd19: begin post = P_LOWER;  post_index = 3'd4; end
        6'd21: begin post = P_PIVOT;  post_index = 3'd2; end
        6'd23: begin post = P_FACTOR; post_index = 3'd2; end
        6'd24: begin post = P_UNIT;   post_index = 3'd1; end
        6'd25: begin post = P_UNIT;   post_index = 3'd3; end
        6'd28: begin post = P_LOWER;  post_index = 3'd5; end
        6'd31: begin post = P_PIVOT;  post_index = 3'd3; end
        6'd32: begin post = P_UNIT;   post_index = 3'd4; end
        6'd34: begin post = P_UNIT;   post_index = 3'd2; end
        default: begin end
      endcase
    end
  end

  // base of the subtraction: conj(G) for f, -l for u, the diagonal for a pivot
  logic signed [19:0] base_re;
  logic signed [19:0] base_im;

  always_comb begin
    base_re = '0;
    base_im = '0;
    case (post)
      P_FACTOR: begin
        case (post_index)
          3'd0: begin base_re = 20'(gn_re[5]); base_im = -20'(gn_im[5]); end
          3'd1: begin base_re = 20'(gn_re[6]); base_im = -20'(gn_im[6]); end
          default: begin base_re = 20'(gn_re[8]); base_im = -20'(gn_im[8]); end
        endcase
      end
      P_UNIT: begin
        base_re = -20'(l_re[post_index]);
        base_im = -20'(l_im[post_index]);
      end
      P_PIVOT: begin
        case (post_index)
          3'd1: base_re = 20'(gn_re[4]);
          3'd2: base_re = 20'(gn_re[7]);
          default: base_re = 20'(gn_re[9]);
        endcase
      end
      default: begin end
    endcase
  end

  // difference with the rounded sum, and the rounded quotient for l
  logic signed [29:0] difference_re;
  logic signed [29:0] difference_im;
  logic [4:0]         lower_shift;
  logic signed [39:0] lower_rounding;
  logic signed [39:0] lower_re;
  logic signed [39:0] lower_im;

  assign difference_re = 30'(base_re) - 30'((acc_re + 40'sd2048) >>> 12);
  assign difference_im = 30'(base_im) - 30'((acc_im + 40'sd2048) >>> 12);

  assign lower_shift = length + 5'd3;
  assign lower_rounding = 40'sd1 <<< (lower_shift - 5'd1);
  assign lower_re = (acc_re + lower_rounding) >>> lower_shift;
  assign lower_im = (acc_im + lower_rounding) >>> lower_shift;

  function automatic logic signed [17:0] saturate18(input logic signed [39:0] value);
    if (value > 40'sd131071) begin
      return 18'sd131071;
    end else if (value < -40'sd131072) begin
      return -18'sd131072;
    end else begin
      return value[17:0];
    end
  endfunction

  function automatic logic signed [19:0] saturate20(input logic signed [29:0] value);
    if (value > 30'sd524287) begin
      return 20'sd524287;
    end else if (value < -30'sd524288) begin
      return -20'sd524288;
    end else begin
      return value[19:0];
    end
  endfunction

  // write the results
  logic signed [17:0] lower_sat_re;
  logic signed [17:0] lower_sat_im;

  assign lower_sat_re = saturate18(lower_re);
  assign lower_sat_im = saturate18(lower_im);

  always_ff @(posedge clk) begin
    case (post)
      P_LOWER: begin
        l_re[post_index] <= lower_sat_re;
        l_im[post_index] <= lower_sat_im;
        // u(3,2) = -l(3,2) is written here, after the inversion has read the previous one
        if (post_index == 3'd5) begin
          u_re[5] <= saturate18(-40'(lower_sat_re));
          u_im[5] <= saturate18(-40'(lower_sat_im));
        end
      end
      P_FACTOR: begin
        f_re[post_index[1:0]] <= saturate20(difference_re);
        f_im[post_index[1:0]] <= saturate20(difference_im);
      end
      P_UNIT: begin
        u_re[post_index] <= saturate18(40'(difference_re));
        u_im[post_index] <= saturate18(40'(difference_im));
      end
      default: begin end
    endcase
  end

  // pivots: the first from the normalized diagonal, the others from the post stage
  logic        pivot_write;
  logic [29:0] pivot_value;

  always_comb begin
    pivot_write = 1'b0;
    pivot_value = difference_re;
    if (busy && step == 6'd1) begin
      pivot_write = 1'b1;
      pivot_value = 30'(norm_re);
    end else if (post == P_PIVOT) begin
      pivot_write = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pivot_new <= 1'b0;
      clamped <= 1'b0;
    end else begin
      pivot_new <= pivot_write;
      if (start) begin
        clamped <= 1'b0;
      end else if (pivot_write && signed'(pivot_value) < 30'sd128) begin
        clamped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pivot_write) begin
      if (signed'(pivot_value) < 30'sd128) begin
        pivot <= PIVOT_FLOOR;
      end else begin
        pivot <= pivot_value[17:0];
      end
    end
  end

  // shared reciprocal
  mdet_recip u_recip (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .start      (pivot_new),
    .pivot      (pivot),
    .mantissa   (mantissa),
    .exponent   (length)
  );

  // keep 1/d of columns 0 to 2, column 3 stays in the reciprocal
  logic [16:0] kept_mantissa [3];
  logic [4:0]  kept_exponent [3];

  always_ff @(posedge clk) begin
    if (busy) begin
      case (step)
        6'd6:  begin kept_mantissa[0] <= mantissa; kept_exponent[0] <= length; end
        6'd16: begin kept_mantissa[1] <= mantissa; kept_exponent[1] <= length; end
        6'd26: begin kept_mantissa[2] <= mantissa; kept_exponent[2] <= length; end
        default: begin end
      endcase
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      recip_mantissa[k] = kept_mantissa[k];
      recip_exponent[k] = kept_exponent[k];
    end
    recip_mantissa[3] = mantissa;
    recip_exponent[3] = length;
  end

endmodule
