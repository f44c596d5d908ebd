// MDET top level

module mdet (
  input  logic         clk,
  input  logic         rst_n,

  // tone input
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

  // equalized output
  output logic         tout_valid,
  input  logic         tout_ready,
  output logic [127:0] tout_data,
  output logic [7:0]   tout_tone,
  output logic         tout_pilot,
  output logic         tout_sym_last,
  output logic         tout_pkt_last,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  input  logic         ring_shift,
  input  logic         ring_update,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
