// MDET internal properties

// Accumulator holds without an issue
module mdet_lane_properties #(
  parameter int LANE = 0,
  parameter int ACC = 40
) (
  input logic                  clk,
  input logic                  core_rst_n,
  input logic                  p1_valid,
  input logic signed [ACC-1:0] acc_re,
  input logic signed [ACC-1:0] acc_im
);

  logic                  armed = 1'b0;
  logic                  idle_before;
  logic signed [ACC-1:0] re_before;
  logic signed [ACC-1:0] im_before;
  longint                checked = 0;
  longint                failed = 0;

  always @(posedge clk) begin
    if (armed && core_rst_n && idle_before) begin
      checked++;
      assert (acc_re == re_before && acc_im == im_before) else begin
        failed++;
        if (failed <= 3)
          $display("PROPERTY FAIL accumulator_hold: lane %0d at %0.3f ns, acc_re %h to %h, acc_im %h to %h after an edge without p1_valid",
                   LANE, $realtime, re_before, acc_re, im_before, acc_im);
      end
    end
    armed = core_rst_n;
    idle_before = !p1_valid;
    re_before = acc_re;
    im_before = acc_im;
  end

  final
    $display("PROPERTY accumulator_hold: lane %0d, %0d checked, %0d failed", LANE, checked, failed);

endmodule

// Row writes in slot cycles 8 and 9 or behind a take's reads, and gates closed once idle
module mdet_sequencer_properties #(
  parameter int IDLE_LIMIT = 9
) (
  input logic       clk,
  input logic       core_rst_n,
  input logic       building,
  input logic       slot_busy,
  input logic [3:0] slot_cycle,
  input logic       stall,
  input logic       take_data,
  input logic       take_last,
  input logic       w_write [4],
  input logic       w_row_half [4],
  input logic       tone_valid,
  input logic       ltf_busy,
  input logic       stage_e_valid,
  input logic       stage_p_valid,
  input logic       queue_empty,
  input logic       lane_enable,
  input logic       filter_enable
);

  longint row_checked [4] = '{default: 0};
  longint row_failed [4] = '{default: 0};
  longint idle_checked = 0;
  longint idle_failed = 0;
  int     idle_cycles = 0;
  int     longest_open = 0;
  logic   idle;

  // A held slot's register already shows its next cycle, so slot cycle 8
  // is the unheld cycle that shows 8. A take's two reads come first, and a
  // half that meets one goes to the next cycle without a read.
  logic port_read;
  logic cycle_eight;
  logic first_open [4] = '{default: 1'b0};
  logic second_open [4] = '{default: 1'b0};
  logic first_written [4];
  logic second_written [4];

  assign port_read = take_data || take_last;
  assign cycle_eight = slot_busy && !stall && slot_cycle == 4'd8;

  // check each row half against its window, per lane port
  always @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      first_written[i] = core_rst_n && !building && w_write[i] && !w_row_half[i];
      second_written[i] = core_rst_n && !building && w_write[i] && w_row_half[i];
      if (first_written[i] || second_written[i]) begin
        row_checked[i]++;
        assert (first_written[i] ? (cycle_eight || first_open[i]) : second_open[i]) else begin
          row_failed[i]++;
          if (row_failed[i] <= 3)
            $display("PROPERTY FAIL row_write_slot: lane %0d at %0.3f ns, half %0d written with slot_busy %b stall %b in slot cycle %0d, not in its slot cycle or behind a take's reads",
                     i, $realtime, w_row_half[i], slot_busy, stall, slot_cycle);
        end
      end

      // open the window of a half that meets a read, and of the second half
      if (!core_rst_n || building) begin
        first_open[i] = 1'b0;
        second_open[i] = 1'b0;
      end else begin
        first_open[i] = port_read && (cycle_eight || first_open[i]);
        second_open[i] = first_written[i] || (port_read && second_open[i]);
      end
    end
  end

  // gate enables once no work is queued
  // Allow nine idle cycles: the last slot's unit and update tail run two
  // cycles past it, and the hold keeps the gates open seven more.
  assign idle = !tone_valid && !slot_busy && !ltf_busy && !building && !stage_e_valid && !stage_p_valid && queue_empty;

  always @(posedge clk) begin
    if (!core_rst_n || !idle) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
      if (lane_enable || filter_enable)
        longest_open = (idle_cycles > longest_open) ? idle_cycles : longest_open;
      if (idle_cycles > IDLE_LIMIT) begin
        idle_checked++;
        assert (!lane_enable && !filter_enable) else begin
          idle_failed++;
          if (idle_failed <= 3)
            $display("PROPERTY FAIL gate_idle: at %0.3f ns, lane_enable %b filter_enable %b after %0d idle cycles",
                     $realtime, lane_enable, filter_enable, idle_cycles);
        end
      end
    end
  end

  final begin
    for (int i = 0; i < 4; i++)
      $display("PROPERTY row_write_slot: lane %0d, %0d checked, %0d failed", i, row_checked[i], row_failed[i]);
    $display("PROPERTY gate_idle: sequencer, %0d checked, %0d failed, longest idle stretch with a gate open %0d cycles",
             idle_checked, idle_failed, longest_open);
  end

endmodule

// Slots that carry work, and H ports idle through a take's hold
module mdet_slot_properties (
  input logic       clk,
  input logic       core_rst_n,
  input logic       slot_go,
  input logic       advance_go,
  input logic       do_equalize_next,
  input logic       do_predict_next,
  input logic       do_update_next,
  input logic       queue_empty,
  input logic       stall,
  input logic       slot_busy,
  input logic [3:0] slot_cycle,
  input logic       do_equalize,
  input logic       h_enable [4],
  input logic       h_write_track [4]
);

  longint slot_checked = 0;
  longint slot_failed = 0;
  longint finishing = 0;
  longint refreshing = 0;
  longint hold_checked [4] = '{default: 0};
  longint hold_failed [4] = '{default: 0};
  longint hold_writes [4] = '{default: 0};
  longint prediction_holds = 0;
  logic   carries;

  // check each slot start for a tone or an open refresh
  // A slot that moves the stages must equalize, predict or update a tone,
  // and a slot that leaves them must have a refresh to work on.
  always @(posedge clk) begin
    if (core_rst_n && slot_go) begin
      slot_checked++;
      carries = advance_go ? (do_equalize_next || do_predict_next || do_update_next) : !queue_empty;
      finishing += advance_go && !do_equalize_next;
      refreshing += !advance_go;
      assert (carries) else begin
        slot_failed++;
        if (slot_failed <= 3)
          $display("PROPERTY FAIL slot_work: at %0.3f ns, a slot starts with advance %b, equalize %b, predict %b, update %b and queue_empty %b",
                   $realtime, advance_go, do_equalize_next, do_predict_next, do_update_next, queue_empty);
      end
    end
  end

  // check each lane's H port through a take's hold
  // The update write of the slot before may still run in the first cycles
  // of a hold, and nothing else may use the port until the hold ends.
  always @(posedge clk) begin
    if (core_rst_n && stall) begin
      prediction_holds += slot_busy && do_equalize && (slot_cycle == 4'd14 || slot_cycle == 4'd15);
      for (int i = 0; i < 4; i++) begin
        hold_checked[i]++;
        hold_writes[i] += h_enable[i] && h_write_track[i];
        assert (!h_enable[i] || h_write_track[i]) else begin
          hold_failed[i]++;
          if (hold_failed[i] <= 3)
            $display("PROPERTY FAIL hold_h_idle: lane %0d at %0.3f ns, H port enabled during a hold in slot cycle %0d, slot_busy %b do_equalize %b",
                     i, $realtime, slot_cycle, slot_busy, do_equalize);
        end
      end
    end
  end

  final begin
    $display("PROPERTY slot_work: sequencer, %0d checked, %0d failed, %0d slots finish tones without a take, %0d only refresh",
             slot_checked, slot_failed, finishing, refreshing);
    for (int i = 0; i < 4; i++)
      $display("PROPERTY hold_h_idle: lane %0d, %0d checked, %0d failed, %0d hold cycles in slot cycle 14 or 15 of a slot that equalizes, %0d update writes",
               i, hold_checked[i], hold_failed[i], prediction_holds, hold_writes[i]);
  end

endmodule

// Saturation of the F entries
module mdet_factor_properties (
  input logic               clk,
  input logic               core_rst_n,
  input logic               post_factor,
  input logic [1:0]         post_index,
  input logic signed [39:0] quotient_re,
  input logic signed [39:0] quotient_im,
  input logic signed [19:0] f_re [3],
  input logic signed [19:0] f_im [3]
);

  localparam logic signed [39:0] HIGH = 40'sd524287;
  localparam logic signed [39:0] LOW = -40'sd524288;

  function automatic logic signed [19:0] limited(input logic signed [39:0] value);
    return (value > HIGH) ? 20'(HIGH) : (value < LOW) ? 20'(LOW) : value[19:0];
  endfunction

  logic               pending = 1'b0;
  logic [1:0]         index;
  logic signed [19:0] expected_re;
  logic signed [19:0] expected_im;
  longint             checked = 0;
  longint             failed = 0;
  longint             below = 0;
  longint             above = 0;

  always @(posedge clk) begin
    if (pending && core_rst_n) begin
      checked++;
      assert (f_re[index] == expected_re && f_im[index] == expected_im) else begin
        failed++;
        if (failed <= 3)
          $display("PROPERTY FAIL factor_limit: at %0.3f ns, F entry %0d is (%0d, %0d), expected (%0d, %0d)",
                   $realtime, index, f_re[index], f_im[index], expected_re, expected_im);
      end
    end
    pending = core_rst_n && post_factor;
    if (pending) begin
      index = post_index;
      expected_re = limited(quotient_re);
      expected_im = limited(quotient_im);
      below += (quotient_im < LOW);
      above += (quotient_im > HIGH);
    end
  end

  final
    $display("PROPERTY factor_limit: %m, %0d checked, %0d failed, f_im below its limit %0d times, above %0d times",
             checked, failed, below, above);

endmodule

// Normalization of the Gram entries and of the first pivot, against the
// filter unit's function that rtl/mdet_normalize.sv replaced
module mdet_normalize_properties #(
  parameter int RAW_BITS = 27
) (
  input logic                       clk,
  input logic                       core_rst_n,
  input logic                       busy,
  input logic signed [RAW_BITS-1:0] source_re,
  input logic signed [RAW_BITS-1:0] source_im,
  input logic [4:0]                 shift_re,
  input logic [4:0]                 shift_im,
  input logic signed [17:0]         result_re,
  input logic signed [17:0]         result_im,
  input logic                       start,
  input logic signed [RAW_BITS-1:0] pivot_source,
  input logic [4:0]                 pivot_shift,
  input logic signed [17:0]         pivot_result
);

  function automatic logic signed [17:0] normalize(input logic signed [RAW_BITS-1:0] value, input logic [4:0] shift);
    logic signed [RAW_BITS+17:0] kept;
    logic signed [19:0]          half;
    logic signed [19:0]          rounded;
    kept = ((RAW_BITS + 18)'(value) <<< 18) >>> shift;
    if (kept >= (RAW_BITS + 18)'(262143)) begin
      return 18'sd131071;
    end else if (kept < -(RAW_BITS + 18)'(262145)) begin
      return -18'sd131072;
    end else begin
      half = kept[19:0];
      rounded = (half + 20'sd1) >>> 1;
      return rounded[17:0];
    end
  endfunction

  // the lowest two bits kept below the result, both ones, carry through the rounding
  function automatic logic carries(input logic signed [RAW_BITS-1:0] value, input logic [4:0] shift);
    logic signed [RAW_BITS+17:0] kept;
    kept = ((RAW_BITS + 18)'(value) <<< 18) >>> shift;
    return kept[1:0] == 2'b11;
  endfunction

  longint checked = 0;
  longint failed = 0;
  longint carried = 0;

  always @(posedge clk) begin
    if (core_rst_n && start) begin
      checked++;
      assert (pivot_result == normalize(pivot_source, pivot_shift)) else begin
        failed++;
        if (failed <= 3)
          $display("PROPERTY FAIL normalize_exact: at %0.3f ns, first pivot %0d >> %0d gave %0d, expected %0d",
                   $realtime, pivot_source, pivot_shift, pivot_result, normalize(pivot_source, pivot_shift));
      end
    end
    if (core_rst_n && busy) begin
      checked++;
      carried += carries(source_im, shift_im);
      assert (result_re == normalize(source_re, shift_re) && result_im == normalize(source_im, shift_im)) else begin
        failed++;
        if (failed <= 3)
          $display("PROPERTY FAIL normalize_exact: at %0.3f ns, (%0d, %0d) >> (%0d, %0d) gave (%0d, %0d), expected (%0d, %0d)",
                   $realtime, source_re, source_im, shift_re, shift_im, result_re, result_im,
                   normalize(source_re, shift_re), normalize(source_im, shift_im));
      end
    end
  end

  final
    $display("PROPERTY normalize_exact: %m, %0d checked, %0d failed, imaginary rounding carried past two ones %0d times",
             checked, failed, carried);

endmodule

bind mdet_lane mdet_lane_properties #(.LANE(LANE), .ACC(ACC)) u_properties (
  .clk        (clk),
  .core_rst_n (core_rst_n),
  .p1_valid   (p1_valid),
  .acc_re     (acc_re),
  .acc_im     (acc_im)
);

bind mdet_sequencer mdet_sequencer_properties u_properties (
  .clk           (clk),
  .core_rst_n    (core_rst_n),
  .building      (mode == MODE_BUILD),
  .slot_busy     (slot_busy),
  .slot_cycle    (slot_cycle),
  .stall         (stall),
  .take_data     (take_data),
  .take_last     (take_last),
  .w_write       (w_write),
  .w_row_half    (w_row_half),
  .tone_valid    (tone_valid),
  .ltf_busy      (ltf_busy),
  .stage_e_valid (stage_e_valid),
  .stage_p_valid (stage_p_valid),
  .queue_empty   (queue_empty),
  .lane_enable   (lane_enable),
  .filter_enable (filter_enable)
);

bind mdet_sequencer mdet_slot_properties u_slot_properties (
  .clk              (clk),
  .core_rst_n       (core_rst_n),
  .slot_go          (slot_go),
  .advance_go       (advance_go),
  .do_equalize_next (do_equalize_next),
  .do_predict_next  (do_predict_next),
  .do_update_next   (do_update_next),
  .queue_empty      (queue_empty),
  .stall            (stall),
  .slot_busy        (slot_busy),
  .slot_cycle       (slot_cycle),
  .do_equalize      (do_equalize),
  .h_enable         (h_enable),
  .h_write_track    (h_write_track)
);

bind mdet_filter_factor mdet_factor_properties u_properties (
  .clk         (clk),
  .core_rst_n  (core_rst_n),
  .post_factor (post == P_FACTOR),
  .post_index  (post_index[1:0]),
  .quotient_re (quotient_re),
  .quotient_im (quotient_im),
  .f_re        (f_re),
  .f_im        (f_im)
);

bind mdet_filter_factor mdet_normalize_properties #(.RAW_BITS(RAW_BITS)) u_normalize_properties (
  .clk          (clk),
  .core_rst_n   (core_rst_n),
  .busy         (busy),
  .source_re    (norm_source_re),
  .source_im    (norm_source_im),
  .shift_re     (norm_shift_re),
  .shift_im     (norm_shift_im),
  .result_re    (normalized_re),
  .result_im    (norm_im),
  .start        (start),
  .pivot_source (raw_re[0]),
  .pivot_shift  (diagonal_length),
  .pivot_result (pivot_normalized)
);
