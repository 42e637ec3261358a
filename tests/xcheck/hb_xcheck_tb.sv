`timescale 1ns/1ps

module hb_xcheck_tb;

  localparam real CORE_PERIOD = 1.071674;
  localparam real RING_PERIOD = 8.0;
  localparam int RESET_RING_CYCLES = 4;
  localparam int CHECK_CYCLES = 800;
  localparam int TRAFFIC_START = 2;
  localparam int RESET_HOLD = 40;
  localparam int PHASE_CYCLES = 400;

  logic         clk_core = 1'b0;
  logic         rx_fclk0 = 1'b0;
  logic         rx_fclk1 = 1'b0;
  logic         ring_clk = 1'b0;
  logic         tx_fclk0;
  logic         tx_fclk1;

  logic         rst_core_n = 1'b0;
  logic         rst_rx0_n = 1'b0;
  logic         rst_rx1_n = 1'b0;
  logic         rst_ring_n = 1'b0;

  logic         req0_valid = 1'b0;
  logic [8:0]   req0_channel = '0;
  logic [3:0]   req0_count = '0;
  logic         req0_inject = 1'b0;
  logic         req1_valid = 1'b0;
  logic [8:0]   req1_channel = '0;
  logic [3:0]   req1_count = '0;
  logic         req1_inject = 1'b0;

  logic         rx0_valid;
  logic [8:0]   rx0_channel;
  logic [3:0]   rx0_count;
  logic [127:0] rx0_data;
  logic         rx1_valid;
  logic [8:0]   rx1_channel;
  logic [3:0]   rx1_count;
  logic [127:0] rx1_data;

  logic         tx0_valid;
  logic [8:0]   tx0_channel;
  logic [3:0]   tx0_count;
  logic [127:0] tx0_data;
  logic         tx1_valid;
  logic [8:0]   tx1_channel;
  logic [3:0]   tx1_count;
  logic [127:0] tx1_data;

  logic         lop0_valid;
  logic [8:0]   lop0_channel;
  logic         lop0_lost;
  logic         lop1_valid;
  logic [8:0]   lop1_channel;
  logic         lop1_lost;

  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  hatchettite_bert dut (.*);

  // clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(0.29);
    forever #(CORE_PERIOD / 2) rx_fclk0 = ~rx_fclk0;
  end

  initial begin
    #(0.71);
    forever #(CORE_PERIOD / 2) rx_fclk1 = ~rx_fclk1;
  end

  initial begin
    #(1.3);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Each RX lane is fed from the TX lane of its engine. An unknown TX bit is sent as 0,
  // so the inputs stay known and an X is reported where it first reaches a pin.
  logic [141:0] lane0_loop;
  logic [141:0] lane1_loop;

  always_comb begin
    lane0_loop = {tx0_valid, tx0_channel, tx0_count, tx0_data};
    lane1_loop = {tx1_valid, tx1_channel, tx1_count, tx1_data};
    for (int i = 0; i < 142; i++) begin
      if (lane0_loop[i] !== 1'b1)
        lane0_loop[i] = 1'b0;
      if (lane1_loop[i] !== 1'b1)
        lane1_loop[i] = 1'b0;
    end
  end

  assign {rx0_valid, rx0_channel, rx0_count, rx0_data} = lane0_loop;
  assign {rx1_valid, rx1_channel, rx1_count, rx1_data} = lane1_loop;

  // output checks
  bit checking = 1'b0;
  int failures = 0;
  bit [31:0] reported = '0;

  // each output is reported once, at its first unknown sample
  task automatic check_known(input int index, input string name, input logic [127:0] value, input bit enable);
    if (!enable || !$isunknown(value))
      return;
    failures++;
    if (reported[index])
      return;
    reported[index] = 1'b1;
    $display("XCHECK FAIL %s unknown at %.3f ns", name, $realtime);
  endtask

  task automatic check_outputs;
    check_known(0, "tx_fclk0", tx_fclk0, 1'b1);
    check_known(1, "tx_fclk1", tx_fclk1, 1'b1);
    check_known(2, "tx0_valid", tx0_valid, 1'b1);
    check_known(3, "tx1_valid", tx1_valid, 1'b1);
    check_known(4, "lop0_valid", lop0_valid, 1'b1);
    check_known(5, "lop1_valid", lop1_valid, 1'b1);
    check_known(6, "ring_out_valid", ring_out_valid, 1'b1);
    check_known(7, "tx0_channel", tx0_channel, tx0_valid === 1'b1);
    check_known(8, "tx0_count", tx0_count, tx0_valid === 1'b1);
    check_known(9, "tx0_data", tx0_data, tx0_valid === 1'b1);
    check_known(10, "tx1_channel", tx1_channel, tx1_valid === 1'b1);
    check_known(11, "tx1_count", tx1_count, tx1_valid === 1'b1);
    check_known(12, "tx1_data", tx1_data, tx1_valid === 1'b1);
    check_known(13, "lop0_channel", lop0_channel, lop0_valid === 1'b1);
    check_known(14, "lop0_lost", lop0_lost, lop0_valid === 1'b1);
    check_known(15, "lop1_channel", lop1_channel, lop1_valid === 1'b1);
    check_known(16, "lop1_lost", lop1_lost, lop1_valid === 1'b1);
    check_known(17, "ring_out_data", ring_out_data, ring_out_valid === 1'b1);
  endtask

  always @(clk_core) begin
    if (checking) begin
      #(0.1);
      check_outputs();
    end
  end

  // activity counts
  int tx_segments [2];
  int lop_events [2];
  int ring_bytes;

  always @(posedge clk_core) begin
    if (checking) begin
      tx_segments[0] += tx0_valid === 1'b1;
      tx_segments[1] += tx1_valid === 1'b1;
      lop_events[0] += lop0_valid === 1'b1;
      lop_events[1] += lop1_valid === 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (checking)
      ring_bytes += ring_out_valid === 1'b1;
  end

  // Requests start during table initialization, which must ignore them, and go on
  // back to back over a few channels until the last phase ends.
  bit traffic = 1'b1;

  initial begin
    wait (checking);
    repeat (TRAFFIC_START) @(posedge clk_core);
    for (int cycle = 0; traffic; cycle++) begin
      @(negedge clk_core);
      req0_valid = 1'b1;
      req0_channel = 9'(cycle % 3);
      req0_count = 4'(cycle % 16);
      req1_valid = cycle % 4 != 3;
      req1_channel = 9'(cycle % 5 + 256);
      req1_count = 4'(15 - cycle % 16);
    end
    @(negedge clk_core);
    req0_valid = 1'b0;
    req1_valid = 1'b0;
  end

  // ring requests
  task automatic ring_send(input logic [7:0] command, input logic [8:0] channel);
    logic [31:0] frame;

    frame = {8'h00, command, 7'b0, channel};
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[31 - 8 * i -: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // A generator read on engine 0, then a counter read on engine 1. The first frame waits
  // for the ring reset synchronizer, because the node ignores a frame begun in reset.
  initial begin
    wait (checking);
    repeat (4) @(posedge ring_clk);
    ring_send(8'b0000_0000, 9'd1);
    repeat (30) @(negedge ring_clk);
    ring_send(8'b0001_1000, 9'd257);
  end

  // Each pin alone is asserted off any clock edge in mid-traffic with a ring access in
  // flight, then released, and a second access follows once the ring node is out of reset.
  int phase_failures = 0;

  task automatic set_reset(input int pin, input logic level);
    case (pin)
      0: rst_core_n = level;
      1: rst_rx0_n = level;
      2: rst_rx1_n = level;
      default: rst_ring_n = level;
    endcase
  endtask

  task automatic reset_alone(input int pin);
    string names [4] = '{"rst_core_n", "rst_rx0_n", "rst_rx1_n", "rst_ring_n"};
    int    tx0_start;
    int    tx1_start;
    int    ring_start;

    fork
      ring_send(8'b0001_1000, 9'(pin + 300));
    join_none
    repeat (3) @(posedge ring_clk);
    #(0.37);
    set_reset(pin, 1'b0);
    repeat (RESET_HOLD) @(posedge clk_core);
    #(0.37);
    set_reset(pin, 1'b1);

    tx0_start = tx_segments[0];
    tx1_start = tx_segments[1];
    ring_start = ring_bytes;
    repeat (4) @(posedge ring_clk);
    ring_send(8'b0000_0000, 9'(pin + 2));
    repeat (PHASE_CYCLES) @(posedge clk_core);
    $display("activity: after %s alone, tx segments %0d and %0d, ring bytes out %0d", names[pin],
             tx_segments[0] - tx0_start, tx_segments[1] - tx1_start, ring_bytes - ring_start);
    if (tx_segments[0] == tx0_start || tx_segments[1] == tx1_start || ring_bytes == ring_start)
      phase_failures++;
  endtask

  // reset sequence and run
  initial begin
    #(0.1);
    if (!$isunknown({tx0_valid, tx1_valid, lop0_valid, lop1_valid, ring_out_valid})) begin
      $display("XCHECK FAIL output registers are known before any clock edge");
      $finish;
    end

    #(RESET_RING_CYCLES * RING_PERIOD + 0.3);
    rst_core_n = 1'b1;
    rst_rx0_n = 1'b1;
    rst_rx1_n = 1'b1;
    rst_ring_n = 1'b1;
    checking = 1'b1;
    check_outputs();

    repeat (CHECK_CYCLES) @(posedge clk_core);
    $display("activity: after all resets together, tx segments %0d and %0d, lop events %0d and %0d, ring bytes out %0d",
             tx_segments[0], tx_segments[1], lop_events[0], lop_events[1], ring_bytes);
    for (int pin = 0; pin < 4; pin++)
      reset_alone(pin);
    traffic = 1'b0;
    #(0.2);

    // an output that never went valid leaves its fields unchecked, so it fails the run
    if (failures > 0)
      $display("XCHECK FAIL %0d unknown samples", failures);
    else if (tx_segments[0] == 0 || tx_segments[1] == 0 || lop_events[0] == 0 || lop_events[1] == 0 || ring_bytes == 0)
      $display("XCHECK FAIL an output never went valid, so its fields were not checked");
    else if (phase_failures > 0)
      $display("XCHECK FAIL %0d of the resets alone were followed by no TX segment or ring byte", phase_failures);
    else
      $display("XCHECK PASS after all resets together and each reset alone");
    $finish;
  end

endmodule
