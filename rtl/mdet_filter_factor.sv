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
  input  logic [RAW_BITS-1:0]        diagonal_or,

  // factors for the lanes
  output logic                       busy,
  output logic                       last,
  output logic signed [17:0]         u_re [6],
  output logic signed [17:0]         u_im [6],
  output logic [12:0]                recip [4],
  output logic [4:0]                 recip_exponent [4],
  output logic signed [5:0]          exponent,
  output logic                       clamped,
  output logic [7:0]                 tone
);

  // Entries below the diagonal are numbered (1,0) (2,0) (3,0) (2,1) (3,1)
  // (3,2) in l and u, and f holds (2,1) (3,1) (3,2). The Gram entries
  // follow the lane order (0,0) (0,1) ... (3,3), and f(i,0) is conj(G(0,i)).

  typedef enum logic [3:0] {
    A_ZERO, A_G01, A_G02, A_G03, A_F21, A_F31, A_F32, A_L21, A_L31, A_L32
  } a_source_t;

  typedef enum logic [3:0] {
    B_L10, B_L20, B_L30, B_L21, B_L31, B_U10, B_U20, B_U21, B_NEW
  } b_source_t;

  typedef enum logic [2:0] {
    P_NONE, P_LOWER, P_FACTOR, P_PIVOT, P_UNIT
  } post_t;

  logic [5:0]          step;
  logic [4:0]          norm_shift;
  logic [4:0]          norm_shift_re;
  logic [4:0]          norm_shift_im;
  logic signed [17:0]  gn_re [10];
  logic signed [17:0]  gn_im [10];
  logic signed [17:0]  l_re [6];
  logic signed [17:0]  l_im [6];
  logic signed [19:0]  f_re [3];
  logic signed [19:0]  f_im [3];
  logic signed [29:0]  pivot;
  logic                pivot_new;
  logic [16:0]         mantissa;
  logic [4:0]          length;
  logic [4:0]          pending_length;
  logic signed [17:0]  lower_sat_re;
  logic signed [17:0]  lower_sat_im;

  // count the steps
  // A tone takes its start cycle and steps 1 to 35.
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

  // decode the tables a step ahead
  logic [5:0] next_step;

  always_comb begin
    if (start) begin
      next_step = 6'd1;
    end else if (busy && step != 6'd35) begin
      next_step = step + 6'd1;
    end else begin
      next_step = 6'd0;
    end
  end

  // find the Gram exponent
  logic [4:0] diagonal_length;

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

  // a copy of the shift for each part's normalization
  // The real and imaginary Gram entries are placed up to 1 mm apart, and
  // one shift register between them gave each part's shifter a long wire.
  // The copies are kept, since synthesis merges registers with equal inputs.
  (* keep *)
  always_ff @(posedge clk) begin
    if (start) begin
      norm_shift_re <= diagonal_length;
      norm_shift_im <= diagonal_length;
    end
  end


  logic [3:0]                 norm_index;
  logic signed [RAW_BITS-1:0] norm_source_re;
  logic signed [RAW_BITS-1:0] norm_source_im;
  logic signed [17:0]         norm_re;
  logic signed [17:0]         norm_im;
  logic                       norm_absent;

  assign norm_index = 4'(step - 6'd1);

  // fetch the next Gram entry
  // The diagonal of a Gram matrix is real, so its imaginary part is never read.
  always_ff @(posedge clk) begin
    if (start) begin
      norm_source_re <= raw_re[0];
      norm_source_im <= '0;
    end else if (busy && step <= 6'd9) begin
      norm_source_re <= raw_re[step[3:0]];
      if (step == 6'd4 || step == 6'd7 || step == 6'd9) begin
        norm_source_im <= '0;
      end else begin
        norm_source_im <= raw_im[step[3:0]];
      end
    end
  end

  // give absent streams a unit pivot
  always_comb begin
    case (norm_index)
      4'd4: norm_absent = nsts < 2'd1;
      4'd7: norm_absent = nsts < 2'd2;
      4'd9: norm_absent = nsts < 2'd3;
      default: norm_absent = 1'b0;
    endcase
  end

  // normalize to 18 bits: the value shifted left by 18 and arithmetically
  // right by the shift, saturated and rounded (rtl/mdet_normalize.sv), for
  // the Gram entries and for the first pivot in the start cycle
  logic signed [17:0] normalized_re;
  logic signed [17:0] pivot_normalized;

  mdet_normalize #(.RAW_BITS(RAW_BITS)) u_norm_pivot (
    .value  (raw_re[0]),
    .shift  (diagonal_length),
    .result (pivot_normalized)
  );

  mdet_normalize #(.RAW_BITS(RAW_BITS)) u_norm_re (
    .value  (norm_source_re),
    .shift  (norm_shift_re),
    .result (normalized_re)
  );

  mdet_normalize #(.RAW_BITS(RAW_BITS)) u_norm_im (
    .value  (norm_source_im),
    .shift  (norm_shift_im),
    .result (norm_im)
  );

  assign norm_re = norm_absent ? 18'sd65536 : normalized_re;

  always_ff @(posedge clk) begin
    if (busy && step >= 6'd1 && step <= 6'd10) begin
      gn_re[norm_index] <= norm_re;
      gn_im[norm_index] <= norm_im;
    end
  end

  // operation table
  // Terms of f, u and the pivots are subtracted from their base, so those
  // operations negate the product. An l that is needed at once comes from
  // the post step that writes it (B_NEW).
  typedef struct packed {
    a_source_t a_source;
    b_source_t b_source;
    logic      use_recip;
    logic      conj_a;
    logic      conj_b;
    logic      accumulate;
    logic      negate;
  } issue_t;

  function automatic issue_t issue_at(input logic [5:0] at);
    case (at)
      //                A source  B source  1/d  conj a  conj b  accumulate  negate
      // column 0: l(i,0) = f(i,0) / d0
      6'd5:   return '{A_G01,    B_L10,    1'b1, 1'b1,   1'b0,   1'b0,       1'b0};
      6'd6:   return '{A_G02,    B_L10,    1'b1, 1'b1,   1'b0,   1'b0,       1'b0};
      6'd7:   return '{A_G03,    B_L10,    1'b1, 1'b1,   1'b0,   1'b0,       1'b0};
      // pivot 1, f(2,1), f(3,1)
      6'd8:   return '{A_G01,    B_NEW,    1'b0, 1'b1,   1'b1,   1'b0,       1'b1};
      6'd9:   return '{A_G02,    B_L10,    1'b0, 1'b1,   1'b1,   1'b0,       1'b1};
      6'd10:  return '{A_G03,    B_L10,    1'b0, 1'b1,   1'b1,   1'b0,       1'b1};
      // u(1,0)
      6'd13:  return '{A_ZERO,   B_L10,    1'b0, 1'b0,   1'b0,   1'b0,       1'b1};
      // column 1
      6'd15:  return '{A_F21,    B_L10,    1'b1, 1'b0,   1'b0,   1'b0,       1'b0};
      6'd16:  return '{A_F31,    B_L10,    1'b1, 1'b0,   1'b0,   1'b0,       1'b0};
      // pivot 2
      6'd17:  return '{A_G02,    B_L20,    1'b0, 1'b1,   1'b1,   1'b0,       1'b1};
      6'd18:  return '{A_F21,    B_NEW,    1'b0, 1'b0,   1'b1,   1'b1,       1'b1};
      // f(3,2)
      6'd19:  return '{A_G03,    B_L20,    1'b0, 1'b1,   1'b1,   1'b0,       1'b1};
      6'd20:  return '{A_F31,    B_L21,    1'b0, 1'b0,   1'b1,   1'b1,       1'b1};
      // u(2,0), u(2,1)
      6'd21:  return '{A_L21,    B_U10,    1'b0, 1'b0,   1'b0,   1'b0,       1'b1};
      6'd22:  return '{A_ZERO,   B_L10,    1'b0, 1'b0,   1'b0,   1'b0,       1'b1};
      // column 2
      6'd25:  return '{A_F32,    B_L10,    1'b1, 1'b0,   1'b0,   1'b0,       1'b0};
      // pivot 3
      6'd26:  return '{A_G03,    B_L30,    1'b0, 1'b1,   1'b1,   1'b0,       1'b1};
      6'd27:  return '{A_F31,    B_L31,    1'b0, 1'b0,   1'b1,   1'b1,       1'b1};
      6'd28:  return '{A_F32,    B_NEW,    1'b0, 1'b0,   1'b1,   1'b1,       1'b1};
      // u(3,1), u(3,0), u(3,2)
      6'd29:  return '{A_L32,    B_U21,    1'b0, 1'b0,   1'b0,   1'b0,       1'b1};
      6'd30:  return '{A_L31,    B_U10,    1'b0, 1'b0,   1'b0,   1'b0,       1'b1};
      6'd31:  return '{A_L32,    B_U20,    1'b0, 1'b0,   1'b0,   1'b1,       1'b1};
      6'd32:  return '{A_ZERO,   B_L10,    1'b0, 1'b0,   1'b0,   1'b0,       1'b1};
      default: return '{A_ZERO,   B_L10,    1'b0, 1'b0,   1'b0,   1'b0,       1'b1};
    endcase
  endfunction

  // select the operands
  issue_t             issue;
  logic signed [19:0] a_re;
  logic signed [19:0] a_im;
  logic signed [17:0] b_re;
  logic signed [17:0] b_im;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue <= issue_at(6'd0);
    end else begin
      issue <= issue_at(next_step);
    end
  end

  always_comb begin
    case (issue.a_source)
      A_G01: begin a_re = 20'(gn_re[1]); a_im = 20'(gn_im[1]); end
      A_G02: begin a_re = 20'(gn_re[2]); a_im = 20'(gn_im[2]); end
      A_G03: begin a_re = 20'(gn_re[3]); a_im = 20'(gn_im[3]); end
      A_F21: begin a_re = f_re[0]; a_im = f_im[0]; end
      A_F31: begin a_re = f_re[1]; a_im = f_im[1]; end
      A_F32: begin a_re = f_re[2]; a_im = f_im[2]; end
      A_L21: begin a_re = 20'(l_re[3]); a_im = 20'(l_im[3]); end
      A_L31: begin a_re = 20'(l_re[4]); a_im = 20'(l_im[4]); end
      A_L32: begin a_re = 20'(l_re[5]); a_im = 20'(l_im[5]); end
      default: begin a_re = '0; a_im = '0; end
    endcase
    case (issue.b_source)
      B_L10: begin b_re = l_re[0]; b_im = l_im[0]; end
      B_L20: begin b_re = l_re[1]; b_im = l_im[1]; end
      B_L30: begin b_re = l_re[2]; b_im = l_im[2]; end
      B_L21: begin b_re = l_re[3]; b_im = l_im[3]; end
      B_L31: begin b_re = l_re[4]; b_im = l_im[4]; end
      B_U10: begin b_re = u_re[0]; b_im = u_im[0]; end
      B_U20: begin b_re = u_re[1]; b_im = u_im[1]; end
      B_U21: begin b_re = u_re[3]; b_im = u_im[3]; end
      default: begin b_re = lower_sat_re; b_im = lower_sat_im; end
    endcase
  end

  // post table, three steps after the issue
  function automatic logic [5:0] post_at(input logic [5:0] at);
    case (at)
      6'd8:  return {P_LOWER,  3'd0};
      6'd9:  return {P_LOWER,  3'd1};
      6'd10: return {P_LOWER,  3'd2};
      6'd11: return {P_PIVOT,  3'd1};
      6'd12: return {P_FACTOR, 3'd0};
      6'd13: return {P_FACTOR, 3'd1};
      6'd16: return {P_UNIT,   3'd0};
      6'd18: return {P_LOWER,  3'd3};
      6'd19: return {P_LOWER,  3'd4};
      6'd21: return {P_PIVOT,  3'd2};
      6'd23: return {P_FACTOR, 3'd2};
      6'd24: return {P_UNIT,   3'd1};
      6'd25: return {P_UNIT,   3'd3};
      6'd28: return {P_LOWER,  3'd5};
      6'd31: return {P_PIVOT,  3'd3};
      6'd32: return {P_UNIT,   3'd4};
      6'd34: return {P_UNIT,   3'd2};
      6'd35: return {P_UNIT,   3'd5};
      default: return {P_NONE, 3'd0};
    endcase
  endfunction

  // decode the post step
  post_t      post;
  logic [2:0] post_index;
  post_t      sum_post;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      {post, post_index} <= {P_NONE, 3'd0};
    end else begin
      {post, post_index} <= post_at(next_step);
    end
  end

  // decode the sum step's operation two steps ahead
  logic [5:0] early_next;
  post_t      early_post;

  assign early_next = post_at(next_step + 6'd3);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      early_post <= P_NONE;
      sum_post <= P_NONE;
    end else begin
      early_post <= post_t'(early_next[5:3]);
      sum_post <= early_post;
    end
  end

  // a copy of the early decode for each part's base
  // The real and imaginary bases are placed up to 1 mm apart, and one decode
  // register between them added a long wire to each base's select. The
  // copies are kept, since synthesis merges registers with equal inputs.
  post_t      early_post_re;
  logic [2:0] early_index_re;
  post_t      early_post_im;
  logic [2:0] early_index_im;

  (* keep *)
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      {early_post_re, early_index_re} <= {P_NONE, 3'd0};
      {early_post_im, early_index_im} <= {P_NONE, 3'd0};
    end else begin
      {early_post_re, early_index_re} <= early_next;
      {early_post_im, early_index_im} <= early_next;
    end
  end

  // shift of l from the newest 1/d
  // l is the sum shifted by the 1/d exponent plus 3. A floored pivot has 8
  // to 18 bits, so the sum is cut at bit 11 and shifted by 0 to 10 more.
  logic [3:0] lower_shift;

  always_ff @(posedge clk) begin
    lower_shift <= 4'(length - 5'd8);
  end

  // add the base and the rounding
  // A result base - round(sum / 2^12) is (base * 2^12 + 2047 - sum) / 2^12
  // rounded down, so the base joins the last term's sum and the post step
  // only shifts.
  function automatic logic signed [39:0] base(input logic signed [17:0] value);
    return {{10{value[17]}}, value, 12'd2047};
  endfunction

  // register the bases a step ahead
  // Every base comes from entries that are final a step before it is
  // needed, and only the rounding of l waits for the newest 1/d.
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;
  logic signed [39:0] offset_re;
  logic signed [39:0] offset_im;

  // negate the sources of the negated bases as prefix trees
  // Mapped from -x, each negation was a ripple of 17 nor2 and inv stages,
  // 4.6 ns with its wires. -x keeps x up to its lowest set bit and flips
  // every bit above it, so a prefix OR of the lower bits gives it in five
  // levels, kept so that mapping does not fold them back into a ripple.
  logic signed [17:0] negate_source [2];
  logic [18:0]        negated [2];

  always_comb begin
    negate_source[0] = l_re[early_index_re];
    negate_source[1] = l_im[early_index_im];
    if (early_post_im == P_FACTOR) begin
      case (early_index_im)
        3'd0: negate_source[1] = gn_im[5];
        3'd1: negate_source[1] = gn_im[6];
        default: negate_source[1] = gn_im[8];
      endcase
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_negate
    logic [18:0] lower_or [6];

    assign lower_or[0] = {negate_source[part][17], negate_source[part]};
    for (genvar level = 1; level <= 5; level++) begin : g_level
      localparam int SPAN = 1 << (level - 1);
      (* keep *) logic [18:SPAN] next_or;

      for (genvar i = SPAN; i < 19; i++) begin : g_bit
        assign next_or[i] = lower_or[level-1][i] | lower_or[level-1][i-SPAN];
      end
      assign lower_or[level] = {next_or, lower_or[level-1][SPAN-1:0]};
    end

    assign negated[part] = lower_or[0] ^ {lower_or[5][17:0], 1'b0};
  end

  // a negated base from its negated source
  function automatic logic signed [39:0] negated_base_of(input logic [18:0] negated_value);
    return {{9{negated_value[18]}}, negated_value, 12'd2047};
  endfunction

  always_ff @(posedge clk) begin
    base_re <= '0;
    case (early_post_re)
      P_PIVOT: begin
        case (early_index_re)
          3'd1: base_re <= base(gn_re[4]);
          3'd2: base_re <= base(gn_re[7]);
          default: base_re <= base(gn_re[9]);
        endcase
      end
      P_FACTOR: begin
        case (early_index_re)
          3'd0: base_re <= base(gn_re[5]);
          3'd1: base_re <= base(gn_re[6]);
          default: base_re <= base(gn_re[8]);
        endcase
      end
      P_UNIT: begin
        base_re <= negated_base_of(negated[0]);
      end
      default: begin end
    endcase
  end

  always_ff @(posedge clk) begin
    base_im <= '0;
    if (early_post_im == P_FACTOR || early_post_im == P_UNIT) begin
      base_im <= negated_base_of(negated[1]);
    end
  end

  // The rounding of l is half its shift, 2^10 to 2^20.
  logic [10:0] lower_half;

  assign lower_half = 11'd1 << (length - 5'd8);

  always_comb begin
    if (sum_post == P_LOWER) begin
      offset_re = 40'(lower_half) << 10;
      offset_im = 40'(lower_half) << 10;
    end else begin
      offset_re = base_re;
      offset_im = base_im;
    end
  end

  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;

  // 1/d enters the issue step from the reciprocal
  mdet_filter_mac #(
    .A_BITS   (20),
    .B_BITS   (18),
    .ACC_BITS (40)
  ) u_mac (
    .clk        (clk),
    .a_re       (a_re),
    .a_im       (a_im),
    .b_re       (b_re),
    .b_im       (b_im),
    .conj_a     (issue.conj_a),
    .conj_b     (issue.conj_b),
    .use_direct (issue.use_recip),
    .accumulate (issue.accumulate),
    .negate     (issue.negate),
    .direct     (signed'({1'b0, mantissa})),
    .offset_re  (offset_re),
    .offset_im  (offset_im),
    .acc_re     (acc_re),
    .acc_im     (acc_im)
  );

  function automatic logic signed [17:0] saturate18(input logic signed [39:0] value);
    if (value > 40'sd131071) begin
      return 18'sd131071;
    end else if (value < -40'sd131072) begin
      return -18'sd131072;
    end else begin
      return value[17:0];
    end
  endfunction

  function automatic logic signed [19:0] saturate20(input logic signed [39:0] value);
    if (value > 40'sd524287) begin
      return 20'sd524287;
    end else if (value < -40'sd524288) begin
      return -20'sd524288;
    end else begin
      return value[19:0];
    end
  endfunction

  // write the results
  logic signed [39:0] quotient_re;
  logic signed [39:0] quotient_im;

  assign quotient_re = acc_re >>> 12;
  assign quotient_im = acc_im >>> 12;
  logic signed [28:0] lower_re;
  logic signed [28:0] lower_im;

  assign lower_re = acc_re[39:11];
  assign lower_im = acc_im[39:11];
  assign lower_sat_re = saturate18(40'(lower_re >>> lower_shift));
  assign lower_sat_im = saturate18(40'(lower_im >>> lower_shift));

  always_ff @(posedge clk) begin
    case (post)
      P_LOWER: begin
        l_re[post_index] <= lower_sat_re;
        l_im[post_index] <= lower_sat_im;
      end
      P_FACTOR: begin
        f_re[post_index[1:0]] <= saturate20(quotient_re);
        f_im[post_index[1:0]] <= saturate20(quotient_im);
      end
      P_UNIT: begin
        u_re[post_index] <= saturate18(quotient_re);
        u_im[post_index] <= saturate18(quotient_im);
      end
      default: begin end
    endcase
  end

  // a copy of the pivot decode for the pivot register and the reciprocal
  // The post register stands with the imaginary part, 1.2 mm from the
  // reciprocal, whose input select waited 1.6 ns for it. The copy is kept,
  // since synthesis merges registers with equal inputs.
  logic [5:0] post_next;
  logic       post_pivot;

  assign post_next = post_at(next_step);

  (* keep *)
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      post_pivot <= 1'b0;
    end else begin
      post_pivot <= (post_next[5:3] == P_PIVOT);
    end
  end

  // load the pivot
  // The first pivot is normalized from the bank in the start cycle, a step
  // ahead of its Gram entry. Later pivots go to the reciprocal in their post
  // step, so every 1/d is ready a step before its first issue and enters
  // the multiplier through a register.
  logic pivot_write;
  logic pivot_first;
  logic recip_start;
  logic signed [29:0] recip_pivot;

  assign pivot_write = start || post_pivot;

  always_ff @(posedge clk) begin
    if (start) begin
      pivot <= 30'(pivot_normalized);
    end else if (post_pivot) begin
      pivot <= quotient_re[29:0];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pivot_new <= 1'b0;
      pivot_first <= 1'b0;
      clamped <= 1'b0;
    end else begin
      pivot_new <= pivot_write;
      pivot_first <= start;
      if (start) begin
        clamped <= 1'b0;
      end else if (pivot_new && pivot < 30'sd128) begin
        clamped <= 1'b1;
      end
    end
  end

  // reciprocal of the pivots
  assign recip_start = pivot_first || post_pivot;
  assign recip_pivot = (post_pivot) ? quotient_re[29:0] : pivot;

  mdet_recip u_recip (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .start            (recip_start),
    .pivot            (recip_pivot),
    .mantissa         (mantissa),
    .exponent         (length),
    .pending_exponent (pending_length)
  );

  // keep 1/d of each pivot for the lanes
  // The lanes take the mantissa without its three lowest bits. The
  // reciprocal itself holds 1/d3 until the next tone's first pivot, and
  // gives its exponent three steps before 1/d3, from step 32.
  logic [12:0] kept_recip [3];
  logic [4:0]  kept_exponent [3];

  always_ff @(posedge clk) begin
    if (busy) begin
      case (step)
        6'd6:  begin kept_recip[0] <= mantissa[15:3]; kept_exponent[0] <= length; end
        6'd16: begin kept_recip[1] <= mantissa[15:3]; kept_exponent[1] <= length; end
        6'd26: begin kept_recip[2] <= mantissa[15:3]; kept_exponent[2] <= length; end
        default: begin end
      endcase
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      recip[k] = kept_recip[k];
      recip_exponent[k] = kept_exponent[k];
    end
    recip[3] = mantissa[15:3];
    recip_exponent[3] = pending_length;
  end

endmodule
