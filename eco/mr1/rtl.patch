--- a/rtl/veq.sv
+++ b/rtl/veq.sv
@@ -74,6 +74,8 @@
   logic                 bypass_set;
   logic                 bypass_clear;
   logic                 short_notice_clear;
+  logic                 output_clipped;
+  logic                 output_clipped_clear;
   logic                 bank_request;
   logic                 bank_write;
   logic [8:0]           bank_address;
@@ -197,6 +199,8 @@
     .flag_waiting       (flag_waiting),
     .waiting_profile    (waiting_profile),
     .short_notice_clear (short_notice_clear),
+    .output_clipped     (output_clipped),
+    .output_clipped_clear (output_clipped_clear),
     .ctrl_bypass        (ctrl_bypass),
     .adapt_enable       (adapt_enable),
     .start_profile      (start_profile),
@@ -353,7 +357,9 @@
     .out_q            (out_q),
     .out_dec_i        (out_dec_i),
     .out_dec_q        (out_dec_q),
-    .out_profile      (out_profile)
+    .out_profile      (out_profile),
+    .output_clipped_clear (output_clipped_clear),
+    .output_clipped   (output_clipped)
   );
 
   // Chains are stitched in the back end
--- a/rtl/veq_datapath.sv
+++ b/rtl/veq_datapath.sv
@@ -28,7 +28,9 @@
   output logic [11:0]        out_q,
   output logic [4:0]         out_dec_i,
   output logic [4:0]         out_dec_q,
-  output logic [3:0]         out_profile
+  output logic [3:0]         out_profile,
+  input  logic               output_clipped_clear,
+  output logic               output_clipped
 );
 
   localparam int SWAP_CLONES = TAPS;
@@ -310,7 +312,9 @@
     .out_q           (out_q),
     .out_dec_i       (out_dec_i),
     .out_dec_q       (out_dec_q),
-    .out_profile     (out_profile)
+    .out_profile     (out_profile),
+    .output_clipped_clear (output_clipped_clear),
+    .output_clipped  (output_clipped)
   );
 
 endmodule
--- a/rtl/veq_output_stage.sv
+++ b/rtl/veq_output_stage.sv
@@ -21,7 +21,9 @@
   output logic [11:0] out_q,
   output logic [4:0]  out_dec_i,
   output logic [4:0]  out_dec_q,
-  output logic [3:0]  out_profile
+  output logic [3:0]  out_profile,
+  input  logic        output_clipped_clear,
+  output logic        output_clipped
 );
 
   logic        clk_s8;
@@ -32,6 +34,10 @@
   logic [11:0] y_q_s9;
   logic [1:0]  sample_valid_s9;
   logic        equalized;
+  logic [11:0] out_i_next;
+  logic [11:0] out_q_next;
+  logic        clipped;
+  logic        output_clipped_q;
 
   veq_clock_gate u_gate_s8 (
     .clk         (clk),
@@ -73,6 +79,12 @@
   // Mask the decisions and the profile outside equalized symbols
   assign equalized = valid_s9 & ~bypass_s9[4];
 
+  // Choose each sample half
+  assign out_i_next[5:0] = (bypass_s9[0] ? bypass_i_s9[5:0] : y_i_s9[5:0]) & {6{sample_valid_s9[0]}};
+  assign out_i_next[11:6] = (bypass_s9[1] ? bypass_i_s9[11:6] : y_i_s9[11:6]) & {6{sample_valid_s9[0]}};
+  assign out_q_next[5:0] = (bypass_s9[2] ? bypass_q_s9[5:0] : y_q_s9[5:0]) & {6{sample_valid_s9[1]}};
+  assign out_q_next[11:6] = (bypass_s9[3] ? bypass_q_s9[11:6] : y_q_s9[11:6]) & {6{sample_valid_s9[1]}};
+
   // Drive the east pins from the decisions and the chosen sample, with zero in an empty cycle
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -86,14 +98,29 @@
     end else begin
       out_valid <= valid_s9;
       out_frame_start <= valid_s9 & frame_start_s9;
-      out_i[5:0] <= (bypass_s9[0] ? bypass_i_s9[5:0] : y_i_s9[5:0]) & {6{sample_valid_s9[0]}};
-      out_i[11:6] <= (bypass_s9[1] ? bypass_i_s9[11:6] : y_i_s9[11:6]) & {6{sample_valid_s9[0]}};
-      out_q[5:0] <= (bypass_s9[2] ? bypass_q_s9[5:0] : y_q_s9[5:0]) & {6{sample_valid_s9[1]}};
-      out_q[11:6] <= (bypass_s9[3] ? bypass_q_s9[11:6] : y_q_s9[11:6]) & {6{sample_valid_s9[1]}};
+      out_i <= out_i_next;
+      out_q <= out_q_next;
       out_dec_i <= decision_i & {5{equalized}};
       out_dec_q <= decision_q & {5{equalized}};
       out_profile <= profile & {4{equalized}};
     end
   end
 
+  // Flag an equalized symbol at either rail
+  assign clipped = equalized & (out_i_next == 12'h800 | out_i_next == 12'h7FF
+                                | out_q_next == 12'h800 | out_q_next == 12'h7FF);
+
+  // Record a clipped output, a set in the same cycle wins over a clear
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      output_clipped_q <= 1'b0;
+    end else if (clipped) begin
+      output_clipped_q <= 1'b1;
+    end else if (output_clipped_clear) begin
+      output_clipped_q <= 1'b0;
+    end
+  end
+
+  assign output_clipped = output_clipped_q;
+
 endmodule
--- a/rtl/veq_reg_core.sv
+++ b/rtl/veq_reg_core.sv
@@ -24,6 +24,9 @@
   input  logic        flag_waiting,
   input  logic [3:0]  waiting_profile,
   output logic        short_notice_clear,
+  // output status
+  input  logic        output_clipped,
+  output logic        output_clipped_clear,
   // control
   output logic        ctrl_bypass,
   output logic        adapt_enable,
@@ -39,7 +42,7 @@
   input  logic [31:0] bank_rdata
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h5645_5100 + LINEAR_TAPS;
+  localparam logic [31:0] IDENTIFIER = 32'h5645_5110 + LINEAR_TAPS;
 
   localparam logic [7:0] ADDRESS_ID        = 8'h00;
   localparam logic [7:0] ADDRESS_CTRL      = 8'h01;
@@ -113,7 +116,7 @@
       end else if (select_ctrl) begin
         read_value = {24'd0, start_profile_q, 2'd0, adapt_q, bypass_q};
       end else if (select_status) begin
-        read_value = {12'd0, waiting_profile, 3'd0, flag_waiting, switch_pending ? pending_target : 4'd0,
+        read_value = {12'd0, waiting_profile, 2'd0, output_clipped, flag_waiting, switch_pending ? pending_target : 4'd0,
                       committed_profile, switch_pending, kernel_valid, bank_error_q, short_notice};
       end else if (select_bank_addr) begin
         read_value = {23'd0, bank_pointer_q};
@@ -197,6 +200,7 @@
   end
 
   assign short_notice_clear = write_status & request_wdata[0];
+  assign output_clipped_clear = write_status & request_wdata[13];
 
   assign core_ack      = ack_q;
   assign core_rdata    = rdata_q;
