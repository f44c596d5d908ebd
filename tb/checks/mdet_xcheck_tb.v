// Control outputs known after reset

`timescale 1ns/1ps

module mdet_xcheck_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  wire tin_ready;
  wire tout_valid;
  wire [7:0] ring_out;
  wire [7:0] scan_out;
  integer errors = 0;
  integer cycle;

  mdet dut (
    .clk(clk), .rst_n(rst_n),
    .tin_valid(1'b0), .tin_ready(tin_ready), .tin_data(96'd0), .tin_first(1'b0), .tin_nsts(2'd0),
    .tin_mod(2'd0), .tin_tpilot(1'b0), .tin_ltf_sign(1'b0), .tin_pilot(1'b0),
    .tin_pilot_value(4'd0), .tin_sym_last(1'b0), .tin_pkt_last(1'b0),
    .tout_valid(tout_valid), .tout_ready(1'b1), .tout_data(), .tout_tone(), .tout_pilot(),
    .tout_sym_last(), .tout_pkt_last(),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in(8'd0), .ring_out(ring_out),
    .ring_shift(1'b0), .ring_update(1'b0),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  always #4.1665 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  // report any control output that is not 0 or 1
  task judge(input [8*24-1:0] phase);
    begin
      if ((^{tin_ready, tout_valid, ring_out, scan_out}) === 1'bx) begin
        if (errors < 10)
          $display("XCHECK FAIL %0s at %0t: tin_ready=%b tout_valid=%b ring_out=%b scan_out=%b",
                   phase, $realtime, tin_ready, tout_valid, ring_out, scan_out);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    // hold both resets for the specified minimum and more
    $display("xcheck: resets low");
    #200;
    judge("in reset");
    if (tin_ready !== 1'b0 || tout_valid !== 1'b0) begin
      $display("XCHECK FAIL: tin_ready=%b tout_valid=%b in reset", tin_ready, tout_valid);
      errors = errors + 1;
    end

    // release and watch every clk edge for 400 cycles
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("xcheck: resets released");
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk);
      judge("after reset");
    end

    if (errors == 0) $display("XCHECK PASS: tin_ready, tout_valid, ring_out and scan_out known");
    else $display("XCHECK FAIL: %0d unknown samples", errors);
    $finish;
  end

endmodule
