// MDET register ring

module mdet_ring (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_reset_n,

  // ring ports
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  input  logic        ring_shift,
  input  logic        ring_update,

  // core settings
  output logic [15:0] noise,
  output logic [3:0]  mu,
  output logic [3:0]  pilot_mu,
  output logic        refresh_share,
  output logic [7:0]  out_gain [4],
  output logic        accept_enable,

  // core events
  input  logic        packet_done,
  input  logic        clamp_event
);

  localparam int CHAIN_BITS = 8 * mdet_pkg::RING_BYTES;
  localparam int SETTING_BITS = 57;

  // settings field order: out_gain3..0, refresh, pilot_mu, mu, noise
  localparam logic [SETTING_BITS-1:0] SETTINGS_RESET = {
    8'h40, 8'h40, 8'h40, 8'h40, 1'b0, 4'h4, 4'h5, 16'h0100
  };

  // chain bytes 11 down to 0
  localparam logic [CHAIN_BITS-1:0] CHAIN_RESET = {
    8'h00, 8'h00, 8'h01,
    8'h40, 8'h40, 8'h40, 8'h40, 8'h00, 8'h04, 8'h05, 8'h01, 8'h00
  };

  // ring_clk domain
  logic [CHAIN_BITS-1:0]   chain;
  logic [1:0]              startup;
  logic                    ring_ready;
  logic                    ring_running;
  logic [SETTING_BITS-1:0] pending_settings;
  logic                    settings_pending;
  logic [SETTING_BITS-1:0] transfer_settings;
  logic                    settings_request;
  logic                    settings_open;
  logic                    settings_start;
  logic                    settings_update;
  logic                    status_ack;
  logic                    status_capture;
  logic [1:0]              status_check;
  logic                    status_commit;
  logic [7:0]              staged_packets;
  logic [7:0]              staged_clamps;
  logic [7:0]              packet_total;
  logic [7:0]              clamp_total;
  logic [8:0]              clamp_sum;
  logic [7:0]              status_byte;
  logic                    core_running_seen;
  logic                    reload_seen;
  logic                    settings_ack_seen;
  logic                    status_request_seen;

  // clk domain
  logic                    core_running;
  logic                    reload_request;
  logic                    settings_ack;
  logic                    settings_capture;
  logic [1:0]              settings_check;
  logic                    settings_commit;
  logic [SETTING_BITS-1:0] staged_settings;
  logic [SETTING_BITS-1:0] settings;
  logic                    status_request;
  logic                    status_start;
  logic [7:0]              packet_count;
  logic [7:0]              clamp_count;
  logic [7:0]              packet_batch;
  logic [7:0]              clamp_batch;
  logic                    ring_running_seen;
  logic                    settings_request_seen;
  logic                    status_ack_seen;

  // ring_clk domain

  // synchronize core levels into ring_clk
  mdet_sync u_core_running_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (core_running),
    .q     (core_running_seen)
  );

  mdet_sync u_reload_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (reload_request),
    .q     (reload_seen)
  );

  mdet_sync u_settings_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (settings_ack),
    .q     (settings_ack_seen)
  );

  mdet_sync u_status_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (status_request),
    .q     (status_request_seen)
  );

  // flag ring out of reset
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_running <= 1'b0;
    end else begin
      ring_running <= 1'b1;
    end
  end

  // Count the first three cycles after reset, in which shift and update are
  // ignored while the synchronized core levels settle.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      startup <= 2'd0;
    end else if (!ring_ready) begin
      startup <= startup + 2'd1;
    end
  end

  assign ring_ready = &startup;
  assign settings_update = ring_ready & ring_update & ~ring_shift;

  // build status byte
  assign status_byte = {6'd0, settings_pending | reload_seen | settings_open, ~core_running_seen};

  // shift chain and status load
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      chain <= CHAIN_RESET;
    end else if (ring_ready & ring_shift) begin
      chain <= {ring_in, chain[CHAIN_BITS-1:8]};
    end else if (settings_update) begin
      chain[95:72] <= {clamp_total, packet_total, status_byte};
    end
  end

  assign ring_out = chain[7:0];

  // capture pending settings at the update
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      pending_settings <= SETTINGS_RESET;
    end else if (settings_update) begin
      pending_settings <= {chain[71:40], chain[32], chain[27:24], chain[19:16], chain[15:0]};
    end
  end

  // open a settings transfer
  assign settings_open = settings_request | settings_ack_seen;
  assign settings_start = ~settings_open & core_running_seen & (settings_pending | reload_seen);

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      settings_pending <= 1'b0;
    end else if (settings_update | (settings_request & ~core_running_seen)) begin
      settings_pending <= 1'b1;
    end else if (settings_start) begin
      settings_pending <= 1'b0;
    end
  end

  // Drop the request when the core acknowledges, and also when the core goes
  // into reset, because its acknowledge then never comes. The settings stay
  // pending and go out again once the core has left reset.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      settings_request <= 1'b0;
    end else if (settings_start) begin
      settings_request <= 1'b1;
    end else if (settings_ack_seen | ~core_running_seen) begin
      settings_request <= 1'b0;
    end
  end

  // hold transfer bytes from request to acknowledge
  always_ff @(posedge ring_clk) begin
    if (settings_start) begin
      transfer_settings <= pending_settings;
    end
  end

  // acknowledge status batch
  assign status_capture = status_request_seen & ~status_ack;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      status_ack <= 1'b0;
    end else if (status_capture) begin
      status_ack <= 1'b1;
    end else if (!status_request_seen) begin
      status_ack <= 1'b0;
    end
  end

  // capture status batch
  always_ff @(posedge ring_clk) begin
    if (status_capture) begin
      staged_packets <= packet_batch;
      staged_clamps <= clamp_batch;
    end
  end

  // Commit the batch only if the core stayed out of reset for three cycles
  // after the capture. The synchronized request lags a core reset by up to
  // three cycles, so a capture in that window is never counted.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      status_check <= 2'd0;
    end else if (status_capture) begin
      status_check <= 2'd1;
    end else if (!core_running_seen) begin
      status_check <= 2'd0;
    end else if (status_check != 2'd0) begin
      status_check <= status_check + 2'd1;
    end
  end

  assign status_commit = (status_check == 2'd3) & core_running_seen;

  // add batch to totals
  assign clamp_sum = {1'b0, clamp_total} + {1'b0, staged_clamps};

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      packet_total <= 8'd0;
      clamp_total <= 8'd0;
    end else if (status_commit) begin
      packet_total <= packet_total + staged_packets;
      clamp_total <= clamp_sum[8] ? 8'hff : clamp_sum[7:0];
    end
  end

  // clk domain

  // synchronize ring levels into clk
  mdet_sync u_ring_level_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ring_running),
    .q     (ring_running_seen)
  );

  mdet_sync u_settings_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (settings_request),
    .q     (settings_request_seen)
  );

  mdet_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (status_ack_seen)
  );

  // flag core out of reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // Ask for a reload from the second cycle after reset until the settings are
  // taken. By then the ring level synchronizer, which clears to "ring in
  // reset", shows the ring's true state.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reload_request <= 1'b0;
    end else begin
      reload_request <= core_running & ~accept_enable;
    end
  end

  // acknowledge settings transfer
  assign settings_capture = settings_request_seen & ~settings_ack;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settings_ack <= 1'b0;
    end else if (settings_capture) begin
      settings_ack <= 1'b1;
    end else if (!settings_request_seen) begin
      settings_ack <= 1'b0;
    end
  end

  // capture settings into staging
  always_ff @(posedge clk) begin
    if (settings_capture) begin
      staged_settings <= transfer_settings;
    end
  end

  // Commit the staging register only if the ring stayed out of reset for three
  // cycles after the capture. The synchronized request lags a ring reset by up
  // to three cycles, and bytes captured in that window are not trusted.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settings_check <= 2'd0;
    end else if (settings_capture) begin
      settings_check <= 2'd1;
    end else if (!ring_running_seen) begin
      settings_check <= 2'd0;
    end else if (settings_check != 2'd0) begin
      settings_check <= settings_check + 2'd1;
    end
  end

  assign settings_commit = (settings_check == 2'd3) & ring_running_seen;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settings <= SETTINGS_RESET;
    end else if (settings_commit) begin
      settings <= staged_settings;
    end
  end

  // Accept tones once the reload is committed, or at once with the reset
  // values while the ring is in reset.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accept_enable <= 1'b0;
    end else if (settings_commit | (reload_request & ~ring_running_seen)) begin
      accept_enable <= 1'b1;
    end
  end

  assign noise = settings[15:0];
  assign mu = settings[19:16];
  assign pilot_mu = settings[23:20];
  assign refresh_share = settings[24];

  for (genvar stream = 0; stream < 4; stream++) begin : g_out_gain
    assign out_gain[stream] = settings[25 + 8 * stream +: 8];
  end

  // open a status transfer
  assign status_start = ~status_request & ~status_ack_seen & ((packet_count != 8'd0) | (clamp_count != 8'd0));

  // Clear the counts while the ring is in reset, because the ring's totals
  // restart from zero and a batch in flight is lost with them.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
    end else if (!ring_running_seen) begin
      status_request <= 1'b0;
    end else if (status_start) begin
      status_request <= 1'b1;
    end else if (status_ack_seen) begin
      status_request <= 1'b0;
    end
  end

  // count events between batches
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      packet_count <= 8'd0;
      clamp_count <= 8'd0;
    end else if (!ring_running_seen) begin
      packet_count <= 8'd0;
      clamp_count <= 8'd0;
    end else if (status_start) begin
      packet_count <= {7'd0, packet_done};
      clamp_count <= {7'd0, clamp_event};
    end else begin
      packet_count <= packet_count + {7'd0, packet_done};
      if (clamp_count != 8'hff) begin
        clamp_count <= clamp_count + {7'd0, clamp_event};
      end
    end
  end

  // hold batch from request to acknowledge
  always_ff @(posedge clk) begin
    if (status_start) begin
      packet_batch <= packet_count;
      clamp_batch <= clamp_count;
    end
  end

endmodule
