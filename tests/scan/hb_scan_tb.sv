`timescale 1ns/1ps

module hb_scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int CHAINS = 8;

  logic         shift_clock = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         tx_fclk0;
  logic         tx_fclk1;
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
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  hatchettite_bert dut (
    .clk_core       (shift_clock),
    .rx_fclk0       (shift_clock),
    .rx_fclk1       (shift_clock),
    .ring_clk       (shift_clock),
    .tx_fclk0       (tx_fclk0),
    .tx_fclk1       (tx_fclk1),
    .rst_core_n     (1'b1),
    .rst_rx0_n      (1'b1),
    .rst_rx1_n      (1'b1),
    .rst_ring_n     (1'b1),
    .req0_valid     (1'b0),
    .req0_channel   (9'd0),
    .req0_count     (4'd0),
    .req0_inject    (1'b0),
    .req1_valid     (1'b0),
    .req1_channel   (9'd0),
    .req1_count     (4'd0),
    .req1_inject    (1'b0),
    .rx0_valid      (1'b0),
    .rx0_channel    (9'd0),
    .rx0_count      (4'd0),
    .rx0_data       (128'd0),
    .rx1_valid      (1'b0),
    .rx1_channel    (9'd0),
    .rx1_count      (4'd0),
    .rx1_data       (128'd0),
    .tx0_valid      (tx0_valid),
    .tx0_channel    (tx0_channel),
    .tx0_count      (tx0_count),
    .tx0_data       (tx0_data),
    .tx1_valid      (tx1_valid),
    .tx1_channel    (tx1_channel),
    .tx1_count      (tx1_count),
    .tx1_data       (tx1_data),
    .lop0_valid     (lop0_valid),
    .lop0_channel   (lop0_channel),
    .lop0_lost      (lop0_lost),
    .lop1_valid     (lop1_valid),
    .lop1_channel   (lop1_channel),
    .lop1_lost      (lop1_lost),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // one shift clock on all four clock ports
  always #(PERIOD / 2) shift_clock = ~shift_clock;

  int seed = 1;
  int start_seed;
  int longest;
  int total;
  logic [7:0] applied [];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  logic [1:0] first_value [CHAINS];
  int failed;
  logic [7:0] sent;
  logic expected;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    start_seed = seed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) > longest) begin
        longest = chain_length(chain);
      end
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = 0;
      first_value[chain] = 'x;
    end

    // zero flush, one flush, then random bits
    total = 4 * longest;
    applied = new[total + 1];
    for (int cycle = 0; cycle <= total; cycle++) begin
      if (cycle < longest) begin
        applied[cycle] = 8'h00;
      end else if (cycle < 2 * longest) begin
        applied[cycle] = 8'hff;
      end else begin
        applied[cycle] = $random(seed);
      end
    end

    // bits go in while the clock is low, the chain ends are sampled after each rising edge
    scan_in = applied[0];
    for (int edges = 1; edges <= total; edges++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= chain_length(chain)) begin
          sent = applied[edges - chain_length(chain)];
          expected = sent[chain] ^ CHAIN_INVERSION[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = edges;
              first_value[chain] = {expected, scan_out[chain]};
            end
            errors[chain]++;
          end
        end
      end
      scan_in = applied[edges];
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] > 0) begin
        $display("SCAN PASS chain %0d length %0d inversion %0d: %0d cycles checked", chain, chain_length(chain),
                 CHAIN_INVERSION[chain], checked[chain]);
      end else begin
        failed++;
        $display("SCAN FAIL chain %0d length %0d inversion %0d: %0d of %0d cycles wrong, first after edge %0d (expected %b, got %b)",
                 chain, chain_length(chain), CHAIN_INVERSION[chain], errors[chain], checked[chain],
                 first_error[chain], first_value[chain][1], first_value[chain][0]);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS all %0d chains, %0d shift cycles, seed %0d", CHAINS, total, start_seed);
    end else begin
      $display("SCAN FAIL %0d of %0d chains, %0d shift cycles, seed %0d", failed, CHAINS, total, start_seed);
    end
    $finish;
  end

endmodule
