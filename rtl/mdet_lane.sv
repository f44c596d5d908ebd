// MDET lane

module mdet_lane #(
  parameter int LANE = 0
) (
  input  logic                         clk,
  input  logic                         core_rst_n,

  // this lane's antenna sample, I low, and the broadcast operand of the next issue
  input  logic [23:0]                  sample,
  input  logic signed [11:0]           operand_re,
  input  logic signed [11:0]           operand_im,

  // slot control
  input  logic                         y_load,
  input  logic                         advance,
  input  logic [1:0]                   advance_depth,

  // H memory access
  input  logic                         h_enable,
  input  logic                         h_write,
  input  logic [8:0]                   h_address,
  input  logic [1:0]                   h_read_target,
  input  logic                         h_write_track,

  // W memory access
  input  logic                         w_enable,
  input  logic                         w_write,
  input  logic [8:0]                   w_address,
  input  logic                         w_row_half,

  // multiplier issue
  input  logic                         early_valid,
  input  logic [2:0]                   early_op,
  input  logic [4:0]                   early_index,
  input  logic                         early_bank,
  input  logic                         early_first,
  input  logic                         early_last,

  // packet and tone settings
  input  logic [1:0]                   nsts,
  input  logic [1:0]                   modulation,
  input  logic [4:0]                   track_shift,
  input  logic [5:0]                   column_shift,
  input  logic [3:0]                   ltf_negate,
  input  logic                         ltf_first,
  input  logic                         ltf_last,
  input  logic [1:0]                   ltf_shift,

  // filter unit
  input  logic signed [17:0]           inverse_entry_re,
  input  logic signed [17:0]           inverse_entry_im,
  input  logic [12:0]                  inverse_recip [4],
  input  logic [4:0]                   inverse_vshift [4],
  input  logic [7:0]                   row_gain,
  input  logic signed [mdet_pkg::ENTRY_BITS-1:0] row_re [4],
  input  logic signed [mdet_pkg::ENTRY_BITS-1:0] row_im [4],

  // Gram products
  output logic                         gram_valid,
  output logic [3:0]                   gram_index,
  output logic signed [2*mdet_pkg::ENTRY_BITS:0] gram_re,
  output logic signed [2*mdet_pkg::ENTRY_BITS:0] gram_im,

  // W column entry
  output logic                         column_valid,
  output logic [1:0]                   column_stream,
  output logic signed [mdet_pkg::ENTRY_BITS-1:0] column_re,
  output logic signed [mdet_pkg::ENTRY_BITS-1:0] column_im,

  // W H diagonal term
  output logic                         gain_valid,
  output logic [1:0]                   gain_index,
  output logic signed [2*mdet_pkg::ENTRY_BITS:0] gain_re,

  // sliced decision of this lane's stream
  output logic signed [11:0]           decision_re,
  output logic signed [11:0]           decision_im,

  // equalized stream
  output logic [23:0]                  result_stream,
  output logic [7:0]                   result_gain
);

  import mdet_pkg::*;

  localparam int B = ENTRY_BITS;
  localparam int FIELD = ENTRY_BITS + GUARD_BITS;
  localparam int WIDE = (B + 6 > 18) ? B + 6 : 18;
  localparam int NARROW = (B > 14) ? B : 14;
  localparam int PRODUCT = WIDE + NARROW;
  localparam int ACC = PRODUCT + 3;
  localparam int ERROR = B + 6;

  // operations
  localparam logic [2:0] OP_EQUALIZE = 3'd0;
  localparam logic [2:0] OP_PREDICT = 3'd1;
  localparam logic [2:0] OP_TRACK = 3'd2;
  localparam logic [2:0] OP_GRAM = 3'd3;
  localparam logic [2:0] OP_COLUMN = 3'd4;

  // H read targets
  localparam logic [1:0] TARGET_LTF = 2'd0;
  localparam logic [1:0] TARGET_ROW = 2'd1;
  localparam logic [1:0] TARGET_WORK = 2'd2;

  typedef logic signed [B-1:0] entry_t;

  // Saturate by the bits above the kept width, which must all equal the
  // sign. This stays an AND and OR tree, where a compare against the limits
  // mapped as another carry chain behind the adders.
  function automatic logic signed [B-1:0] sat_entry(input logic signed [63:0] value);
    if (!(&value[63:B-1]) && (|value[63:B-1])) begin
      return {value[63], {(B - 1){~value[63]}}};
    end
    return value[B-1:0];
  endfunction

  function automatic logic signed [FIELD-1:0] sat_field(input logic signed [63:0] value);
    if (!(&value[63:FIELD-1]) && (|value[63:FIELD-1])) begin
      return {value[63], {(FIELD - 1){~value[63]}}};
    end
    return value[FIELD-1:0];
  endfunction

  function automatic logic signed [ERROR-1:0] sat_error(input logic signed [63:0] value);
    if (!(&value[63:ERROR-1]) && (|value[63:ERROR-1])) begin
      return {value[63], {(ERROR - 1){~value[63]}}};
    end
    return value[ERROR-1:0];
  endfunction

  // H word: entry e at bits 2e*FIELD, I then Q, each FIELD bits
  function automatic logic signed [FIELD-1:0] h_field(input logic [63:0] word, input int index);
    return word[index*FIELD +: FIELD];
  endfunction

  // W word: entry e at bits 2e*B, I then Q, each B bits, gain at 63:56 of half 0
  function automatic logic signed [B-1:0] w_field(input logic [63:0] word, input int index);
    return word[index*B +: B];
  endfunction

  // slicer axis: thresholds at even multiples of the amplitude
  function automatic logic signed [11:0] slice_axis(input logic signed [11:0] value, input logic [1:0] mode);
    logic signed [11:0] level;
    case (mode)
      2'd0: level = 12'sd512;
      2'd1: level = 12'sd362;
      2'd2: level = (value >= 12'sd324 || value < -12'sd324) ? 12'sd486 : 12'sd162;
      default: begin
        if (value >= 12'sd474 || value < -12'sd474) begin
          level = 12'sd553;
        end else if (value >= 12'sd316 || value < -12'sd316) begin
          level = 12'sd395;
        end else if (value >= 12'sd158 || value < -12'sd158) begin
          level = 12'sd237;
        end else begin
          level = 12'sd79;
        end
      end
    endcase
    return (value < 0) ? -level : level;
  endfunction

  // own samples of the last three tones taken, and of the tone in prediction
  logic signed [11:0] sample_re;
  logic signed [11:0] sample_im;
  logic signed [11:0] earlier_re [1:2];
  logic signed [11:0] earlier_im [1:2];
  logic signed [11:0] own_re;
  logic signed [11:0] own_im;

  // Take the sample and its load strobes into registers at the lane first,
  // because they come from the buffer's head across the die. The loads then
  // happen a cycle later, still well before the first use.
  logic [23:0] sample_next;
  logic        y_load_next;
  logic        advance_next;
  logic [1:0]  advance_depth_next;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      y_load_next <= 1'b0;
      advance_next <= 1'b0;
    end else begin
      y_load_next <= y_load;
      advance_next <= advance;
    end
  end

  // A slot's predicted tone was taken before the tones equalized ahead of
  // the slot, so the depth counts back past them.
  always_ff @(posedge clk) begin
    sample_next <= sample;
    advance_depth_next <= advance_depth;
    if (y_load_next) begin
      sample_re <= sample_next[11:0];
      sample_im <= sample_next[23:12];
      earlier_re[1] <= sample_re;
      earlier_im[1] <= sample_im;
      earlier_re[2] <= earlier_re[1];
      earlier_im[2] <= earlier_im[1];
    end
    if (advance_next) begin
      case (advance_depth_next)
        2'd0: begin
          own_re <= sample_re;
          own_im <= sample_im;
        end
        2'd1: begin
          own_re <= earlier_re[1];
          own_im <= earlier_im[1];
        end
        default: begin
          own_re <= earlier_re[2];
          own_im <= earlier_im[2];
        end
      endcase
    end
  end

  // broadcast sample or decision, one cycle ahead of its issue
  logic signed [11:0] broadcast_re;
  logic signed [11:0] broadcast_im;

  always_ff @(posedge clk) begin
    broadcast_re <= operand_re;
    broadcast_im <= operand_im;
  end

  // errors of the tones in prediction and update
  logic signed [ERROR-1:0] error_re;
  logic signed [ERROR-1:0] error_im;
  logic signed [ERROR-1:0] track_error_re;
  logic signed [ERROR-1:0] track_error_im;

  always_ff @(posedge clk) begin
    if (advance_next) begin
      track_error_re <= error_re;
      track_error_im <= error_im;
    end
  end

  // W memory, operand registers at the read pins
  logic [63:0] w_write_data;
  logic [63:0] w_read_data;
  logic        w_read_last;
  logic        w_half_last;
  logic [63:0] w_word0;
  logic [63:0] w_word1;

  // Select the row half from the sequencer's registered half, which equals
  // w_address[0] in every write. The address carries the buffer head in a
  // take cycle, and that path is too long for the data pins.
  always_comb begin
    w_write_data = '0;
    if (!w_row_half) begin
      w_write_data[0 +: B] = row_re[0];
      w_write_data[B +: B] = row_im[0];
      w_write_data[2*B +: B] = row_re[1];
      w_write_data[3*B +: B] = row_im[1];
      w_write_data[63:56] = row_gain;
    end else begin
      w_write_data[0 +: B] = row_re[2];
      w_write_data[B +: B] = row_im[2];
      w_write_data[2*B +: B] = row_re[3];
      w_write_data[3*B +: B] = row_im[3];
    end
  end

  mdet_sram_512x64 u_w_mem (
    .clk        (clk),
    .enable     (w_enable),
    .write      (w_write),
    .address    (w_address),
    .write_data (w_write_data),
    .read_data  (w_read_data)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      w_read_last <= 1'b0;
    end else begin
      w_read_last <= w_enable & ~w_write;
    end
  end

  always_ff @(posedge clk) begin
    w_half_last <= w_address[0];
  end

  always_ff @(posedge clk) begin
    if (w_read_last && !w_half_last) begin
      w_word0 <= w_read_data;
    end
    if (w_read_last && w_half_last) begin
      w_word1 <= w_read_data;
    end
  end


  // H memory, read register at the read pins
  logic [63:0] h_write_data;
  logic [63:0] h_read_data;
  logic [63:0] h_read_word;
  logic        h_read_last;
  logic        h_read_ready;
  logic [1:0]  h_target_last;
  logic [1:0]  h_target_ready;
  logic        h_half_last;
  logic        h_half_ready;
  logic        h_word_half;
  logic [63:0] track_word;
  logic [63:0] ltf_next;

  assign h_write_data = h_write_track ? track_word : ltf_next;

  mdet_sram_512x64 u_h_mem (
    .clk        (clk),
    .enable     (h_enable),
    .write      (h_write),
    .address    (h_address),
    .write_data (h_write_data),
    .read_data  (h_read_data)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      h_read_last <= 1'b0;
      h_read_ready <= 1'b0;
    end else begin
      h_read_last <= h_enable & ~h_write;
      h_read_ready <= h_read_last;
    end
  end

  always_ff @(posedge clk) begin
    h_target_last <= h_read_target;
    h_half_last <= h_address[0];
    h_target_ready <= h_target_last;
    h_half_ready <= h_half_last;
    if (h_read_last) begin
      h_read_word <= h_read_data;
      h_word_half <= h_half_last;
    end
  end

  // row of the tone in prediction or update, and the build work row
  // Packed, so that synthesis keeps them as named registers rather than a
  // memory with the reader's index register folded in.
  entry_t [3:0] row_h_re;
  entry_t [3:0] row_h_im;
  entry_t [3:0] work_re;
  entry_t [3:0] work_im;

  always_ff @(posedge clk) begin
    if (h_read_ready && h_target_ready == TARGET_ROW) begin
      for (int e = 0; e < 2; e++) begin
        row_h_re[2*h_half_ready+e] <= h_field(h_read_word, 2*e)[B-1:0];
        row_h_im[2*h_half_ready+e] <= h_field(h_read_word, 2*e+1)[B-1:0];
      end
    end
    if (h_read_ready && h_target_ready == TARGET_WORK) begin
      for (int e = 0; e < 2; e++) begin
        work_re[2*h_half_ready+e] <= h_field(h_read_word, 2*e)[B-1:0];
        work_im[2*h_half_ready+e] <= h_field(h_read_word, 2*e+1)[B-1:0];
      end
    end
  end

  // D-LTF accumulation of one H word
  logic signed [FIELD-1:0] scaled_re;
  logic signed [FIELD-1:0] scaled_im;

  if (B < SAMPLE_BITS) begin : g_scale_down
    localparam int DROP = SAMPLE_BITS - B;
    assign scaled_re = FIELD'((13'(sample_re) + 13'(1 << (DROP - 1))) >>> DROP);
    assign scaled_im = FIELD'((13'(sample_im) + 13'(1 << (DROP - 1))) >>> DROP);
  end else begin : g_scale_up
    assign scaled_re = FIELD'(sample_re) <<< (B - SAMPLE_BITS);
    assign scaled_im = FIELD'(sample_im) <<< (B - SAMPLE_BITS);
  end

  // one entry a cycle: each word stays two cycles in the read register
  logic                    ltf_second;
  logic [1:0]              ltf_stream;
  logic signed [FIELD-1:0] ltf_sum_re;
  logic signed [FIELD-1:0] ltf_sum_im;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ltf_second <= 1'b0;
    end else begin
      ltf_second <= h_read_ready && h_target_ready == TARGET_LTF;
    end
  end

  assign ltf_stream = {h_word_half, ltf_second};

  // add the signed sample to the entry's running sum
  always_comb begin
    logic signed [FIELD+1:0] term_re;
    logic signed [FIELD+1:0] term_im;
    logic signed [FIELD+1:0] total_re;
    logic signed [FIELD+1:0] total_im;
    term_re = (FIELD+2)'(scaled_re);
    term_im = (FIELD+2)'(scaled_im);
    if (ltf_negate[ltf_stream]) begin
      term_re = -term_re;
      term_im = -term_im;
    end
    total_re = term_re;
    total_im = term_im;
    if (!ltf_first) begin
      total_re = total_re + (FIELD+2)'(h_field(h_read_word, 2 * int'(ltf_second)));
      total_im = total_im + (FIELD+2)'(h_field(h_read_word, 2 * int'(ltf_second) + 1));
    end
    ltf_sum_re = sat_field(64'(total_re));
    ltf_sum_im = sat_field(64'(total_im));
  end

  logic signed [FIELD-1:0] ltf_running_re;
  logic signed [FIELD-1:0] ltf_running_im;
  logic [1:0]              ltf_running_stream;
  logic signed [FIELD-1:0] ltf_final_re;
  logic signed [FIELD-1:0] ltf_final_im;
  logic signed [FIELD-1:0] ltf_hold_re;
  logic signed [FIELD-1:0] ltf_hold_im;

  always_ff @(posedge clk) begin
    ltf_running_re <= ltf_sum_re;
    ltf_running_im <= ltf_sum_im;
    ltf_running_stream <= ltf_stream;
  end

  // scale the last D-LTF's sums and zero the absent streams
  always_comb begin
    logic signed [FIELD+1:0] rounded_re;
    logic signed [FIELD+1:0] rounded_im;
    ltf_final_re = ltf_running_re;
    ltf_final_im = ltf_running_im;
    rounded_re = (FIELD+2)'(ltf_running_re);
    rounded_im = (FIELD+2)'(ltf_running_im);
    if (ltf_last) begin
      if (ltf_shift != 2'd0) begin
        rounded_re = (rounded_re + (FIELD+2)'(1 << (ltf_shift - 1))) >>> ltf_shift;
        rounded_im = (rounded_im + (FIELD+2)'(1 << (ltf_shift - 1))) >>> ltf_shift;
      end
      ltf_final_re = FIELD'(sat_entry(64'(rounded_re)));
      ltf_final_im = FIELD'(sat_entry(64'(rounded_im)));
    end
    if (ltf_running_stream > nsts) begin
      ltf_final_re = '0;
      ltf_final_im = '0;
    end
  end

  // keep the word's first entry, write both with the second
  always_ff @(posedge clk) begin
    if (!ltf_running_stream[0]) begin
      ltf_hold_re <= ltf_final_re;
      ltf_hold_im <= ltf_final_im;
    end
  end

  always_comb begin
    ltf_next = '0;
    ltf_next[0 +: FIELD] = ltf_hold_re;
    ltf_next[FIELD +: FIELD] = ltf_hold_im;
    ltf_next[2*FIELD +: FIELD] = ltf_final_re;
    ltf_next[3*FIELD +: FIELD] = ltf_final_im;
  end

  // W column steps
  localparam logic [1:0] KIND_Z = 2'd0;
  localparam logic [1:0] KIND_V = 2'd1;
  localparam logic [1:0] KIND_W = 2'd2;
  localparam logic [1:0] KIND_GAIN = 2'd3;

  // products a b, a conj(b) and conj(a) b
  localparam logic [1:0] MODE_STRAIGHT = 2'd0;
  localparam logic [1:0] MODE_CONJ_B = 2'd1;
  localparam logic [1:0] MODE_CONJ_A = 2'd2;

  localparam logic [1:0] A_INVERSE = 2'd0;
  localparam logic [1:0] A_TERM = 2'd1;
  localparam logic [1:0] A_FIRST = 2'd2;
  localparam logic [1:0] A_HELD = 2'd3;

  localparam logic [1:0] INIT_NONE = 2'd0;
  localparam logic [1:0] INIT_H = 2'd1;
  localparam logic [1:0] INIT_V = 2'd2;
  localparam logic [1:0] INIT_RESUME = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] mode;
    logic [1:0] a_source;
    logic [1:0] b_entry;
    logic [1:0] dest;
    logic       first;
    logic       last;
    logic [1:0] init;
    logic       save;
    logic       inject;
  } step_t;

  // The steps are ordered so that every result is read at least four issues
  // after its producer, even with units back to back, except the gains,
  // which need one unit between them and the last W step. The W0 sum is
  // parked in the partial register around the W1 steps, and W3 takes the
  // rounding stage of the first W0 step, which does not round.
  function automatic step_t column_step(input logic [4:0] step);
    step_t s;
    s = '{KIND_GAIN, MODE_STRAIGHT, A_HELD, step[1:0], step[1:0], 1'b1, 1'b1, INIT_NONE, 1'b0, 1'b0};
    case (step)
      5'd0:  s = '{KIND_Z, MODE_CONJ_B, A_INVERSE, 2'd0, 2'd3, 1'b1, 1'b0, INIT_H, 1'b0, 1'b0};
      5'd1:  s = '{KIND_Z, MODE_CONJ_B, A_INVERSE, 2'd1, 2'd3, 1'b0, 1'b0, INIT_NONE, 1'b0, 1'b0};
      5'd2:  s = '{KIND_Z, MODE_CONJ_B, A_INVERSE, 2'd2, 2'd3, 1'b0, 1'b1, INIT_NONE, 1'b0, 1'b0};
      5'd3:  s = '{KIND_Z, MODE_CONJ_B, A_INVERSE, 2'd0, 2'd1, 1'b1, 1'b1, INIT_H, 1'b0, 1'b0};
      5'd4:  s = '{KIND_Z, MODE_CONJ_B, A_INVERSE, 2'd0, 2'd2, 1'b1, 1'b0, INIT_H, 1'b0, 1'b0};
      5'd5:  s = '{KIND_Z, MODE_CONJ_B, A_INVERSE, 2'd1, 2'd2, 1'b0, 1'b1, INIT_NONE, 1'b0, 1'b0};
      5'd6:  s = '{KIND_V, MODE_STRAIGHT, A_TERM, 2'd3, 2'd3, 1'b1, 1'b1, INIT_NONE, 1'b0, 1'b0};
      5'd7:  s = '{KIND_V, MODE_STRAIGHT, A_TERM, 2'd1, 2'd1, 1'b1, 1'b1, INIT_NONE, 1'b0, 1'b0};
      5'd8:  s = '{KIND_V, MODE_CONJ_A, A_FIRST, 2'd0, 2'd0, 1'b1, 1'b1, INIT_NONE, 1'b0, 1'b0};
      5'd9:  s = '{KIND_V, MODE_STRAIGHT, A_TERM, 2'd2, 2'd2, 1'b1, 1'b1, INIT_NONE, 1'b0, 1'b0};
      5'd10: s = '{KIND_W, MODE_CONJ_A, A_INVERSE, 2'd3, 2'd0, 1'b1, 1'b0, INIT_NONE, 1'b0, 1'b1};
      5'd11: s = '{KIND_W, MODE_CONJ_A, A_INVERSE, 2'd1, 2'd0, 1'b0, 1'b0, INIT_NONE, 1'b1, 1'b0};
      5'd12: s = '{KIND_W, MODE_CONJ_A, A_INVERSE, 2'd3, 2'd1, 1'b1, 1'b0, INIT_V, 1'b0, 1'b0};
      5'd13: s = '{KIND_W, MODE_CONJ_A, A_INVERSE, 2'd2, 2'd1, 1'b0, 1'b1, INIT_NONE, 1'b0, 1'b0};
      5'd14: s = '{KIND_W, MODE_CONJ_A, A_INVERSE, 2'd2, 2'd0, 1'b1, 1'b1, INIT_RESUME, 1'b0, 1'b0};
      5'd15: s = '{KIND_W, MODE_CONJ_A, A_INVERSE, 2'd3, 2'd2, 1'b1, 1'b1, INIT_V, 1'b0, 1'b0};
      default: begin
      end
    endcase
    return s;
  endfunction

  // issue control, registered a cycle ahead so that the operand selects start at flip-flops
  logic       issue_valid;
  logic       issue_equalize;
  logic [2:0] issue_op;
  logic [3:0] issue_index;
  logic       issue_bank;
  logic       issue_first;
  logic       issue_last;
  logic [1:0] issue_kind;
  logic [1:0] issue_mode;
  logic [1:0] issue_init;
  logic       issue_save;
  logic       issue_inject;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= early_valid;
    end
  end

  // entry of the A operand; a Gram index maps to (j, m), j <= m
  logic [1:0] a_entry;
  logic [1:0] gram_row;
  logic [1:0] gram_column;
  step_t      early_step;

  always_comb begin
    case (early_index[3:0])
      4'd0: begin gram_row = 2'd0; gram_column = 2'd0; end
      4'd1: begin gram_row = 2'd0; gram_column = 2'd1; end
      4'd2: begin gram_row = 2'd0; gram_column = 2'd2; end
      4'd3: begin gram_row = 2'd0; gram_column = 2'd3; end
      4'd4: begin gram_row = 2'd1; gram_column = 2'd1; end
      4'd5: begin gram_row = 2'd1; gram_column = 2'd2; end
      4'd6: begin gram_row = 2'd1; gram_column = 2'd3; end
      4'd7: begin gram_row = 2'd2; gram_column = 2'd2; end
      4'd8: begin gram_row = 2'd2; gram_column = 2'd3; end
      default: begin gram_row = 2'd3; gram_column = 2'd3; end
    endcase
  end

  assign early_step = column_step(early_index);

  // one-hot sources of the B operand, decoded a cycle ahead to keep the
  // multiplier's operand mux shallow
  logic       b_from_broadcast;
  logic [3:0] b_from_work;
  logic [3:0] b_from_row;
  logic [3:0] b_from_recip;
  logic [3:0] b_from_term;
  logic [3:0] b_next;
  logic       b_bank_op;

  always_comb begin
    b_next = 4'b0001 << early_index[1:0];
    if (early_op == OP_GRAM) begin
      b_next = 4'b0001 << gram_row;
    end else if (early_op == OP_COLUMN) begin
      b_next = 4'b0001 << early_step.b_entry;
    end
  end

  assign b_bank_op = (early_op == OP_GRAM) || (early_op == OP_COLUMN && (early_step.kind == KIND_Z || early_step.kind == KIND_GAIN));

  always_ff @(posedge clk) begin
    b_from_broadcast <= (early_op == OP_EQUALIZE) || (early_op == OP_PREDICT) || (early_op == OP_TRACK);
    b_from_work <= (b_bank_op && !early_bank) ? b_next : 4'd0;
    b_from_row <= (b_bank_op && early_bank) ? b_next : 4'd0;
    b_from_recip <= (early_op == OP_COLUMN && early_step.kind == KIND_V) ? b_next : 4'd0;
    b_from_term <= (early_op == OP_COLUMN && early_step.kind == KIND_W) ? b_next : 4'd0;
  end

  always_ff @(posedge clk) begin
    issue_equalize <= early_valid && early_op == OP_EQUALIZE;
    issue_op <= early_op;
    issue_index <= early_index[3:0];
    issue_bank <= early_bank;
    issue_first <= early_first;
    issue_last <= early_last;
    issue_kind <= early_step.kind;
    issue_mode <= (early_op == OP_TRACK || early_op == OP_GRAM) ? MODE_CONJ_B : MODE_STRAIGHT;
    issue_init <= INIT_NONE;
    issue_save <= 1'b0;
    issue_inject <= 1'b0;
    a_entry <= (early_op == OP_GRAM) ? gram_column : early_index[1:0];
    if (early_op == OP_COLUMN) begin
      issue_first <= early_step.first;
      issue_last <= early_step.last;
      issue_mode <= early_step.mode;
      issue_init <= early_step.init;
      issue_save <= early_step.save;
      issue_inject <= early_step.inject && early_valid;
      a_entry <= early_step.dest;
    end
  end

  // W column terms: z, then v in its place; the parked W0 sum
  logic signed [17:0]    term_re [4];
  logic signed [17:0]    term_im [4];
  logic signed [ACC-1:0] partial_re;
  logic signed [ACC-1:0] partial_im;

  // H row of the issue, from the bank that the unit loaded
  entry_t issue_h_re [4];
  entry_t issue_h_im [4];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      issue_h_re[e] = issue_bank ? row_h_re[e] : work_re[e];
      issue_h_im[e] = issue_bank ? row_h_im[e] : work_im[e];
    end
  end

  // one-hot sources of the A operand, decoded a cycle ahead as for B
  logic [1:0] a_next_entry;
  logic [3:0] a_next;
  logic [3:0] a_from_w;
  logic [3:0] a_from_row;
  logic [3:0] a_from_work;
  logic [3:0] a_from_term;
  logic [3:0] a_from_held;
  logic       a_from_track;
  logic       a_from_inverse;
  logic       a_from_first_row;
  logic       a_from_first_work;
  logic       a_column;

  always_comb begin
    a_next_entry = early_index[1:0];
    if (early_op == OP_GRAM) begin
      a_next_entry = gram_column;
    end else if (early_op == OP_COLUMN) begin
      a_next_entry = early_step.dest;
    end
  end

  assign a_next = 4'b0001 << a_next_entry;
  assign a_column = (early_op != OP_EQUALIZE) && (early_op != OP_PREDICT) && (early_op != OP_TRACK) && (early_op != OP_GRAM);

  always_ff @(posedge clk) begin
    a_from_w <= (early_op == OP_EQUALIZE) ? a_next : 4'd0;
    a_from_row <= ((early_op == OP_PREDICT) || (early_op == OP_GRAM && early_bank)) ? a_next : 4'd0;
    a_from_work <= (early_op == OP_GRAM && !early_bank) ? a_next : 4'd0;
    a_from_track <= (early_op == OP_TRACK);
    a_from_inverse <= a_column && early_step.a_source == A_INVERSE;
    a_from_term <= (a_column && early_step.a_source == A_TERM) ? a_next : 4'd0;
    a_from_first_row <= a_column && early_step.a_source == A_FIRST && early_bank;
    a_from_first_work <= a_column && early_step.a_source == A_FIRST && !early_bank;
    a_from_held <= (a_column && early_step.a_source == A_HELD) ? a_next : 4'd0;
  end

  // selected entry of U, one cycle after its select
  logic signed [17:0] entry_re;
  logic signed [17:0] entry_im;

  always_ff @(posedge clk) begin
    entry_re <= inverse_entry_re;
    entry_im <= inverse_entry_im;
  end

  // reciprocals and shifts of the tone, a cycle behind the hub
  // The hub loads them on publish and holds them to the release. Column
  // units start only once inverse_valid is seen and read them from their
  // seventh step, so the late copy reads the same values.
  logic [12:0] recip [4];
  logic [4:0]  vshift [4];

  always_ff @(posedge clk) begin
    recip <= inverse_recip;
    vshift <= inverse_vshift;
  end

  // own W column, as the hub's rows hold it
  // The hub keeps every lane's column for the W writes, and this copy keeps
  // the gain steps' operand mux inside the lane.
  entry_t held_re [4];
  entry_t held_im [4];

  always_ff @(posedge clk) begin
    if (column_valid) begin
      held_re[column_stream] <= column_re;
      held_im[column_stream] <= column_im;
    end
  end

  // operand selection
  logic signed [WIDE-1:0]   operand_a_re;
  logic signed [WIDE-1:0]   operand_a_im;
  logic signed [NARROW-1:0] operand_b_re;
  logic signed [NARROW-1:0] operand_b_im;

  always_comb begin
    entry_t w_re [4];
    entry_t w_im [4];
    w_re[0] = w_field(w_word0, 0);
    w_im[0] = w_field(w_word0, 1);
    w_re[1] = w_field(w_word0, 2);
    w_im[1] = w_field(w_word0, 3);
    w_re[2] = w_field(w_word1, 0);
    w_im[2] = w_field(w_word1, 1);
    w_re[3] = w_field(w_word1, 2);
    w_im[3] = w_field(w_word1, 3);
    operand_a_re = (WIDE'(track_error_re) & {WIDE{a_from_track}}) | (WIDE'(entry_re) & {WIDE{a_from_inverse}})
                 | ((WIDE'(row_h_re[0]) <<< (14 - B)) & {WIDE{a_from_first_row}}) | ((WIDE'(work_re[0]) <<< (14 - B)) & {WIDE{a_from_first_work}});
    operand_a_im = (WIDE'(track_error_im) & {WIDE{a_from_track}}) | (WIDE'(entry_im) & {WIDE{a_from_inverse}})
                 | ((WIDE'(row_h_im[0]) <<< (14 - B)) & {WIDE{a_from_first_row}}) | ((WIDE'(work_im[0]) <<< (14 - B)) & {WIDE{a_from_first_work}});
    for (int e = 0; e < 4; e++) begin
      operand_a_re = operand_a_re | (WIDE'(w_re[e]) & {WIDE{a_from_w[e]}}) | (WIDE'(row_h_re[e]) & {WIDE{a_from_row[e]}})
                   | (WIDE'(work_re[e]) & {WIDE{a_from_work[e]}}) | (WIDE'(term_re[e]) & {WIDE{a_from_term[e]}})
                   | (WIDE'(held_re[e]) & {WIDE{a_from_held[e]}});
      operand_a_im = operand_a_im | (WIDE'(w_im[e]) & {WIDE{a_from_w[e]}}) | (WIDE'(row_h_im[e]) & {WIDE{a_from_row[e]}})
                   | (WIDE'(work_im[e]) & {WIDE{a_from_work[e]}}) | (WIDE'(term_im[e]) & {WIDE{a_from_term[e]}})
                   | (WIDE'(held_im[e]) & {WIDE{a_from_held[e]}});
    end
    operand_b_re = NARROW'(broadcast_re) & {NARROW{b_from_broadcast}};
    operand_b_im = NARROW'(broadcast_im) & {NARROW{b_from_broadcast}};
    for (int e = 0; e < 4; e++) begin
      operand_b_re = operand_b_re | (NARROW'(work_re[e]) & {NARROW{b_from_work[e]}}) | (NARROW'(row_h_re[e]) & {NARROW{b_from_row[e]}})
                   | (NARROW'({1'b0, recip[e]}) & {NARROW{b_from_recip[e]}}) | (NARROW'(term_re[e][13:0]) & {NARROW{b_from_term[e]}});
      operand_b_im = operand_b_im | (NARROW'(work_im[e]) & {NARROW{b_from_work[e]}}) | (NARROW'(row_h_im[e]) & {NARROW{b_from_row[e]}})
                   | (NARROW'(term_im[e][13:0]) & {NARROW{b_from_term[e]}});
    end
  end

  // Kogge-Stone adders of the resumed W0 sum, the prediction error and the
  // variable rounding, real part first
  // Their levels are kept as nets, as in the accumulator, so that synthesis
  // does not fold them back into a ripple chain ahead of the saturation.
  // The operands enter as bit generate and propagate vectors: a plain copy
  // of a register here would lend the register its name in the netlist.
  // wide enough for the resumed W0 sum above its low 12 bits, and for the rounding
  localparam int PREFIX_BITS = (ACC - 12 > 23) ? ACC - 12 : 23;
  localparam int PREFIX_LEVELS = $clog2(PREFIX_BITS);
  localparam int ADD_RESUME = 0;
  localparam int ADD_ERROR = 2;
  localparam int ADD_ROUND = 4;

  function automatic logic [2*PREFIX_BITS-1:0] half_add(input logic [PREFIX_BITS-1:0] a, input logic [PREFIX_BITS-1:0] b);
    return {a & b, a ^ b};
  endfunction

  logic [PREFIX_BITS-1:0] adder_generate [6];
  logic [PREFIX_BITS-1:0] adder_propagate [6];
  logic                   adder_carry [6];
  logic [PREFIX_BITS-1:0] adder_sum [6];

  for (genvar unit = 0; unit < 6; unit++) begin : g_adder
    logic [PREFIX_BITS-1:0] carry_generate [PREFIX_LEVELS+1];
    logic [PREFIX_BITS-1:0] carry_propagate [PREFIX_LEVELS+1];

    // carry in folded into bit 0
    assign carry_generate[0] = adder_generate[unit] | PREFIX_BITS'(adder_propagate[unit][0] & adder_carry[unit]);
    assign carry_propagate[0] = adder_propagate[unit];

    for (genvar level = 1; level <= PREFIX_LEVELS; level++) begin : g_level
      localparam int SPAN = 1 << (level - 1);
      (* keep *) logic [PREFIX_BITS-1:SPAN] next_generate;

      for (genvar i = SPAN; i < PREFIX_BITS; i++) begin : g_bit
        assign next_generate[i] = carry_generate[level-1][i] | (carry_propagate[level-1][i] & carry_generate[level-1][i-SPAN]);
      end
      assign carry_generate[level] = {next_generate, carry_generate[level-1][SPAN-1:0]};

      if (2 * SPAN < PREFIX_BITS) begin : g_propagate
        (* keep *) logic [PREFIX_BITS-1:2*SPAN] next_propagate;

        for (genvar i = 2 * SPAN; i < PREFIX_BITS; i++) begin : g_bit
          assign next_propagate[i] = carry_propagate[level-1][i] & carry_propagate[level-1][i-SPAN];
        end
        assign carry_propagate[level] = {next_propagate, carry_propagate[level-1][2*SPAN-1:0]};
      end else begin : g_pass
        assign carry_propagate[level] = carry_propagate[level-1];
      end
    end

    assign adder_sum[unit] = adder_propagate[unit] ^ {carry_generate[PREFIX_LEVELS][PREFIX_BITS-2:0], adder_carry[unit]};
  end

  // resumed W0 sum: the low 12 bits pass, the term adds above them
  assign {adder_generate[ADD_RESUME], adder_propagate[ADD_RESUME]} = half_add(partial_re[ACC-1:12], PREFIX_BITS'(signed'(term_re[0][13:0])));
  assign adder_carry[ADD_RESUME] = 1'b0;
  assign {adder_generate[ADD_RESUME+1], adder_propagate[ADD_RESUME+1]} = half_add(partial_im[ACC-1:12], PREFIX_BITS'(signed'(term_im[0][13:0])));
  assign adder_carry[ADD_RESUME+1] = 1'b0;

  // starting value of a W column sum
  logic signed [ACC-1:0] init_re;
  logic signed [ACC-1:0] init_im;

  always_comb begin
    init_re = '0;
    init_im = '0;
    case (issue_init)
      INIT_H: begin
        init_re = ACC'(issue_h_re[a_entry]) <<< 12;
        init_im = -(ACC'(issue_h_im[a_entry]) <<< 12);
      end
      INIT_V: begin
        init_re = ACC'(signed'(term_re[a_entry][13:0])) <<< 12;
        init_im = ACC'(signed'(term_im[a_entry][13:0])) <<< 12;
      end
      INIT_RESUME: begin
        init_re = {adder_sum[ADD_RESUME], partial_re[11:0]};
        init_im = {adder_sum[ADD_RESUME+1], partial_im[11:0]};
      end
      default: begin
      end
    endcase
  end

  // three to two carry-save step
  function automatic logic [127:0] compress(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
    logic [63:0] sum;
    logic [63:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Multiply in radix-4 Booth digits and keep the product in carry-save
  // form. Each row is made non-negative by inverting its sign bit, which
  // leaves the sum of the rows PRODUCT_BIAS above the product. The one that
  // completes a negative row goes into a zero bit of the next row, and
  // negating every digit negates the product.
  localparam int DIGITS = (NARROW + 1) / 2;
  localparam logic [ACC-1:0] PRODUCT_BIAS = ACC'(((64'sd1 <<< (2 * DIGITS)) - 1) / 3 <<< WIDE);

  function automatic logic [191:0] multiply(input logic signed [WIDE-1:0] a, input logic signed [NARROW-1:0] b,
                                            input logic negate);
    logic [2*DIGITS:0] digits;
    logic [63:0]       rows [DIGITS+1];
    logic [WIDE:0]     magnitude;
    logic [WIDE:0]     partial;
    logic              one;
    logic              two;
    logic              sign;
    logic [127:0]      level_0;
    logic [127:0]      level_1;
    logic [127:0]      level_2;
    logic [127:0]      level_3;
    logic [127:0]      level_4;
    digits = {(2*DIGITS)'(b), 1'b0};
    sign = 1'b0;
    for (int i = 0; i < DIGITS; i++) begin
      rows[i] = (64'(sign) << (2 * i)) >> 2;
      one = digits[2*i] ^ digits[2*i+1];
      two = (digits[2*i+2] & ~digits[2*i+1] & ~digits[2*i]) | (~digits[2*i+2] & digits[2*i+1] & digits[2*i]);
      sign = digits[2*i+2] ^ negate;
      magnitude = ({a[WIDE-1], a} & {(WIDE+1){one}}) | ({a, 1'b0} & {(WIDE+1){two}});
      partial = magnitude ^ {(WIDE+1){sign}};
      rows[i] = rows[i] | (64'({~partial[WIDE], partial[WIDE-1:0]}) << (2 * i));
    end
    rows[DIGITS] = 64'(sign) << (2 * DIGITS - 2);
    level_0 = compress(rows[0], rows[1], rows[2]);
    level_1 = compress(rows[3], rows[4], rows[5]);
    level_2 = compress(level_0[63:0], level_0[127:64], level_1[63:0]);
    level_3 = compress(level_1[127:64], rows[6], rows[7]);
    level_4 = compress(level_2[63:0], level_2[127:64], level_3[63:0]);
    return {level_3[127:64], level_4};
  endfunction

  // first product stage: four real products, each in three vectors
  // The rows are non-negative, so every vector is below 2^PRODUCT and its
  // upper bits can be dropped. The last three to two step of each product
  // is left to the second stage, which has the slack for it.
  logic [PRODUCT-1:0]       product_rr [3];
  logic [PRODUCT-1:0]       product_ii [3];
  logic [PRODUCT-1:0]       product_ri [3];
  logic [PRODUCT-1:0]       product_ir [3];
  logic signed [ACC-1:0]    p1_start_re;
  logic signed [ACC-1:0]    p1_start_im;
  logic                      p1_valid;
  logic                      p1_equalize;
  logic [2:0]                p1_op;
  logic [3:0]                p1_index;
  logic                      p1_last;
  logic [1:0]                p1_kind;
  logic [1:0]                p1_dest;
  logic                      p1_save;
  logic                      p1_inject;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= issue_valid;
    end
  end

  // negated products of the issue's mode
  logic negate_ii;
  logic negate_ri;
  logic negate_ir;

  assign negate_ii = (issue_mode == MODE_STRAIGHT);
  assign negate_ri = (issue_mode == MODE_CONJ_B);
  assign negate_ir = (issue_mode == MODE_CONJ_A);

  // The stage registers load every cycle: a product is only used with its valid flag.
  always_ff @(posedge clk) begin
    logic [191:0] save_rr;
    logic [191:0] save_ii;
    logic [191:0] save_ri;
    logic [191:0] save_ir;
    save_rr = multiply(operand_a_re, operand_b_re, 1'b0);
    save_ii = multiply(operand_a_im, operand_b_im, negate_ii);
    save_ri = multiply(operand_a_re, operand_b_im, negate_ri);
    save_ir = multiply(operand_a_im, operand_b_re, negate_ir);
    product_rr <= '{save_rr[PRODUCT-1:0], save_rr[64 +: PRODUCT], save_rr[128 +: PRODUCT]};
    product_ii <= '{save_ii[PRODUCT-1:0], save_ii[64 +: PRODUCT], save_ii[128 +: PRODUCT]};
    product_ri <= '{save_ri[PRODUCT-1:0], save_ri[64 +: PRODUCT], save_ri[128 +: PRODUCT]};
    product_ir <= '{save_ir[PRODUCT-1:0], save_ir[64 +: PRODUCT], save_ir[128 +: PRODUCT]};
    p1_equalize <= issue_equalize;
    p1_op <= issue_op;
    p1_index <= issue_index;
    p1_last <= issue_last;
    p1_kind <= issue_kind;
    p1_dest <= a_entry;
    p1_save <= issue_save;
    p1_inject <= issue_inject;
  end

  // second product stage: complex sum and the two accumulators
  logic signed [ACC-1:0] acc_re;
  logic signed [ACC-1:0] acc_im;
  logic signed [ACC-1:0] equalize_re;
  logic signed [ACC-1:0] equalize_im;
  logic                  p2_valid;
  logic [2:0]            p2_op;
  logic [3:0]            p2_index;
  logic                  p2_last;
  logic [1:0]            p2_kind;
  logic [1:0]            p2_dest;
  logic                  p2_save;
  logic                  p2_inject;

  // Sum the product vectors, the start and twice the bias in carry-save
  // form, so that only one carry chain remains. Both terms of a component
  // carry the bias, and a negated product carries it negated, so the
  // correction is the same in every mode.
  localparam logic [ACC-1:0] PAIR_BIAS = -(PRODUCT_BIAS << 1);
  localparam int SPANS = $clog2(ACC);

  logic [ACC-1:0]        pair_sum [2];
  logic [ACC-1:0]        pair_carry [2];
  logic signed [ACC-1:0] total [2];

  // a b: rr - ii and ir + ri; a conj(b): rr + ii and ir - ri; conj(a) b: rr + ii and ri - ir
  always_comb begin
    logic [127:0] save_re;
    logic [127:0] save_im;
    logic [127:0] first_re;
    logic [127:0] first_im;
    logic [127:0] rest_re;
    logic [127:0] rest_im;
    first_re = compress(64'(product_ii[0]), 64'(product_ii[1]), 64'(product_ii[2]));
    rest_re = compress(first_re[127:64], 64'(p1_start_re), 64'(PAIR_BIAS));
    save_re = compress(64'(product_rr[0]), 64'(product_rr[1]), 64'(product_rr[2]));
    save_re = compress(save_re[63:0], save_re[127:64], first_re[63:0]);
    save_re = compress(save_re[63:0], save_re[127:64], rest_re[63:0]);
    save_re = compress(save_re[63:0], save_re[127:64], rest_re[127:64]);
    first_im = compress(64'(product_ri[0]), 64'(product_ri[1]), 64'(product_ri[2]));
    rest_im = compress(first_im[127:64], 64'(p1_start_im), 64'(PAIR_BIAS));
    save_im = compress(64'(product_ir[0]), 64'(product_ir[1]), 64'(product_ir[2]));
    save_im = compress(save_im[63:0], save_im[127:64], first_im[63:0]);
    save_im = compress(save_im[63:0], save_im[127:64], rest_im[63:0]);
    save_im = compress(save_im[63:0], save_im[127:64], rest_im[127:64]);
    pair_sum[0] = save_re[ACC-1:0];
    pair_carry[0] = save_re[64 +: ACC];
    pair_sum[1] = save_im[ACC-1:0];
    pair_carry[1] = save_im[64 +: ACC];
  end

  // Kogge-Stone carry network of each sum
  // Each level's new bits are kept as nets. Synthesis otherwise traded the
  // prefix tree for a near ripple chain that met its gate-delay target and
  // came out 2 ns late after placement.
  for (genvar part = 0; part < 2; part++) begin : g_sum
    logic [ACC-1:0] carry_generate [SPANS+1];
    logic [ACC-1:0] carry_propagate [SPANS+1];

    assign carry_generate[0] = pair_sum[part] & pair_carry[part];
    assign carry_propagate[0] = pair_sum[part] ^ pair_carry[part];

    for (genvar level = 1; level <= SPANS; level++) begin : g_level
      localparam int SPAN = 1 << (level - 1);
      (* keep *) logic [ACC-1:SPAN] next_generate;

      for (genvar i = SPAN; i < ACC; i++) begin : g_bit
        assign next_generate[i] = carry_generate[level-1][i] | (carry_propagate[level-1][i] & carry_generate[level-1][i-SPAN]);
      end
      assign carry_generate[level] = {next_generate, carry_generate[level-1][SPAN-1:0]};

      if (2 * SPAN < ACC) begin : g_propagate
        (* keep *) logic [ACC-1:2*SPAN] next_propagate;

        for (genvar i = 2 * SPAN; i < ACC; i++) begin : g_bit
          assign next_propagate[i] = carry_propagate[level-1][i] & carry_propagate[level-1][i-SPAN];
        end
        assign carry_propagate[level] = {next_propagate, carry_propagate[level-1][2*SPAN-1:0]};
      end else begin : g_pass
        assign carry_propagate[level] = carry_propagate[level-1];
      end
    end

    assign total[part] = carry_propagate[0] ^ {carry_generate[SPANS][ACC-2:0], 1'b0};
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  // The start of the next issue's sum is chosen as this stage loads, its
  // initial value for a first issue and the running sum otherwise, so the
  // first flag's fanout stays off the accumulator's carry chain. A slot
  // step right behind an equalization resumes from the slot's accumulator.
  always_ff @(posedge clk) begin
    if (issue_first) begin
      p1_start_re <= init_re;
      p1_start_im <= init_im;
    end else if (p1_valid && (p1_equalize == issue_equalize)) begin
      p1_start_re <= total[0];
      p1_start_im <= total[1];
    end else begin
      p1_start_re <= acc_re;
      p1_start_im <= acc_im;
    end
    if (p1_valid && !p1_equalize) begin
      acc_re <= total[0];
      acc_im <= total[1];
    end
    if (p1_valid && p1_equalize) begin
      equalize_re <= total[0];
      equalize_im <= total[1];
    end
    if (p1_valid) begin
      p2_op <= p1_op;
      p2_index <= p1_index;
      p2_last <= p1_last;
      p2_kind <= p1_kind;
      p2_dest <= p1_dest;
      p2_save <= p1_save;
      p2_inject <= p1_inject;
    end
  end

  // park the W0 sum
  always_ff @(posedge clk) begin
    if (p2_valid && p2_save) begin
      partial_re <= acc_re;
      partial_im <= acc_im;
    end
  end

  // Gram products leave from the second stage
  assign gram_valid = p2_valid && p2_op == OP_GRAM;
  assign gram_index = p2_index;
  assign gram_re = acc_re[2*B:0];
  assign gram_im = acc_im[2*B:0];

  // diagonal terms of W H, exact
  assign gain_valid = p2_valid && p2_op == OP_COLUMN && p2_kind == KIND_GAIN;
  assign gain_index = p2_dest;
  assign gain_re = acc_re[2*B:0];

  // equalized stream and prediction error
  // The output stage takes its own copy of the stream. The slicer's copy
  // stood 1.3 ns of wire from the output scale multiplier (run 030).
  logic signed [11:0] stream_re;
  logic signed [11:0] stream_im;
  logic [23:0]        stream_out;

  logic signed [ACC:0]   error_sum_re;
  logic signed [ACC:0]   error_sum_im;

  // Round the stream by B - 5 bits and saturate it from the bits above the
  // kept ones and the rounding bit, leaving only a 12-bit increment. The
  // rounding add is ACC bits wide and wraps at the top of the range, so a
  // sum there saturates negative.
  function automatic logic signed [11:0] round_stream(input logic signed [ACC-1:0] value);
    logic wrap;
    logic high;
    logic low;
    wrap = !value[ACC-1] && (&value[ACC-2:B-6]);
    high = !value[ACC-1] && ((|value[ACC-2:B+6]) || (&value[B+5:B-6])) && !wrap;
    low = (value[ACC-1] && !(&value[ACC-2:B+6]) && !((&value[ACC-2:B+7]) && !value[B+6] && (&value[B+5:B-6]))) || wrap;
    if (high) begin
      return 12'sh7ff;
    end else if (low) begin
      return 12'sh800;
    end
    return value[B+6:B-5] + 12'(value[B-6]);
  endfunction

  // Round the error by 5 bits from the accumulator's low bits only. When the
  // accumulator does not fit them, the error saturates against its sign.
  localparam int ERROR_SPAN = B + 13;

  logic                     acc_fits_re;
  logic                     acc_fits_im;
  logic signed [ERROR_SPAN:0] error_narrow_re;
  logic signed [ERROR_SPAN:0] error_narrow_im;

  assign acc_fits_re = (&acc_re[ACC-1:ERROR_SPAN-1]) | ~(|acc_re[ACC-1:ERROR_SPAN-1]);
  assign acc_fits_im = (&acc_im[ACC-1:ERROR_SPAN-1]) | ~(|acc_im[ACC-1:ERROR_SPAN-1]);

  // (own << (B - 3)) - acc + 16 as (own << (B - 3)) + ~acc + 17: below bit
  // 5 only the carry remains, set when acc[4:0] <= 16
  assign {adder_generate[ADD_ERROR], adder_propagate[ADD_ERROR]} = half_add(PREFIX_BITS'(own_re) <<< (B - 8), PREFIX_BITS'(signed'(~acc_re[ERROR_SPAN-1:5])));
  assign adder_carry[ADD_ERROR] = !acc_re[4] || !(|acc_re[3:0]);
  assign {adder_generate[ADD_ERROR+1], adder_propagate[ADD_ERROR+1]} = half_add(PREFIX_BITS'(own_im) <<< (B - 8), PREFIX_BITS'(signed'(~acc_im[ERROR_SPAN-1:5])));
  assign adder_carry[ADD_ERROR+1] = !acc_im[4] || !(|acc_im[3:0]);
  assign error_narrow_re = (ERROR_SPAN+1)'(signed'(adder_sum[ADD_ERROR][ERROR_SPAN-5:0]));
  assign error_sum_re = acc_fits_re ? (ACC+1)'(error_narrow_re) : (acc_re[ACC-1] ? (ACC+1)'(1 <<< ERROR) : -(ACC+1)'(1 <<< ERROR));
  assign error_narrow_im = (ERROR_SPAN+1)'(signed'(adder_sum[ADD_ERROR+1][ERROR_SPAN-5:0]));
  assign error_sum_im = acc_fits_im ? (ACC+1)'(error_narrow_im) : (acc_im[ACC-1] ? (ACC+1)'(1 <<< ERROR) : -(ACC+1)'(1 <<< ERROR));

  always_ff @(posedge clk) begin
    if (p2_valid && p2_last && p2_op == OP_EQUALIZE) begin
      stream_re <= round_stream(equalize_re);
      stream_im <= round_stream(equalize_im);
      stream_out <= {round_stream(equalize_im), round_stream(equalize_re)};
    end
    if (p2_valid && p2_last && p2_op == OP_PREDICT) begin
      error_re <= sat_error(64'(error_sum_re));
      error_im <= sat_error(64'(error_sum_im));
    end
  end

  assign result_stream = stream_out;

  // gain of the word
  // Keep it from the last equalize issue, because a take four cycles on
  // reloads W word 0 before the word leaves.
  always_ff @(posedge clk) begin
    if (issue_valid && issue_equalize && issue_last) begin
      result_gain <= w_word0[63:56];
    end
  end

  // slicer
  always_comb begin
    decision_re = slice_axis(stream_re, modulation);
    decision_im = (modulation == 2'd0) ? 12'sd0 : slice_axis(stream_im, modulation);
    if (LANE > int'(nsts)) begin
      decision_re = '0;
      decision_im = '0;
    end
  end

  // variable rounding, first stage: shift 2v right by the amount
  // rnd(v, s) = ((2v >>> s) + 1) >>> 1 covers s = 0 as well
  localparam int SHIFT_LIMIT = ACC + 1;

  // The shift amount's source, one-hot and loaded with p2_op, and the
  // destination, for each part. The decode from p2_op stood 1.1 ns of wire
  // from the shifter (run 029, trial N4). The copies are kept, since
  // synthesis merges registers with equal inputs.
  typedef enum logic [1:0] {
    SHIFT_TRACK,
    SHIFT_Z,
    SHIFT_V,
    SHIFT_COLUMN
  } shift_source_e;

  function automatic logic [3:0] shift_select(input logic [2:0] op, input logic [1:0] kind);
    shift_source_e source;
    source = SHIFT_TRACK;
    if (op == OP_COLUMN) begin
      case (kind)
        KIND_Z: source = SHIFT_Z;
        KIND_V: source = SHIFT_V;
        default: source = SHIFT_COLUMN;
      endcase
    end
    return 4'(1) << source;
  endfunction

  // each source limited to the shift's width, before the choice
  function automatic logic [5:0] shift_limit(input logic [5:0] value);
    return (value > 6'(SHIFT_LIMIT)) ? 6'(SHIFT_LIMIT) : value;
  endfunction

  logic [3:0] shift_select_part [2];
  logic [1:0] shift_dest_part [2];

  (* keep *)
  always_ff @(posedge clk) begin
    if (p1_valid) begin
      for (int part = 0; part < 2; part++) begin
        shift_select_part[part] <= shift_select(p1_op, p1_kind);
        shift_dest_part[part] <= p1_dest;
      end
    end
  end

  logic [5:0] shift_amount [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      shift_amount[part] = ({6{shift_select_part[part][SHIFT_TRACK]}} & shift_limit(6'(track_shift)))
                         | ({6{shift_select_part[part][SHIFT_Z]}} & shift_limit(6'(B - 2)))
                         | ({6{shift_select_part[part][SHIFT_V]}} & shift_limit(6'(vshift[shift_dest_part[part]])))
                         | ({6{shift_select_part[part][SHIFT_COLUMN]}} & shift_limit(column_shift));
    end
  end

  logic signed [ACC:0] shifted_re;
  logic signed [ACC:0] shifted_im;
  logic                r1_valid;
  logic [2:0]          r1_op;
  logic [1:0]          r1_kind;
  logic [1:0]          r1_dest;
  logic signed [B:0]   r1_base_re;
  logic signed [B:0]   r1_base_im;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= p2_valid && ((p2_op == OP_TRACK) || (p2_op == OP_COLUMN && p2_kind != KIND_GAIN && (p2_last || p2_inject)));
    end
  end

  always_ff @(posedge clk) begin
    logic signed [ACC:0] source_re;
    logic signed [ACC:0] source_im;
    // W3 is v3 alone and passes in the rounding slot of the W0 issue
    source_re = (ACC+1)'(acc_re);
    source_im = (ACC+1)'(acc_im);
    if (p2_inject) begin
      source_re = (ACC+1)'(signed'(term_re[3][13:0])) <<< 12;
      source_im = (ACC+1)'(signed'(term_im[3][13:0])) <<< 12;
    end
    if (p2_valid) begin
      shifted_re <= (source_re <<< 1) >>> shift_amount[0];
      shifted_im <= (source_im <<< 1) >>> shift_amount[1];
      r1_base_re <= (p2_op == OP_TRACK) ? {row_h_re[p2_index[1:0]], 1'b1} : (B+1)'(1);
      r1_base_im <= (p2_op == OP_TRACK) ? {row_h_im[p2_index[1:0]], 1'b1} : (B+1)'(1);
      r1_op <= p2_op;
      r1_kind <= p2_inject ? KIND_W : p2_kind;
      r1_dest <= p2_inject ? 2'd3 : p2_dest;
    end
  end

  // variable rounding, second stage: tracking update or W column result
  entry_t r2_re;
  entry_t r2_im;
  entry_t update_re [4];
  entry_t update_im [4];
  logic   r2_valid;
  logic   r2_column;
  logic [1:0] r2_stream;

  function automatic logic signed [17:0] sat_term(input logic signed [63:0] value);
    if (!(&value[63:17]) && (|value[63:17])) begin
      return {value[63], {17{~value[63]}}};
    end
    return value[17:0];
  endfunction

  function automatic logic signed [17:0] sat_v(input logic signed [63:0] value);
    if (!(&value[63:13]) && (|value[63:13])) begin
      return {{5{value[63]}}, {13{~value[63]}}};
    end
    return value[17:0];
  endfunction

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  localparam int ROUND_SPAN = 22;

  logic shifted_fits_re;
  logic shifted_fits_im;

  assign shifted_fits_re = (&shifted_re[ACC:ROUND_SPAN-1]) | ~(|shifted_re[ACC:ROUND_SPAN-1]);
  assign shifted_fits_im = (&shifted_im[ACC:ROUND_SPAN-1]) | ~(|shifted_im[ACC:ROUND_SPAN-1]);

  assign {adder_generate[ADD_ROUND], adder_propagate[ADD_ROUND]} = half_add(PREFIX_BITS'(r1_base_re), PREFIX_BITS'(signed'(shifted_re[ROUND_SPAN-1:0])));
  assign adder_carry[ADD_ROUND] = 1'b0;
  assign {adder_generate[ADD_ROUND+1], adder_propagate[ADD_ROUND+1]} = half_add(PREFIX_BITS'(r1_base_im), PREFIX_BITS'(signed'(shifted_im[ROUND_SPAN-1:0])));
  assign adder_carry[ADD_ROUND+1] = 1'b0;

  always_ff @(posedge clk) begin
    logic signed [ACC+1:0] rounded_re;
    logic signed [ACC+1:0] rounded_im;
    logic signed [ROUND_SPAN:0] narrow_re;
    logic signed [ROUND_SPAN:0] narrow_im;
    logic       track;
    track = (r1_op == OP_TRACK);
    // H + ((t + 1) >>> 1) as (2H + 1 + t) >>> 1, with H = 0 for a W column
    // and 2H + 1 formed a stage early
    // add on the low bits only, since a shifted term beyond them saturates every result
    narrow_re = signed'(adder_sum[ADD_ROUND]) >>> 1;
    narrow_im = signed'(adder_sum[ADD_ROUND+1]) >>> 1;
    rounded_re = {{(ACC+2-ROUND_SPAN){shifted_re[ACC]}}, {ROUND_SPAN{~shifted_re[ACC]}}};
    rounded_im = {{(ACC+2-ROUND_SPAN){shifted_im[ACC]}}, {ROUND_SPAN{~shifted_im[ACC]}}};
    if (shifted_fits_re) begin
      rounded_re = (ACC+2)'(narrow_re);
    end
    if (shifted_fits_im) begin
      rounded_im = (ACC+2)'(narrow_im);
    end
    if (r1_valid) begin
      if (track) begin
        update_re[r1_dest] <= sat_entry(64'(rounded_re));
        update_im[r1_dest] <= sat_entry(64'(rounded_im));
      end
      if (!track && r1_kind == KIND_W) begin
        r2_re <= sat_entry(64'(rounded_re));
        r2_im <= sat_entry(64'(rounded_im));
      end
      if (!track && r1_kind == KIND_Z) begin
        term_re[r1_dest] <= sat_term(64'(rounded_re));
        term_im[r1_dest] <= sat_term(64'(rounded_im));
      end
      if (!track && r1_kind == KIND_V) begin
        term_re[r1_dest] <= sat_v(64'(rounded_re));
        term_im[r1_dest] <= sat_v(64'(rounded_im));
      end
      r2_column <= !track && r1_kind == KIND_W;
      r2_stream <= r1_dest;
    end
  end

  assign column_valid = r2_valid && r2_column;
  assign column_stream = r2_stream;
  assign column_re = r2_re;
  assign column_im = r2_im;

  // updated H word of the half being written
  always_comb begin
    track_word = '0;
    track_word[0 +: FIELD] = FIELD'(update_re[{h_address[0], 1'b0}]);
    track_word[FIELD +: FIELD] = FIELD'(update_im[{h_address[0], 1'b0}]);
    track_word[2*FIELD +: FIELD] = FIELD'(update_re[{h_address[0], 1'b1}]);
    track_word[3*FIELD +: FIELD] = FIELD'(update_im[{h_address[0], 1'b1}]);
  end

endmodule
