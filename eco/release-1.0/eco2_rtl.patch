diff -ru a/rtl/gw_media.sv b/rtl/gw_media.sv
--- a/rtl/gw_media.sv
+++ b/rtl/gw_media.sv
@@ -65,6 +65,7 @@
   output logic [7:0]   st_pending,
   output logic [7:0]   underrun_set,
   output logic [7:0]   drained_set,
+  output logic [7:0]   tu_seen_set,
   output logic [255:0] st_nco_word,
   output logic [255:0] st_integrator,
   output logic [255:0] st_ratio,
@@ -206,6 +207,7 @@
       .frame_fill       (frame_fill[s*8 +: 8]),
       .underrun         (underrun_set[s]),
       .drained          (drained_set[s]),
+      .tu_seen          (tu_seen_set[s]),
       .align_due        (align_due[s]),
       .update_due       (update_due[s]),
       .offset_saturated (offset_saturated[s]),
diff -ru a/rtl/gw_regs.sv b/rtl/gw_regs.sv
--- a/rtl/gw_regs.sv
+++ b/rtl/gw_regs.sv
@@ -87,7 +87,8 @@
   input  logic         overflow_valid,
   input  logic [4:0]   overflow_channel,
   input  logic [7:0]   underrun_set,
-  input  logic [7:0]   drained_set
+  input  logic [7:0]   drained_set,
+  input  logic [7:0]   tu_seen_set
 );
 
   localparam logic [31:0] BLOCK_ID  = 32'h4757_4156;
@@ -197,6 +198,7 @@
   logic [18:0] stream_cfg [8];
   logic [7:0]  underrun;
   logic [7:0]  drained;
+  logic [7:0]  tu_seen;
 
   for (genvar s = 0; s < 8; s++) begin : g_stream
     logic in_this;
@@ -225,11 +227,14 @@
       if (!rst_n) begin
         underrun[s] <= 1'b0;
         drained[s]  <= 1'b0;
+        tu_seen[s]  <= 1'b0;
       end else begin
         underrun[s] <= underrun_set[s] ||
                        (underrun[s] && !(in_this && stream_reg == 3'd1 && acc_wdata[4]));
         drained[s]  <= drained_set[s] ||
                        (drained[s] && !(in_this && stream_reg == 3'd1 && acc_wdata[5]));
+        tu_seen[s]  <= tu_seen_set[s] ||
+                       (tu_seen[s] && !(in_this && stream_reg == 3'd1 && acc_wdata[3]));
       end
     end
   end
@@ -388,8 +393,8 @@
       3'd0: stream_data[18:0] = stream_cfg[stream_sel];
       3'd1: stream_data[15:0] = {st_expected[8*stream_sel +: 8], 1'b0,
                                  st_pending[stream_sel], drained[stream_sel],
-                                 underrun[stream_sel], 1'b0, st_tu[stream_sel],
-                                 st_state[2*stream_sel +: 2]};
+                                 underrun[stream_sel], tu_seen[stream_sel],
+                                 st_tu[stream_sel], st_state[2*stream_sel +: 2]};
       3'd2: stream_data       = nco_nominal[32*stream_sel +: 32];
       3'd3: stream_data       = st_nco_word[32*stream_sel +: 32];
       3'd4: stream_data       = st_integrator[32*stream_sel +: 32];
diff -ru a/rtl/gw_stream_ctl.sv b/rtl/gw_stream_ctl.sv
--- a/rtl/gw_stream_ctl.sv
+++ b/rtl/gw_stream_ctl.sv
@@ -53,6 +53,7 @@
   // status pulses
   output logic        underrun,
   output logic        drained,
+  output logic        tu_seen,
 
   // work left for the MCR by the last tick
   output logic        align_due,
@@ -74,6 +75,7 @@
   logic [31:0] ratio_next;
   logic [15:0] packet_index;
   logic [31:0] packet_stamp;
+  logic        packet_uncertain;
 
   // -----------------------------------------------------------------
   // Advance and checks of the tick
@@ -178,6 +180,7 @@
       pending          <= 1'b0;
       underrun         <= 1'b0;
       drained          <= 1'b0;
+      tu_seen          <= 1'b0;
       align_due        <= 1'b0;
       update_due       <= 1'b0;
       offset_saturated <= 1'b0;
@@ -203,10 +206,11 @@
 
       underrun <= tick && underrun_hit;
       drained  <= tick_drain;
+      tu_seen  <= commit_accept && commit_tu;
 
       if (tick) begin
         align_due  <= state == ALIGN;
-        update_due <= packet_hit;
+        update_due <= packet_hit && !packet_uncertain;
       end
 
       if (tick_packet) begin
@@ -322,8 +326,9 @@
 
   // Pending packet
   always_ff @(posedge packet_clk) begin
-    packet_index <= commit_first;
-    packet_stamp <= commit_timestamp;
+    packet_index     <= commit_first;
+    packet_stamp     <= commit_timestamp;
+    packet_uncertain <= commit_tu;
   end
 
 endmodule
diff -ru a/rtl/gwyniad_avtp.sv b/rtl/gwyniad_avtp.sv
--- a/rtl/gwyniad_avtp.sv
+++ b/rtl/gwyniad_avtp.sv
@@ -175,6 +175,7 @@
   logic [7:0]   st_pending;
   logic [7:0]   underrun_set;
   logic [7:0]   drained_set;
+  logic [7:0]   tu_seen_set;
   logic [255:0] st_nco_word;
   logic [255:0] st_integrator;
   logic [255:0] st_ratio;
@@ -292,7 +293,8 @@
     .overflow_valid     (overflow_valid),
     .overflow_channel   (overflow_channel),
     .underrun_set       (underrun_set),
-    .drained_set        (drained_set)
+    .drained_set        (drained_set),
+    .tu_seen_set        (tu_seen_set)
   );
 
   // ---------------------------------------------------------------
@@ -401,6 +403,7 @@
     .st_pending         (st_pending),
     .underrun_set       (underrun_set),
     .drained_set        (drained_set),
+    .tu_seen_set        (tu_seen_set),
     .st_nco_word        (st_nco_word),
     .st_integrator      (st_integrator),
     .st_ratio           (st_ratio),
