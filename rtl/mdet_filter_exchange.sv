// MDET filter hub column and decision exchange

module mdet_filter_exchange #(
  parameter int ENTRY_BITS = 12
) (
  input  logic                         clk,
  input  logic                         core_rst_n,

  // W columns from the lanes, rows back to them
  input  logic                         column_valid,
  input  logic [1:0]                   column_stream,
  input  logic signed [ENTRY_BITS-1:0] column_re [4],
  input  logic signed [ENTRY_BITS-1:0] column_im [4],
  output logic signed [ENTRY_BITS-1:0] row_re [4][4],
  output logic signed [ENTRY_BITS-1:0] row_im [4][4],
  output logic                         row_valid,

  // sliced decisions
  input  logic signed [11:0]           decision_re [4],
  input  logic signed [11:0]           decision_im [4],
  output logic signed [11:0]           decision_all_re [4],
  output logic signed [11:0]           decision_all_im [4]
);

  // transpose the columns
  always_ff @(posedge clk) begin
    if (column_valid) begin
      for (int i = 0; i < 4; i++) begin
        row_re[column_stream][i] <= column_re[i];
        row_im[column_stream][i] <= column_im[i];
      end
    end
  end

  // mark complete rows
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= column_valid && column_stream == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    decision_all_re <= decision_re;
    decision_all_im <= decision_im;
  end

endmodule
