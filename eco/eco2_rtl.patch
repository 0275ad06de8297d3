diff -ru a/rtl/gw_media.sv b/rtl/gw_media.sv
--- a/rtl/gw_media.sv
+++ b/rtl/gw_media.sv
@@ -66,6 +66,7 @@
   output logic [7:0]   st_pending,
   output logic [7:0]   underrun_set,
   output logic [7:0]   drained_set,
+  output logic [7:0]   tu_seen_set,
   output logic [255:0] st_nco_word,
   output logic [255:0] st_integrator,
   output logic [255:0] st_ratio,
@@ -208,6 +209,7 @@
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
@@ -409,6 +414,7 @@
   logic        stage_stream;
   logic [31:0] stage_global;
   logic [31:0] stage_stream_data;
+  logic        stage_tu_seen;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) stage_valid <= 1'b0;
@@ -422,6 +428,7 @@
       stage_stream      <= in_stream;
       stage_global      <= global_data;
       stage_stream_data <= stream_data;
+      stage_tu_seen     <= stream_reg == 3'd1 && tu_seen[stream_sel];
     end
   end
 
@@ -434,7 +441,7 @@
     if (stage_valid) begin
       acc_error <= stage_error;
       if (stage_error || stage_write) acc_rdata <= '0;
-      else if (stage_stream)          acc_rdata <= stage_stream_data;
+      else if (stage_stream)          acc_rdata <= stage_stream_data | {28'd0, stage_tu_seen, 3'd0};
       else                            acc_rdata <= stage_global;
     end else if (coef_ack) begin
       acc_error <= 1'b0;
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
@@ -185,6 +187,7 @@
       pending          <= 1'b0;
       underrun         <= 1'b0;
       drained          <= 1'b0;
+      tu_seen          <= 1'b0;
       align_due        <= 1'b0;
       update_due       <= 1'b0;
       offset_saturated <= 1'b0;
@@ -210,10 +213,11 @@
 
       underrun <= tick && underrun_hit;
       drained  <= tick_drain;
+      tu_seen  <= commit_accept && commit_tu;
 
       if (tick) begin
         align_due  <= state == ALIGN;
-        update_due <= packet_hit;
+        update_due <= packet_hit && !packet_uncertain;
       end
 
       if (tick_packet) begin
@@ -329,8 +333,9 @@
 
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
@@ -176,6 +176,7 @@
   logic [7:0]   st_pending;
   logic [7:0]   underrun_set;
   logic [7:0]   drained_set;
+  logic [7:0]   tu_seen_set;
   logic [255:0] st_nco_word;
   logic [255:0] st_integrator;
   logic [255:0] st_ratio;
@@ -293,7 +294,8 @@
     .overflow_valid     (overflow_valid),
     .overflow_channel   (overflow_channel),
     .underrun_set       (underrun_set),
-    .drained_set        (drained_set)
+    .drained_set        (drained_set),
+    .tu_seen_set        (tu_seen_set)
   );
 
   // ---------------------------------------------------------------
@@ -403,6 +405,7 @@
     .st_pending         (st_pending),
     .underrun_set       (underrun_set),
     .drained_set        (drained_set),
+    .tu_seen_set        (tu_seen_set),
     .st_nco_word        (st_nco_word),
     .st_integrator      (st_integrator),
     .st_ratio           (st_ratio),
