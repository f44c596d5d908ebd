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

  import mdet_pkg::*;

  localparam int B = ENTRY_BITS;

  // resets
  logic core_rst_n;
  logic ring_rst_sync_n;

  mdet_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  mdet_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // settings and status
  logic [15:0] noise;
  logic [3:0]  mu;
  logic [3:0]  pilot_mu;
  logic        refresh_share;
  logic [7:0]  out_gain [4];
  logic        accept_enable;
  logic        packet_done;
  logic        clamp_event;

  mdet_ring u_ring (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_reset_n  (ring_rst_sync_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .noise         (noise),
    .mu            (mu),
    .pilot_mu      (pilot_mu),
    .refresh_share (refresh_share),
    .out_gain      (out_gain),
    .accept_enable (accept_enable),
    .packet_done   (packet_done),
    .clamp_event   (clamp_event)
  );

  // tone input and buffer
  logic         in_valid;
  logic [117:0] in_record;
  logic         buffer_full;
  logic         buffer_empty;
  logic         tone_alone;
  logic         tone_valid;
  logic         tone_ready;
  logic [117:0] tone_record;

  mdet_tone_in u_tone_in (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .tin_valid       (tin_valid),
    .tin_ready       (tin_ready),
    .tin_data        (tin_data),
    .tin_first       (tin_first),
    .tin_nsts        (tin_nsts),
    .tin_mod         (tin_mod),
    .tin_tpilot      (tin_tpilot),
    .tin_ltf_sign    (tin_ltf_sign),
    .tin_pilot       (tin_pilot),
    .tin_pilot_value (tin_pilot_value),
    .tin_sym_last    (tin_sym_last),
    .tin_pkt_last    (tin_pkt_last),
    .accept_enable   (accept_enable),
    .buffer_full     (buffer_full),
    .in_valid        (in_valid),
    .in_record       (in_record)
  );

  mdet_tone_buffer u_tone_buffer (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .in_valid     (in_valid),
    .in_record    (in_record),
    .buffer_full  (buffer_full),
    .tone_valid   (tone_valid),
    .tone_ready   (tone_ready),
    .tone_record  (tone_record),
    .tone_alone   (tone_alone),
    .buffer_empty (buffer_empty)
  );

  // channel estimator
  logic       chest_clk;
  logic       ltf_take;
  logic       ltf_pending;
  logic [8:0] tone_count;
  logic [3:0] ltf_negate [4];
  logic       ltf_first [4];
  logic       ltf_last [4];
  logic [1:0] ltf_shift [4];
  logic       ltf_final;

  mdet_clock_gate u_chest_gate (
    .clk         (clk),
    .enable      (ltf_take),
    .test_enable (scan_en),
    .gated_clk   (chest_clk)
  );

  mdet_chest u_chest (
    .clk           (chest_clk),
    .core_rst_n    (core_rst_n),
    .ltf_take      (ltf_take),
    .tone_first    (tone_record[104]),
    .tone_nsts     (tone_record[106:105]),
    .tone_ltf_sign (tone_record[110]),
    .tone_sym_last (tone_record[116]),
    .tone_index    (tone_record[103:96]),
    .ltf_pending   (ltf_pending),
    .tone_count    (tone_count),
    .ltf_negate    (ltf_negate),
    .ltf_first     (ltf_first),
    .ltf_last      (ltf_last),
    .ltf_shift     (ltf_shift),
    .ltf_final     (ltf_final)
  );

  // sequencer
  logic       lane_enable;
  logic       filter_enable;
  logic       y_load;
  logic       advance;
  logic [1:0] advance_depth;
  logic       h_enable [4];
  logic       h_write [4];
  logic [8:0] h_address [4];
  logic [1:0] h_read_target [4];
  logic       h_write_track [4];
  logic       w_enable [4];
  logic       w_write [4];
  logic [8:0] w_address [4];
  logic       w_row_half [4];
  logic       early_valid [4];
  logic [2:0] early_op [4];
  logic [4:0] early_index [4];
  logic       early_bank [4];
  logic       early_first [4];
  logic       early_last [4];
  logic [1:0] nsts;
  logic [1:0] modulation;
  logic [4:0] track_shift;
  logic signed [11:0] operand_re;
  logic signed [11:0] operand_im;
  logic [5:0] column_shift;
  logic [15:0] filter_noise;
  logic       gram_ready;
  logic [7:0] gram_tone;
  logic [3:0] inverse_select;
  logic       inverse_valid;
  logic [7:0] inverse_tone;
  logic [5:0] inverse_shift;
  logic [12:0] inverse_recip [4];
  logic [4:0] inverse_vshift [4];
  logic       inverse_release;
  logic       row_valid;
  logic signed [11:0] decision_all_re [4];
  logic signed [11:0] decision_all_im [4];
  logic       result_valid;
  logic [7:0] result_tone;
  logic       result_pilot;
  logic       result_sym_last;
  logic       result_pkt_last;
  logic [1:0] result_nsts;
  logic [7:0] result_out_gain [4];
  logic       credit_return;

  mdet_sequencer u_sequencer (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .tone_valid      (tone_valid),
    .tone_ready      (tone_ready),
    .tone_record     (tone_record),
    .tone_alone      (tone_alone),
    .noise           (noise),
    .mu              (mu),
    .refresh_share   (refresh_share),
    .out_gain        (out_gain),
    .ltf_take        (ltf_take),
    .ltf_pending     (ltf_pending),
    .ltf_final       (ltf_final),
    .tone_count      (tone_count),
    .lane_enable     (lane_enable),
    .filter_enable   (filter_enable),
    .y_load          (y_load),
    .advance         (advance),
    .advance_depth   (advance_depth),
    .h_enable        (h_enable),
    .h_write         (h_write),
    .h_address       (h_address),
    .h_read_target   (h_read_target),
    .h_write_track   (h_write_track),
    .w_enable        (w_enable),
    .w_write         (w_write),
    .w_address       (w_address),
    .w_row_half      (w_row_half),
    .early_valid     (early_valid),
    .early_op        (early_op),
    .early_index     (early_index),
    .early_bank      (early_bank),
    .early_first     (early_first),
    .early_last      (early_last),
    .nsts            (nsts),
    .modulation      (modulation),
    .track_shift     (track_shift),
    .operand_re      (operand_re),
    .operand_im      (operand_im),
    .column_shift    (column_shift),
    .filter_noise    (filter_noise),
    .gram_ready      (gram_ready),
    .gram_tone       (gram_tone),
    .inverse_select  (inverse_select),
    .inverse_valid   (inverse_valid),
    .inverse_tone    (inverse_tone),
    .inverse_shift   (inverse_shift),
    .inverse_release (inverse_release),
    .row_valid       (row_valid),
    .decision_all_re (decision_all_re),
    .decision_all_im (decision_all_im),
    .result_valid    (result_valid),
    .result_tone     (result_tone),
    .result_pilot    (result_pilot),
    .result_sym_last (result_sym_last),
    .result_pkt_last (result_pkt_last),
    .result_nsts     (result_nsts),
    .result_out_gain (result_out_gain),
    .credit_return   (credit_return)
  );

  // lanes
  logic                  lane_clk [4];
  logic signed [17:0]    inverse_entry_re;
  logic signed [17:0]    inverse_entry_im;
  logic                  inverse_clamped;
  logic signed [B-1:0]   row_re [4][4];
  logic signed [B-1:0]   row_im [4][4];
  logic [7:0]            row_gain [4];
  logic signed [11:0]    decision_re [4];
  logic signed [11:0]    decision_im [4];
  logic                  gram_valid [4];
  logic [3:0]            gram_index [4];
  logic signed [2*B:0]   gram_re [4];
  logic signed [2*B:0]   gram_im [4];
  logic                  column_valid [4];
  logic [1:0]            column_stream [4];
  logic signed [B-1:0]   column_re [4];
  logic signed [B-1:0]   column_im [4];
  logic                  gain_valid [4];
  logic [1:0]            gain_index [4];
  logic signed [2*B:0]   gain_re [4];
  logic [3:0][23:0]      result_stream;
  logic [3:0][7:0]       result_gain;

  for (genvar i = 0; i < 4; i++) begin : g_lane_gate
    mdet_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[i])
    );
  end

  mdet_lane #(.LANE(0)) u_lane0 (
    .clk              (lane_clk[0]),
    .core_rst_n       (core_rst_n),
    .sample           (tone_record[23:0]),
    .operand_re       (operand_re),
    .operand_im       (operand_im),
    .y_load           (y_load),
    .advance          (advance),
    .advance_depth    (advance_depth),
    .h_enable         (h_enable[0]),
    .h_write          (h_write[0]),
    .h_address        (h_address[0]),
    .h_read_target    (h_read_target[0]),
    .h_write_track    (h_write_track[0]),
    .w_enable         (w_enable[0]),
    .w_write          (w_write[0]),
    .w_address        (w_address[0]),
    .w_row_half       (w_row_half[0]),
    .early_valid      (early_valid[0]),
    .early_op         (early_op[0]),
    .early_index      (early_index[0]),
    .early_bank       (early_bank[0]),
    .early_first      (early_first[0]),
    .early_last       (early_last[0]),
    .nsts             (nsts),
    .modulation       (modulation),
    .track_shift      (track_shift),
    .column_shift     (column_shift),
    .ltf_negate       (ltf_negate[0]),
    .ltf_first        (ltf_first[0]),
    .ltf_last         (ltf_last[0]),
    .ltf_shift        (ltf_shift[0]),
    .inverse_entry_re (inverse_entry_re),
    .inverse_entry_im (inverse_entry_im),
    .inverse_recip    (inverse_recip),
    .inverse_vshift   (inverse_vshift),
    .row_gain         (row_gain[0]),
    .row_re           (row_re[0]),
    .row_im           (row_im[0]),
    .gram_valid       (gram_valid[0]),
    .gram_index       (gram_index[0]),
    .gram_re          (gram_re[0]),
    .gram_im          (gram_im[0]),
    .column_valid     (column_valid[0]),
    .column_stream    (column_stream[0]),
    .column_re        (column_re[0]),
    .column_im        (column_im[0]),
    .gain_valid       (gain_valid[0]),
    .gain_index       (gain_index[0]),
    .gain_re          (gain_re[0]),
    .decision_re      (decision_re[0]),
    .decision_im      (decision_im[0]),
    .result_stream    (result_stream[0]),
    .result_gain      (result_gain[0])
  );

  mdet_lane #(.LANE(1)) u_lane1 (
    .clk              (lane_clk[1]),
    .core_rst_n       (core_rst_n),
    .sample           (tone_record[47:24]),
    .operand_re       (operand_re),
    .operand_im       (operand_im),
    .y_load           (y_load),
    .advance          (advance),
    .advance_depth    (advance_depth),
    .h_enable         (h_enable[1]),
    .h_write          (h_write[1]),
    .h_address        (h_address[1]),
    .h_read_target    (h_read_target[1]),
    .h_write_track    (h_write_track[1]),
    .w_enable         (w_enable[1]),
    .w_write          (w_write[1]),
    .w_address        (w_address[1]),
    .w_row_half       (w_row_half[1]),
    .early_valid      (early_valid[1]),
    .early_op         (early_op[1]),
    .early_index      (early_index[1]),
    .early_bank       (early_bank[1]),
    .early_first      (early_first[1]),
    .early_last       (early_last[1]),
    .nsts             (nsts),
    .modulation       (modulation),
    .track_shift      (track_shift),
    .column_shift     (column_shift),
    .ltf_negate       (ltf_negate[1]),
    .ltf_first        (ltf_first[1]),
    .ltf_last         (ltf_last[1]),
    .ltf_shift        (ltf_shift[1]),
    .inverse_entry_re (inverse_entry_re),
    .inverse_entry_im (inverse_entry_im),
    .inverse_recip    (inverse_recip),
    .inverse_vshift   (inverse_vshift),
    .row_gain         (row_gain[1]),
    .row_re           (row_re[1]),
    .row_im           (row_im[1]),
    .gram_valid       (gram_valid[1]),
    .gram_index       (gram_index[1]),
    .gram_re          (gram_re[1]),
    .gram_im          (gram_im[1]),
    .column_valid     (column_valid[1]),
    .column_stream    (column_stream[1]),
    .column_re        (column_re[1]),
    .column_im        (column_im[1]),
    .gain_valid       (gain_valid[1]),
    .gain_index       (gain_index[1]),
    .gain_re          (gain_re[1]),
    .decision_re      (decision_re[1]),
    .decision_im      (decision_im[1]),
    .result_stream    (result_stream[1]),
    .result_gain      (result_gain[1])
  );

  mdet_lane #(.LANE(2)) u_lane2 (
    .clk              (lane_clk[2]),
    .core_rst_n       (core_rst_n),
    .sample           (tone_record[71:48]),
    .operand_re       (operand_re),
    .operand_im       (operand_im),
    .y_load           (y_load),
    .advance          (advance),
    .advance_depth    (advance_depth),
    .h_enable         (h_enable[2]),
    .h_write          (h_write[2]),
    .h_address        (h_address[2]),
    .h_read_target    (h_read_target[2]),
    .h_write_track    (h_write_track[2]),
    .w_enable         (w_enable[2]),
    .w_write          (w_write[2]),
    .w_address        (w_address[2]),
    .w_row_half       (w_row_half[2]),
    .early_valid      (early_valid[2]),
    .early_op         (early_op[2]),
    .early_index      (early_index[2]),
    .early_bank       (early_bank[2]),
    .early_first      (early_first[2]),
    .early_last       (early_last[2]),
    .nsts             (nsts),
    .modulation       (modulation),
    .track_shift      (track_shift),
    .column_shift     (column_shift),
    .ltf_negate       (ltf_negate[2]),
    .ltf_first        (ltf_first[2]),
    .ltf_last         (ltf_last[2]),
    .ltf_shift        (ltf_shift[2]),
    .inverse_entry_re (inverse_entry_re),
    .inverse_entry_im (inverse_entry_im),
    .inverse_recip    (inverse_recip),
    .inverse_vshift   (inverse_vshift),
    .row_gain         (row_gain[2]),
    .row_re           (row_re[2]),
    .row_im           (row_im[2]),
    .gram_valid       (gram_valid[2]),
    .gram_index       (gram_index[2]),
    .gram_re          (gram_re[2]),
    .gram_im          (gram_im[2]),
    .column_valid     (column_valid[2]),
    .column_stream    (column_stream[2]),
    .column_re        (column_re[2]),
    .column_im        (column_im[2]),
    .gain_valid       (gain_valid[2]),
    .gain_index       (gain_index[2]),
    .gain_re          (gain_re[2]),
    .decision_re      (decision_re[2]),
    .decision_im      (decision_im[2]),
    .result_stream    (result_stream[2]),
    .result_gain      (result_gain[2])
  );

  mdet_lane #(.LANE(3)) u_lane3 (
    .clk              (lane_clk[3]),
    .core_rst_n       (core_rst_n),
    .sample           (tone_record[95:72]),
    .operand_re       (operand_re),
    .operand_im       (operand_im),
    .y_load           (y_load),
    .advance          (advance),
    .advance_depth    (advance_depth),
    .h_enable         (h_enable[3]),
    .h_write          (h_write[3]),
    .h_address        (h_address[3]),
    .h_read_target    (h_read_target[3]),
    .h_write_track    (h_write_track[3]),
    .w_enable         (w_enable[3]),
    .w_write          (w_write[3]),
    .w_address        (w_address[3]),
    .w_row_half       (w_row_half[3]),
    .early_valid      (early_valid[3]),
    .early_op         (early_op[3]),
    .early_index      (early_index[3]),
    .early_bank       (early_bank[3]),
    .early_first      (early_first[3]),
    .early_last       (early_last[3]),
    .nsts             (nsts),
    .modulation       (modulation),
    .track_shift      (track_shift),
    .column_shift     (column_shift),
    .ltf_negate       (ltf_negate[3]),
    .ltf_first        (ltf_first[3]),
    .ltf_last         (ltf_last[3]),
    .ltf_shift        (ltf_shift[3]),
    .inverse_entry_re (inverse_entry_re),
    .inverse_entry_im (inverse_entry_im),
    .inverse_recip    (inverse_recip),
    .inverse_vshift   (inverse_vshift),
    .row_gain         (row_gain[3]),
    .row_re           (row_re[3]),
    .row_im           (row_im[3]),
    .gram_valid       (gram_valid[3]),
    .gram_index       (gram_index[3]),
    .gram_re          (gram_re[3]),
    .gram_im          (gram_im[3]),
    .column_valid     (column_valid[3]),
    .column_stream    (column_stream[3]),
    .column_re        (column_re[3]),
    .column_im        (column_im[3]),
    .gain_valid       (gain_valid[3]),
    .gain_index       (gain_index[3]),
    .gain_re          (gain_re[3]),
    .decision_re      (decision_re[3]),
    .decision_im      (decision_im[3]),
    .result_stream    (result_stream[3]),
    .result_gain      (result_gain[3])
  );

  // filter unit and exchange hub
  logic filter_clk;

  mdet_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (filter_enable),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  mdet_filter u_filter (
    .clk              (filter_clk),
    .core_rst_n       (core_rst_n),
    .gram_valid       (gram_valid[0]),
    .gram_index       (gram_index[0]),
    .gram_re          (gram_re),
    .gram_im          (gram_im),
    .gram_tone        (gram_tone),
    .nsts             (nsts),
    .noise            (filter_noise),
    .gram_ready       (gram_ready),
    .inverse_select   (inverse_select),
    .inverse_entry_re (inverse_entry_re),
    .inverse_entry_im (inverse_entry_im),
    .inverse_valid    (inverse_valid),
    .inverse_tone     (inverse_tone),
    .inverse_recip    (inverse_recip),
    .inverse_vshift   (inverse_vshift),
    .inverse_shift    (inverse_shift),
    .inverse_clamped  (inverse_clamped),
    .inverse_release  (inverse_release),
    .clamp_event      (clamp_event),
    .column_valid     (column_valid[0]),
    .column_stream    (column_stream[0]),
    .column_re        (column_re),
    .column_im        (column_im),
    .gain_valid       (gain_valid[0]),
    .gain_index       (gain_index[0]),
    .gain_re          (gain_re),
    .row_re           (row_re),
    .row_im           (row_im),
    .row_gain         (row_gain),
    .row_valid        (row_valid),
    .decision_re      (decision_re),
    .decision_im      (decision_im),
    .decision_all_re  (decision_all_re),
    .decision_all_im  (decision_all_im)
  );

  // output stage
  mdet_output u_output (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .result_valid    (result_valid),
    .result_stream   (result_stream),
    .result_gain     (result_gain),
    .result_tone     (result_tone),
    .result_pilot    (result_pilot),
    .result_sym_last (result_sym_last),
    .result_pkt_last (result_pkt_last),
    .result_nsts     (result_nsts),
    .result_out_gain ({result_out_gain[3], result_out_gain[2], result_out_gain[1], result_out_gain[0]}),
    .tout_valid      (tout_valid),
    .tout_ready      (tout_ready),
    .tout_data       (tout_data),
    .tout_tone       (tout_tone),
    .tout_pilot      (tout_pilot),
    .tout_sym_last   (tout_sym_last),
    .tout_pkt_last   (tout_pkt_last),
    .credit_return   (credit_return)
  );

  // packet status, counted when the packet's last word leaves
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      packet_done <= 1'b0;
    end else begin
      packet_done <= tout_valid & tout_ready & tout_pkt_last;
    end
  end

  // scan chains are stitched in the flow
  assign scan_out = 8'd0;

endmodule
