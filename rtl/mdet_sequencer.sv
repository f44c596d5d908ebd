// MDET sequencer

module mdet_sequencer (
  input  logic         clk,
  input  logic         core_rst_n,

  // tone buffer
  input  logic         tone_valid,
  output logic         tone_ready,
  input  logic [117:0] tone_record,
  input  logic         tone_alone,

  // settings
  input  logic [15:0]  noise,
  input  logic [3:0]   mu,
  input  logic         refresh_share,
  input  logic [7:0]   out_gain [4],

  // channel estimator
  output logic         ltf_take,
  input  logic         ltf_pending,
  input  logic         ltf_final,
  input  logic [8:0]   tone_count,

  // lane control
  output logic         lane_enable,
  output logic         filter_enable,
  output logic         y_load,
  output logic         advance,
  output logic [1:0]   advance_depth,
  output logic         h_enable [4],
  output logic         h_write [4],
  output logic [8:0]   h_address [4],
  output logic [1:0]   h_read_target [4],
  output logic         h_write_track [4],
  output logic         w_enable [4],
  output logic         w_write [4],
  output logic [8:0]   w_address [4],
  output logic         w_row_half [4],
  output logic         early_valid [4],
  output logic [2:0]   early_op [4],
  output logic [4:0]   early_index [4],
  output logic         early_bank [4],
  output logic         early_first [4],
  output logic         early_last [4],
  output logic [1:0]   nsts,
  output logic [1:0]   modulation,
  output logic [4:0]   track_shift,
  output logic signed [11:0] operand_re,
  output logic signed [11:0] operand_im,
  output logic [5:0]   column_shift,

  // filter unit
  output logic [15:0]  filter_noise,
  input  logic         gram_ready,
  output logic [7:0]   gram_tone,
  output logic [3:0]   inverse_select,
  input  logic         inverse_valid,
  input  logic [7:0]   inverse_tone,
  input  logic [5:0]   inverse_shift,
  output logic         inverse_release,
  input  logic         row_valid,
  input  logic signed [11:0] decision_all_re [4],
  input  logic signed [11:0] decision_all_im [4],

  // output stage
  output logic         result_valid,
  output logic [7:0]   result_tone,
  output logic         result_pilot,
  output logic         result_sym_last,
  output logic         result_pkt_last,
  output logic [1:0]   result_nsts,
  output logic [7:0]   result_out_gain [4],
  input  logic         credit_return
);

  typedef enum logic [1:0] {
    MODE_DATA,
    MODE_LTF,
    MODE_BUILD
  } mode_t;

  typedef enum logic [1:0] {
    ROW_IDLE,
    ROW_WAIT,
    ROW_READY,
    ROW_SECOND
  } row_state_t;

  // head of the buffer
  logic [7:0] head_tone;
  logic       head_first;
  logic       head_pilot;
  logic       head_sym_last;
  logic       head_pkt_last;

  assign head_tone = tone_record[103:96];
  assign head_first = tone_record[104];
  assign head_pilot = tone_record[111];
  assign head_sym_last = tone_record[116];
  assign head_pkt_last = tone_record[117];

  mode_t      mode;
  row_state_t row_state;

  // packet settings
  logic [1:0] packet_nsts;
  logic [1:0] packet_mod;
  logic [15:0] packet_noise;
  logic [4:0] packet_track_shift;
  logic       packet_share;
  logic [7:0] packet_out_gain [4];
  logic [3:0] data_symbol;
  logic       packet_closed;
  logic       packet_broken;

  // data slot
  logic       slot_busy;
  logic [3:0] slot_cycle;
  logic       do_equalize;
  logic       do_predict;
  logic       do_update;
  logic       equalize_pilot;
  logic [7:0] update_tone;
  logic       update_refresh;
  logic       update_parity;

  // tones between equalization and update
  logic       stage_e_valid;
  logic [7:0] stage_e_tone;
  logic       stage_e_refresh;
  logic       stage_e_parity;
  logic       stage_p_valid;
  logic [7:0] stage_p_tone;
  logic       stage_p_refresh;
  logic       stage_p_parity;

  // takes, and the tones equalized ahead of their slots
  logic [2:0] equalize_step;
  logic       stall;
  logic       take_last;
  logic [1:0] ahead_count;
  logic       ahead_write;
  logic       ahead_read;
  logic [7:0] ahead_tone [2];
  logic       ahead_refresh [2];
  logic       ahead_parity [2];

  // equalizations on their way to the output stage
  logic [8:0] flight;
  logic       flight_write;
  logic       flight_read;
  logic       flight_shown;
  logic [7:0] flight_tone [2];
  logic       flight_pilot [2];
  logic       flight_sym_last [2];
  logic       flight_pkt_last [2];

  // decisions of the tones equalized and not yet predicted
  logic signed [11:0] decided_re [3][4];
  logic signed [11:0] decided_im [3][4];
  logic [1:0] decided_push;
  logic [1:0] decided_pop;

  // H writes of an update, after the slot
  logic [1:0] tail;
  logic [7:0] tail_tone;

  // D-LTF slot
  logic       ltf_busy;
  logic [2:0] ltf_cycle;
  logic [7:0] ltf_tone;

  // output credits
  logic [2:0] credits;

  // refresh queue: tones from update to filter release
  logic [8:0] queue [8];
  logic [3:0] queue_push;
  logic [3:0] queue_gram;
  logic [3:0] queue_done;
  logic [3:0] queue_count;
  logic       queue_empty;
  logic [8:0] queue_head;

  assign queue_count = queue_push - queue_done;
  assign queue_empty = (queue_push == queue_done);
  assign queue_head = queue[queue_done[2:0]];

  // filter build and refresh units
  logic [1:0] build_phase;
  logic [8:0] build_next;
  logic [8:0] build_rows;
  logic       gram_active;
  logic [1:0] gram_part;
  logic       column_active;
  logic [2:0] column_unit;
  logic       column_wait;
  logic       column_closing;
  logic       release_last;
  logic [7:0] row_tone;
  logic       bank_next;

  logic       load_valid;
  logic       load_column;
  logic [7:0] load_tone;
  logic [2:0] load_sub;
  logic       load_bank;
  logic [1:0] load_phase;

  logic       unit_valid;
  logic       unit_column;
  logic [2:0] unit_sub;
  logic       unit_bank;
  logic [1:0] unit_count;

  logic [2:0] hold;

  // next state of the registers that the lane ports decode
  mode_t      mode_next;
  row_state_t row_state_next;
  logic [7:0] row_tone_next;
  logic       slot_busy_next;
  logic [3:0] slot_cycle_next;
  logic       do_equalize_next;
  logic       do_predict_next;
  logic       do_update_next;
  logic [2:0] equalize_step_next;
  logic       stage_e_valid_next;
  logic [7:0] stage_e_tone_next;
  logic [7:0] update_tone_next;
  logic [1:0] tail_next;
  logic [7:0] tail_tone_next;
  logic       ltf_busy_next;
  logic [2:0] ltf_cycle_next;
  logic [7:0] ltf_tone_next;
  logic       load_valid_next;
  logic [1:0] load_phase_next;
  logic       load_column_next;
  logic [7:0] load_tone_next;
  logic [2:0] load_sub_next;
  logic       load_bank_next;
  logic       unit_valid_next;
  logic [1:0] unit_count_next;
  logic       unit_column_next;
  logic [2:0] unit_sub_next;
  logic       unit_bank_next;

  // slot start conditions
  logic       refresh_wide;
  logic       refresh_mask_hit;
  logic       refresh_block;
  logic       can_equalize;
  logic       pipeline_open;
  logic       slot_free;
  logic       take_spaced;
  logic       start_ahead;
  logic       start_take;
  logic       start_finish;
  logic       take_ahead;
  logic       advance_go;
  logic       refresh_go;
  logic       slot_go;
  logic       take_data;
  logic       quiet;
  logic       ltf_go;
  logic       row_free;
  logic       row_due;
  logic       row_deferred;

  // refresh share: tone r in data symbol s when r mod M = s mod M
  // M = 8 leaves no refresh unit to spare, so packets below 32 tones use 16.
  assign refresh_wide = packet_share | ~(|tone_count[8:5]);
  assign refresh_mask_hit = refresh_wide ? (head_tone[3:0] == data_symbol[3:0]) : (head_tone[2:0] == data_symbol[2:0]);

  // The refresh of a tone in the previous symbol must be written before the
  // tone is equalized again. The oldest open refresh decides, because
  // refreshes complete in tone order.
  assign refresh_block = ~queue_empty & (queue_head[8] != data_symbol[0]) & (queue_head[7:0] <= head_tone);

  assign can_equalize = tone_valid & ~head_first & (mode == MODE_DATA) & (credits != 3'd0) & ~refresh_block;
  assign pipeline_open = (queue_count < 4'd7);
  assign take_spaced = (equalize_step == 3'd0) | (equalize_step == 3'd4);

  // Within a packet a slot waits for its tone. Slots without one finish the
  // packet's last tones and its last refreshes, or let a refresh that holds
  // up the next tone go on.
  // The refresh unit's last step comes in the cycle after the slot, so a
  // slot never starts while a take holds that step back.
  assign slot_free = (mode == MODE_DATA) & ~slot_busy & ~stall & pipeline_open;
  assign start_ahead = slot_free & (ahead_count != 2'd0);
  assign start_take = slot_free & (ahead_count == 2'd0) & can_equalize;
  assign start_finish = slot_free & (ahead_count == 2'd0) & ~start_take & packet_closed & (stage_e_valid | stage_p_valid);
  assign advance_go = start_ahead | start_take | start_finish;
  assign refresh_go = (mode == MODE_DATA) & ~slot_busy & ~stall & ~advance_go & ~queue_empty & (packet_closed | (tone_valid & refresh_block) | ~pipeline_open);
  assign slot_go = advance_go | refresh_go;

  // take a tone that came in to an empty buffer during a slot or a take, at most two ahead
  assign take_ahead = (slot_busy | stall | start_ahead) & can_equalize & tone_alone & take_spaced & (start_ahead | (ahead_count != 2'd2));
  assign take_data = start_take | take_ahead;

  assign quiet = ~slot_busy & ~ltf_busy & ~stage_e_valid & ~stage_p_valid & (ahead_count == 2'd0) & (tail == 2'd0) & queue_empty & (mode != MODE_BUILD);
  assign ltf_go = tone_valid & ~ltf_busy & ((head_first & quiet) | ((mode == MODE_LTF) & ltf_pending & ~head_first));

  // A packet cut short by the next packet's first tone is closed here, so
  // that its last slots and refreshes still run and the lanes come to rest.
  assign packet_broken = tone_valid & head_first & (mode == MODE_DATA);

  assign tone_ready = take_data | ltf_go;
  assign ltf_take = ltf_go;
  assign y_load = take_data | ltf_go;
  assign advance = advance_go;
  assign advance_depth = ahead_count;

  // packet settings, taken with the packet's first tone
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      packet_nsts <= 2'd0;
      packet_mod <= 2'd0;
      packet_noise <= 16'd0;
      packet_track_shift <= 5'd0;
      packet_share <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        packet_out_gain[k] <= 8'd0;
      end
    end else if (ltf_go && head_first) begin
      packet_nsts <= tone_record[106:105];
      packet_mod <= tone_record[108:107];
      packet_noise <= noise;
      packet_track_shift <= ((mu >= 4'd2) && (mu <= 4'd12)) ? 5'd13 + 5'(mu) : 5'd25;
      packet_share <= refresh_share;
      for (int k = 0; k < 4; k++) begin
        packet_out_gain[k] <= out_gain[k];
      end
    end
  end

  assign nsts = packet_nsts;
  // pilots are BPSK whatever the data constellation
  assign modulation = equalize_pilot ? 2'd0 : packet_mod;
  assign track_shift = packet_track_shift;
  assign filter_noise = packet_noise;
  assign result_nsts = packet_nsts;
  assign result_out_gain = packet_out_gain;

  // mode
  always_comb begin
    mode_next = mode;
    if (ltf_go && head_first) begin
      mode_next = MODE_LTF;
    end else if (ltf_busy && ltf_cycle == 3'd7 && ltf_final) begin
      mode_next = MODE_BUILD;
    end else if (mode == MODE_BUILD && row_state == ROW_SECOND && row_free && build_rows + 9'd1 == tone_count) begin
      mode_next = MODE_DATA;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mode <= MODE_DATA;
    end else begin
      mode <= mode_next;
    end
  end

  // D-LTF slot, eight cycles
  always_comb begin
    ltf_busy_next = ltf_busy;
    ltf_cycle_next = ltf_cycle;
    ltf_tone_next = ltf_tone;
    if (ltf_go) begin
      ltf_busy_next = 1'b1;
      ltf_cycle_next = 3'd1;
      ltf_tone_next = head_tone;
    end else if (ltf_busy) begin
      ltf_cycle_next = ltf_cycle + 3'd1;
      if (ltf_cycle == 3'd7) begin
        ltf_busy_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ltf_busy <= 1'b0;
      ltf_cycle <= 3'd0;
    end else begin
      ltf_busy <= ltf_busy_next;
      ltf_cycle <= ltf_cycle_next;
    end
  end

  always_ff @(posedge clk) begin
    ltf_tone <= ltf_tone_next;
  end

  // data slot, slot cycles 4 to 15
  // The slot's control stands still while a take's entries issue.
  always_comb begin
    slot_busy_next = slot_busy;
    slot_cycle_next = slot_cycle;
    do_equalize_next = do_equalize;
    do_predict_next = do_predict;
    do_update_next = do_update;
    if (slot_go) begin
      slot_busy_next = 1'b1;
      slot_cycle_next = 4'd5;
      do_equalize_next = start_take | start_ahead;
      do_predict_next = advance_go & stage_e_valid;
      do_update_next = advance_go & stage_p_valid;
    end else if (slot_busy && !stall) begin
      slot_cycle_next = slot_cycle + 4'd1;
      if (slot_cycle == 4'd15) begin
        slot_busy_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_busy <= 1'b0;
      slot_cycle <= 4'd0;
      do_equalize <= 1'b0;
      do_predict <= 1'b0;
      do_update <= 1'b0;
    end else begin
      slot_busy <= slot_busy_next;
      slot_cycle <= slot_cycle_next;
      do_equalize <= do_equalize_next;
      do_predict <= do_predict_next;
      do_update <= do_update_next;
    end
  end

  // take and its four entries
  always_comb begin
    equalize_step_next = 3'd0;
    if (take_data) begin
      equalize_step_next = 3'd1;
    end else if (equalize_step != 3'd0 && equalize_step != 3'd4) begin
      equalize_step_next = equalize_step + 3'd1;
    end
  end

  assign stall = (equalize_step != 3'd0);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      equalize_step <= 3'd0;
      take_last <= 1'b0;
      ahead_count <= 2'd0;
      ahead_write <= 1'b0;
      ahead_read <= 1'b0;
    end else begin
      equalize_step <= equalize_step_next;
      take_last <= take_data;
      ahead_count <= ahead_count + 2'(take_ahead) - 2'(start_ahead);
      if (take_ahead) begin
        ahead_write <= ~ahead_write;
      end
      if (start_ahead) begin
        ahead_read <= ~ahead_read;
      end
    end
  end

  // keep a tone taken ahead until its slot
  always_ff @(posedge clk) begin
    if (take_ahead) begin
      ahead_tone[ahead_write] <= head_tone;
      ahead_refresh[ahead_write] <= refresh_mask_hit;
      ahead_parity[ahead_write] <= data_symbol[0];
    end
  end

  // pipeline stages and the data symbol count
  assign stage_e_valid_next = advance_go ? (start_take | start_ahead) : stage_e_valid;
  assign stage_e_tone_next = start_take ? head_tone : (start_ahead ? ahead_tone[ahead_read] : stage_e_tone);
  assign update_tone_next = advance_go ? stage_p_tone : update_tone;

  always_ff @(posedge clk) begin
    update_tone <= update_tone_next;
    if (advance_go) begin
      update_refresh <= stage_p_refresh;
      update_parity <= stage_p_parity;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_e_valid <= 1'b0;
      stage_p_valid <= 1'b0;
      data_symbol <= 4'd0;
      packet_closed <= 1'b1;
    end else begin
      if (ltf_go && head_first) begin
        packet_closed <= 1'b0;
      end else if ((take_data && head_pkt_last) || packet_broken) begin
        packet_closed <= 1'b1;
      end
      stage_e_valid <= stage_e_valid_next;
      if (advance_go) begin
        stage_p_valid <= stage_e_valid;
      end
      if (ltf_go && head_first) begin
        data_symbol <= 4'd0;
      end else if (take_data && head_sym_last) begin
        data_symbol <= data_symbol + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_e_tone <= stage_e_tone_next;
    if (start_take) begin
      stage_e_refresh <= refresh_mask_hit;
      stage_e_parity <= data_symbol[0];
    end else if (start_ahead) begin
      stage_e_refresh <= ahead_refresh[ahead_read];
      stage_e_parity <= ahead_parity[ahead_read];
    end
    if (advance_go) begin
      stage_p_tone <= stage_e_tone;
      stage_p_refresh <= stage_e_refresh;
      stage_p_parity <= stage_e_parity;
    end
  end

  // update writes in the two cycles after the slot
  assign tail_next = {tail[0], slot_busy & (slot_cycle == 4'd15) & do_update & ~stall};
  assign tail_tone_next = (slot_busy && slot_cycle == 4'd15) ? update_tone : tail_tone;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tail <= 2'd0;
    end else begin
      tail <= tail_next;
    end
  end

  always_ff @(posedge clk) begin
    tail_tone <= tail_tone_next;
  end

  // output credits
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credits <= 3'd4;
    end else begin
      credits <= credits - 3'(take_data) + 3'(credit_return);
    end
  end

  // equalizations in flight
  // The word is due 8 cycles after its take, the decisions 9.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flight <= 9'd0;
      flight_write <= 1'b0;
      flight_read <= 1'b0;
    end else begin
      flight <= {flight[7:0], take_data};
      if (take_data) begin
        flight_write <= ~flight_write;
      end
      if (result_valid) begin
        flight_read <= ~flight_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_data) begin
      flight_tone[flight_write] <= head_tone;
      flight_pilot[flight_write] <= head_pilot;
      flight_sym_last[flight_write] <= head_sym_last;
      flight_pkt_last[flight_write] <= head_pkt_last;
    end
    if (flight[6]) begin
      equalize_pilot <= flight_pilot[flight_read];
    end
  end

  // Between words show the last one, which the idle output register follows.
  assign result_valid = flight[7];
  assign flight_shown = flight[7] ? flight_read : ~flight_read;
  assign result_tone = flight_tone[flight_shown];
  assign result_pilot = flight_pilot[flight_shown];
  assign result_sym_last = flight_sym_last[flight_shown];
  assign result_pkt_last = flight_pkt_last[flight_shown];

  // decision queue, from the equalization to the tone's prediction
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decided_push <= 2'd0;
      decided_pop <= 2'd0;
    end else begin
      if (flight[8]) begin
        decided_push <= (decided_push == 2'd2) ? 2'd0 : decided_push + 2'd1;
      end
      if (advance_go && stage_e_valid) begin
        decided_pop <= (decided_pop == 2'd2) ? 2'd0 : decided_pop + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flight[8]) begin
      decided_re[decided_push] <= decision_all_re;
      decided_im[decided_push] <= decision_all_im;
    end
  end

  // samples of the tone in equalization, decisions of the tones in prediction and update
  logic signed [11:0] sample_re [1:3];
  logic signed [11:0] sample_im [1:3];
  logic signed [11:0] predict_re [4];
  logic signed [11:0] predict_im [4];
  logic signed [11:0] track_re [4];
  logic signed [11:0] track_im [4];

  always_ff @(posedge clk) begin
    if (take_data) begin
      for (int a = 1; a < 4; a++) begin
        sample_re[a] <= tone_record[24*a +: 12];
        sample_im[a] <= tone_record[24*a+12 +: 12];
      end
    end
    if (advance_go) begin
      for (int k = 0; k < 4; k++) begin
        predict_re[k] <= decided_re[decided_pop][k];
        predict_im[k] <= decided_im[decided_pop][k];
        track_re[k] <= predict_re[k];
        track_im[k] <= predict_im[k];
      end
    end
  end

  // broadcast the operand that every lane multiplies two cycles later
  // It serves the slot cycle of the next cycle, which is the present one
  // while a take holds the slot. A slot that starts without a take predicts
  // in its next cycle, before its decisions reach predict_re, so its first
  // one comes from the queue.
  logic [3:0] operand_cycle;

  assign operand_cycle = stall ? slot_cycle : slot_cycle + 4'd1;

  // The choice among the sources is registered apart from the sources, and
  // made after the registers. The take decision and the slot start come
  // from the refresh queue and the tone buffer's head through 20 gates, and
  // the sources lie at both ends of the die (the samples by the tone buffer,
  // the decisions by the lanes): a register of the chosen operand stood
  // between them, and its input path crossed the die twice. Now the
  // decision reaches only the three select registers, and each source
  // register takes its own candidate. A slot starts only while none is
  // busy, so slot_busy alone chooses between the queue's decisions and the
  // slot's predictions and tracks.
  logic               operand_sample;
  logic               operand_track;
  logic [2:0]         operand_select;
  logic signed [11:0] operand_tone_re;
  logic signed [11:0] operand_tone_im;
  logic signed [11:0] operand_sample_re;
  logic signed [11:0] operand_sample_im;
  logic signed [11:0] operand_queue_re;
  logic signed [11:0] operand_queue_im;

  assign operand_sample = (equalize_step != 3'd0) && (equalize_step != 3'd4);
  assign operand_track = slot_busy && (operand_cycle >= 4'd5) && (operand_cycle <= 4'd12);

  always_ff @(posedge clk) begin
    operand_select <= 3'b000;
    if (take_data) begin
      operand_select <= 3'b001;
    end else if (operand_sample) begin
      operand_select <= 3'b010;
    end else if (slot_go || operand_track) begin
      operand_select <= 3'b100;
    end
  end

  // The queue candidate's choice is registered from the next state, so that
  // its register stands with the decisions, predictions and tracks: decoded
  // from the slot registers, the choice crossed the die to them and the
  // chosen value crossed back (run 029).
  logic [3:0] pick_cycle_next;
  logic       pick_decided;
  logic       pick_predict;
  logic       pick_track;
  logic [1:0] pick_index;

  assign pick_cycle_next = (equalize_step_next != 3'd0) ? slot_cycle_next : slot_cycle_next + 4'd1;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pick_decided <= 1'b1;
      pick_predict <= 1'b0;
      pick_track <= 1'b0;
      pick_index <= 2'd0;
    end else begin
      pick_decided <= !slot_busy_next;
      pick_predict <= slot_busy_next && (pick_cycle_next >= 4'd5) && (pick_cycle_next <= 4'd8);
      pick_track <= slot_busy_next && (pick_cycle_next >= 4'd9) && (pick_cycle_next <= 4'd12);
      pick_index <= pick_cycle_next[1:0] - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    operand_tone_re <= tone_record[11:0];
    operand_tone_im <= tone_record[23:12];
    if (operand_sample) begin
      operand_sample_re <= sample_re[equalize_step[1:0]];
      operand_sample_im <= sample_im[equalize_step[1:0]];
    end
    if (pick_decided) begin
      operand_queue_re <= decided_re[decided_pop][0];
      operand_queue_im <= decided_im[decided_pop][0];
    end else if (pick_predict) begin
      operand_queue_re <= predict_re[pick_index];
      operand_queue_im <= predict_im[pick_index];
    end else if (pick_track) begin
      operand_queue_re <= track_re[pick_index];
      operand_queue_im <= track_im[pick_index];
    end
  end

  always_comb begin
    operand_re = '0;
    operand_im = '0;
    if (operand_select[0]) begin
      operand_re = operand_tone_re;
      operand_im = operand_tone_im;
    end else if (operand_select[1]) begin
      operand_re = operand_sample_re;
      operand_im = operand_sample_im;
    end else if (operand_select[2]) begin
      operand_re = operand_queue_re;
      operand_im = operand_queue_im;
    end
  end

  // unit choice: a W column of the held inverse first, then Gram products
  logic       unit_decide;
  logic       column_go;
  logic       gram_start;
  logic       gram_go;
  logic       launch;
  logic [7:0] gram_start_tone;

  assign unit_decide = (mode == MODE_BUILD) ? (build_phase == 2'd3) : (slot_busy & (slot_cycle == 4'd9) & ~stall);
  // The held inverse stays valid until its release, so a new one is taken only
  // from the cycle after the release has reached the hub. In a build frame a
  // Gram unit or a gap follows every W column unit: the Gram of the tone after
  // next is then summed before the hub can take it, and the gains never follow
  // the last W entries too closely.
  assign column_go = (column_active & ~column_wait) | (~column_active & inverse_valid & ~column_closing & ~release_last & (row_state != ROW_READY));
  assign gram_start_tone = (mode == MODE_BUILD) ? build_next[7:0] : queue[queue_gram[2:0]][7:0];
  assign gram_start = ~gram_active & gram_ready & ((mode == MODE_BUILD) ? (build_next < tone_count) : (queue_gram != queue_push));
  assign gram_go = gram_active | gram_start;
  assign launch = unit_decide & (column_go | gram_go);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      build_phase <= 2'd0;
    end else if (mode == MODE_BUILD) begin
      build_phase <= build_phase + 2'd1;
    end else begin
      build_phase <= 2'd0;
    end
  end

  // launch: H reads in the first two cycles, issues four cycles later
  // A gain unit launched after the release reads the row's own tone,
  // because the hub may already hold the next tone's inverse.
  always_comb begin
    load_valid_next = load_valid;
    load_phase_next = load_phase;
    load_column_next = load_column;
    load_tone_next = load_tone;
    load_sub_next = load_sub;
    load_bank_next = load_bank;
    if (launch) begin
      load_valid_next = 1'b1;
      load_phase_next = 2'd0;
      load_column_next = column_go;
      load_tone_next = column_go ? ((column_unit == 3'd4 && !column_closing) ? row_tone : inverse_tone) : (gram_active ? gram_tone : gram_start_tone);
      load_sub_next = column_go ? column_unit : {1'b0, gram_part};
      load_bank_next = (mode == MODE_BUILD) & bank_next;
    end else if (load_valid && !stall) begin
      load_phase_next = load_phase + 2'd1;
      if (load_phase == 2'd3) begin
        load_valid_next = 1'b0;
      end
    end
  end

  always_comb begin
    unit_valid_next = unit_valid;
    unit_count_next = unit_count;
    unit_column_next = unit_column;
    unit_sub_next = unit_sub;
    unit_bank_next = unit_bank;
    if (load_valid && load_phase == 2'd3 && !stall) begin
      unit_valid_next = 1'b1;
      unit_count_next = 2'd0;
      unit_column_next = load_column;
      unit_sub_next = load_sub;
      unit_bank_next = load_bank;
    end else if (unit_valid && !stall) begin
      unit_count_next = unit_count + 2'd1;
      if (unit_count == 2'd3) begin
        unit_valid_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_valid <= 1'b0;
      load_phase <= 2'd0;
      unit_valid <= 1'b0;
      unit_count <= 2'd0;
    end else begin
      load_valid <= load_valid_next;
      load_phase <= load_phase_next;
      unit_valid <= unit_valid_next;
      unit_count <= unit_count_next;
    end
  end

  always_ff @(posedge clk) begin
    load_column <= load_column_next;
    load_tone <= load_tone_next;
    load_sub <= load_sub_next;
    load_bank <= load_bank_next;
    unit_column <= unit_column_next;
    unit_sub <= unit_sub_next;
    unit_bank <= unit_bank_next;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gram_active <= 1'b0;
      gram_part <= 2'd0;
      column_active <= 1'b0;
      column_unit <= 3'd0;
      column_wait <= 1'b0;
      bank_next <= 1'b0;
      build_next <= 9'd0;
    end else begin
      if (launch) begin
        bank_next <= (mode == MODE_BUILD) & ~bank_next;
        if (column_go) begin
          column_active <= (column_unit != 3'd4);
          column_unit <= (column_unit == 3'd4) ? 3'd0 : column_unit + 3'd1;
        end else begin
          gram_active <= (gram_part != 2'd2);
          gram_part <= (gram_part == 2'd2) ? 2'd0 : gram_part + 2'd1;
          if (gram_start && mode == MODE_BUILD) begin
            build_next <= build_next + 9'd1;
          end
        end
      end
      if (ltf_go && head_first) begin
        build_next <= 9'd0;
        bank_next <= 1'b0;
      end
      if (unit_decide) begin
        column_wait <= launch & column_go & (mode == MODE_BUILD);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch && !column_go && gram_start) begin
      gram_tone <= gram_start_tone;
    end
  end

  // release the inverse after the last U read, keep the row's tone
  // The hub takes the clamp flag with the first column, which the W0 issue
  // of the third unit sends before this.
  assign inverse_release = unit_valid & unit_column & (unit_sub == 3'd3) & (unit_count == 2'd3) & ~stall;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      column_closing <= 1'b0;
      release_last <= 1'b0;
    end else begin
      if (launch && column_go && column_unit == 3'd3) begin
        column_closing <= 1'b1;
      end else if (inverse_release) begin
        column_closing <= 1'b0;
      end
      release_last <= inverse_release;
    end
  end

  assign row_tone_next = inverse_release ? inverse_tone : row_tone;

  always_ff @(posedge clk) begin
    row_tone <= row_tone_next;
    if (unit_valid && unit_column && unit_sub == 3'd0 && unit_count == 2'd0) begin
      column_shift <= inverse_shift;
    end
  end

  // W row write: at once while building, in cycles 8 and 9 of a data slot
  // A take's two W reads come first, so a half that meets one waits for
  // the next free cycle.
  assign row_free = ~take_data & ~take_last;
  assign row_due = (mode == MODE_BUILD) | (slot_busy & ~stall & (slot_cycle == 4'd8)) | row_deferred;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_deferred <= 1'b0;
    end else begin
      row_deferred <= (row_state == ROW_READY) & row_due & ~row_free;
    end
  end

  always_comb begin
    row_state_next = row_state;
    case (row_state)
      ROW_IDLE: begin
        if (inverse_release) begin
          row_state_next = ROW_WAIT;
        end
      end
      ROW_WAIT: begin
        if (row_valid) begin
          row_state_next = ROW_READY;
        end
      end
      ROW_READY: begin
        if (row_free && row_due) begin
          row_state_next = ROW_SECOND;
        end
      end
      default: begin
        if (row_free) begin
          row_state_next = ROW_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_state <= ROW_IDLE;
    end else begin
      row_state <= row_state_next;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      build_rows <= 9'd0;
    end else if (ltf_go && head_first) begin
      build_rows <= 9'd0;
    end else if (mode == MODE_BUILD && row_state == ROW_SECOND && row_free) begin
      build_rows <= build_rows + 9'd1;
    end
  end

  // refresh queue
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_push <= 4'd0;
      queue_gram <= 4'd0;
      queue_done <= 4'd0;
    end else begin
      if (slot_busy && slot_cycle == 4'd15 && !stall && do_update && update_refresh) begin
        queue_push <= queue_push + 4'd1;
      end
      if (launch && !column_go && gram_start && mode == MODE_DATA) begin
        queue_gram <= queue_gram + 4'd1;
      end
      if (row_state == ROW_SECOND && row_free && mode == MODE_DATA) begin
        queue_done <= queue_done + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_busy && slot_cycle == 4'd15 && !stall && do_update && update_refresh) begin
      queue[queue_push[2:0]] <= {update_parity, update_tone};
    end
  end

  // lane ports, each decoded from the lane's own copy of the state
  for (genvar i = 0; i < 4; i++) begin : g_lane
    mdet_sequencer_port u_port (
      .clk                 (clk),
      .core_rst_n          (core_rst_n),
      .take_data           (take_data),
      .head_tone           (head_tone),
      .build_next          (mode_next == MODE_BUILD),
      .row_state_next      (row_state_next),
      .row_tone_next       (row_tone_next),
      .slot_busy_next      (slot_busy_next),
      .slot_cycle_next     (slot_cycle_next),
      .do_equalize_next    (do_equalize_next),
      .do_predict_next     (do_predict_next),
      .do_update_next      (do_update_next),
      .equalize_step_next  (equalize_step_next),
      .stage_e_tone_next   (stage_e_tone_next),
      .update_tone_next    (update_tone_next),
      .tail_next           (tail_next),
      .tail_tone_next      (tail_tone_next),
      .ltf_busy_next       (ltf_busy_next),
      .ltf_cycle_next      (ltf_cycle_next),
      .ltf_tone_next       (ltf_tone_next),
      .load_valid_next     (load_valid_next),
      .load_phase_next     (load_phase_next),
      .load_column_next    (load_column_next),
      .load_tone_next      (load_tone_next),
      .load_sub_next       (load_sub_next),
      .load_bank_next      (load_bank_next),
      .unit_valid_next     (unit_valid_next),
      .unit_count_next     (unit_count_next),
      .unit_column_next    (unit_column_next),
      .unit_sub_next       (unit_sub_next),
      .unit_bank_next      (unit_bank_next),
      .h_enable            (h_enable[i]),
      .h_write             (h_write[i]),
      .h_address           (h_address[i]),
      .h_read_target       (h_read_target[i]),
      .h_write_track       (h_write_track[i]),
      .w_enable            (w_enable[i]),
      .w_write             (w_write[i]),
      .w_address           (w_address[i]),
      .w_row_half          (w_row_half[i]),
      .early_valid         (early_valid[i]),
      .early_op            (early_op[i]),
      .early_index         (early_index[i]),
      .early_bank          (early_bank[i]),
      .early_first         (early_first[i]),
      .early_last          (early_last[i])
    );
  end

  // multiplier issue of the cycle after next
  logic       issue_load;
  logic [2:0] issue_sub;
  logic [1:0] issue_count;

  assign issue_load = load_valid_next & (load_phase_next == 2'd3);
  assign issue_sub = issue_load ? load_sub_next : unit_sub_next;
  assign issue_count = issue_load ? 2'd0 : unit_count_next + 2'd1;

  // U entry k*4+j of the next W column issue
  // Decode it from the next state and register it. The hub's select and
  // the lanes' entry registers behind it then start at a flip-flop.
  always_ff @(posedge clk) begin
    case ({issue_sub, issue_count})
      5'd0, 5'd10: inverse_select <= 4'd12;
      5'd1, 5'd12: inverse_select <= 4'd13;
      5'd2, 5'd15: inverse_select <= 4'd14;
      5'd3, 5'd11: inverse_select <= 4'd4;
      5'd4, 5'd14: inverse_select <= 4'd8;
      5'd5, 5'd13: inverse_select <= 4'd9;
      default: inverse_select <= 4'd0;
    endcase
  end

  // lane clock, with a hold for the lane pipeline
  logic lane_busy;

  assign lane_busy = slot_busy | ltf_busy | (mode == MODE_BUILD) | load_valid | unit_valid | (tail != 2'd0) | column_active | column_closing | (row_state != ROW_IDLE);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold <= 3'd0;
    end else if (lane_busy) begin
      hold <= 3'd7;
    end else if (hold != 3'd0) begin
      hold <= hold - 3'd1;
    end
  end

  // The clock gates' enables come from registers through a few gates only.
  // A slot or D-LTF start is covered by the tone, stage and refresh terms
  // that it needs, since the full start conditions take most of a period
  // and the gates are clocked well ahead of their registers.
  assign lane_enable = lane_busy | (hold != 3'd0) | tone_valid | stage_e_valid | stage_p_valid | ~queue_empty;

  // the filter unit also works on open refreshes between slots
  assign filter_enable = lane_enable | ~queue_empty;

endmodule

// MDET sequencer lane port

module mdet_sequencer_port (
  input  logic       clk,
  input  logic       core_rst_n,

  // tone taken in this cycle
  input  logic       take_data,
  input  logic [7:0] head_tone,

  // next state of the sequencer
  input  logic       build_next,
  input  logic [1:0] row_state_next,
  input  logic [7:0] row_tone_next,
  input  logic       slot_busy_next,
  input  logic [3:0] slot_cycle_next,
  input  logic       do_equalize_next,
  input  logic       do_predict_next,
  input  logic       do_update_next,
  input  logic [2:0] equalize_step_next,
  input  logic [7:0] stage_e_tone_next,
  input  logic [7:0] update_tone_next,
  input  logic [1:0] tail_next,
  input  logic [7:0] tail_tone_next,
  input  logic       ltf_busy_next,
  input  logic [2:0] ltf_cycle_next,
  input  logic [7:0] ltf_tone_next,
  input  logic       load_valid_next,
  input  logic [1:0] load_phase_next,
  input  logic       load_column_next,
  input  logic [7:0] load_tone_next,
  input  logic [2:0] load_sub_next,
  input  logic       load_bank_next,
  input  logic       unit_valid_next,
  input  logic [1:0] unit_count_next,
  input  logic       unit_column_next,
  input  logic [2:0] unit_sub_next,
  input  logic       unit_bank_next,

  // H memory access
  output logic       h_enable,
  output logic       h_write,
  output logic [8:0] h_address,
  output logic [1:0] h_read_target,
  output logic       h_write_track,

  // W memory access
  output logic       w_enable,
  output logic       w_write,
  output logic [8:0] w_address,
  output logic       w_row_half,

  // multiplier issue
  output logic       early_valid,
  output logic [2:0] early_op,
  output logic [4:0] early_index,
  output logic       early_bank,
  output logic       early_first,
  output logic       early_last
);

  // operations, as in the lanes
  localparam logic [2:0] OP_EQUALIZE = 3'd0;
  localparam logic [2:0] OP_PREDICT = 3'd1;
  localparam logic [2:0] OP_TRACK = 3'd2;
  localparam logic [2:0] OP_GRAM = 3'd3;
  localparam logic [2:0] OP_COLUMN = 3'd4;

  localparam logic [1:0] TARGET_LTF = 2'd0;
  localparam logic [1:0] TARGET_ROW = 2'd1;
  localparam logic [1:0] TARGET_WORK = 2'd2;

  // row states, as in the sequencer
  localparam logic [1:0] ROW_READY = 2'd2;
  localparam logic [1:0] ROW_SECOND = 2'd3;

  // state copy
  logic       build;
  logic [1:0] row_state;
  logic [7:0] row_tone;
  logic       slot_busy;
  logic [3:0] slot_cycle;
  logic       do_equalize;
  logic       do_predict;
  logic       do_update;
  logic [2:0] equalize_step;
  logic       stall;
  logic       take_last;
  logic [7:0] take_tone;
  logic [7:0] stage_e_tone;
  logic [7:0] update_tone;
  logic [1:0] tail;
  logic [7:0] tail_tone;
  logic       ltf_busy;
  logic [2:0] ltf_cycle;
  logic [7:0] ltf_tone;
  logic       load_valid;
  logic [1:0] load_phase;
  logic [7:0] load_tone;
  logic       load_bank;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      build <= 1'b0;
      row_state <= 2'd0;
      slot_busy <= 1'b0;
      slot_cycle <= 4'd0;
      do_equalize <= 1'b0;
      do_predict <= 1'b0;
      do_update <= 1'b0;
      equalize_step <= 3'd0;
      take_last <= 1'b0;
      tail <= 2'd0;
      ltf_busy <= 1'b0;
      ltf_cycle <= 3'd0;
      load_valid <= 1'b0;
      load_phase <= 2'd0;
    end else begin
      build <= build_next;
      row_state <= row_state_next;
      slot_busy <= slot_busy_next;
      slot_cycle <= slot_cycle_next;
      do_equalize <= do_equalize_next;
      do_predict <= do_predict_next;
      do_update <= do_update_next;
      equalize_step <= equalize_step_next;
      take_last <= take_data;
      tail <= tail_next;
      ltf_busy <= ltf_busy_next;
      ltf_cycle <= ltf_cycle_next;
      load_valid <= load_valid_next;
      load_phase <= load_phase_next;
    end
  end

  always_ff @(posedge clk) begin
    row_tone <= row_tone_next;
    take_tone <= head_tone;
    stage_e_tone <= stage_e_tone_next;
    update_tone <= update_tone_next;
    tail_tone <= tail_tone_next;
    ltf_tone <= ltf_tone_next;
    load_tone <= load_tone_next;
    load_bank <= load_bank_next;
  end

  // W row write: at once while building, in cycles 8 and 9 of a data slot
  logic w_row_due;
  logic w_row_deferred;
  logic w_row_write;

  assign w_row_due = build | (slot_busy & ~stall & (slot_cycle == 4'd8)) | w_row_deferred;
  assign w_row_write = ((row_state == ROW_READY) & w_row_due) | (row_state == ROW_SECOND);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      w_row_deferred <= 1'b0;
    end else begin
      w_row_deferred <= (row_state == ROW_READY) & w_row_due & (take_data | take_last);
    end
  end
  assign w_row_half = (row_state == ROW_SECOND);

  // W memory port: a take's two reads, then row writes
  always_comb begin
    w_enable = 1'b0;
    w_write = 1'b0;
    w_address = {head_tone, 1'b0};
    if (take_data) begin
      w_enable = 1'b1;
    end else if (take_last) begin
      w_enable = 1'b1;
      w_address = {take_tone, 1'b1};
    end else if (w_row_write) begin
      w_enable = 1'b1;
      w_write = 1'b1;
      w_address = {row_tone, w_row_half};
    end
  end

  // the slot stands still while a take's entries issue
  assign stall = (equalize_step != 3'd0);

  // H memory port
  always_comb begin
    h_enable = 1'b0;
    h_write = 1'b0;
    h_address = {ltf_tone, 1'b0};
    h_read_target = TARGET_LTF;
    h_write_track = 1'b0;
    if (ltf_busy && (ltf_cycle == 3'd1 || ltf_cycle == 3'd3)) begin
      h_enable = 1'b1;
      h_address = {ltf_tone, ltf_cycle == 3'd3};
    end else if (ltf_busy && (ltf_cycle == 3'd5 || ltf_cycle == 3'd7)) begin
      h_enable = 1'b1;
      h_write = 1'b1;
      h_address = {ltf_tone, ltf_cycle == 3'd7};
    end else if (tail != 2'd0) begin
      h_enable = 1'b1;
      h_write = 1'b1;
      h_address = {tail_tone, tail[1]};
      h_write_track = 1'b1;
    end else if (!stall && slot_busy && do_update && (slot_cycle == 4'd7 || slot_cycle == 4'd8)) begin
      h_enable = 1'b1;
      h_address = {update_tone, slot_cycle == 4'd8};
      h_read_target = TARGET_ROW;
    end else if (!stall && slot_busy && do_equalize && (slot_cycle == 4'd14 || slot_cycle == 4'd15)) begin
      h_enable = 1'b1;
      h_address = {stage_e_tone, slot_cycle == 4'd15};
      h_read_target = TARGET_ROW;
    end else if (!stall && load_valid && (load_phase == 2'd0 || load_phase == 2'd1)) begin
      h_enable = 1'b1;
      h_address = {load_tone, load_phase == 2'd1};
      h_read_target = load_bank ? TARGET_ROW : TARGET_WORK;
    end
  end

  // multiplier issue of the cycle after next
  logic       issue_valid;
  logic       issue_column;
  logic [2:0] issue_sub;
  logic       issue_bank;
  logic [1:0] issue_count;

  always_comb begin
    issue_valid = 1'b1;
    issue_column = unit_column_next;
    issue_sub = unit_sub_next;
    issue_bank = unit_bank_next;
    issue_count = unit_count_next + 2'd1;
    if (load_valid_next && load_phase_next == 2'd3) begin
      issue_column = load_column_next;
      issue_sub = load_sub_next;
      issue_bank = load_bank_next;
      issue_count = 2'd0;
    end else if (!unit_valid_next || unit_count_next == 2'd3) begin
      issue_valid = 1'b0;
    end
  end

  // Decode the lanes' issue from the next state and register it here. The
  // port stands with the sequencer, and from a flip-flop the lane's
  // operand decode has the whole period for its wires across the macro row.
  logic       stall_next;
  logic       next_valid;
  logic [2:0] next_op;
  logic [4:0] next_index;
  logic       next_first;
  logic       next_last;

  assign stall_next = (equalize_step_next != 3'd0);

  always_comb begin
    next_valid = 1'b0;
    next_op = OP_EQUALIZE;
    next_index = {3'd0, slot_cycle_next[1:0] - 2'd1};
    next_first = 1'b1;
    next_last = 1'b1;
    if (stall_next) begin
      next_valid = 1'b1;
      next_index = {3'd0, equalize_step_next[1:0] - 2'd1};
      next_first = (equalize_step_next == 3'd1);
      next_last = (equalize_step_next == 3'd4);
    end else if (slot_busy_next && do_predict_next && slot_cycle_next >= 4'd5 && slot_cycle_next <= 4'd8) begin
      next_valid = 1'b1;
      next_op = OP_PREDICT;
      next_first = (slot_cycle_next == 4'd5);
      next_last = (slot_cycle_next == 4'd8);
    end else if (slot_busy_next && do_update_next && slot_cycle_next >= 4'd9 && slot_cycle_next <= 4'd12) begin
      next_valid = 1'b1;
      next_op = OP_TRACK;
    end else if (issue_valid && issue_column) begin
      next_valid = 1'b1;
      next_op = OP_COLUMN;
      next_index = {issue_sub, issue_count};
    end else if (issue_valid && ({issue_sub, issue_count} <= 5'd9)) begin
      next_valid = 1'b1;
      next_op = OP_GRAM;
      next_index = {issue_sub, issue_count};
    end
  end

  // reset values are the decode of the reset state
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      early_valid <= 1'b0;
      early_op <= OP_EQUALIZE;
      early_index <= 5'd3;
      early_first <= 1'b1;
      early_last <= 1'b1;
    end else begin
      early_valid <= next_valid;
      early_op <= next_op;
      early_index <= next_index;
      early_first <= next_first;
      early_last <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    early_bank <= issue_bank;
  end

endmodule
