// MDET tone input stage

module mdet_tone_in (
  input  logic         clk,
  input  logic         core_rst_n,

  // tone input port
  input  logic         tin_valid,
  output logic         tin_ready,
  input  logic [95:0]  tin_data,
  input  logic         tin_first,
  input  logic [1:0]   tin_nsts,
  input  logic [1:0]   tin_mod,
  input  logic         tin_tpilot,
  input  logic         tin_ltf_sign,
  input  logic         tin_pilot,
  input  logic [3:0]   tin_pilot_value,
  input  logic         tin_sym_last,
  input  logic         tin_pkt_last,

  // settings taken and buffer level
  input  logic         accept_enable,
  input  logic         buffer_full,

  // input register
  output logic         in_valid,
  output logic [117:0] in_record
);

  logic       transfer;
  logic [7:0] tone_count;
  logic [7:0] tone_index;
  logic       at_limit;
  logic       at_limit_next;

  assign transfer = tin_valid & tin_ready;

  // number the tone within its symbol
  assign tone_index = tin_first ? 8'd0 : tone_count;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tone_count <= 8'd0;
    end else if (transfer) begin
      if (tin_sym_last) begin
        tone_count <= 8'd0;
      end else begin
        tone_count <= tone_index + 8'd1;
      end
    end
  end

  // track the 512-tone limit
  // The buffer raises buffer_full when one more tone would reach 512 waiting
  // tones, and also while 512 are waiting. A tone taken in this cycle decides
  // between the two, so the limit holds without losing a place in the buffer.
  assign at_limit_next = buffer_full & (at_limit | transfer);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      at_limit <= 1'b0;
      tin_ready <= 1'b0;
    end else begin
      at_limit <= at_limit_next;
      tin_ready <= accept_enable & ~at_limit_next;
    end
  end

  // input register
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= transfer;
    end
  end

  // hold the record between tones to keep the tone bus to the lanes quiet
  always_ff @(posedge clk) begin
    if (transfer) begin
      in_record <= {tin_pkt_last,
                    tin_sym_last,
                    tin_pilot_value,
                    tin_pilot,
                    tin_ltf_sign,
                    tin_tpilot,
                    tin_mod,
                    tin_nsts,
                    tin_first,
                    tone_index,
                    tin_data};
    end
  end

endmodule
