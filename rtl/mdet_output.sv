// MDET output stage

module mdet_output (
  input  logic             clk,
  input  logic             core_rst_n,

  // equalized result from the lanes
  input  logic             result_valid,
  input  logic [3:0][23:0] result_stream,
  input  logic [3:0][7:0]  result_gain,
  input  logic [7:0]       result_tone,
  input  logic             result_pilot,
  input  logic             result_sym_last,
  input  logic             result_pkt_last,
  input  logic [1:0]       result_nsts,
  input  logic [3:0][7:0]  result_out_gain,

  // equalized output port
  output logic             tout_valid,
  input  logic             tout_ready,
  output logic [127:0]     tout_data,
  output logic [7:0]       tout_tone,
  output logic             tout_pilot,
  output logic             tout_sym_last,
  output logic             tout_pkt_last,

  // one credit back per word sent
  output logic             credit_return
);

  // scaled register, edge 9
  logic                  scaled_valid;
  logic [3:0][1:0][13:0] scaled_value;
  logic [3:0][7:0]       scaled_gain;
  logic [10:0]           scaled_marker;

  // output word, 128 data bits then tone, pilot, sym_last and pkt_last
  logic [138:0]          new_word;
  logic [3:0][1:0][11:0] limited_value;

  // spill queue behind the output register
  logic [2:0][138:0]     spill_word;
  logic [1:0]            spill_count;
  logic [1:0]            spill_write_index;
  logic [1:0]            spill_read_index;
  logic                  spill_empty;
  logic                  head_free;
  logic                  take;
  logic                  spill_push;
  logic                  spill_pop;
  logic [138:0]          head_word;
  logic [3:0]            present;

  // mark the streams of the packet
  assign present[0] = 1'b1;
  assign present[1] = (result_nsts != 2'd0);
  assign present[2] = result_nsts[1];
  assign present[3] = (result_nsts == 2'd3);

  // scale and round each component straight from the lanes' stream registers
  // The long wire from the lanes and the scale share this cycle. The sum
  // v * g + 32 fits 20 bits, and bits 19:6 are the rounded value. Absent
  // streams get a zero value and gain. The value is cleared after the
  // product, which is zero for a zero scale as well, so that the stream
  // count does not start the multiplier's path.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled_marker <= {result_pkt_last, result_sym_last, result_pilot, result_tone};
  end

  for (genvar k = 0; k < 4; k++) begin : g_scale
    always_ff @(posedge clk) begin
      scaled_gain[k] <= present[k] ? result_gain[k] : 8'd0;
    end

    for (genvar c = 0; c < 2; c++) begin : g_part
      always_ff @(posedge clk) begin
        scaled_value[k][c] <= present[k] ? mdet_output_scale(result_stream[k][12*c +: 12], {1'b0, result_out_gain[k]}) : 14'd0;
      end

      // saturate to 12 bits
      assign limited_value[k][c] = mdet_output_limit(scaled_value[k][c]);
    end
  end

  assign new_word = {scaled_marker,
                     scaled_gain,
                     limited_value};

  // send the head, refill it from the spill queue first
  assign take = tout_valid & tout_ready;
  assign head_free = ~tout_valid | tout_ready;
  assign spill_empty = (spill_count == 2'd0);
  assign spill_pop = head_free & ~spill_empty;
  assign spill_push = scaled_valid & ~(head_free & spill_empty);
  assign head_word = spill_empty ? new_word : spill_word[spill_read_index];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tout_valid <= 1'b0;
      credit_return <= 1'b0;
      {tout_pkt_last, tout_sym_last, tout_pilot, tout_tone, tout_data} <= '0;
    end else begin
      credit_return <= take;
      if (head_free) begin
        tout_valid <= scaled_valid | ~spill_empty;
        {tout_pkt_last, tout_sym_last, tout_pilot, tout_tone, tout_data} <= head_word;
      end
    end
  end

  // hold the words that find the output register busy
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spill_count <= 2'd0;
      spill_write_index <= 2'd0;
      spill_read_index <= 2'd0;
    end else begin
      spill_count <= spill_count + {1'b0, spill_push} - {1'b0, spill_pop};
      if (spill_push) begin
        spill_write_index <= (spill_write_index == 2'd2) ? 2'd0 : spill_write_index + 2'd1;
      end
      if (spill_pop) begin
        spill_read_index <= (spill_read_index == 2'd2) ? 2'd0 : spill_read_index + 2'd1;
      end
    end
  end

  // write the free entry on every new word, to keep tout_ready out of the enables
  // The entry at the write index is free whenever a word arrives, because
  // the credits allow at most four words in the stage.
  for (genvar i = 0; i < 3; i++) begin : g_spill
    always_ff @(posedge clk) begin
      if (scaled_valid && (spill_write_index == i)) begin
        spill_word[i] <= new_word;
      end
    end
  end

  function automatic logic [13:0] mdet_output_scale(input logic signed [11:0] value, input logic signed [8:0] scale);
    logic signed [19:0] sum;
    sum = value * scale + 20'sd32;
    return 14'(sum >>> 6);
  endfunction

  function automatic logic [11:0] mdet_output_limit(input logic [13:0] value);
    if (value[13:11] == 3'b000 || value[13:11] == 3'b111) begin
      return value[11:0];
    end else if (value[13]) begin
      return 12'h800;
    end else begin
      return 12'h7FF;
    end
  endfunction

endmodule
