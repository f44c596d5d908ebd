// Scan shift through every chain

`timescale 1ns/1ps

module mdet_scan_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  integer length [0:7];
  integer errors = 0;
  integer total = 0;
  integer expected_total = 0;
  integer longest = 4000;
  integer cycle;
  integer chain;
  reg [7:0] history [0:65535];

  mdet dut (
    .clk(clk), .rst_n(1'b1),
    .tin_valid(1'b0), .tin_ready(), .tin_data(96'd0), .tin_first(1'b0), .tin_nsts(2'd0),
    .tin_mod(2'd0), .tin_tpilot(1'b0), .tin_ltf_sign(1'b0), .tin_pilot(1'b0),
    .tin_pilot_value(4'd0), .tin_sym_last(1'b0), .tin_pkt_last(1'b0),
    .tout_valid(), .tout_ready(1'b1), .tout_data(), .tout_tone(), .tout_pilot(),
    .tout_sym_last(), .tout_pkt_last(),
    .ring_clk(ring_clk), .ring_rst_n(1'b1), .ring_in(8'd0), .ring_out(), .ring_shift(1'b0),
    .ring_update(1'b0),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // both clocks at the shift rate, in phase
  always #20 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  // drive scan_in away from the capturing edge
  task shift(input [7:0] value);
    begin
      @(negedge clk);
      scan_in = value;
      @(posedge clk);
      #1;
    end
  endtask

  initial begin
    if (!$value$plusargs("flops=%d", expected_total)) begin
      $display("SCAN FAIL: no +flops given");
      $finish;
    end
    if (!$value$plusargs("longest=%d", longest)) longest = expected_total;

    // flush every chain with zeros
    $display("scan: flushing %0d cycles", longest);
    for (cycle = 0; cycle < longest; cycle = cycle + 1) shift(8'h00);
    for (chain = 0; chain < 8; chain = chain + 1) begin
      if (scan_out[chain] !== 1'b0) begin
        $display("SCAN FAIL: chain %0d shows %b after the flush", chain, scan_out[chain]);
        errors = errors + 1;
      end
      length[chain] = -1;
    end

    // measure each chain with a single one
    shift(8'hFF);
    for (cycle = 1; cycle < longest; cycle = cycle + 1) begin
      for (chain = 0; chain < 8; chain = chain + 1)
        if (length[chain] < 0 && scan_out[chain] === 1'b1) length[chain] = cycle;
      shift(8'h00);
    end
    for (chain = 0; chain < 8; chain = chain + 1) begin
      $display("scan: chain %0d holds %0d flops", chain, length[chain]);
      if (length[chain] <= 0) begin
        $display("SCAN FAIL: chain %0d never passed the marker", chain);
        errors = errors + 1;
      end else begin
        total = total + length[chain];
      end
    end
    if (total != expected_total) begin
      $display("SCAN FAIL: the chains hold %0d flops, the netlist has %0d scan flops", total, expected_total);
      errors = errors + 1;
    end

    // shift a random pattern through and compare it after each chain's length
    for (cycle = 0; cycle < longest + 64; cycle = cycle + 1) begin
      history[cycle] = $random;
      for (chain = 0; chain < 8; chain = chain + 1)
        if (length[chain] > 0 && cycle >= length[chain] && cycle - length[chain] < 64 &&
            scan_out[chain] !== history[cycle - length[chain]][chain]) begin
          if (errors < 20)
            $display("SCAN FAIL: chain %0d bit %0d: got %b, shifted in %b", chain, cycle - length[chain],
                     scan_out[chain], history[cycle - length[chain]][chain]);
          errors = errors + 1;
        end
      shift(history[cycle]);
    end

    if (errors == 0) $display("SCAN PASS: 8 chains, %0d flops", total);
    else $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
