// Gram entry normalization

// Shift the value left by 18 and arithmetically right by the shift, then
// saturate to 18 bits and round to nearest at the lowest kept bit. The
// shifter levels, the saturation reductions and the rounding prefix are
// kept wires, so that mapping cannot fold them into ripples: the same
// function mapped as a whole took 26 gates from the shift register.
module mdet_normalize #(
  parameter int RAW_BITS = 27
) (
  input  logic signed [RAW_BITS-1:0] value,
  input  logic [4:0]                 shift,
  output logic signed [17:0]         result
);

  localparam int WIDTH = RAW_BITS + 18;

  // shift right arithmetically by 1, 2, 4, 8 and 16 in turn
  logic [WIDTH-1:0] stage [6];

  assign stage[0] = {value, 18'd0};

  for (genvar level = 0; level < 5; level++) begin : g_shift
    localparam int SPAN = 1 << level;
    (* keep *) logic [WIDTH-1:0] shifted;

    assign shifted = shift[level] ? {{SPAN{stage[level][WIDTH-1]}}, stage[level][WIDTH-1:SPAN]} : stage[level];
    assign stage[level+1] = shifted;
  end

  logic [WIDTH-1:0] kept;

  assign kept = stage[5];

  // Saturation: kept >= 2^18 - 1 gives the largest value, and
  // kept < -2^18 - 1 the smallest.
  //   high: kept[WIDTH-1] = 0 and (any of kept[WIDTH-2:18], or all of kept[17:0])
  //   low:  kept[WIDTH-1] = 1 and (not all of kept[WIDTH-2:19], or
  //         kept[18] = 0 and not all of kept[17:0])
  logic upper_any;
  logic upper_all;
  logic low_all;

  mdet_normalize_reduce #(.BITS(WIDTH - 19), .AND_REDUCE(0)) u_upper_any (
    .bits   (kept[WIDTH-2:18]),
    .result (upper_any)
  );

  mdet_normalize_reduce #(.BITS(WIDTH - 20), .AND_REDUCE(1)) u_upper_all (
    .bits   (kept[WIDTH-2:19]),
    .result (upper_all)
  );

  mdet_normalize_reduce #(.BITS(18), .AND_REDUCE(1)) u_low_all (
    .bits   (kept[17:0]),
    .result (low_all)
  );

  logic high;
  logic low;

  assign high = ~kept[WIDTH-1] & (upper_any | low_all);
  assign low = kept[WIDTH-1] & (~upper_all | (~kept[18] & ~low_all));

  // Round: bits 18:1 of kept[19:0] + 1, where bit i of the sum is kept[i]
  // flipped when all bits below it are ones
  logic [18:0] ones_below [6];

  assign ones_below[0] = kept[18:0];

  for (genvar level = 1; level <= 5; level++) begin : g_round
    localparam int SPAN = 1 << (level - 1);
    (* keep *) logic [18:SPAN] next_ones;

    for (genvar i = SPAN; i < 19; i++) begin : g_bit
      assign next_ones[i] = ones_below[level-1][i] & ones_below[level-1][i-SPAN];
    end
    assign ones_below[level] = {next_ones, ones_below[level-1][SPAN-1:0]};
  end

  logic [17:0] rounded;

  assign rounded = kept[18:1] ^ ones_below[5][17:0];

  always_comb begin
    if (high) begin
      result = 18'sd131071;
    end else if (low) begin
      result = -18'sd131072;
    end else begin
      result = rounded;
    end
  end

endmodule

// OR or AND of a vector in kept levels of four-input groups
module mdet_normalize_reduce #(
  parameter int BITS = 26,
  parameter bit AND_REDUCE = 0
) (
  input  logic [BITS-1:0] bits,
  output logic            result
);

  localparam int LEVELS = (BITS <= 1) ? 0 : ($clog2(BITS) + 1) / 2;

  function automatic int width_at(input int level);
    int width;
    width = BITS;
    for (int l = 0; l < level; l++) begin
      width = (width + 3) / 4;
    end
    return width;
  endfunction

  logic [BITS-1:0] level_bits [LEVELS+1];

  assign level_bits[0] = bits;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int IN_WIDTH = width_at(level - 1);
    localparam int OUT_WIDTH = width_at(level);
    (* keep *) logic [OUT_WIDTH-1:0] reduced;

    for (genvar g = 0; g < OUT_WIDTH; g++) begin : g_group
      localparam int LOW = 4 * g;
      localparam int HIGH = (4 * g + 3 < IN_WIDTH) ? 4 * g + 3 : IN_WIDTH - 1;
      if (AND_REDUCE) begin : g_and
        assign reduced[g] = &level_bits[level-1][HIGH:LOW];
      end else begin : g_or
        assign reduced[g] = |level_bits[level-1][HIGH:LOW];
      end
    end
    assign level_bits[level] = BITS'(reduced);
  end

  assign result = level_bits[LEVELS][0];

endmodule
