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
--- a/rtl/hb_rx_fifo.sv
+++ b/rtl/hb_rx_fifo.sv
@@ -8,6 +8,7 @@
 
   input  logic             read_clk,
   input  logic             read_rst_n,
+  input  logic             write_ready,
   input  logic             scan_en,
   output logic             read_valid,
   output logic [WIDTH-1:0] read_data,
@@ -99,6 +100,8 @@
   assign empty = (read_gray_q == write_gray_sync);
   assign read_enable = !empty && (read_settle_q == 2'd3);
 
+  // The read side starts once write_ready shows the write side out of reset, since
+  // until then its pointer and overflow toggle can hold values from before the reset.
   always_ff @(posedge read_clk) begin
     if (!read_rst_n) begin
       read_pointer_q <= '0;
@@ -108,7 +111,7 @@
       overflow_last_q <= 1'b0;
       overflow <= 1'b0;
     end else begin
-      if (read_settle_q != 2'd3) begin
+      if (read_settle_q != 2'd3 && (read_settle_q != 2'd2 || write_ready)) begin
         read_settle_q <= read_settle_q + 2'd1;
       end
       if (read_enable) begin
--- a/rtl/hb_rx_lane.sv
+++ b/rtl/hb_rx_lane.sv
@@ -25,9 +25,10 @@
   logic [127:0] capture_data_q;
   logic         write_rst_n;
   logic         read_rst_n;
+  logic         ready_level;
   logic         ready_sync;
-  logic         ready_stale_q;
   logic         accept_q;
+  logic [1:0]   write_reset_sync;
 
   // capture register at the pins
   always_ff @(posedge rx_fclk) begin
@@ -41,33 +42,36 @@
   assign write_rst_n = rx_rst_n && rx_core_rst_n;
   assign read_rst_n = rst_n && core_rx_rst_n;
 
-  // The ready copy has no reset so that it stays high through a reset of this lane alone.
+  // rst_n, the core reset, takes ready low at once rather than at a clk_core edge,
+  // and this side leaves a core reset two rx_fclk edges after it ends, so the copy
+  // then holds no ready from before the reset, whether or not rx_fclk ran through
+  // it. The copy has no reset so that it stays high through a reset of this lane alone.
+  assign ready_level = core_ready && rst_n;
+
   hb_sync #(.WIDTH(1)) u_sync_ready (
     .clk(rx_fclk),
-    .d(core_ready),
+    .d(ready_level),
     .q(ready_sync)
   );
 
-  // After a core reset the ready copy is not trusted until it has read low, because a
-  // short reset pulse can release this side before the low ready has crossed.
-  always_ff @(posedge rx_fclk) begin
-    if (!rx_core_rst_n) begin
-      ready_stale_q <= 1'b1;
-    end else if (!ready_sync) begin
-      ready_stale_q <= 1'b0;
-    end
-  end
-
   // accept_q qualifies the segment sampled at the same edge, which keeps the capture
   // flops free of logic in front of their D pins.
   always_ff @(posedge rx_fclk) begin
     if (!write_rst_n) begin
       accept_q <= 1'b0;
     end else begin
-      accept_q <= ready_sync && !ready_stale_q;
+      accept_q <= ready_sync;
     end
   end
 
+  // The write side takes its reset only at an rx_fclk edge, so the core side sees
+  // it through its two reset copies before reading the FIFO.
+  hb_sync #(.WIDTH(2)) u_sync_write_reset (
+    .clk(clk),
+    .d({rx_rst_n, rx_core_rst_n}),
+    .q(write_reset_sync)
+  );
+
   hb_rx_fifo #(.WIDTH(141)) u_fifo (
     .write_clk(rx_fclk),
     .write_rst_n(write_rst_n),
@@ -75,6 +79,7 @@
     .write_data({capture_channel_q, capture_count_q, capture_data_q}),
     .read_clk(clk),
     .read_rst_n(read_rst_n),
+    .write_ready(&write_reset_sync),
     .scan_en(scan_en),
     .read_valid(seg_valid),
     .read_data({seg_channel, seg_count, seg_data}),
