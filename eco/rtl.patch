--- a/rtl/hatchettite_bert.sv
+++ b/rtl/hatchettite_bert.sv
@@ -70,6 +70,8 @@
 
   logic [1:0]             engine_ready;
   logic [1:0]             lane_overflow;
+  logic [1:0]             lane_loss;
+  logic [1:0][8:0]        lane_loss_channel;
 
   logic [1:0]             seg_valid;
   logic [1:0][8:0]        seg_channel;
@@ -195,6 +197,8 @@
     .lop_valid(lop0_valid),
     .lop_channel(lop0_channel),
     .lop_lost(lop0_lost),
+    .loss_event(lane_loss[0]),
+    .loss_channel(lane_loss_channel[0]),
     .slot_valid(slot_valid[0]),
     .slot_op(slot_op),
     .slot_channel(slot_channel),
@@ -225,6 +229,8 @@
     .lop_valid(lop1_valid),
     .lop_channel(lop1_channel),
     .lop_lost(lop1_lost),
+    .loss_event(lane_loss[1]),
+    .loss_channel(lane_loss_channel[1]),
     .slot_valid(slot_valid[1]),
     .slot_op(slot_op),
     .slot_channel(slot_channel),
@@ -363,6 +369,8 @@
     .rsp_rdata(rsp_rdata),
     .engine_ready(engine_ready),
     .lane_overflow(lane_overflow),
+    .lane_loss(lane_loss),
+    .lane_loss_channel(lane_loss_channel),
     .slot_valid(slot_valid),
     .slot_op(slot_op),
     .slot_channel(slot_channel),
--- a/rtl/hb_ana_pipe.sv
+++ b/rtl/hb_ana_pipe.sv
@@ -40,7 +40,10 @@
 
   output logic             lop_valid,
   output logic [8:0]       lop_channel,
-  output logic             lop_lost
+  output logic             lop_lost,
+
+  output logic             loss_event,
+  output logic [8:0]       loss_channel
 );
 
   localparam logic [1:0] OP_WRITE = 2'd1;
@@ -869,6 +872,11 @@
     end
   end
 
+  // Loss summary tap, taken off the Y stage so that the lop pin nets carry no
+  // load. The channel is gated so that the Y registers keep their names.
+  assign loss_event = y_valid && y_loss;
+  assign loss_channel = loss_event ? y_channel : 9'd0;
+
   // alarm output register
 
   always_ff @(posedge clk) begin
--- a/rtl/hb_engine.sv
+++ b/rtl/hb_engine.sv
@@ -18,6 +18,8 @@
   output logic              lop_valid,
   output logic [8:0]        lop_channel,
   output logic              lop_lost,
+  output logic              loss_event,
+  output logic [8:0]        loss_channel,
   input  logic [2:0]        slot_valid,
   input  logic [1:0]        slot_op,
   input  logic [8:0]        slot_channel,
@@ -141,7 +143,9 @@
     .cnt_slot_rdata (slot_rdata[2]),
     .lop_valid      (lop_valid),
     .lop_channel    (lop_channel),
-    .lop_lost       (lop_lost)
+    .lop_lost       (lop_lost),
+    .loss_event     (loss_event),
+    .loss_channel   (loss_channel)
   );
 
   hb_tables u_tables (
--- a/rtl/hb_ring_access.sv
+++ b/rtl/hb_ring_access.sv
@@ -12,6 +12,8 @@
   output logic [63:0]           rsp_rdata,
   input  logic [1:0]            engine_ready,
   input  logic [1:0]            lane_overflow,
+  input  logic [1:0]            lane_loss,
+  input  logic [1:0][8:0]       lane_loss_channel,
   output logic [1:0][2:0]       slot_valid,
   output logic [1:0]            slot_op,
   output logic [8:0]            slot_channel,
@@ -32,6 +34,9 @@
   logic [1:0]  table_index;
   logic [10:0] timer;
   logic [1:0]  overflow_sticky;
+  logic [1:0]  loss_seen;
+  logic [1:0][8:0] loss_channel;
+  logic [1:0]  status_clear;
 
   logic        target_ready;
   logic        status_access;
@@ -84,7 +89,9 @@
   always_comb begin
     status_word = '0;
     status_word[0] = overflow_sticky[engine];
+    status_word[1] = loss_seen[engine];
     status_word[11:8] = 4'(POLY_COUNT);
+    status_word[24:16] = loss_channel[engine];
 
     status_complete = active & status_access & target_ready;
     slot_complete = active & ~status_access & target_ready & selected_done;
@@ -138,6 +145,10 @@
   end
 
   // status table
+  for (genvar lane = 0; lane < 2; lane++) begin : g_status
+    assign status_clear[lane] = respond && status_complete && slot_op == OP_READ_CLEAR && engine == 1'(lane);
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       overflow_sticky <= '0;
@@ -145,11 +156,30 @@
       for (int lane = 0; lane < 2; lane++) begin
         if (lane_overflow[lane]) begin
           overflow_sticky[lane] <= 1'b1;
-        end else if (respond && status_complete && slot_op == OP_READ_CLEAR && engine == 1'(lane)) begin
+        end else if (status_clear[lane]) begin
           overflow_sticky[lane] <= 1'b0;
         end
       end
     end
+  end
+
+  // The first loss since the last clear keeps its channel. A loss at the
+  // clear's own edge starts the next summary, so it is not lost.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      loss_seen <= '0;
+      loss_channel <= '0;
+    end else begin
+      for (int lane = 0; lane < 2; lane++) begin
+        if (lane_loss[lane] && (!loss_seen[lane] || status_clear[lane])) begin
+          loss_seen[lane] <= 1'b1;
+          loss_channel[lane] <= lane_loss_channel[lane];
+        end else if (status_clear[lane]) begin
+          loss_seen[lane] <= 1'b0;
+          loss_channel[lane] <= '0;
+        end
+      end
+    end
   end
 
 endmodule
