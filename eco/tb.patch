--- a/tb/hatchettite_bert_tb.sv
+++ b/tb/hatchettite_bert_tb.sv
@@ -9,10 +9,10 @@
   wire  tx_fclk0;
   wire  tx_fclk1;
 
-  logic rst_core_n = 1'b0;
-  logic rst_rx0_n = 1'b0;
-  logic rst_rx1_n = 1'b0;
-  logic rst_ring_n = 1'b0;
+  logic rst_core_n = 1'b1;
+  logic rst_rx0_n = 1'b1;
+  logic rst_rx1_n = 1'b1;
+  logic rst_ring_n = 1'b1;
 
   logic [1:0]        req_valid = '0;
   logic [1:0][8:0]   req_channel = '0;
@@ -95,6 +95,7 @@
   real   period_ns = 1.071674;
   real   rx_period_ns [2] = '{1.071674, 1.071674};
   real   rx_offset_ns [2] = '{0.0, 0.0};
+  bit    rx_clock_on [2] = '{1'b1, 1'b1};
   string test_name = "workload";
   string section = "start";
 
@@ -112,6 +113,8 @@
   `include "hb_tb_ring.svh"
   `include "hb_tb_traffic.svh"
   `include "hb_tb_control.svh"
+  `include "hb_tb_status.svh"
+  `include "hb_tb_lane_clocks.svh"
 
   // clocks
   task automatic start_clocks();
@@ -123,6 +126,7 @@
       begin
         #(0.5 * period_ns + rx_offset_ns[0]);
         forever begin
+          wait (rx_clock_on[0]);
           rx_fclk0 = 1'b1;
           #(0.5 * rx_period_ns[0]);
           rx_fclk0 = 1'b0;
@@ -132,6 +136,7 @@
       begin
         #(0.5 * period_ns + rx_offset_ns[1]);
         forever begin
+          wait (rx_clock_on[1]);
           rx_fclk1 = 1'b1;
           #(0.5 * rx_period_ns[1]);
           rx_fclk1 = 1'b0;
@@ -167,7 +172,10 @@
     rst_rx0_n = 1'b1;
     rx_in_reset[0] = 1'b0;
     rx_release_cycle[0] = rx_cycle[0];
-    @(rx1_tick);
+    if (rx_clock_on[1])
+      @(rx1_tick);
+    else
+      @(core_tick);
     rst_rx1_n = 1'b1;
     rx_in_reset[1] = 1'b0;
     rx_release_cycle[1] = rx_cycle[1];
@@ -221,6 +229,17 @@
     $display("run %s: clk_core %0.6f ns, rx_fclk0 at +%0.3f ns, rx_fclk1 at +%0.3f ns", test_name, period_ns,
              rx_offset_ns[0], rx_offset_ns[1]);
 
+    // Every reset pin falls at time 0. The simulator applies an asynchronous reset only at
+    // an edge, and without one the reset flops of a lane whose clock has no edge yet would
+    // keep a random power-up value that the level of the pin clears in silicon.
+    rst_core_n = 1'b0;
+    rst_rx0_n = 1'b0;
+    rst_rx1_n = 1'b0;
+    rst_ring_n = 1'b0;
+
+    // the resets run starts rx_fclk1 itself
+    if (test_name == "resets")
+      rx_clock_on[1] = 1'b0;
     start_clocks();
     watchdog_us = 150.0;
     fork
@@ -241,6 +260,7 @@
       "reseed": test_reseed();
       "phases": test_phases();
       "saturation": test_saturation();
+      "status": test_status();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/hb_tb_control.svh
+++ b/tb/hb_tb_control.svh
@@ -929,6 +929,7 @@
 endtask
 
 task automatic test_resets();
+  rx_clock_late_case();
   rx_reset_case(0, 0);
   rx_reset_case(1, 1);
   for (int step = 0; step < 3; step++)
@@ -938,4 +939,7 @@
   core_reset_sweep();
   for (int last_edge = 1; last_edge <= 2; last_edge++)
     core_reset_ring_case(last_edge);
+  rx_core_reset_still_case();
+  rx_reset_still_case();
+  rx_core_reset_short_case();
 endtask
--- a/tb/hb_tb_lane_clocks.svh
+++ b/tb/hb_tb_lane_clocks.svh
@@ -0,0 +1,268 @@
+// lane clocks held low and started again
+task automatic stop_rx_clock(input int lane);
+  wait_rx_tick(lane);
+  rx_clock_on[lane] = 1'b0;
+  #(rx_period_ns[lane]);
+endtask
+
+// the first rising edge comes at the lane's usual offset from clk_core
+task automatic start_rx_clock(input int lane);
+  @(posedge clk_core);
+  #(rx_offset_ns[lane]);
+  rx_clock_on[lane] = 1'b1;
+endtask
+
+// hunting with seven clean segments in a row, so that the next clean one reacquires
+task automatic prime_reacquire(input int engine, input int channel);
+  int          poly;
+  logic        invert;
+  logic [30:0] state;
+
+  poly = random_below(poly_count);
+  invert = random32();
+  state = random_state_of(poly);
+  ring_write(engine, TABLE_ANALYZER, channel, analyzer_word(poly, invert, state, 1'b0) | (64'h7 << 36));
+  source_table[engine][channel] = generator_word(poly, invert, state);
+endtask
+
+function automatic void channel_range(ref int channels [$], input int first, input int count);
+  channels.delete();
+  for (int i = 0; i < count; i++)
+    channels.push_back(first + i);
+endfunction
+
+// one segment per edge from the second lane edge after the call
+task automatic send_reacquires(input int lane, input int channels [$]);
+  foreach (channels[i])
+    push_segment(lane, channels[i], 15);
+  drain();
+endtask
+
+task automatic expect_words(input int engine, input int channels [$], input string what);
+  foreach (channels[i]) begin
+    ring_expect(engine, TABLE_ANALYZER, channels[i], what);
+    ring_expect(engine, TABLE_COUNTERS, channels[i], what);
+  end
+endtask
+
+task automatic expect_reacquired(input int engine, input int channels [$], input string what);
+  foreach (channels[i])
+    if (model_alarms[engine][channels[i]][1] != 1 || model_alarms[engine][channels[i]][0] != 0)
+      fail($sformatf("bench reference gave %0d reacquires and %0d losses on engine %0d channel %0d",
+                     model_alarms[engine][channels[i]][1], model_alarms[engine][channels[i]][0], engine,
+                     channels[i]));
+  expect_words(engine, channels, what);
+endtask
+
+// In sync, so that a segment with bit flips shows in the counters and a repeated one in both words.
+task automatic in_sync_probe(input int engine, input int channel);
+  int poly;
+
+  poly = random_below(poly_count);
+  setup_analyzer(engine, channel, poly, random32(), random_state_of(poly), 1'b1);
+endtask
+
+// segments of edges 2 and 3 after the one of edge 1, with edge 3's taken
+task automatic offer_edges_two_three(input int lane, input int channel);
+  wait_rx_tick(lane);
+  offer_segment(lane, channel, 5, 1'b0);
+  wait_rx_tick(lane);
+  offer_segment(lane, channel, 3, 1'b1);
+endtask
+
+task automatic expect_probe(input int engine, input int channel, input string what);
+  ring_expect(engine, TABLE_COUNTERS, channel, what);
+  ring_expect(engine, TABLE_ANALYZER, channel, what);
+endtask
+
+// rx_fclk1 starts once the first analyzer words are written, some 5 us after the resets
+task automatic rx_clock_late_case();
+  int first [$];
+  int second [$];
+
+  section = "resets rx_clock_late, lane 1 without a clock";
+  channel_range(first, 64, 16);
+  channel_range(second, 96, 16);
+  status_background(400, 2'b01);
+  foreach (first[i])
+    prime_reacquire(1, first[i]);
+  drain();
+  ring_expect(1, TABLE_STATUS, 0, "before rx_fclk1 starts");
+  if (rx_cycle[1] != 0)
+    fail($sformatf("rx_fclk1 gave %0d edges before the test started it", rx_cycle[1]));
+
+  // edge 1 is the first edge of rx_fclk1, and its segment is on the pins before it
+  section = "resets rx_clock_late, first segments";
+  in_sync_probe(1, 120);
+  offer_segment(1, 120, 6, 1'b0);
+  start_rx_clock(1);
+  offer_edges_two_three(1, 120);
+  if (rx_cycle[1] != 2)
+    fail($sformatf("bench: segment of edge 3 offered after rx_fclk1 edge %0d", rx_cycle[1]));
+  repeat (6) wait_rx_tick(1);
+  send_reacquires(1, first);
+  expect_reacquired(1, first, "after the first segments of a late rx_fclk1");
+  expect_probe(1, 120, "after the first edges of a late rx_fclk1");
+
+  // rx reset for three edges, the probe at edges 1 to 3 of the release and the reacquires from edge 20
+  section = "resets rx_clock_late, after an rx1 reset";
+  foreach (second[i])
+    prime_reacquire(1, second[i]);
+  in_sync_probe(1, 122);
+  rx_reset_assert(1);
+  repeat (2) wait_rx_tick(1);
+  rx_reset_release(1);
+  offer_segment(1, 122, 6, 1'b0);
+  offer_edges_two_three(1, 122);
+  repeat (16) wait_rx_tick(1);
+  send_reacquires(1, second);
+  expect_reacquired(1, second, "after an rx1 reset");
+  expect_probe(1, 122, "after the first edges of an rx1 reset release");
+  ring_expect(1, TABLE_STATUS, 0, "after the reacquires");
+  $display("resets rx_clock_late: pass");
+endtask
+
+// core reset while rx_fclk1 is still, then segments on other channels
+task automatic rx_core_reset_still_case();
+  int earlier [$];
+  int later [$];
+
+  section = "resets rx_core_reset_still, before the reset";
+  channel_range(earlier, 160, 20);
+  channel_range(later, 192, 16);
+  foreach (earlier[i])
+    prime_reacquire(1, earlier[i]);
+  send_reacquires(1, earlier);
+  expect_reacquired(1, earlier, "before the core reset");
+
+  section = "resets rx_core_reset_still, core reset";
+  stop_rx_clock(1);
+  core_reset(3);
+  foreach (later[i])
+    prime_reacquire(1, later[i]);
+  start_rx_clock(1);
+  repeat (8) wait_rx_tick(1);
+  send_reacquires(1, later);
+  expect_reacquired(1, later, "after a core reset with rx_fclk1 still");
+  expect_words(1, earlier, "for a segment sent before a core reset with rx_fclk1 still");
+  ring_expect(1, TABLE_STATUS, 0, "after a core reset with rx_fclk1 still");
+  $display("resets rx_core_reset_still: pass");
+endtask
+
+// rx1 reset while rx_fclk1 is still, then the clock alone
+task automatic rx_reset_still_case();
+  int channels [$];
+
+  // above rx_core_reset_still's channels, whose alarm counts stay for the rest of the run
+  section = "resets rx_reset_still, before the reset";
+  channel_range(channels, 224, 20);
+  foreach (channels[i])
+    prime_reacquire(1, channels[i]);
+  send_reacquires(1, channels);
+  expect_reacquired(1, channels, "after the segments");
+  foreach (channels[i])
+    if (!analyzer_table[1][channels[i]][35])
+      fail($sformatf("bench reference left channel %0d hunting", channels[i]));
+
+  section = "resets rx_reset_still, rx1 reset";
+  stop_rx_clock(1);
+  @(core_tick);
+  rst_rx1_n = 1'b0;
+  rx_in_reset[1] = 1'b1;
+  wait_cycles(3);
+  rst_rx1_n = 1'b1;
+  rx_in_reset[1] = 1'b0;
+  rx_release_cycle[1] = rx_cycle[1];
+  wait_cycles(20);
+  start_rx_clock(1);
+  repeat (200) wait_rx_tick(1);
+  expect_words(1, channels, "after an rx1 reset with rx_fclk1 still");
+  ring_expect(1, TABLE_STATUS, 0, "after an rx1 reset with rx_fclk1 still");
+  $display("resets rx_reset_still: pass");
+endtask
+
+// whether taking this segment would change the channel's words, so that a wrong take shows
+function automatic bit shows_if_taken(input int engine, input int channel, input int flips);
+  logic [63:0]  source;
+  logic [63:0]  word;
+  logic [39:0]  errors_total;
+  logic [15:0]  losses;
+  logic [127:0] data;
+  int           errors;
+  int           alarm;
+
+  source = source_table[engine][channel];
+  word = analyzer_table[engine][channel];
+  errors_total = error_table[engine][channel];
+  losses = loss_table[engine][channel];
+  data = generate_segment(source, 4'd15, 1'b0) ^ low_ones(flips);
+  analyze_segment(word, errors_total, losses, 4'd15, data, errors, alarm);
+  return word != analyzer_table[engine][channel] || errors_total != error_table[engine][channel];
+endfunction
+
+// rst_core_n low from 0.1 to 0.25 ns after a clk_core edge, no queue holding traffic
+task automatic core_reset_pulse();
+  @(posedge clk_core);
+  #(0.1);
+  rst_core_n = 1'b0;
+  #(0.15);
+  rst_core_n = 1'b1;
+  core_ready_time = 0.0;
+  core_release_cycle = core_cycle;
+  clear_tables();
+endtask
+
+// Lane 1 is moved to 0.3 ns behind clk_core, so its first edge after the pulse comes 0.05 ns after
+// the pin rises. Every edge up to edge 2 after clk_core edge 130 carries bit flips, on
+// channels in sync with three errored segments while their table rows are not yet
+// initialized, so that a segment taken in that time gives a loss.
+task automatic rx_core_reset_short_case();
+  int     primed [$];
+  int     after [3] = '{410, 411, 412};
+  int     edge_count;
+  int     offered;
+  int     flips;
+  int     channel;
+  longint edges;
+
+  section = "resets rx_core_reset_short, before the reset";
+  stop_rx_clock(1);
+  rx_offset_ns[1] = 0.3;
+  start_rx_clock(1);
+  channel_range(primed, 400, 8);
+  foreach (primed[i])
+    prime_loss(1, primed[i]);
+  drain();
+
+  section = "resets rx_core_reset_short, core reset";
+  @(core_tick);
+  wait_rx_tick(1);
+  offer_segment(1, primed[0], 1, 1'b0);
+  core_reset_pulse();
+  edge_count = 0;
+  offered = 1;
+  while (edge_count < 3) begin
+    wait_rx_tick(1);
+    edges = core_cycle + ((core_edge_time + period_ns < $realtime + 0.75 * rx_period_ns[1]) ? 1 : 0);
+    if (edges >= core_release_cycle + 130)
+      edge_count++;
+    if (edge_count == 0) begin
+      offer_segment(1, primed[offered % primed.size()], 1 + offered % 4, 1'b0);
+      offered++;
+    end else begin
+      channel = after[edge_count - 1];
+      flips = edge_count == 3 ? 3 : 7 - edge_count;
+      if (!shows_if_taken(1, channel, flips))
+        fail($sformatf("bench: the segment of edge %0d would leave channel %0d unchanged", edge_count, channel));
+      offer_segment(1, channel, flips, edge_count == 3);
+    end
+  end
+  drain();
+
+  section = "resets rx_core_reset_short, after the initialization";
+  foreach (after[i])
+    expect_probe(1, after[i], $sformatf("for the segment of edge %0d after clk_core edge 130", i + 1));
+  expect_words(1, primed, "after a short core reset");
+  ring_expect(1, TABLE_STATUS, 0, "after a short core reset");
+  $display("resets rx_core_reset_short: pass");
+endtask
--- a/tb/hb_tb_model.svh
+++ b/tb/hb_tb_model.svh
@@ -7,6 +7,15 @@
 // far-end generators feeding the RX lanes
 logic [63:0] source_table    [2][512];
 
+// loss events since each engine's last status clear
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
 
+// status word just before edge clear_edge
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
+// alarms, and the loss summary that loads with them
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
@@ -162,6 +165,20 @@
     fail($sformatf("ring: response to %s with status %0d carries data %016h", what, status, data));
 endtask
 
+// Edge c of a status access whose last byte went out at this tick, so that ring_clk edge L
+// is one period on. Zero-delay simulation never resolves the synchronizer late, so edge c
+// is taken as the fourth clk_core edge after the first one past L + 2.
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
@@ -181,6 +198,8 @@
 bit          ring_job_busy = 1'b0;
 logic [63:0] ring_job_rdata;
 int          ring_job_status;
+longint      ring_job_edge = 0;
+event        ring_job_sent;
 
 always begin
   ring_frame_t frame;
@@ -192,6 +211,12 @@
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
@@ -199,6 +224,13 @@
                       ring_job_status);
   if (ring_job.compare != 0 && ring_job_status != 0)
     fail($sformatf("ring: busy answer to %s", what));
+
+  // status word at edge c
+  if (ring_job.table_index == TABLE_STATUS && ring_job.op != OP_WRITE && ring_job_status == 0) begin
+    ring_job.expected = status_word(ring_job.engine, ring_job_edge);
+    if (ring_job.op == OP_CLEAR)
+      clear_status(ring_job.engine, ring_job_edge);
+  end
   if (ring_job.compare == 2 && ring_job_rdata != ring_job.expected)
     fail($sformatf("ring: %s returned %016h, expected %016h%s", what, ring_job_rdata, ring_job.expected,
                    ring_job.what == "" ? "" : {" ", ring_job.what}));
@@ -258,7 +290,7 @@
     TABLE_GENERATOR: return generator_table[engine][channel];
     TABLE_ANALYZER: return analyzer_table[engine][channel];
     TABLE_COUNTERS: return counter_word(error_table[engine][channel], loss_table[engine][channel]);
-    default: return {52'd0, 4'(poly_count), 8'd0};
+    default: return status_word(engine);
   endcase
 endfunction
 
--- a/tb/hb_tb_status.svh
+++ b/tb/hb_tb_status.svh
@@ -0,0 +1,500 @@
+// clk_core cycles from pushing an errored segment on an idle lane to its loss on the lop pins
+int loss_delay [2] = '{-1, -1};
+
+// channels whose bits take both values on each engine
+localparam int LOSS_CHANNEL_A = 9'h155;
+localparam int LOSS_CHANNEL_B = 9'h0AA;
+
+int race_channels [$] = '{9'h1FF, 9'h000, 9'h0F0, 9'h12F, 9'h033, 9'h1CC};
+
+function automatic bit model_loss_seen(input int engine);
+  logic [63:0] word;
+
+  word = status_word(engine);
+  return word[1];
+endfunction
+
+function automatic int model_loss_channel(input int engine);
+  logic [63:0] word;
+
+  word = status_word(engine);
+  return int'(word[24:16]);
+endfunction
+
+task automatic status_case(input string name);
+  section = {"status ", name};
+endtask
+
+task automatic status_pass();
+  $display("%s: pass", section);
+endtask
+
+// reference fields first, then the design's word
+task automatic expect_fields(input int engine, input bit seen, input int channel, input string what,
+                             input int op = OP_READ);
+  logic [63:0] word;
+
+  word = status_word(engine);
+  if (word[1] != seen || int'(word[24:16]) != channel)
+    fail($sformatf("bench reference holds loss_seen %0d and loss_channel %0d for engine %0d, the test expects %0d and %0d",
+                   word[1], word[24:16], engine, seen, channel));
+  ring_expect(engine, TABLE_STATUS, random_below(512), what, op);
+endtask
+
+// in sync with three errored segments in the history, so the next errored one is a loss
+task automatic prime_loss(input int engine, input int channel);
+  int          poly;
+  logic        invert;
+  logic [30:0] state;
+
+  poly = random_below(poly_count);
+  invert = random32();
+  state = random_state_of(poly);
+  ring_write(engine, TABLE_ANALYZER, channel, analyzer_word(poly, invert, state, 1'b1) | (64'h7 << 40));
+  source_table[engine][channel] = generator_word(poly, invert, state);
+endtask
+
+task automatic wait_lane_idle(input int engine);
+  while (segment_queue[engine].size() != 0)
+    wait_rx_tick(engine);
+  repeat (16) wait_rx_tick(engine);
+endtask
+
+task automatic wait_losses(input int engine, input longint count);
+  longint limit;
+
+  limit = core_cycle + ALARM_LIMIT;
+  while (losses_seen[engine] < count && core_cycle < limit)
+    @(core_tick);
+  if (losses_seen[engine] < count)
+    fail($sformatf("lop%0d: %0d loss events, expected %0d", engine, losses_seen[engine], count));
+endtask
+
+// a loss on an idle lane, which also measures loss_delay
+task automatic cause_loss(input int engine, input int channel);
+  longint seen;
+  longint pushed;
+
+  prime_loss(engine, channel);
+  wait_lane_idle(engine);
+  seen = losses_seen[engine];
+  pushed = core_cycle;
+  push_segment(engine, channel, 15, 1);
+  wait_losses(engine, seen + 1);
+  loss_delay[engine] = int'(loss_cycles[engine][$] - pushed);
+endtask
+
+// losses at consecutive edges from first_edge
+task automatic push_losses_at(input int engine, input int channels [$], input longint first_edge);
+  longint seen;
+
+  if (loss_delay[engine] < 0)
+    fail($sformatf("bench: no loss delay measured on lane %0d", engine));
+  do
+    wait_rx_tick(engine);
+  while (core_cycle < first_edge - loss_delay[engine]);
+  if (core_cycle != first_edge - loss_delay[engine] || segment_queue[engine].size() != 0)
+    fail($sformatf("bench: losses for edge %0d planned too late", first_edge));
+  seen = losses_seen[engine];
+  foreach (channels[i])
+    push_segment(engine, channels[i], 15, 1);
+  wait_losses(engine, seen + channels.size());
+  foreach (channels[i]) begin
+    longint cycle;
+    cycle = loss_cycles[engine][loss_cycles[engine].size() - channels.size() + i];
+    if (cycle != first_edge + i)
+      fail($sformatf("bench: loss on channel %0d at edge %0d, planned for %0d", channels[i], cycle, first_edge + i));
+  end
+endtask
+
+task automatic ensure_loss_seen(input int engine, input int channel);
+  if (!model_loss_seen(engine) || loss_delay[engine] < 0)
+    cause_loss(engine, channel);
+endtask
+
+task automatic clear_fields(input int engine);
+  logic [63:0] data;
+
+  if (model_loss_seen(engine))
+    ring_read(engine, TABLE_STATUS, random_below(512), data, OP_CLEAR);
+endtask
+
+// clean traffic, so that no loss but the planned ones changes the fields
+function automatic void status_background(input int cycles, input int lanes);
+  for (int i = 0; i < cycles; i++)
+    for (int engine = 0; engine < 2; engine++) begin
+      push_request(engine, 256 + random_below(40), random_below(16), random_below(8) == 0);
+      if (lanes[engine])
+        push_segment(engine, 256 + random_below(40), random_below(16));
+    end
+endfunction
+
+// A ring tick after which an access puts L + 2 at this fraction of a clk_core period past a
+// clk_core edge. Its bytes go out at the next four ticks, so L + 2 is seven periods on.
+task automatic ring_phase(input real low, input real high);
+  real phase;
+
+  wait_ring_sent();
+  do begin
+    @(ring_tick);
+    phase = (ring_edge_time + 7.0 * RING_PERIOD_NS - core_edge_time) / period_ns;
+    phase = phase - $floor(phase);
+  end while (phase < low || phase > high);
+endtask
+
+// read-and-clear against losses from edge c + offset
+task automatic clear_race(input int engine, input int offset, input int events, input bit primed, input real phase);
+  string       where [3] = '{"c - 1", "c", "c + 1"};
+  string       second;
+  int          channels [$];
+  int          prior;
+  longint      clear_edge;
+  bit          returned_seen;
+  int          returned_channel;
+  bit          after_seen;
+  int          after_channel;
+  logic [63:0] expected;
+
+  second = (events == 2) ? {" and ", where[offset + 2]} : "";
+  status_case($sformatf("clear at edge c, engine %0d, loss at %s%s, loss_seen %0d before", engine, where[offset + 1],
+                        second, primed));
+  prior = race_channels[(offset + 2 * events + 3 * primed) % race_channels.size()];
+  for (int i = 0; i < events; i++)
+    channels.push_back(race_channels[(offset + 2 * events + 3 * primed + 1 + i) % race_channels.size()]);
+
+  clear_fields(engine);
+  if (primed || loss_delay[engine] < 0)
+    cause_loss(engine, prior);
+  if (!primed)
+    clear_fields(engine);
+  foreach (channels[i])
+    prime_loss(engine, channels[i]);
+
+  // expected words from the clear table
+  returned_seen = primed || offset < 0;
+  returned_channel = primed ? prior : (offset < 0 ? channels[0] : 0);
+  after_seen = offset + events > 0;
+  after_channel = !after_seen ? 0 : (offset < 0 ? channels[1] : channels[0]);
+  expected = {39'd0, 9'(returned_channel), 4'd0, 4'(poly_count), 6'd0, returned_seen, status_overflow[engine]};
+
+  ring_phase(phase, phase + 0.2);
+  fork
+    ring_job_run(engine, TABLE_STATUS, OP_CLEAR, random_below(512), '0, RING_TIMEOUT_NS, 2, '0, "");
+    begin
+      @(ring_job_sent);
+      clear_edge = ring_job_edge;
+      push_losses_at(engine, channels, clear_edge + offset);
+    end
+  join
+  if (ring_job_rdata != expected)
+    fail($sformatf("read-and-clear returned %016h, expected %016h", ring_job_rdata, expected));
+  expect_fields(engine, after_seen, after_channel, "after the read-and-clear");
+  status_pass();
+endtask
+
+// lane reset with loss_seen set, read at the first clk_core edge after it
+task automatic status_rx_reset(input int lane);
+  int          channel;
+  logic [63:0] expected;
+  longint      seen;
+  longint      pushed;
+
+  status_case($sformatf("rx%0d reset", lane));
+  ensure_loss_seen(lane, LOSS_CHANNEL_B);
+  ensure_loss_seen(1 - lane, LOSS_CHANNEL_A);
+  status_background(400, 2'b11 ^ (2'b01 << lane));
+  for (int i = 0; i < 30; i++)
+    push_segment(lane, 256 + random_below(40), random_below(16));
+  wait_lane_idle(lane);
+  rx_reset_assert(lane);
+  repeat (3) wait_rx_tick(lane);
+
+  expected = status_word(lane);
+  fork
+    ring_job_run(lane, TABLE_STATUS, OP_CLEAR, random_below(512), '0, RING_TIMEOUT_NS, 2, '0,
+                 "at the first edge after a lane reset");
+    begin
+      @(ring_job_sent);
+      do
+        wait_rx_tick(lane);
+      while (core_cycle < ring_job_edge - 1);
+      if (core_cycle != ring_job_edge - 1)
+        fail("bench: lane reset released after edge c");
+      if (lane == 0)
+        rst_rx0_n = 1'b1;
+      else
+        rst_rx1_n = 1'b1;
+      rx_in_reset[lane] = 1'b0;
+      rx_release_cycle[lane] = rx_cycle[lane];
+    end
+  join
+  if (ring_job_rdata != expected || !expected[1])
+    fail($sformatf("read-and-clear after a lane reset returned %016h, expected %016h", ring_job_rdata, expected));
+  expect_fields(lane, 1'b0, 0, "after the read-and-clear");
+  expect_fields(1 - lane, 1'b1, model_loss_channel(1 - lane), "after a reset of the other lane");
+  status_pass();
+
+  // loss of a segment read before the reset
+  status_case($sformatf("rx%0d reset after a segment was read", lane));
+  channel = race_channels[lane];
+  prime_loss(lane, channel);
+  wait_lane_idle(lane);
+  seen = losses_seen[lane];
+  pushed = core_cycle;
+  push_segment(lane, channel, 15, 1);
+  while (core_cycle < pushed + loss_delay[lane] - 3)
+    @(core_tick);
+  rx_reset_assert(lane);
+  wait_losses(lane, seen + 1);
+  repeat (3) wait_rx_tick(lane);
+  rx_reset_release(lane);
+  expect_fields(lane, 1'b1, channel, "after a lane reset");
+  drain();
+  status_pass();
+endtask
+
+task automatic status_core_reset();
+  localparam int CHANNEL = 77;
+  ring_frame_t frame;
+  bit          received;
+  logic [63:0] data;
+  int          status;
+
+  status_case("core reset");
+  ensure_loss_seen(0, LOSS_CHANNEL_A);
+  ensure_loss_seen(1, LOSS_CHANNEL_B);
+  status_background(400, 2'b11);
+  wait_cycles(100);
+  wait_ring_sent();
+  core_reset_assert();
+  status_background(600, 2'b11);
+  wait_cycles(8);
+
+  // the first request taken ends at ring_clk edge 2 of the release, and its edge c is clk_core edge 131
+  @(ring_tick);
+  ring_request(0, TABLE_STATUS, OP_CLEAR, CHANNEL, '0);
+  repeat (3) @(ring_tick);
+  @(core_tick);
+  core_reset_release();
+  ring_wait(frame, received, RING_TIMEOUT_NS);
+  if (!received)
+    fail("no response to a read-and-clear ending at ring_clk edge 2 of a core reset release");
+  ring_check_response(frame, 0, TABLE_STATUS, OP_CLEAR, CHANNEL, data, status);
+  if (status != 0 || data != status_word(0, core_release_cycle + 131) || data != {52'd0, 4'(poly_count), 8'd0})
+    fail($sformatf("read-and-clear after a core reset returned %016h with status %0d", data, status));
+  clear_status(0, core_release_cycle + 131);
+  expect_fields(0, 1'b0, 0, "after a core reset");
+  expect_fields(1, 1'b0, 0, "after a core reset");
+  drain();
+
+  cause_loss(1, LOSS_CHANNEL_A);
+  expect_fields(1, 1'b1, LOSS_CHANNEL_A, "after the first loss past a core reset");
+  expect_fields(0, 1'b0, 0, "after a loss on engine 1");
+  status_pass();
+endtask
+
+task automatic status_ring_reset();
+  logic [63:0] expected;
+  logic [63:0] data;
+  longint      clear_edge;
+  ring_frame_t frame;
+  int          status;
+  int          channel;
+
+  // read-and-clear dropped in the node
+  status_case("ring reset, access in the node");
+  ensure_loss_seen(0, LOSS_CHANNEL_B);
+  status_background(600, 2'b11);
+  wait_cycles(30);
+  wait_ring_sent();
+  ring_request(0, TABLE_STATUS, OP_CLEAR, 5, '0);
+  wait_ring_sent(1);
+  ring_reset(3);
+  if (request_queue[0].size() == 0 || segment_queue[0].size() == 0)
+    fail("the traffic ended before the ring reset");
+  ring_send_idle(2);
+  expect_fields(0, 1'b1, model_loss_channel(0), "in the first frame after a ring reset");
+  ring_expect_silence("a read-and-clear dropped by a ring reset");
+  status_pass();
+
+  // read-and-clear taken by the core
+  status_case("ring reset, access taken by the core");
+  channel = 300;
+  status_background(600, 2'b11);
+  wait_cycles(30);
+  wait_ring_sent();
+  ring_request(0, TABLE_STATUS, OP_CLEAR, channel, '0);
+  wait_ring_sent(1);
+  clear_edge = access_edge();
+  while (core_cycle < clear_edge + 1)
+    @(core_tick);
+  expected = status_word(0, clear_edge);
+  clear_status(0, clear_edge);
+  ring_reset(3);
+  if (request_queue[0].size() == 0 || segment_queue[0].size() == 0)
+    fail("the traffic ended before the ring reset");
+  if (ring_frames.size() != 0) begin
+    frame = ring_frames.pop_front();
+    ring_check_response(frame, 0, TABLE_STATUS, OP_CLEAR, channel, data, status);
+    if (status != 0 || data != expected)
+      fail($sformatf("read-and-clear across a ring reset returned %016h with status %0d, expected %016h", data,
+                     status, expected));
+  end
+  ring_send_idle(2);
+  expect_fields(0, 1'b0, 0, "in the first frame after a ring reset");
+  drain();
+  status_pass();
+endtask
+
+// A ring reset that falls in the clk_core cycle before edge c - 1 raises acc_abort at that
+// edge, so the core takes the access and then drops it. A cycle later the clear completes.
+task automatic status_ring_reset_edge(input int engine, input bit after_take);
+  longint clear_edge;
+  longint fall_edge;
+  int     channel;
+
+  status_case($sformatf("ring reset, engine %0d, rst_ring_n falling before edge %0s", engine,
+                        after_take ? "c" : "c - 1"));
+  ensure_loss_seen(engine, LOSS_CHANNEL_A);
+  channel = model_loss_channel(engine);
+  status_background(600, 2'b11);
+  wait_cycles(30);
+  wait_ring_sent();
+  ring_request(engine, TABLE_STATUS, OP_CLEAR, random_below(512), '0);
+  wait_ring_sent(1);
+  clear_edge = access_edge();
+  fall_edge = after_take ? clear_edge - 1 : clear_edge - 2;
+  while (core_cycle < fall_edge)
+    @(core_tick);
+  if (core_cycle != fall_edge)
+    fail($sformatf("bench: ring reset for edge %0d planned too late", fall_edge));
+
+  // released at a ring tick, so the first frame accepted starts at ring_clk edge 4
+  rst_ring_n = 1'b0;
+  ring_send_queue.delete();
+  repeat (3) @(ring_tick);
+  rst_ring_n = 1'b1;
+  if (request_queue[engine].size() == 0 || segment_queue[engine].size() == 0)
+    fail("the traffic ended before the ring reset");
+
+  if (after_take)
+    clear_status(engine, clear_edge);
+  ring_send_idle(2);
+  expect_fields(engine, !after_take, after_take ? 0 : channel, "in the first frame after a ring reset");
+  drain();
+  status_pass();
+endtask
+
+task automatic test_status();
+  int poly;
+
+  // reset values
+  status_case("zero after reset");
+  for (int engine = 0; engine < 2; engine++) begin
+    expect_fields(engine, 1'b0, 0, "after reset");
+    expect_fields(engine, 1'b0, 0, "after reset", OP_RESERVED);
+  end
+  status_pass();
+
+  status_case("loss on one engine");
+  cause_loss(0, LOSS_CHANNEL_A);
+  expect_fields(0, 1'b1, LOSS_CHANNEL_A, "after a loss on engine 0");
+  expect_fields(1, 1'b0, 0, "after a loss on engine 0");
+  cause_loss(1, LOSS_CHANNEL_B);
+  expect_fields(1, 1'b1, LOSS_CHANNEL_B, "after a loss on engine 1");
+  expect_fields(0, 1'b1, LOSS_CHANNEL_A, "after a loss on engine 1");
+  status_pass();
+
+  // cleared and set fields
+  status_case("reacquire");
+  clear_fields(0);
+  for (int engine = 0; engine < 2; engine++) begin
+    poly = random_below(poly_count);
+    setup_analyzer(engine, 20 + engine, poly, random32(), random_state_of(poly), 1'b0);
+    for (int i = 0; i < 10; i++)
+      push_segment(engine, 20 + engine, random_below(16));
+  end
+  drain();
+  if (model_alarms[0][20][1] != 1 || model_alarms[1][21][1] != 1)
+    fail("bench reference gave no reacquire");
+  expect_fields(0, 1'b0, 0, "after a reacquire");
+  expect_fields(1, 1'b1, LOSS_CHANNEL_B, "after a reacquire");
+  status_pass();
+
+  // later loss, then losses at consecutive edges
+  status_case("second loss");
+  cause_loss(0, LOSS_CHANNEL_B);
+  cause_loss(0, LOSS_CHANNEL_A);
+  expect_fields(0, 1'b1, LOSS_CHANNEL_B, "after a second loss");
+  clear_fields(1);
+  prime_loss(1, LOSS_CHANNEL_A);
+  prime_loss(1, LOSS_CHANNEL_B);
+  wait_lane_idle(1);
+  push_segment(1, LOSS_CHANNEL_A, 15, 1);
+  push_segment(1, LOSS_CHANNEL_B, 15, 1);
+  drain();
+  if (loss_cycles[1][$] != loss_cycles[1][$ - 1] + 1)
+    fail("bench: the two losses are not at consecutive edges");
+  expect_fields(1, 1'b1, LOSS_CHANNEL_A, "after losses at consecutive edges");
+  status_pass();
+
+  // lane 1 faster than clk_core until its fifo overflows
+  status_case("plain read with overflow");
+  for (int channel = 200; channel < 204; channel++)
+    wild[1][channel] = 1'b1;
+  rx_period_ns[1] = 0.8 * period_ns;
+  for (int i = 0; i < 300; i++)
+    push_segment(1, 200 + i % 4, 15);
+  drain();
+  push_segment_idle(1, 40);
+  drain();
+  rx_period_ns[1] = period_ns;
+  loss_delay[1] = -1;
+  status_overflow[1] = 1'b1;
+  for (int i = 0; i < 2; i++) begin
+    expect_fields(1, 1'b1, LOSS_CHANNEL_A, "after an overflow");
+    expect_fields(1, 1'b1, LOSS_CHANNEL_A, "after an overflow", OP_RESERVED);
+  end
+  expect_fields(0, 1'b1, LOSS_CHANNEL_B, "after an overflow of lane 1");
+  status_pass();
+
+  status_case("write");
+  ring_write(1, TABLE_STATUS, 0, '0);
+  ring_write(1, TABLE_STATUS, 511, '1);
+  expect_fields(1, 1'b1, LOSS_CHANNEL_A, "after writes");
+  clear_fields(0);
+  ring_write(0, TABLE_STATUS, 0, '1);
+  expect_fields(0, 1'b0, 0, "after a write of ones");
+  cause_loss(0, LOSS_CHANNEL_B);
+  status_pass();
+
+  status_case("read-and-clear");
+  for (int table_index = TABLE_GENERATOR; table_index <= TABLE_COUNTERS; table_index++)
+    ring_expect(1, table_index, LOSS_CHANNEL_A, "", OP_CLEAR);
+  error_table[1][LOSS_CHANNEL_A] = '0;
+  loss_table[1][LOSS_CHANNEL_A] = '0;
+  expect_fields(1, 1'b1, LOSS_CHANNEL_A, "after read-and-clear of the other tables");
+  expect_fields(1, 1'b1, LOSS_CHANNEL_A, "", OP_CLEAR);
+  expect_fields(1, 1'b0, 0, "after read-and-clear");
+  if (status_word(1)[0])
+    fail("bench reference kept overflow through a read-and-clear");
+  expect_fields(0, 1'b1, LOSS_CHANNEL_B, "after read-and-clear of engine 1");
+  expect_fields(0, 1'b1, LOSS_CHANNEL_B, "", OP_CLEAR);
+  expect_fields(0, 1'b0, 0, "after read-and-clear");
+  status_pass();
+
+  // clear table at two phases of L + 2
+  for (int engine = 0; engine < 2; engine++)
+    for (int primed = 0; primed < 2; primed++)
+      for (int events = 1; events <= 2; events++)
+        for (int offset = -1; offset + events <= 2; offset++)
+          clear_race(engine, offset, events, primed, engine == 0 ? 0.25 : 0.7);
+
+  status_core_reset();
+  for (int lane = 0; lane < 2; lane++)
+    status_rx_reset(lane);
+  status_ring_reset();
+  for (int engine = 0; engine < 2; engine++)
+    for (int after_take = 0; after_take < 2; after_take++)
+      status_ring_reset_edge(engine, after_take);
+endtask
