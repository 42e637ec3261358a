module hb_prbs_tb;

  logic [30:0]  state;
  logic [2:0]   poly;
  logic [3:0]   count;
  logic [2:0][127:0] seq;
  logic [2:0][30:0]  mask;
  logic [2:0][30:0]  next;

  hb_prbs_net #(.POLY_COUNT(4)) u_net4 (.state(state), .poly(poly), .seq(seq[0]), .mask(mask[0]));
  hb_prbs_net #(.POLY_COUNT(5)) u_net5 (.state(state), .poly(poly), .seq(seq[1]), .mask(mask[1]));
  hb_prbs_net #(.POLY_COUNT(6)) u_net6 (.state(state), .poly(poly), .seq(seq[2]), .mask(mask[2]));

  for (genvar k = 0; k < 3; k++) begin : g_window
    hb_prbs_window u_window (.state(state), .seq(seq[k]), .count(count), .mask(mask[k]), .next(next[k]));
  end

  // taps of x^n + x^m + 1, typed in apart from the design
  function automatic int length_of(int index);
    int lengths[6] = '{9, 15, 23, 31, 11, 20};
    return lengths[index];
  endfunction

  function automatic int tap_of(int index);
    int taps[6] = '{5, 14, 18, 28, 9, 3};
    return taps[index];
  endfunction

  // serial Fibonacci register, r[0] newest
  function automatic void serial_run(input logic [30:0] start, input int length, input int tap, input int steps,
                            output logic [127:0] bits, output logic [30:0] final_state);
    logic [30:0] r;
    logic b;
    r = start & 31'((64'd1 << length) - 1);
    bits = '0;
    for (int t = 0; t < steps; t++) begin
      b = r[length - 1] ^ r[tap - 1];
      r = {r[29:0], b};
      r &= 31'((64'd1 << length) - 1);
      if (t < 128) bits[t] = b;
    end
    final_state = r;
  endfunction

  function automatic bit check_one(input int poly_count, input int slot, input bit verbose);
    int effective;
    logic [127:0] expected_seq;
    logic [127:0] unused_bits;
    logic [30:0]  unused_state;
    logic [30:0]  expected_next;
    logic [30:0]  expected_mask;
    effective = (int'(poly) < poly_count) ? int'(poly) : 0;
    serial_run(state, length_of(effective), tap_of(effective), 128, expected_seq, unused_state);
    serial_run(state, length_of(effective), tap_of(effective), 8 * (int'(count) + 1), unused_bits, expected_next);
    expected_mask = 31'((64'd1 << length_of(effective)) - 1);
    if (seq[slot] !== expected_seq || mask[slot] !== expected_mask || next[slot] !== expected_next) begin
      if (verbose) begin
        $display("mismatch: POLY_COUNT %0d poly %0d count %0d state %h", poly_count, poly, count, state);
        $display("  seq  %h expected %h", seq[slot], expected_seq);
        $display("  mask %h expected %h next %h expected %h", mask[slot], expected_mask, next[slot], expected_next);
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  logic clk = 1'b0;
  int step = 0;
  int errors = 0;
  int checks = 0;
  bit applied = 1'b0;

  always #1 clk = ~clk;

  // stimulus on the falling edge, check on the rising edge
  always @(negedge clk) begin
    poly <= 3'(step / (16 * 24));
    count <= 4'((step / 24) % 16);
    case (step % 24)
      0: state <= 31'h7FFF_FFFF;
      1: state <= 31'h0000_0001;
      2: state <= 31'h0000_0000;
      3: state <= 31'h4000_0000;
      default: state <= 31'($urandom);
    endcase
    applied <= 1'b1;
  end

  always @(posedge clk) begin
    int failed;
    failed = 0;
    if (applied) begin
      for (int k = 0; k < 3; k++) begin
        failed += int'(check_one(4 + k, k, errors < 10));
      end
      errors <= errors + failed;
      checks <= checks + 3;
      step <= step + 1;
    end
    if (step == 8 * 16 * 24) begin
      $display("prbs: %0d checks, %0d errors", checks, errors);
      if (errors != 0) begin
        $display("FAIL");
        $fatal(1, "prbs network mismatch");
      end
      $display("PASS");
      $finish;
    end
  end

endmodule
