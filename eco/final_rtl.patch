--- a/rtl/mdet.sv
+++ b/rtl/mdet.sv
@@ -227,6 +227,7 @@
     .tone_record     (tone_record),
     .noise           (noise),
     .mu              (mu),
+    .pilot_mu        (pilot_mu),
     .refresh_share   (refresh_share),
     .out_gain        (out_gain),
     .ltf_take        (ltf_take),
--- a/rtl/mdet_sequencer.sv
+++ b/rtl/mdet_sequencer.sv
@@ -12,6 +12,7 @@
   // settings
   input  logic [15:0]  noise,
   input  logic [3:0]   mu,
+  input  logic [3:0]   pilot_mu,
   input  logic         refresh_share,
   input  logic [7:0]   out_gain [4],
 
@@ -106,6 +107,8 @@
   logic [1:0] packet_mod;
   logic [15:0] packet_noise;
   logic [4:0] packet_track_shift;
+  logic       packet_pilot_track;
+  logic [4:0] packet_pilot_shift;
   logic       packet_share;
   logic [7:0] packet_out_gain [4];
   logic [3:0] data_symbol;
@@ -121,6 +124,9 @@
   logic       equalize_pilot;
   logic       equalize_sym_last;
   logic       equalize_pkt_last;
+  logic [1:0] equalize_known;
+  logic [1:0] equalize_pilot_sign;
+  logic       predict_known;
   logic [7:0] predict_tone;
   logic [7:0] update_tone;
   logic       update_refresh;
@@ -264,6 +270,8 @@
       packet_mod <= 2'd0;
       packet_noise <= 16'd0;
       packet_track_shift <= 5'd0;
+      packet_pilot_track <= 1'b0;
+      packet_pilot_shift <= 5'd0;
       packet_share <= 1'b0;
       for (int k = 0; k < 4; k++) begin
         packet_out_gain[k] <= 8'd0;
@@ -273,6 +281,8 @@
       packet_mod <= tone_record[108:107];
       packet_noise <= noise;
       packet_track_shift <= ((mu >= 4'd2) && (mu <= 4'd12)) ? 5'd13 + 5'(mu) : 5'd25;
+      packet_pilot_track <= tone_record[109] & ~tone_record[106];
+      packet_pilot_shift <= ((pilot_mu >= 4'd2) && (pilot_mu <= 4'd12)) ? 5'd13 + 5'(pilot_mu) : 5'd25;
       packet_share <= refresh_share;
       for (int k = 0; k < 4; k++) begin
         packet_out_gain[k] <= out_gain[k];
@@ -283,7 +293,6 @@
   assign nsts = packet_nsts;
   // pilots are BPSK whatever the data constellation
   assign modulation = equalize_pilot ? 2'd0 : packet_mod;
-  assign track_shift = packet_track_shift;
   assign filter_noise = packet_noise;
   assign result_nsts = packet_nsts;
   assign result_out_gain = packet_out_gain;
@@ -388,6 +397,9 @@
       equalize_pilot <= head_pilot;
       equalize_sym_last <= head_sym_last;
       equalize_pkt_last <= head_pkt_last;
+      equalize_known[0] <= head_pilot & packet_pilot_track;
+      equalize_known[1] <= head_pilot & packet_pilot_track & packet_nsts[0];
+      equalize_pilot_sign <= tone_record[113:112];
     end
     if (advance_go) begin
       update_refresh <= stage_p_refresh;
@@ -469,7 +481,14 @@
   logic signed [11:0] predict_im [4];
   logic signed [11:0] track_re [4];
   logic signed [11:0] track_im [4];
+  logic signed [11:0] known_re [2];
 
+  // known pilot values, stream k in bit k, 0 for +1
+  assign known_re[0] = equalize_pilot_sign[0] ? -12'sd512 : 12'sd512;
+  assign known_re[1] = equalize_pilot_sign[1] ? -12'sd512 : 12'sd512;
+
+  // A traveling pilot replaces the real part of the decision alone, since
+  // pilots are sliced as BPSK and their imaginary decisions are already zero.
   always_ff @(posedge clk) begin
     if (take_data) begin
       for (int a = 1; a < 4; a++) begin
@@ -484,6 +503,22 @@
         track_re[k] <= predict_re[k];
         track_im[k] <= predict_im[k];
       end
+      for (int k = 0; k < 2; k++) begin
+        if (equalize_known[k]) begin
+          predict_re[k] <= known_re[k];
+        end
+      end
+    end
+  end
+
+  // step size of the tone in update, pilot step for a known pilot
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      predict_known <= 1'b0;
+      track_shift <= 5'd0;
+    end else if (advance_go) begin
+      predict_known <= equalize_known[0];
+      track_shift <= predict_known ? packet_pilot_shift : packet_track_shift;
     end
   end
 
