module hb_rx_lane_tb;

  timeunit 1ps;
  timeprecision 1ps;

  typedef enum logic [1:0] {
    MUST,
    MAY,
    NEVER
  } class_t;

  typedef struct packed {
    logic [140:0] bits;
    logic [31:0]  tag;
  } sample_t;

  int core_half = 536;
  int rx_half = 536;
  int phase = 0;

  logic clk = 1'b0;
  logic rx_fclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rx_n = 1'b0;

  logic core_rst_n;
  logic rx_rst_n;
  logic rx_core_rst_n;
  logic core_rx_rst_n;

  logic         rx_valid = 1'b0;
  logic [8:0]   rx_channel = '0;
  logic [3:0]   rx_count = '0;
  logic [127:0] rx_data = '0;
  logic         seg_valid;
  logic [8:0]   seg_channel;
  logic [3:0]   seg_count;
  logic [127:0] seg_data;
  logic         overflow;
  logic         core_ready;

  int errors = 0;

  initial begin
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
  end

  always #(core_half) clk = !clk;

  initial begin
    #(phase + 1);
    forever #(rx_half) rx_fclk = !rx_fclk;
  end

  hb_reset_sync u_rst_core_sync (.clk(clk), .arst_n(rst_core_n), .rst_n(core_rst_n));
  hb_reset_sync u_rst_rx_sync (.clk(rx_fclk), .arst_n(rst_rx_n), .rst_n(rx_rst_n));
  hb_reset_sync u_rst_core_rx_sync (.clk(rx_fclk), .arst_n(rst_core_n), .rst_n(rx_core_rst_n));
  hb_reset_sync u_rst_rx_core_sync (.clk(clk), .arst_n(rst_rx_n), .rst_n(core_rx_rst_n));

  // table initialization stand-in
  int init_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_count <= 0;
      core_ready <= 1'b0;
    end else if (init_count == 127) begin
      core_ready <= 1'b1;
    end else begin
      init_count <= init_count + 1;
    end
  end

  hb_rx_lane dut (
    .rx_fclk(rx_fclk),
    .rx_rst_n(rx_rst_n),
    .rx_core_rst_n(rx_core_rst_n),
    .rx_valid(rx_valid),
    .rx_channel(rx_channel),
    .rx_count(rx_count),
    .rx_data(rx_data),
    .clk(clk),
    .rst_n(core_rst_n),
    .core_rx_rst_n(core_rx_rst_n),
    .scan_en(1'b0),
    .core_ready(core_ready),
    .seg_valid(seg_valid),
    .seg_channel(seg_channel),
    .seg_count(seg_count),
    .seg_data(seg_data),
    .overflow(overflow)
  );

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // traffic on the pins, changed half a cycle away from the sampling edge

  int   density = 100;
  logic traffic = 1'b0;
  int   tag = 0;

  always @(negedge rx_fclk) begin
    if (traffic && $urandom_range(1, 100) <= density) begin
      tag = tag + 1;
      rx_valid <= 1'b1;
      rx_channel <= 9'($urandom);
      rx_count <= 4'($urandom);
      rx_data <= {$urandom, $urandom, $urandom, 32'(tag)};
    end else begin
      rx_valid <= 1'b0;
      rx_channel <= 9'($urandom);
      rx_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // each sample is given the outcome that the acceptance rules allow

  sample_t samples[$];
  class_t  classes[$];
  int      lane_edges[$];
  int      ready_edges[$];
  int      rx_high_count = 0;
  int      ready_high_count = 0;
  logic    rx_reset_pulse = 1'b0;
  logic    core_blocked = 1'b0;
  int      drops = 0;

  always @(posedge rx_fclk) begin
    class_t outcome;
    int     count_now;
    int     ready_now;

    if (!rst_rx_n) begin
      count_now = 0;
    end else if (rx_reset_pulse) begin
      count_now = 1;
    end else begin
      count_now = (rx_high_count < 1000) ? rx_high_count + 1 : rx_high_count;
    end
    rx_reset_pulse = 1'b0;
    rx_high_count = count_now;

    ready_now = core_ready ? ((ready_high_count < 1000) ? ready_high_count + 1 : ready_high_count) : 0;
    ready_high_count = ready_now;
    if (ready_now == 1) begin
      core_blocked = 1'b0;
    end

    outcome = MUST;
    if (count_now < 3 || core_blocked || !rst_core_n || ready_now < 3) begin
      outcome = NEVER;
    end else if (ready_now == 3) begin
      outcome = MAY;
    end

    if (rx_valid) begin
      samples.push_back('{bits: {rx_channel, rx_count, rx_data}, tag: rx_data[31:0]});
      classes.push_back(outcome);
      lane_edges.push_back(count_now);
      ready_edges.push_back(ready_now);
    end

    // a segment written while full is dropped
    if (dut.u_fifo.write_valid && dut.u_fifo.full) begin
      drops++;
      for (int index = samples.size() - 1; index >= 0; index--) begin
        if (samples[index].tag == dut.capture_data_q[31:0]) begin
          classes[index] = NEVER;
          break;
        end
      end
    end
  end

  // segments in flight when a reset starts may be lost
  task automatic loosen_recent();
    for (int index = samples.size() - 1; index >= 0 && index >= samples.size() - 16; index--) begin
      if (classes[index] == MUST) begin
        classes[index] = MAY;
      end
    end
  endtask

  // delivery check in clk_core

  int   next_index = 0;
  int   delivered = 0;
  int   pulses = 0;
  logic read_rst_last = 1'b0;

  always @(posedge clk) begin
    if (seg_valid && !read_rst_last) begin
      fail("segment delivered from a read side in reset");
    end
    read_rst_last <= core_rst_n && core_rx_rst_n;
    if (overflow) begin
      pulses++;
    end
    if (seg_valid) begin
      int found;
      found = -1;
      for (int index = next_index; index < samples.size(); index++) begin
        if (samples[index].tag == seg_data[31:0]) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("segment %0d delivered out of order, twice or never offered", seg_data[31:0]));
      end else begin
        for (int index = next_index; index < found; index++) begin
          if (classes[index] == MUST) begin
            fail($sformatf("segment %0d lost", samples[index].tag));
          end
        end
        if (classes[found] == NEVER) begin
          fail($sformatf("segment %0d accepted against the rules", samples[found].tag));
        end
        if (samples[found].bits != {seg_channel, seg_count, seg_data}) begin
          fail($sformatf("segment %0d corrupted", samples[found].tag));
        end
        if (found > 0 && classes[found - 1] == NEVER && (lane_edges[found] < 8 || ready_edges[found] < 8)) begin
          $display("first segment accepted: rx_fclk edge %0d after the lane reset, %0d after ready",
                   lane_edges[found], ready_edges[found]);
        end
        next_index = found + 1;
        delivered++;
      end
    end
  end

  task automatic check_drained(input string label);
    traffic = 1'b0;
    repeat (40) @(posedge clk);
    for (int index = next_index; index < samples.size(); index++) begin
      if (classes[index] == MUST) begin
        fail($sformatf("%s: segment %0d never delivered", label, samples[index].tag));
      end
    end
    next_index = samples.size();
    $display("%s: %0d delivered, %0d dropped, %0d overflow pulses", label, delivered, drops, pulses);
  endtask

  // reset pulses placed away from the clock edges

  task automatic pulse_rx_reset(input int width);
    @(posedge rx_fclk);
    #(rx_half / 3);
    loosen_recent();
    rst_rx_n = 1'b0;
    #(width);
    rst_rx_n = 1'b1;
    rx_reset_pulse = 1'b1;
  endtask

  task automatic pulse_core_reset(input int width);
    @(posedge rx_fclk);
    #(rx_half / 3);
    loosen_recent();
    core_blocked = 1'b1;
    rst_core_n = 1'b0;
    #(width);
    rst_core_n = 1'b1;
  endtask

  task automatic run_traffic(input int cycles, input int percent);
    density = percent;
    traffic = 1'b1;
    repeat (cycles) @(posedge rx_fclk);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("rx lane test, rx_fclk phase %0d ps", phase);

    // start-up with traffic offered during initialization
    core_blocked = 1'b1;
    traffic = 1'b1;
    #(10 * core_half);
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    rx_reset_pulse = 1'b1;
    run_traffic(400, 100);
    run_traffic(300, 50);
    check_drained("start-up");
    if (pulses != 0 || drops != 0) begin
      fail("overflow at full rate with equal clocks");
    end

    // lane reset alone in mid-traffic, a long and a short pulse
    run_traffic(100, 100);
    pulse_rx_reset(5 * 2 * rx_half);
    run_traffic(300, 100);
    pulse_rx_reset(300);
    run_traffic(300, 90);
    check_drained("lane reset");

    // core reset alone in mid-traffic
    run_traffic(100, 100);
    pulse_core_reset(8 * 2 * core_half);
    run_traffic(400, 100);
    pulse_core_reset(250);
    run_traffic(400, 100);
    check_drained("core reset");
    if (pulses != 0 || drops != 0) begin
      fail("overflow without cause");
    end

    // read side at half rate overflows the FIFO
    run_traffic(50, 100);
    core_half = 2 * rx_half;
    run_traffic(200, 100);
    core_half = rx_half;
    run_traffic(200, 100);
    check_drained("overflow");
    if (drops == 0 || pulses == 0 || pulses > drops) begin
      fail($sformatf("overflow: %0d drops, %0d pulses", drops, pulses));
    end

    if (delivered < 2000) begin
      fail($sformatf("only %0d segments delivered", delivered));
    end
    if (errors != 0) begin
      $fatal(1, "hb_rx_lane_tb: %0d errors", errors);
    end
    $display("hb_rx_lane_tb: PASS");
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "hb_rx_lane_tb: watchdog");
  end

endmodule
