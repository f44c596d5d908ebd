// MDET pivot reciprocal

module mdet_recip (
  input  logic               clk,
  input  logic               core_rst_n,

  // pivot, raised to the floor of 128 here
  input  logic               start,
  input  logic signed [29:0] pivot,

  // 1/pivot close to mantissa * 2^-(exponent + 15), held until the next result
  output logic [16:0]        mantissa,
  output logic [4:0]         exponent
);

  localparam int T_BITS = 15;

  logic [2:0]         phase;
  logic [17:0]        floored;
  logic [4:0]         length;
  logic [4:0]         length_held;
  logic [17:0]        normalized;
  logic [1:0]         segment;
  logic [T_BITS-1:0]  fraction;
  logic signed [16:0] factor;
  logic signed [17:0] addend;
  logic signed [32:0] product;
  logic signed [33:0] step;

  // raise to the floor
  // A pivot is never above 2^17 - 1.
  assign floored = (pivot < 30'sd128) ? 18'd128 : pivot[17:0];

  // normalize
  always_comb begin
    length = 5'd0;
    for (int b = 0; b < 18; b++) begin
      if (floored[b]) begin
        length = 5'(b + 1);
      end
    end
  end

  assign normalized = floored << (5'd18 - length);

  // sequence the steps
  // A pivot is normalized and then takes three Horner steps.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= 3'd0;
    end else begin
      phase <= {phase[1:0], start};
    end
  end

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

  always_ff @(posedge clk) begin
    if (start) begin
      length_held <= length;
      segment <= normalized[16:15];
      fraction <= normalized[14:0];
      factor <= first_factor(normalized[16:15]);
      addend <= first_addend(normalized[16:15]);
    end else if (phase[0]) begin
      factor <= step[16:0];
      addend <= second_addend(segment);
    end else if (phase[1]) begin
      factor <= step[16:0];
      addend <= last_addend(segment);
    end
  end

  // take a Horner step
  // The step is addend + round(factor * t / 2^15), with the rounding and the
  // addend in the product's sum.
  assign product = factor * signed'({1'b0, fraction});
  assign step = (34'(product) + 34'sd16384 + (34'(addend) <<< T_BITS)) >>> T_BITS;

  always_ff @(posedge clk) begin
    if (phase[2]) begin
      mantissa <= step[16:0];
      exponent <= length_held;
    end
  end

endmodule
