// MDET channel estimator control

module mdet_chest (
  input  logic       clk,
  input  logic       core_rst_n,

  // D-LTF tone taken from the buffer
  input  logic       ltf_take,
  input  logic       tone_first,
  input  logic [1:0] tone_nsts,
  input  logic       tone_ltf_sign,
  input  logic       tone_sym_last,
  input  logic [7:0] tone_index,

  // packet state
  output logic       ltf_pending,
  output logic [8:0] tone_count,

  // per-tone accumulation control, a copy for each lane
  output logic [3:0] ltf_negate [4],
  output logic       ltf_first [4],
  output logic       ltf_last [4],
  output logic [1:0] ltf_shift [4],
  output logic       ltf_final
);

  // D-LTF cover, rows are streams, bit n set where P[k][n] = -1
  localparam logic [3:0] COVER_NEGATIVE [4] = '{4'b0010, 4'b0100, 4'b1000, 4'b0001};

  logic [1:0] symbol;
  logic [1:0] symbol_now;
  logic [1:0] nsts_now;
  logic [1:0] last_symbol;
  logic [1:0] nsts;

  assign symbol_now = tone_first ? 2'd0 : symbol;
  assign nsts_now = tone_first ? tone_nsts : nsts;

  // N_LTF - 1 for N_STS = 1, 2, 3, 4
  always_comb begin
    case (nsts_now)
      2'd0: last_symbol = 2'd0;
      2'd1: last_symbol = 2'd1;
      default: last_symbol = 2'd3;
    endcase
  end

  // packet and symbol count
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ltf_pending <= 1'b0;
      symbol <= 2'd0;
      nsts <= 2'd0;
      tone_count <= 9'd0;
    end else if (ltf_take) begin
      nsts <= nsts_now;
      if (tone_sym_last) begin
        symbol <= symbol_now + 2'd1;
        ltf_pending <= (symbol_now != last_symbol);
        if (symbol_now == 2'd0) begin
          tone_count <= {1'b0, tone_index} + 9'd1;
        end
      end else begin
        symbol <= symbol_now;
        ltf_pending <= 1'b1;
      end
    end
  end

  // accumulation control of the tone just taken
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        ltf_negate[i] <= 4'd0;
        ltf_first[i] <= 1'b0;
        ltf_last[i] <= 1'b0;
        ltf_shift[i] <= 2'd0;
      end
      ltf_final <= 1'b0;
    end else if (ltf_take) begin
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < 4; k++) begin
          ltf_negate[i][k] <= COVER_NEGATIVE[k][symbol_now] ^ tone_ltf_sign;
        end
        ltf_first[i] <= (symbol_now == 2'd0);
        ltf_last[i] <= (symbol_now == last_symbol);
        ltf_shift[i] <= (last_symbol == 2'd0) ? 2'd0 : (last_symbol == 2'd1) ? 2'd1 : 2'd2;
      end
      ltf_final <= (symbol_now == last_symbol) & tone_sym_last;
    end
  end

endmodule
