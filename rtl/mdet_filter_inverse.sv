// MDET filter hub inverse and gains

module mdet_filter_inverse #(
  parameter int ENTRY_BITS = 12
) (
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic [15:0]         noise,

  // factors of the tone
  input  logic                start,
  input  logic signed [17:0]  u_re [6],
  input  logic signed [17:0]  u_im [6],
  input  logic [16:0]         recip_mantissa [4],
  input  logic [4:0]          recip_exponent [4],
  input  logic signed [5:0]   exponent,
  input  logic                clamped,
  input  logic [7:0]          tone,
  output logic                busy,

  // inverse held for the lanes
  input  logic [3:0]          inverse_select,
  output logic signed [17:0]  inverse_entry_re,
  output logic signed [17:0]  inverse_entry_im,
  output logic                inverse_valid,
  output logic [7:0]          inverse_tone,
  output logic [5:0]          inverse_shift,
  output logic [7:0]          inverse_gain [4],
  output logic                inverse_clamped,
  input  logic                inverse_release
);

  // Entries below the diagonal of U and V are numbered (1,0) (2,0) (3,0)
  // (2,1) (3,1) (3,2). Entries above the diagonal of the inverse are
  // numbered (0,1) (0,2) (0,3) (1,2) (1,3) (2,3).

  typedef enum logic [2:0] {
    A_U, A_ZERO, A_GAIN01, A_GAIN23
  } a_source_t;

  typedef enum logic [2:0] {
    B_SCALE, B_V, B_DIAGONAL, B_NOISE
  } b_source_t;

  typedef enum logic [2:0] {
    P_NONE, P_V, P_WIDE, P_OFF, P_DIAGONAL, P_GAIN
  } post_t;

  logic [5:0]         step;
  logic signed [5:0]  gram_exponent;
  logic               tone_clamped;
  logic [7:0]         tone_index;
  logic [4:0]         nmin;
  logic [16:0]        scale [4];
  logic [12:0]        scale_diagonal [4];
  logic signed [17:0] v_re [6];
  logic signed [17:0] v_im [6];
  logic signed [27:0] diagonal_re [4];
  logic signed [27:0] diagonal_im [4];
  logic [3:0]         inverse_exponent;
  logic [7:0]         gain_value [4];
  logic signed [17:0] held_diagonal_re [4];
  logic signed [17:0] held_diagonal_im [4];
  logic signed [17:0] held_upper_re [6];
  logic signed [17:0] held_upper_im [6];
  logic               publish;

  // count the steps
  // A tone takes its start cycle and steps 1 to 34, and step 34 waits until
  // the lanes have released the previous inverse.
  assign publish = busy && step == 6'd34 && !inverse_valid;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      step <= 6'd0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        step <= 6'd1;
      end else if (publish) begin
        busy <= 1'b0;
      end else if (busy && step != 6'd34) begin
        step <= step + 6'd1;
      end
    end
  end

  // decode the tables a step ahead
  logic [5:0] next_step;

  always_comb begin
    if (start) begin
      next_step = 6'd1;
    end else if (busy && !publish) begin
      next_step = (step == 6'd34) ? step : step + 6'd1;
    end else begin
      next_step = 6'd0;
    end
  end

  // find the smallest 1/d exponent
  logic [4:0] nmin_low;
  logic [4:0] nmin_high;
  assign nmin_low = (recip_exponent[0] < recip_exponent[1]) ? recip_exponent[0] : recip_exponent[1];
  assign nmin_high = (recip_exponent[2] < recip_exponent[3]) ? recip_exponent[2] : recip_exponent[3];

  always_ff @(posedge clk) begin
    if (start) begin
      gram_exponent <= exponent;
      tone_clamped <= clamped;
      tone_index <= tone;
      nmin <= (nmin_low < nmin_high) ? nmin_low : nmin_high;
    end
  end

  // bring 1/d to the common exponent
  // Streams 1, 2, 3 and 0 take one step each. The shift keeps one bit below
  // the point, and the rounding adds it after the shift.
  logic [1:0]  scale_index;
  logic [4:0]  scale_shift;
  logic [17:0] scale_half;
  logic [16:0] scale_value;
  logic [1:0]  diagonal_index;
  logic [12:0] scale_diagonal_value;

  assign scale_index = 2'(step);
  assign scale_shift = recip_exponent[scale_index] - nmin;
  assign scale_half = (scale_shift == 5'd0) ? {recip_mantissa[scale_index], 1'b0} : (18'(recip_mantissa[scale_index]) >> (scale_shift - 5'd1));
  assign scale_value = 17'((scale_half + 18'd1) >> 1);

  always_ff @(posedge clk) begin
    if (busy && step >= 6'd1 && step <= 6'd4) begin
      scale[scale_index] <= scale_value;
    end
  end

  // round 1/d for the diagonal of V
  assign diagonal_index = 2'(step - 6'd1);
  assign scale_diagonal_value = 13'(((scale[diagonal_index] >> 3) + 17'd1) >> 1);

  always_ff @(posedge clk) begin
    if (busy && step >= 6'd2 && step <= 6'd5) begin
      scale_diagonal[diagonal_index] <= scale_diagonal_value;
    end
  end

  // operation table
  typedef struct packed {
    a_source_t  a_source;
    logic [2:0] a_index;
    b_source_t  b_source;
    logic [2:0] b_index;
    logic       conj_a;
    logic       accumulate;
  } issue_t;

  function automatic issue_t issue_at(input logic [5:0] at);
    case (at)
      //                A source  index  B source     index  conj a  accumulate
      // v = u d^-1
      6'd2:   return '{A_U,      3'd0,  B_SCALE,     3'd1,  1'b0,   1'b0};
      6'd3:   return '{A_U,      3'd1,  B_SCALE,     3'd2,  1'b0,   1'b0};
      6'd4:   return '{A_U,      3'd3,  B_SCALE,     3'd2,  1'b0,   1'b0};
      6'd5:   return '{A_U,      3'd2,  B_SCALE,     3'd3,  1'b0,   1'b0};
      6'd6:   return '{A_U,      3'd4,  B_SCALE,     3'd3,  1'b0,   1'b0};
      6'd7:   return '{A_U,      3'd5,  B_SCALE,     3'd3,  1'b0,   1'b0};
      // diagonal (0,0), (1,1), (2,2)
      6'd8:   return '{A_U,      3'd0,  B_V,         3'd0,  1'b1,   1'b0};
      6'd9:   return '{A_U,      3'd1,  B_V,         3'd1,  1'b1,   1'b1};
      6'd10:  return '{A_U,      3'd2,  B_V,         3'd2,  1'b1,   1'b1};
      6'd11:  return '{A_U,      3'd3,  B_V,         3'd3,  1'b1,   1'b0};
      6'd12:  return '{A_U,      3'd4,  B_V,         3'd4,  1'b1,   1'b1};
      6'd13:  return '{A_U,      3'd5,  B_V,         3'd5,  1'b1,   1'b0};
      // (0,1)
      6'd15:  return '{A_U,      3'd0,  B_DIAGONAL,  3'd1,  1'b1,   1'b0};
      6'd16:  return '{A_U,      3'd1,  B_V,         3'd3,  1'b1,   1'b1};
      6'd17:  return '{A_U,      3'd2,  B_V,         3'd4,  1'b1,   1'b1};
      // diagonal (0,0) and (1,1) to the common exponent
      6'd18:  return '{A_ZERO,   3'd0,  B_SCALE,     3'd0,  1'b0,   1'b0};
      6'd19:  return '{A_ZERO,   3'd0,  B_SCALE,     3'd0,  1'b0,   1'b0};
      // (0,2), (0,3)
      6'd20:  return '{A_U,      3'd1,  B_DIAGONAL,  3'd2,  1'b1,   1'b0};
      6'd21:  return '{A_U,      3'd2,  B_V,         3'd5,  1'b1,   1'b1};
      6'd22:  return '{A_U,      3'd2,  B_DIAGONAL,  3'd3,  1'b1,   1'b0};
      // diagonal (2,2) and (3,3) to the common exponent
      6'd23:  return '{A_ZERO,   3'd0,  B_SCALE,     3'd0,  1'b0,   1'b0};
      6'd24:  return '{A_ZERO,   3'd0,  B_SCALE,     3'd0,  1'b0,   1'b0};
      // (1,2), (1,3), (2,3)
      6'd25:  return '{A_U,      3'd3,  B_DIAGONAL,  3'd2,  1'b1,   1'b0};
      6'd26:  return '{A_U,      3'd4,  B_V,         3'd5,  1'b1,   1'b1};
      6'd27:  return '{A_U,      3'd4,  B_DIAGONAL,  3'd3,  1'b1,   1'b0};
      6'd28:  return '{A_U,      3'd5,  B_DIAGONAL,  3'd3,  1'b1,   1'b0};
      // noise times the diagonal, two streams at a time
      6'd29:  return '{A_GAIN01, 3'd0,  B_NOISE,     3'd0,  1'b0,   1'b0};
      6'd30:  return '{A_GAIN23, 3'd0,  B_NOISE,     3'd0,  1'b0,   1'b0};
      default: return '{A_ZERO,  3'd0,  B_SCALE,     3'd0,  1'b0,   1'b0};
    endcase
  endfunction

  issue_t issue;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue <= issue_at(6'd0);
    end else begin
      issue <= issue_at(next_step);
    end
  end

  // select the operands
  logic signed [17:0] a_re;
  logic signed [17:0] a_im;
  logic signed [17:0] b_re;
  logic signed [17:0] b_im;

  always_comb begin
    case (issue.a_source)
      A_GAIN01: begin a_re = diagonal_re[0][17:0]; a_im = diagonal_re[1][17:0]; end
      A_GAIN23: begin a_re = diagonal_re[2][17:0]; a_im = diagonal_re[3][17:0]; end
      A_ZERO:   begin a_re = '0; a_im = '0; end
      default:  begin a_re = u_re[issue.a_index]; a_im = u_im[issue.a_index]; end
    endcase
    case (issue.b_source)
      B_V:        begin b_re = v_re[issue.b_index]; b_im = v_im[issue.b_index]; end
      B_DIAGONAL: begin b_re = 18'(scale_diagonal[issue.b_index[1:0]]); b_im = '0; end
      B_NOISE:    begin b_re = 18'(noise); b_im = '0; end
      default:    begin b_re = 18'(scale[issue.b_index[1:0]]); b_im = '0; end
    endcase
  end

  // post table, three steps after the issue
  function automatic logic [5:0] post_at(input logic [5:0] at);
    case (at)
      6'd5:  return {P_V,        3'd0};
      6'd6:  return {P_V,        3'd1};
      6'd7:  return {P_V,        3'd3};
      6'd8:  return {P_V,        3'd2};
      6'd9:  return {P_V,        3'd4};
      6'd10: return {P_V,        3'd5};
      6'd13: return {P_WIDE,     3'd0};
      6'd15: return {P_WIDE,     3'd1};
      6'd16: return {P_WIDE,     3'd2};
      6'd20: return {P_OFF,      3'd0};
      6'd21: return {P_DIAGONAL, 3'd0};
      6'd22: return {P_DIAGONAL, 3'd1};
      6'd24: return {P_OFF,      3'd1};
      6'd25: return {P_OFF,      3'd2};
      6'd26: return {P_DIAGONAL, 3'd2};
      6'd27: return {P_DIAGONAL, 3'd3};
      6'd29: return {P_OFF,      3'd3};
      6'd30: return {P_OFF,      3'd4};
      6'd31: return {P_OFF,      3'd5};
      6'd32: return {P_GAIN,     3'd0};
      6'd33: return {P_GAIN,     3'd2};
      default: return {P_NONE,   3'd0};
    endcase
  endfunction

  // decode the post step
  post_t      post;
  logic [2:0] post_index;
  post_t      sum_post;
  logic [2:0] sum_index;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      {post, post_index} <= {P_NONE, 3'd0};
    end else begin
      {post, post_index} <= post_at(next_step);
    end
  end

  // find the next sum step's operation
  assign {sum_post, sum_index} = post_at(next_step + 6'd1);

  // add the rounding in the sum step
  // The diagonal also adds 1/d of its row, and its second pass starts from
  // its value before the common exponent.
  logic signed [6:0]  gain_shift;
  logic signed [39:0] inverse_rounding;
  logic signed [39:0] gain_rounding;
  logic signed [39:0] offset_next_re;
  logic signed [39:0] offset_next_im;
  logic signed [39:0] load_next_re;
  logic signed [39:0] load_next_im;
  logic signed [39:0] offset_re;
  logic signed [39:0] offset_im;
  logic signed [39:0] load_re;
  logic signed [39:0] load_im;

  assign gain_shift = 7'(nmin) + 7'(gram_exponent) - 7'(inverse_exponent) - 7'sd1;
  assign inverse_rounding = (inverse_exponent == 4'd0) ? 40'sd2048 : (40'sd2048 | (40'sd2048 <<< inverse_exponent));
  assign gain_rounding = (gain_shift > 7'sd0) ? (40'sd1 <<< (gain_shift - 7'sd1)) : 40'sd0;

  always_comb begin
    offset_next_re = '0;
    offset_next_im = '0;
    load_next_re = '0;
    load_next_im = '0;
    case (sum_post)
      P_V: begin
        offset_next_re = 40'sd32768;
        offset_next_im = 40'sd32768;
      end
      P_WIDE: begin
        offset_next_re = {15'd0, scale_diagonal[sum_index[1:0]], 12'h800};
        offset_next_im = 40'sd2048;
      end
      P_OFF: begin
        offset_next_re = inverse_rounding;
        offset_next_im = inverse_rounding;
      end
      P_DIAGONAL: begin
        offset_next_re = inverse_rounding;
        offset_next_im = inverse_rounding;
        load_next_re = 40'(diagonal_re[sum_index[1:0]]) <<< 12;
        load_next_im = 40'(diagonal_im[sum_index[1:0]]) <<< 12;
      end
      P_GAIN: begin
        offset_next_re = gain_rounding;
        offset_next_im = gain_rounding;
      end
      default: begin end
    endcase
  end

  always_ff @(posedge clk) begin
    offset_re <= offset_next_re;
    offset_im <= offset_next_im;
    load_re <= load_next_re;
    load_im <= load_next_im;
  end

  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;

  mdet_filter_mac #(
    .A_BITS   (18),
    .B_BITS   (18),
    .ACC_BITS (40)
  ) u_mac (
    .clk        (clk),
    .a_re       (a_re),
    .a_im       (a_im),
    .b_re       (b_re),
    .b_im       (b_im),
    .conj_a     (issue.conj_a),
    .conj_b     (1'b0),
    .use_direct (1'b0),
    .accumulate (issue.accumulate),
    .negate     (1'b0),
    .direct     ('0),
    .load_re    (load_re),
    .load_im    (load_im),
    .offset_re  (offset_re),
    .offset_im  (offset_im),
    .unit_re    (1'b0),
    .unit_im    (1'b0),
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

  // stream gain in 1/256 steps
  function automatic logic [7:0] gain(input logic signed [39:0] rounded, input logic signed [6:0] shift, input logic zero);
    logic [39:0] scaled;
    logic [4:0]  left;
    if (shift > 7'sd0) begin
      scaled = 40'(rounded >>> shift);
    end else begin
      // Anything at or above 2^9 gives a zero gain, so the left shift stops at 9.
      left = (shift < -7'sd9) ? 5'd9 : 5'(-shift);
      scaled = 40'(rounded) << left;
    end
    if (zero || scaled >= 40'd256) begin
      return 8'd0;
    end else if (scaled == 40'd0) begin
      return 8'd255;
    end else begin
      return 8'(9'd256 - 9'(scaled));
    end
  endfunction

  // write the results
  // The diagonal is normalized in place, and each entry above it takes the
  // place of the entry of V that was last read before it.
  logic [4:0]         inverse_shift_total;
  logic signed [39:0] inverse_next_re;
  logic signed [39:0] inverse_next_im;

  assign inverse_shift_total = 5'd12 + 5'(inverse_exponent);
  assign inverse_next_re = acc_re >>> inverse_shift_total;
  assign inverse_next_im = acc_im >>> inverse_shift_total;

  always_ff @(posedge clk) begin
    case (post)
      P_V: begin
        v_re[post_index] <= saturate18(acc_re >>> 16);
        v_im[post_index] <= saturate18(acc_im >>> 16);
      end
      P_WIDE: begin
        diagonal_re[post_index[1:0]] <= 28'(acc_re >>> 12);
        diagonal_im[post_index[1:0]] <= 28'(acc_im >>> 12);
      end
      P_DIAGONAL: begin
        diagonal_re[post_index[1:0]] <= 28'(saturate18(inverse_next_re));
        diagonal_im[post_index[1:0]] <= 28'(saturate18(inverse_next_im));
      end
      P_OFF: begin
        v_re[post_index] <= saturate18(inverse_next_re);
        v_im[post_index] <= saturate18(inverse_next_im);
      end
      P_GAIN: begin
        gain_value[post_index[1:0]] <= gain(acc_re, gain_shift, tone_clamped);
        gain_value[post_index[1:0] + 2'd1] <= gain(acc_im, gain_shift, tone_clamped);
      end
      default: begin end
    endcase
    // start (3,3) from 1/d3
    if (busy && step == 6'd4) begin
      diagonal_re[3] <= 28'(scale_diagonal_value);
      diagonal_im[3] <= '0;
    end
  end

  // find the inverse exponent
  logic [27:0] diagonal_or;
  logic [4:0]  diagonal_length;

  assign diagonal_or = diagonal_re[0] | diagonal_re[1] | diagonal_re[2] | diagonal_re[3];

  always_comb begin
    diagonal_length = 5'd0;
    for (int b = 0; b < 28; b++) begin
      if (diagonal_or[b]) begin
        diagonal_length = 5'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && step == 6'd17) begin
      inverse_exponent <= (diagonal_length > 5'd16) ? 4'(diagonal_length - 5'd16) : 4'd0;
    end
  end

  // column shift of W
  logic signed [7:0] shift_next;
  assign shift_next = 8'(nmin) + 8'(gram_exponent) - 8'(inverse_exponent) + 8'sd19 - 8'(2 * ENTRY_BITS);

  // hold the inverse until the release
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      inverse_valid <= 1'b0;
    end else if (publish) begin
      inverse_valid <= 1'b1;
    end else if (inverse_release) begin
      inverse_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (publish) begin
      for (int k = 0; k < 4; k++) begin
        held_diagonal_re[k] <= diagonal_re[k][17:0];
        held_diagonal_im[k] <= diagonal_im[k][17:0];
      end
      for (int k = 0; k < 6; k++) begin
        held_upper_re[k] <= v_re[k];
        held_upper_im[k] <= v_im[k];
      end
      inverse_gain <= gain_value;
      inverse_shift <= (shift_next < 8'sd0) ? 6'd0 : shift_next[5:0];
      inverse_clamped <= tone_clamped;
      inverse_tone <= tone_index;
    end
  end

  // read entry k*4+j
  logic [1:0]         row;
  logic [1:0]         column;
  logic [2:0]         upper_index;
  logic signed [17:0] entry_re;
  logic signed [17:0] entry_im;

  assign row = inverse_select[3:2];
  assign column = inverse_select[1:0];

  always_comb begin
    case ({row < column ? row : column, row < column ? column : row})
      4'b0001: upper_index = 3'd0;
      4'b0010: upper_index = 3'd1;
      4'b0011: upper_index = 3'd2;
      4'b0110: upper_index = 3'd3;
      4'b0111: upper_index = 3'd4;
      default: upper_index = 3'd5;
    endcase
    if (row == column) begin
      entry_re = held_diagonal_re[row];
      entry_im = held_diagonal_im[row];
    end else if (row < column) begin
      entry_re = held_upper_re[upper_index];
      entry_im = held_upper_im[upper_index];
    end else begin
      // The conjugate of -2^17 does not fit the port and saturates to 2^17 - 1.
      entry_re = held_upper_re[upper_index];
      entry_im = (held_upper_im[upper_index] == -18'sd131072) ? 18'sd131071 : -held_upper_im[upper_index];
    end
  end

  always_ff @(posedge clk) begin
    inverse_entry_re <= entry_re;
    inverse_entry_im <= entry_im;
  end

endmodule
