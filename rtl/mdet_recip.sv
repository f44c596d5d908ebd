// MDET pivot reciprocal

module mdet_recip (
  input  logic               clk,
  input  logic               core_rst_n,

  // pivot, raised to the floor of 128 here
  input  logic               start,
  input  logic signed [29:0] pivot,

  // 1/pivot close to mantissa * 2^-(exponent + 15), held until the next result
  output logic [16:0]        mantissa,
  output logic [4:0]         exponent,

  // exponent of the pivot in progress, from the cycle after its start
  output logic [4:0]         pending_exponent
);

  localparam int T_BITS = 15;
  localparam int DIGITS = (T_BITS + 1) / 2;

  logic [2:0]         phase;
  logic [17:0]        floored;
  logic [4:0]         length;
  logic [4:0]         length_held;
  logic [17:0]        normalized;
  logic [1:0]         segment;
  logic [1:0][DIGITS-1:0] digit_one;
  logic [1:0][DIGITS-1:0] digit_two;
  logic [1:0][DIGITS-2:0] digit_negative;
  logic signed [16:0] factor_low;
  logic signed [16:0] factor_high;
  logic [16:0]        addend;
  logic [16:0]        step;

  // raise to the floor
  // A pivot is never above 2^17 - 1.
  assign floored = (pivot < 30'sd128) ? 18'd128 : pivot[17:0];

  // normalize
  // The floor sets a bit at 7 or above, so the shift is at most 10 and
  // takes four stages, each shifting while its top bits are clear.
  logic [17:0] by_eight;
  logic [17:0] by_four;
  logic [17:0] by_two;
  logic [3:0]  leading;

  always_comb begin
    leading[3] = floored[17:10] == '0;
    by_eight = leading[3] ? floored << 8 : floored;
    leading[2] = by_eight[17:14] == '0;
    by_four = leading[2] ? by_eight << 4 : by_eight;
    leading[1] = by_four[17:16] == '0;
    by_two = leading[1] ? by_four << 2 : by_four;
    leading[0] = ~by_two[17];
    normalized = leading[0] ? by_two << 1 : by_two;
  end

  assign length = 5'd18 - 5'(leading);

  // encode t as radix-4 Booth digits
  // t holds for the three Horner steps, so its digits are registered with
  // it and each step starts at the partial products.
  logic [T_BITS+2:0] padded;

  assign padded = {2'b00, normalized[T_BITS-1:0], 1'b0};

  // sequence the steps
  // A pivot is normalized and then takes three Horner steps.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= 3'd0;
    end else begin
      phase <= {phase[1:0], start};
    end
  end

  // sign constant of the rows
  localparam int SUM_BITS = 32;
  localparam int ROW_BITS = 18;

  function automatic logic [SUM_BITS-1:0] sign_constant();
    sign_constant = '0;
    for (int k = 0; k < DIGITS; k++) begin
      sign_constant = sign_constant - (SUM_BITS'(1) << (2 * k + ROW_BITS - 1));
    end
  endfunction

  localparam logic [SUM_BITS-1:0] SIGN_CONSTANT = sign_constant();

  // select the coefficients a step ahead
  // The factor and the addend of each Horner step sit in registers, so the
  // step starts straight at its multiplier.
  function automatic logic signed [16:0] first_factor(input logic [1:0] at);
    case (at)
      2'd0: return -17'sd651;
      2'd1: return -17'sd290;
      2'd2: return -17'sd148;
      default: return -17'sd83;
    endcase
  endfunction

  function automatic logic signed [17:0] first_addend(input logic [1:0] at);
    case (at)
      2'd0: return 18'sd3890;
      2'd1: return 18'sd2024;
      2'd2: return 18'sd1182;
      default: return 18'sd749;
    endcase
  endfunction

  function automatic logic signed [17:0] second_addend(input logic [1:0] at);
    case (at)
      2'd0: return -18'sd16346;
      2'd1: return -18'sd10472;
      2'd2: return -18'sd7276;
      default: return -18'sd5347;
    endcase
  endfunction

  function automatic logic signed [17:0] last_addend(input logic [1:0] at);
    case (at)
      2'd0: return 18'sd65535;
      2'd1: return 18'sd52428;
      2'd2: return 18'sd43690;
      default: return 18'sd37449;
    endcase
  endfunction

  // The addend register holds bits 15 to 31 of the addend's term with the
  // sign constant already in, so the constant adds no row to the step.
  function automatic logic [16:0] biased(input logic signed [17:0] value);
    return value[16:0] + SIGN_CONSTANT[SUM_BITS-1:T_BITS];
  endfunction

  always_ff @(posedge clk) begin
    if (start) begin
      length_held <= length;
      segment <= normalized[16:15];
      addend <= biased(first_addend(normalized[16:15]));
    end else if (phase[0]) begin
      addend <= biased(second_addend(segment));
    end else if (phase[1]) begin
      addend <= biased(last_addend(segment));
    end
  end

  // copy the multiplier's operands
  // A single factor register drove all eight Booth rows, and each digit
  // register a whole row, through buffer trees, so each half of the rows
  // takes its own factor and each half of a row its own digits. The copies
  // are kept, since synthesis merges registers with equal inputs. The top
  // digit has no sign register, as it is never negative.
  (* keep *)
  always_ff @(posedge clk) begin
    if (start) begin
      for (int half = 0; half < 2; half++) begin
        for (int k = 0; k < DIGITS; k++) begin
          digit_one[half][k] <= padded[2*k+1] ^ padded[2*k];
          digit_two[half][k] <= (padded[2*k+2] & ~padded[2*k+1] & ~padded[2*k]) | (~padded[2*k+2] & padded[2*k+1] & padded[2*k]);
        end
        for (int k = 0; k < DIGITS - 1; k++) begin
          digit_negative[half][k] <= padded[2*k+2] & ~(padded[2*k+1] & padded[2*k]);
        end
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (start) begin
      factor_low <= first_factor(normalized[16:15]);
      factor_high <= first_factor(normalized[16:15]);
    end else if (phase[0] || phase[1]) begin
      factor_low <= step;
      factor_high <= step;
    end
  end

  // take a Horner step
  // The step is addend + round(factor * t / 2^15), with the rounding and the
  // addend in the product's sum. A negative digit inverts its row and adds
  // one at the row's lowest bit. t is below 2^15, so the top digit is never
  // negative, and the rounding's bit 14 takes the place of its carry-in.
  //
  // Only bits 15 to 31 of the sum are kept, so it is taken modulo 2^32.
  // Each signed row enters with its sign bit inverted and no extension, and
  // the addend register holds the constant that takes back the 2^n that
  // every inversion adds.
  localparam int TERMS = DIGITS + 1;
  localparam int CARRY_BITS = SUM_BITS - 1;
  localparam int SPANS = $clog2(CARRY_BITS);

  logic [SUM_BITS-1:0] terms [TERMS];
  logic [SUM_BITS-1:0] level_1 [6];
  logic [SUM_BITS-1:0] level_2 [4];
  logic [SUM_BITS-1:0] level_3 [3];
  logic [SUM_BITS-1:0] level_4 [2];
  logic [SUM_BITS-1:0] sum;

  function automatic logic [ROW_BITS-1:0] row(input logic signed [16:0] value, input logic [1:0] one, input logic [1:0] two, input logic [1:0] negative);
    logic [ROW_BITS-1:0] shifted;
    logic [ROW_BITS-1:0] magnitude;
    shifted = ROW_BITS'(value) << 1;
    for (int i = 0; i < ROW_BITS; i++) begin
      automatic int half = i / (ROW_BITS / 2);
      magnitude[i] = (two[half] ? shifted[i] : one[half] & value[i < 17 ? i : 16]) ^ negative[half];
    end
    return {~magnitude[ROW_BITS-1], magnitude[ROW_BITS-2:0]};
  endfunction

  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      terms[k] = SUM_BITS'(row((k < DIGITS / 2) ? factor_low : factor_high, {digit_one[1][k], digit_one[0][k]}, {digit_two[1][k], digit_two[0][k]},
                              (k < DIGITS - 1) ? {digit_negative[1][k], digit_negative[0][k]} : 2'b00)) << (2 * k);
    end
    terms[DIGITS] = {addend, 1'b1, 14'b0};
    for (int k = 0; k < DIGITS - 1; k++) begin
      terms[DIGITS][2*k] = digit_negative[0][k];
    end
  end

  function automatic logic [SUM_BITS-1:0] carry_save_sum(input logic [SUM_BITS-1:0] a, input logic [SUM_BITS-1:0] b, input logic [SUM_BITS-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [SUM_BITS-1:0] carry_save_carry(input logic [SUM_BITS-1:0] a, input logic [SUM_BITS-1:0] b, input logic [SUM_BITS-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // nine terms to two
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      level_1[2*g] = carry_save_sum(terms[3*g], terms[3*g+1], terms[3*g+2]);
      level_1[2*g+1] = carry_save_carry(terms[3*g], terms[3*g+1], terms[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      level_2[2*g] = carry_save_sum(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
      level_2[2*g+1] = carry_save_carry(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
    end
    level_3[0] = carry_save_sum(level_2[0], level_2[1], level_2[2]);
    level_3[1] = carry_save_carry(level_2[0], level_2[1], level_2[2]);
    level_3[2] = level_2[3];
    level_4[0] = carry_save_sum(level_3[0], level_3[1], level_3[2]);
    level_4[1] = carry_save_carry(level_3[0], level_3[1], level_3[2]);
  end

  // Kogge-Stone carry network of the sum
  // Each level's new bits are kept as nets, as in the lanes' accumulator,
  // since synthesis otherwise maps the add as a near ripple chain. Bit 31
  // only takes a carry, so the network spans bits 0 to 30.
  logic [CARRY_BITS-1:0] carry_generate [SPANS+1];
  logic [CARRY_BITS-1:0] carry_propagate [SPANS+1];
  logic [SUM_BITS-1:0]   bit_propagate;

  assign bit_propagate = level_4[0] ^ level_4[1];
  assign carry_generate[0] = level_4[0][CARRY_BITS-1:0] & level_4[1][CARRY_BITS-1:0];
  assign carry_propagate[0] = bit_propagate[CARRY_BITS-1:0];

  for (genvar level = 1; level <= SPANS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);
    (* keep *) logic [CARRY_BITS-1:SPAN] next_generate;

    for (genvar i = SPAN; i < CARRY_BITS; i++) begin : g_bit
      assign next_generate[i] = carry_generate[level-1][i] | (carry_propagate[level-1][i] & carry_generate[level-1][i-SPAN]);
    end
    assign carry_generate[level] = {next_generate, carry_generate[level-1][SPAN-1:0]};

    if (2 * SPAN < CARRY_BITS) begin : g_propagate
      (* keep *) logic [CARRY_BITS-1:2*SPAN] next_propagate;

      for (genvar i = 2 * SPAN; i < CARRY_BITS; i++) begin : g_bit
        assign next_propagate[i] = carry_propagate[level-1][i] & carry_propagate[level-1][i-SPAN];
      end
      assign carry_propagate[level] = {next_propagate, carry_propagate[level-1][2*SPAN-1:0]};
    end else begin : g_pass
      assign carry_propagate[level] = carry_propagate[level-1];
    end
  end

  assign sum = bit_propagate ^ {carry_generate[SPANS], 1'b0};
  assign step = sum[SUM_BITS-1:T_BITS];

  assign pending_exponent = length_held;

  always_ff @(posedge clk) begin
    if (phase[2]) begin
      mantissa <= step;
      exponent <= length_held;
    end
  end

endmodule
