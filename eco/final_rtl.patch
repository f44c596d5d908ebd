--- a/rtl/mdet.sv
+++ b/rtl/mdet.sv
@@ -231,6 +231,7 @@
     .tone_alone      (tone_alone),
     .noise           (noise),
     .mu              (mu),
+    .pilot_mu        (pilot_mu),
     .refresh_share   (refresh_share),
     .out_gain        (out_gain),
     .ltf_take        (ltf_take),
--- a/rtl/mdet_sequencer.sv
+++ b/rtl/mdet_sequencer.sv
@@ -13,6 +13,7 @@
   // settings
   input  logic [15:0]  noise,
   input  logic [3:0]   mu,
+  input  logic [3:0]   pilot_mu,
   input  logic         refresh_share,
   input  logic [7:0]   out_gain [4],
 
@@ -108,6 +109,8 @@
   logic [1:0] packet_mod;
   logic [15:0] packet_noise;
   logic [4:0] packet_track_shift;
+  logic       packet_pilot_track;
+  logic [4:0] packet_pilot_shift;
   logic       packet_share;
   logic [7:0] packet_out_gain [4];
   logic [3:0] data_symbol;
@@ -155,10 +158,16 @@
   logic       flight_pilot [2];
   logic       flight_sym_last [2];
   logic       flight_pkt_last [2];
+  logic [1:0] flight_known [2];
+  logic [1:0] flight_pilot_sign [2];
 
   // decisions of the tones equalized and not yet predicted
   logic signed [11:0] decided_re [3][4];
   logic signed [11:0] decided_im [3][4];
+  logic [1:0] result_known;
+  logic [1:0] result_pilot_sign;
+  logic       decided_known [3];
+  logic       predict_known;
   logic [1:0] decided_push;
   logic [1:0] decided_pop;
 
@@ -319,6 +328,8 @@
       packet_mod <= 2'd0;
       packet_noise <= 16'd0;
       packet_track_shift <= 5'd0;
+      packet_pilot_track <= 1'b0;
+      packet_pilot_shift <= 5'd0;
       packet_share <= 1'b0;
       for (int k = 0; k < 4; k++) begin
         packet_out_gain[k] <= 8'd0;
@@ -328,6 +339,8 @@
       packet_mod <= tone_record[108:107];
       packet_noise <= noise;
       packet_track_shift <= ((mu >= 4'd2) && (mu <= 4'd12)) ? 5'd13 + 5'(mu) : 5'd25;
+      packet_pilot_track <= tone_record[109] & ~tone_record[106];
+      packet_pilot_shift <= ((pilot_mu >= 4'd2) && (pilot_mu <= 4'd12)) ? 5'd13 + 5'(pilot_mu) : 5'd25;
       packet_share <= refresh_share;
       for (int k = 0; k < 4; k++) begin
         packet_out_gain[k] <= out_gain[k];
@@ -338,7 +351,6 @@
   assign nsts = packet_nsts;
   // pilots are BPSK whatever the data constellation
   assign modulation = equalize_pilot ? 2'd0 : packet_mod;
-  assign track_shift = packet_track_shift;
   assign filter_noise = packet_noise;
   assign result_nsts = packet_nsts;
   assign result_out_gain = packet_out_gain;
@@ -575,6 +587,9 @@
       flight_pilot[flight_write] <= head_pilot;
       flight_sym_last[flight_write] <= head_sym_last;
       flight_pkt_last[flight_write] <= head_pkt_last;
+      flight_known[flight_write][0] <= head_pilot & packet_pilot_track;
+      flight_known[flight_write][1] <= head_pilot & packet_pilot_track & packet_nsts[0];
+      flight_pilot_sign[flight_write] <= tone_record[113:112];
     end
     if (flight[6]) begin
       equalize_pilot <= flight_pilot[flight_read];
@@ -604,10 +619,32 @@
     end
   end
 
+  // known pilot values, stream k in bit k, 0 for +1
+  // Keep them with the word, because a take two on reuses the entry.
+  logic signed [11:0] known_re [2];
+
+  always_ff @(posedge clk) begin
+    if (result_valid) begin
+      result_known <= flight_known[flight_read];
+      result_pilot_sign <= flight_pilot_sign[flight_read];
+    end
+  end
+
+  assign known_re[0] = result_pilot_sign[0] ? -12'sd512 : 12'sd512;
+  assign known_re[1] = result_pilot_sign[1] ? -12'sd512 : 12'sd512;
+
+  // A traveling pilot replaces the real part of the decision alone, since
+  // pilots are sliced as BPSK and their imaginary decisions are already zero.
   always_ff @(posedge clk) begin
     if (flight[8]) begin
       decided_re[decided_push] <= decision_all_re;
       decided_im[decided_push] <= decision_all_im;
+      decided_known[decided_push] <= result_known[0];
+      for (int k = 0; k < 2; k++) begin
+        if (result_known[k]) begin
+          decided_re[decided_push][k] <= known_re[k];
+        end
+      end
     end
   end
 
@@ -636,6 +673,17 @@
     end
   end
 
+  // step size of the tone in update, pilot step for a known pilot
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      predict_known <= 1'b0;
+      track_shift <= 5'd0;
+    end else if (advance_go) begin
+      predict_known <= decided_known[decided_pop];
+      track_shift <= predict_known ? packet_pilot_shift : packet_track_shift;
+    end
+  end
+
   // broadcast the operand that every lane multiplies two cycles later
   // It serves the slot cycle of the next cycle, which is the present one
   // while a take holds the slot. A slot that starts without a take predicts
