module hb_ring_access_tb;

  localparam int POLY_COUNT = 5;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  acc_valid = 1'b0;
  logic                  acc_ready;
  logic [7:0]            acc_cmd = '0;
  logic [8:0]            acc_channel = '0;
  logic [63:0]           acc_wdata = '0;
  logic                  acc_abort = 1'b0;
  logic                  rsp_valid;
  logic [1:0]            rsp_status;
  logic [63:0]           rsp_rdata;
  logic [1:0]            engine_ready = 2'b00;
  logic [1:0]            lane_overflow = 2'b00;
  logic [1:0][2:0]       slot_valid;
  logic [1:0]            slot_op;
  logic [8:0]            slot_channel;
  logic [63:0]           slot_wdata;
  logic                  slot_expired;
  logic [1:0][2:0]       slot_done = '0;
  logic [1:0][2:0]       slot_busy = '0;
  logic [1:0][2:0][63:0] slot_rdata = '0;

  always #5 clk = ~clk;

  hb_ring_access #(.POLY_COUNT(POLY_COUNT)) u_dut (
    .clk(clk), .rst_n(rst_n),
    .acc_valid(acc_valid), .acc_ready(acc_ready), .acc_cmd(acc_cmd), .acc_channel(acc_channel),
    .acc_wdata(acc_wdata), .acc_abort(acc_abort),
    .rsp_valid(rsp_valid), .rsp_status(rsp_status), .rsp_rdata(rsp_rdata),
    .engine_ready(engine_ready), .lane_overflow(lane_overflow),
    .slot_valid(slot_valid), .slot_op(slot_op), .slot_channel(slot_channel), .slot_wdata(slot_wdata),
    .slot_expired(slot_expired), .slot_done(slot_done), .slot_busy(slot_busy), .slot_rdata(slot_rdata)
  );

  int errors = 0;
  int cycle = 0;
  int responses = 0;
  int last_status = -1;
  logic [63:0] last_rdata = '0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) $display("error at cycle %0d: %s", cycle, message);
    end
  endtask

  // Pipe stand-in: answers a presented slot after a set delay, or answers busy
  // once slot_expired is seen when commit_delay is negative.
  int          commit_delay = 3;
  int          slot_age = 0;
  int          slots_seen = 0;
  logic [63:0] answer_word = 64'h0123_4567_89AB_CDEF;
  bit          done_pending = 1'b0;
  int          valid_ones;

  always @(negedge clk) begin
    slot_done <= '0;
    slot_busy <= '0;
    valid_ones = $countones(slot_valid);
    check(valid_ones <= 1, "more than one slot presented");
    if (rsp_valid) begin
      responses++;
      last_status = int'(rsp_status);
      last_rdata = rsp_rdata;
    end
    if (valid_ones == 1 && !done_pending) begin
      slot_age++;
      for (int e = 0; e < 2; e++) begin
        for (int t = 0; t < 3; t++) begin
          if (slot_valid[e][t]) begin
            if ((commit_delay >= 0 && slot_age > commit_delay) || (commit_delay < 0 && slot_expired)) begin
              slot_done[e][t] <= 1'b1;
              slot_busy[e][t] <= (commit_delay < 0);
              slot_rdata[e][t] <= (commit_delay < 0 || slot_op == 2'd1) ? 64'd0 : answer_word ^ 64'(slot_channel);
              done_pending = 1'b1;
              slots_seen++;
            end
          end
        end
      end
    end else if (done_pending) begin
      done_pending = 1'b0;
      slot_age = 0;
    end else begin
      slot_age = 0;
    end
    cycle++;
  end

  task automatic next_cycle;
    @(posedge clk);
    #1;
  endtask

  // acc_ready is sampled in mid-cycle, returns just after the edge that took the access
  task automatic wait_taken;
    bit taken;
    do begin
      @(negedge clk);
      taken = acc_ready;
      next_cycle();
    end while (!taken);
  endtask

  // one access through the core side of the handshake, returns cycles to the response
  task automatic access(input logic engine, input logic [1:0] table_index, input logic [1:0] op,
                        input logic [8:0] channel, input logic [63:0] wdata, output int latency);
    int start;
    int responses_before;
    responses_before = responses;
    next_cycle();
    acc_valid = 1'b1;
    acc_cmd = {3'b000, engine, table_index, op};
    acc_channel = channel;
    acc_wdata = wdata;
    wait_taken();
    start = cycle;
    acc_valid = 1'b0;
    while (responses == responses_before && cycle - start < 3000) next_cycle();
    latency = cycle - start;
    check(responses == responses_before + 1, "no response");
  endtask

  int latency;
  int expired_at;

  initial begin
    repeat (3) next_cycle();
    rst_n = 1'b1;
    engine_ready = 2'b11;

    // decode: engine, table and op reach the right slot
    for (int e = 0; e < 2; e++) begin
      for (int t = 0; t < 3; t++) begin
        for (int op = 0; op < 4; op++) begin
          fork
            access(1'(e), 2'(t), 2'(op), 9'(100 * t + 7 * op + e), 64'(1000 + op), latency);
            begin
              while (slot_valid == '0) next_cycle();
              check(slot_valid[e][t], $sformatf("engine %0d table %0d: slot_valid %b", e, t, slot_valid));
              check(slot_op == ((op == 3) ? 2'd0 : 2'(op)), "slot_op");
              check(slot_channel == 9'(100 * t + 7 * op + e) && slot_wdata == 64'(1000 + op), "slot fields");
            end
          join
          check(last_status == 0, "status not done");
          check(last_rdata == ((op == 1) ? 64'd0 : answer_word ^ 64'(100 * t + 7 * op + e)), "response data");
        end
      end
    end

    // one access at a time
    commit_delay = 20;
    fork
      access(1'b0, 2'd0, 2'd0, 9'd1, '0, latency);
      begin
        repeat (5) next_cycle();
        acc_valid = 1'b1;
        repeat (10) begin
          next_cycle();
          check(!acc_ready, "second access taken while one is active");
        end
        acc_valid = 1'b0;
      end
    join
    commit_delay = 3;

    // busy timer: slot_expired 1,024 cycles after arrival, busy answer
    commit_delay = -1;
    expired_at = -1;
    fork
      access(1'b1, 2'd2, 2'd0, 9'd44, '0, latency);
      begin
        int start;
        while (!u_dut.active) next_cycle();
        start = cycle;
        while (!slot_expired) next_cycle();
        expired_at = cycle - start;
      end
    join
    check(expired_at == 1024, $sformatf("slot_expired after %0d cycles", expired_at));
    check(last_status == 1 && last_rdata == '0, "busy answer");
    commit_delay = 3;

    // engine not ready: the access waits, then proceeds or is answered busy
    engine_ready = 2'b01;
    fork
      access(1'b1, 2'd1, 2'd0, 9'd3, '0, latency);
      begin
        repeat (50) begin
          next_cycle();
          check(slot_valid == '0, "slot presented to an engine that is not ready");
        end
        engine_ready = 2'b11;
      end
    join
    check(last_status == 0 && latency > 50 && latency < 60, $sformatf("wait for ready took %0d cycles", latency));
    engine_ready = 2'b01;
    access(1'b1, 2'd0, 2'd1, 9'd3, 64'd5, latency);
    check(last_status == 1 && latency >= 1024 && latency < 1030, $sformatf("unready access answered after %0d", latency));
    access(1'b1, 2'd3, 2'd0, 9'd0, '0, latency);
    check(last_status == 1, "unready status access not busy");
    engine_ready = 2'b11;

    // status table: sticky overflow per lane, POLY_COUNT in bits 11:8
    access(1'b0, 2'd3, 2'd0, 9'd0, '0, latency);
    check(last_rdata == 64'h500 && latency <= 3, $sformatf("status read %h", last_rdata));
    next_cycle();
    lane_overflow = 2'b10;
    next_cycle();
    lane_overflow = 2'b00;
    access(1'b0, 2'd3, 2'd0, 9'd0, '0, latency);
    check(last_rdata == 64'h500, "lane 1 overflow seen by engine 0");
    access(1'b1, 2'd3, 2'd0, 9'd0, '0, latency);
    check(last_rdata == 64'h501, "lane 1 overflow not sticky");
    access(1'b1, 2'd3, 2'd1, 9'd0, 64'd0, latency);
    check(last_status == 0 && last_rdata == '0, "status write answer");
    access(1'b1, 2'd3, 2'd2, 9'd0, '0, latency);
    check(last_rdata == 64'h501, "read-and-clear returned the word");
    access(1'b1, 2'd3, 2'd0, 9'd0, '0, latency);
    check(last_rdata == 64'h500, "read-and-clear did not clear");

    // an overflow in the cycle of the clear is kept
    fork
      access(1'b0, 2'd3, 2'd2, 9'd0, '0, latency);
      begin
        lane_overflow = 2'b01;
        next_cycle();
        lane_overflow = 2'b00;
        while (!u_dut.active) next_cycle();
        lane_overflow = 2'b01;
        next_cycle();
        lane_overflow = 2'b00;
      end
    join
    access(1'b0, 2'd3, 2'd0, 9'd0, '0, latency);
    check(last_rdata == 64'h501, "overflow lost in the cycle of a clear");

    // abort: no response, the slot still completes responses_before the next access
    commit_delay = 30;
    fork
      begin
        next_cycle();
        acc_valid = 1'b1;
        acc_cmd = 8'h04;
        acc_channel = 9'd9;
        wait_taken();
        acc_valid = 1'b0;
      end
      begin
        while (slot_valid == '0) next_cycle();
        repeat (5) next_cycle();
        acc_abort = 1'b1;
        next_cycle();
        acc_abort = 1'b0;
        acc_valid = 1'b1;
        acc_cmd = 8'h00;
        repeat (20) begin
          next_cycle();
          check(!acc_ready, "access taken before the aborted slot completed");
        end
        acc_valid = 1'b0;
      end
    join
    begin
      int responses_before;
      responses_before = responses;
      repeat (40) next_cycle();
      check(responses == responses_before, "aborted access answered");
    end
    commit_delay = 3;
    access(1'b0, 2'd0, 2'd0, 9'd2, '0, latency);
    check(last_status == 0, "access after an abort");

    // abort of a status read-and-clear still waiting: dropped, nothing cleared
    lane_overflow = 2'b01;
    next_cycle();
    lane_overflow = 2'b00;
    engine_ready = 2'b00;
    begin
      int responses_before;
      responses_before = responses;
      next_cycle();
      acc_valid = 1'b1;
      acc_cmd = 8'h0E;
      wait_taken();
      acc_valid = 1'b0;
      repeat (4) next_cycle();
      acc_abort = 1'b1;
      next_cycle();
      acc_abort = 1'b0;
      engine_ready = 2'b11;
      repeat (10) next_cycle();
      check(responses == responses_before && !u_dut.active, "waiting access not dropped by abort");
    end
    access(1'b0, 2'd3, 2'd0, 9'd0, '0, latency);
    check(last_rdata == 64'h501, "aborted read-and-clear cleared the status");

    // core reset drops the access
    commit_delay = 100;
    begin
      int responses_before;
      responses_before = responses;
      next_cycle();
      acc_valid = 1'b1;
      acc_cmd = 8'h08;
      wait_taken();
      acc_valid = 1'b0;
      repeat (10) next_cycle();
      rst_n = 1'b0;
      repeat (3) next_cycle();
      rst_n = 1'b1;
      repeat (150) next_cycle();
      check(responses == responses_before, "access answered across a core reset");
    end
    commit_delay = 3;
    access(1'b0, 2'd3, 2'd0, 9'd0, '0, latency);
    check(last_rdata == 64'h500, "status not cleared by core reset");

    $display("ring access: %0d responses, %0d slots", responses, slots_seen);
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "ring access test failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
