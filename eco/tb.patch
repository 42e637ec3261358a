--- a/tb/hb_tb_model.svh
+++ b/tb/hb_tb_model.svh
@@ -7,6 +7,15 @@
 // far-end generators feeding the RX lanes
 logic [63:0] source_table    [2][512];
 
+// loss events of each engine since its last status clear, in the order of their edges
+typedef struct {
+  longint     cycle;
+  logic [8:0] channel;
+} loss_event_t;
+
+loss_event_t loss_events [2][$];
+bit          status_overflow [2] = '{1'b0, 1'b0};
+
 localparam logic [63:0] GENERATOR_DEFINED = 64'h0000_0007_FFFF_FFFF;
 localparam logic [63:0] ANALYZER_DEFINED  = 64'h00FF_FFFF_FFFF_FFFF;
 localparam logic [63:0] RESET_WORD        = 64'h0000_0000_0000_01FF;
@@ -124,6 +133,26 @@
   return {8'd0, losses, errors};
 endfunction
 
+// status word as it stands just before edge clear_edge
+function automatic logic [63:0] status_word(input int engine, input longint clear_edge = 64'h7FFF_FFFF_FFFF_FFFF);
+  logic [63:0] word;
+
+  word = {52'd0, 4'(poly_count), 8'd0};
+  word[0] = status_overflow[engine];
+  if (loss_events[engine].size() != 0 && loss_events[engine][0].cycle < clear_edge) begin
+    word[1] = 1'b1;
+    word[24:16] = loss_events[engine][0].channel;
+  end
+  return word;
+endfunction
+
+// a read-and-clear at clear_edge keeps the loss events from that edge on
+function automatic void clear_status(input int engine, input longint clear_edge);
+  while (loss_events[engine].size() != 0 && loss_events[engine][0].cycle < clear_edge)
+    void'(loss_events[engine].pop_front());
+  status_overflow[engine] = 1'b0;
+endfunction
+
 // one generator segment, leaving in word what the engine writes back
 function automatic logic [127:0] generate_segment(inout logic [63:0] word, input logic [3:0] count, input logic inject);
   logic [2:0]   poly;
@@ -226,6 +255,10 @@
       error_table[engine][channel] = '0;
       loss_table[engine][channel] = '0;
     end
+  for (int engine = 0; engine < 2; engine++) begin
+    loss_events[engine].delete();
+    status_overflow[engine] = 1'b0;
+  end
 endfunction
 
 function automatic void clear_sources();
--- a/tb/hb_tb_ports.svh
+++ b/tb/hb_tb_ports.svh
@@ -269,12 +269,22 @@
   tx_last_cycle = core_cycle;
 endtask
 
-// alarms
+// alarms, where every loss on the pins also loads the engine's status summary
+longint losses_seen [2] = '{0, 0};
+longint loss_cycles [2][$];
+
 task automatic check_alarm(input int engine);
   alarm_t head;
 
   if (!checks_on)
     return;
+  if (lop_valid[engine] && lop_lost[engine]) begin
+    loss_events[engine].push_back('{core_cycle, lop_channel[engine]});
+    losses_seen[engine]++;
+    loss_cycles[engine].push_back(core_cycle);
+    if (loss_cycles[engine].size() > 8)
+      void'(loss_cycles[engine].pop_front());
+  end
   if (lop_valid[engine]) begin
     if (wild[engine][lop_channel[engine]])
       wild_alarms[engine][lop_channel[engine]][lop_lost[engine] ? 0 : 1]++;
--- a/tb/hb_tb_ring.svh
+++ b/tb/hb_tb_ring.svh
@@ -1,5 +1,6 @@
 localparam real RING_TIMEOUT_NS = 3000.0;
 localparam real RING_SILENCE_NS = 1200.0;
+localparam real RING_PERIOD_NS = 8.0;
 
 localparam int TABLE_GENERATOR = 0;
 localparam int TABLE_ANALYZER  = 1;
@@ -23,6 +24,7 @@
 } ring_frame_t;
 
 longint      ring_cycle = 0;
+realtime     ring_edge_time = 0.0;
 event        ring_tick;
 int          ring_reset_cycles = 0;
 ring_byte_t  ring_send_queue [$];
@@ -46,6 +48,7 @@
 always begin
   @(posedge ring_clk);
   ring_cycle++;
+  ring_edge_time = $realtime;
   #(2.0);
   if (!rst_ring_n)
     ring_reset_cycles++;
@@ -162,6 +165,21 @@
     fail($sformatf("ring: response to %s with status %0d carries data %016h", what, status, data));
 endtask
 
+// Edge c of a status access whose last byte went out at this ring tick. The byte is
+// sampled at ring_clk edge L, one period on, and the node raises its request at L + 2.
+// A zero-delay simulation never resolves the request synchronizer late, so edge c is
+// the fourth clk_core edge after the first one that follows L + 2.
+function automatic longint access_edge();
+  realtime raised;
+  longint  first;
+
+  raised = ring_edge_time + 3.0 * RING_PERIOD_NS;
+  first = core_cycle + 1;
+  while (core_edge_time + real'(first - core_cycle) * period_ns <= raised)
+    first++;
+  return first + 4;
+endfunction
+
 // one process performs every access, so its checks are built once
 // compare is 0 for none, 1 for a done status, 2 for done and data, 3 for a write that the reference takes over
 typedef struct {
@@ -181,6 +199,8 @@
 bit          ring_job_busy = 1'b0;
 logic [63:0] ring_job_rdata;
 int          ring_job_status;
+longint      ring_job_edge = 0;
+event        ring_job_sent;
 
 always begin
   ring_frame_t frame;
@@ -192,6 +212,12 @@
   if (ring_frames.size() != 0)
     fail($sformatf("ring: unexpected frame before %s (%s)", what, frame_text(ring_frames[0])));
   ring_request(ring_job.engine, ring_job.table_index, ring_job.op, ring_job.channel, ring_job.wdata);
+  if (ring_job.table_index == TABLE_STATUS) begin
+    while (ring_send_queue.size() > 1)
+      @(ring_tick);
+    ring_job_edge = access_edge();
+    -> ring_job_sent;
+  end
   ring_wait(frame, received, ring_job.timeout_ns);
   if (!received)
     fail($sformatf("ring: no response to %s", what));
@@ -199,6 +225,13 @@
                       ring_job_status);
   if (ring_job.compare != 0 && ring_job_status != 0)
     fail($sformatf("ring: busy answer to %s", what));
+
+  // a status read returns the word before its edge c, and read-and-clear clears it there
+  if (ring_job.table_index == TABLE_STATUS && ring_job.op != OP_WRITE && ring_job_status == 0) begin
+    ring_job.expected = status_word(ring_job.engine, ring_job_edge);
+    if (ring_job.op == OP_CLEAR)
+      clear_status(ring_job.engine, ring_job_edge);
+  end
   if (ring_job.compare == 2 && ring_job_rdata != ring_job.expected)
     fail($sformatf("ring: %s returned %016h, expected %016h%s", what, ring_job_rdata, ring_job.expected,
                    ring_job.what == "" ? "" : {" ", ring_job.what}));
@@ -258,7 +291,7 @@
     TABLE_GENERATOR: return generator_table[engine][channel];
     TABLE_ANALYZER: return analyzer_table[engine][channel];
     TABLE_COUNTERS: return counter_word(error_table[engine][channel], loss_table[engine][channel]);
-    default: return {52'd0, 4'(poly_count), 8'd0};
+    default: return status_word(engine);
   endcase
 endfunction
 
