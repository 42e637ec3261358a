module hb_ring_handshake_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HALF = 536;
  localparam int RING_HALF = 4000;

  int phase = 0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  logic core_rst_n;
  logic ring_rst_n;
  logic ring_core_rst_n;
  logic core_ring_rst_n;

  logic        access_valid;
  logic [7:0]  access_cmd;
  logic [8:0]  access_channel;
  logic [63:0] access_wdata;
  logic        response_valid;
  logic [1:0]  response_status;
  logic [63:0] response_rdata;
  logic        access_drop;

  logic        acc_valid;
  logic        acc_ready;
  logic [7:0]  acc_cmd;
  logic [8:0]  acc_channel;
  logic [63:0] acc_wdata;
  logic        acc_abort;
  logic        rsp_valid;
  logic [1:0]  rsp_status;
  logic [63:0] rsp_rdata;

  int errors = 0;

  initial begin
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
  end

  always #(CORE_HALF) clk = !clk;

  initial begin
    #(phase + 1);
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  hb_reset_sync u_rst_core_sync (.clk(clk), .arst_n(rst_core_n), .rst_n(core_rst_n));
  hb_reset_sync u_rst_ring_sync (.clk(ring_clk), .arst_n(rst_ring_n), .rst_n(ring_rst_n));
  hb_reset_sync u_rst_core_ring_sync (.clk(ring_clk), .arst_n(rst_core_n), .rst_n(ring_core_rst_n));
  hb_reset_sync u_rst_ring_core_sync (.clk(clk), .arst_n(rst_ring_n), .rst_n(core_ring_rst_n));

  hb_ring_handshake dut (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_core_rst_n(ring_core_rst_n),
    .access_valid(access_valid),
    .access_cmd(access_cmd),
    .access_channel(access_channel),
    .access_wdata(access_wdata),
    .response_valid(response_valid),
    .response_status(response_status),
    .response_rdata(response_rdata),
    .access_drop(access_drop),
    .clk(clk),
    .rst_n(core_rst_n),
    .core_ring_rst_n(core_ring_rst_n),
    .acc_valid(acc_valid),
    .acc_ready(acc_ready),
    .acc_cmd(acc_cmd),
    .acc_channel(acc_channel),
    .acc_wdata(acc_wdata),
    .acc_abort(acc_abort),
    .rsp_valid(rsp_valid),
    .rsp_status(rsp_status),
    .rsp_rdata(rsp_rdata)
  );

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // every access carries a serial number in its data, the rest is derived from it

  function automatic logic [7:0] cmd_of(input int serial);
    return 8'(serial * 7) & 8'h1f;
  endfunction

  function automatic logic [8:0] channel_of(input int serial);
    return 9'(serial * 13 + 5);
  endfunction

  function automatic logic [63:0] rdata_of(input int serial);
    return {32'(serial) ^ 32'h5a5a_a5a5, 32'(serial)};
  endfunction

  // resets seen by both sides, by time

  time reset_times[$];
  time last_reset_end = 0;

  // ring side: a node that always has an access to offer

  int   serial = 0;
  int   pending = -1;
  time  issue_time[int];
  int   completed = 0;
  logic offering = 1'b0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      access_valid <= 1'b0;
      pending = -1;
    end else if (access_valid && response_valid) begin
      if (response_rdata != rdata_of(pending) || response_status != 2'(pending % 2)) begin
        fail($sformatf("response to access %0d carries data of another access", pending));
      end
      if (!responded.exists(pending)) begin
        fail($sformatf("response to access %0d that the core never answered", pending));
      end
      completed++;
      access_valid <= 1'b0;
      pending = -1;
    end else if (access_valid && access_drop) begin
      access_valid <= 1'b0;
      pending = -1;
    end else if (!access_valid && response_valid) begin
      fail("response with no access pending");
    end else if (!access_valid && !access_drop && offering) begin
      serial++;
      pending = serial;
      issue_time[serial] = $time;
      access_valid <= 1'b1;
      access_cmd <= cmd_of(serial);
      access_channel <= channel_of(serial);
      access_wdata <= 64'(serial);
    end
  end

  // core side: takes an access after a few cycles and answers it later unless aborted

  int   taken_serial = -1;
  int   ready_wait = 0;
  int   answer_wait = 0;
  logic aborted = 1'b0;
  bit   performed[int];
  bit   responded[int];

  assign acc_ready = acc_valid && taken_serial < 0 && ready_wait == 0;

  always @(posedge clk) begin
    rsp_valid <= 1'b0;
    if (!core_rst_n) begin
      taken_serial = -1;
      ready_wait = 0;
      aborted = 1'b0;
    end else begin
      if (acc_abort) begin
        aborted = 1'b1;
      end
      if (acc_valid && acc_ready) begin
        int number;
        number = int'(acc_wdata[31:0]);
        if (acc_cmd != cmd_of(number) || acc_channel != channel_of(number)) begin
          fail($sformatf("access %0d reached the core with mixed fields", number));
        end
        if (performed.exists(number)) begin
          fail($sformatf("access %0d performed twice", number));
        end
        if (!issue_time.exists(number)) begin
          fail($sformatf("access %0d never offered", number));
        end else begin
          foreach (reset_times[index]) begin
            if (reset_times[index] > issue_time[number] && reset_times[index] + 2 * CORE_HALF < $time) begin
              fail($sformatf("access %0d performed after a reset discarded it", number));
              break;
            end
          end
        end
        performed[number] = 1'b1;
        taken_serial = number;
        aborted = 1'b0;
        answer_wait = $urandom_range(0, 12);
      end else if (acc_valid && taken_serial < 0) begin
        ready_wait = (ready_wait == 0) ? $urandom_range(0, 3) : ready_wait - 1;
      end else if (taken_serial >= 0 && answer_wait > 0) begin
        answer_wait--;
      end else if (taken_serial >= 0) begin
        if (!aborted && !acc_abort) begin
          rsp_valid <= 1'b1;
          rsp_status <= 2'(taken_serial % 2);
          rsp_rdata <= rdata_of(taken_serial);
          responded[taken_serial] = 1'b1;
        end
        taken_serial = -1;
      end
    end
  end

  // states hit by the resets
  bit core_states_hit[2][8];
  bit ring_states_hit[2][4];

  task automatic pulse_reset(input int which, input int width);
    core_states_hit[which][dut.core_state_q] = 1'b1;
    ring_states_hit[which][dut.ring_state_q] = 1'b1;
    reset_times.push_back($time);
    if (which == 0) begin
      rst_core_n = 1'b0;
    end else begin
      rst_ring_n = 1'b0;
    end
    #(width);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    last_reset_end = $time;
  endtask

  task automatic wait_for_completion(input string label);
    int start;
    int waited;
    start = completed;
    waited = 0;
    while (completed < start + 2 && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    if (completed < start + 2) begin
      fail($sformatf("%s: no access completed after the reset", label));
    end
  endtask

  initial begin
    int seed;
    int sweeps;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("ring handshake test, ring_clk phase %0d ps", phase);
    offering = 1'b1;
    #(5 * RING_HALF);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_for_completion("start-up");

    // reset each side at every point of an exchange, with long and short pulses
    sweeps = 0;
    for (int which = 0; which < 2; which++) begin
      for (int width = 0; width < 3; width++) begin
        for (int offset = 0; offset < 120000; offset += 500) begin
          int start;
          start = completed;
          while (completed == start) begin
            @(posedge ring_clk);
          end
          #(offset);
          pulse_reset(which, (width == 0) ? 200 : (width == 1) ? 3000 : 40000);
          if (width == 0) begin
            #((offset % 7) * 1100);
            pulse_reset(1 - which, 3000);
          end
          wait_for_completion($sformatf("%s reset %0d ps into an exchange", which ? "ring" : "core", offset));
          sweeps++;
        end
      end
    end

    // short core reset just after a request rises, while the request can still be in the
    // core's synchronizer and the ring side has not yet clocked its reset
    for (int trial = 0; trial < 80; trial++) begin
      @(posedge dut.request_q);
      #((trial * 97) % 1500);
      pulse_reset(0, 200);
      wait_for_completion($sformatf("short core reset %0d ps after a request", (trial * 97) % 1500));
      sweeps++;
    end

    for (int which = 0; which < 2; which++) begin
      for (int state = 0; state < 5; state++) begin
        if (!core_states_hit[which][state]) begin
          fail($sformatf("%s reset never hit core state %0d", which ? "ring" : "core", state));
        end
      end
      for (int state = 0; state < 3; state++) begin
        if (!ring_states_hit[which][state]) begin
          fail($sformatf("%s reset never hit ring state %0d", which ? "ring" : "core", state));
        end
      end
    end
    $display("%0d resets, %0d accesses completed, %0d performed", sweeps, completed, performed.num());
    if (errors != 0) begin
      $fatal(1, "hb_ring_handshake_tb: %0d errors", errors);
    end
    $display("hb_ring_handshake_tb: PASS");
    $finish;
  end

  initial begin
    #2000000000;
    $fatal(1, "hb_ring_handshake_tb: watchdog");
  end

endmodule
