// Factorization past its F limits

`timescale 1ns/1ps

module mdet_factor_tb;

  localparam int RAW_BITS = 2 * mdet_pkg::ENTRY_BITS + 3;
  localparam int TONES = 400;

  logic                       clk = 1'b0;
  logic                       core_rst_n = 1'b0;
  logic                       start = 1'b0;
  logic signed [RAW_BITS-1:0] raw_re [10];
  logic signed [RAW_BITS-1:0] raw_im [10];
  logic [7:0]                 raw_tone = '0;
  logic [RAW_BITS-1:0]        diagonal_or;
  logic signed [17:0]         u_re [6];
  logic signed [17:0]         u_im [6];
  logic [12:0]                recip [4];
  logic [4:0]                 recip_exponent [4];
  logic signed [5:0]          exponent;
  logic                       busy;
  logic                       last;
  logic                       clamped;
  logic [7:0]                 tone;
  int                         seed = 1;

  mdet_filter_factor #(
    .RAW_BITS (RAW_BITS)
  ) u_factor (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .nsts           (2'd3),
    .start          (start),
    .raw_re         (raw_re),
    .raw_im         (raw_im),
    .raw_tone       (raw_tone),
    .diagonal_or    (diagonal_or),
    .busy           (busy),
    .last           (last),
    .u_re           (u_re),
    .u_im           (u_im),
    .recip          (recip),
    .recip_exponent (recip_exponent),
    .exponent       (exponent),
    .clamped        (clamped),
    .tone           (tone)
  );

  always #5 clk = ~clk;

  // random entry of about 2^bits in magnitude
  function automatic logic signed [RAW_BITS-1:0] entry(input int bits, input logic positive);
    logic signed [RAW_BITS-1:0] value;
    value = RAW_BITS'($urandom);
    value = value >>> (RAW_BITS - bits);
    if (positive && value < 0)
      value = -value;
    return value;
  endfunction

  // Gram entries that no channel gives
  // Off-diagonal entries far above the pivots drive L to its limit, and the
  // products of L with them push F past 2^19 in both directions.
  task automatic load_tone();
    diagonal_or = '0;
    for (int e = 0; e < 10; e++) begin
      if (e == 0 || e == 4 || e == 7 || e == 9) begin
        raw_re[e] = entry(2 + $urandom % (RAW_BITS - 3), 1'b1);
        raw_im[e] = '0;
        diagonal_or |= raw_re[e];
      end else begin
        raw_re[e] = entry(RAW_BITS - 1, 1'b0);
        raw_im[e] = entry(RAW_BITS - 1, 1'b0);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_tone();
    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;

    for (int t = 0; t < TONES; t++) begin
      @(negedge clk);
      load_tone();
      raw_tone = 8'(t);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      wait (!busy);
    end

    repeat (4) @(negedge clk);
    $display("FACTOR DONE %0d tones", TONES);
    $finish;
  end

endmodule
