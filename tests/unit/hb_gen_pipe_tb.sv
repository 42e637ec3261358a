module hb_gen_pipe_tb #(parameter int POLY_COUNT = 6);

  logic              clk = 1'b0;
  logic              arst_n = 1'b0;
  logic              rst_n;
  logic              scan_en = 1'b0;
  logic              ready;
  logic              req_valid = 1'b0;
  logic [8:0]        req_channel = '0;
  logic [3:0]        req_count = '0;
  logic              req_inject = 1'b0;
  logic              g0_valid;
  logic [8:0]        g0_channel;
  logic [3:0]        g0_count;
  logic              g0_inject;
  logic              tx_valid;
  logic [8:0]        tx_channel;
  logic [3:0]        tx_count;
  logic [127:0]      tx_data;
  logic              init_wen;
  logic [6:0]        init_waddr;
  logic [3:0]        gen_ren;
  logic [3:0][6:0]   gen_raddr;
  logic [3:0][63:0]  gen_rdata;
  logic [3:0]        gen_wen;
  logic [3:0][6:0]   gen_waddr;
  logic [3:0][63:0]  gen_wdata;
  logic [3:0][63:0]  ana_rdata;
  logic [3:0][63:0]  cnt_rdata;
  logic              slot_valid = 1'b0;
  logic [1:0]        slot_op = '0;
  logic [8:0]        slot_channel = '0;
  logic [63:0]       slot_wdata = '0;
  logic              slot_expired = 1'b0;
  logic              slot_done;
  logic              slot_busy;
  logic [63:0]       slot_rdata;

  always #5 clk = ~clk;

  // engine generator side
  hb_reset_sync u_reset_sync (.clk(clk), .arst_n(arst_n), .rst_n(rst_n));

  hb_table_init u_table_init (
    .clk(clk), .rst_n(rst_n), .init_wen(init_wen), .init_waddr(init_waddr), .ready(ready)
  );

  hb_req_port u_req_port (
    .clk(clk), .rst_n(rst_n), .ready(ready),
    .req_valid(req_valid), .req_channel(req_channel), .req_count(req_count), .req_inject(req_inject),
    .g0_valid(g0_valid), .g0_channel(g0_channel), .g0_count(g0_count), .g0_inject(g0_inject)
  );

  hb_gen_pipe #(.POLY_COUNT(POLY_COUNT)) u_gen_pipe (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .ready(ready),
    .g0_valid(g0_valid), .g0_channel(g0_channel), .g0_count(g0_count), .g0_inject(g0_inject),
    .tx_valid(tx_valid), .tx_channel(tx_channel), .tx_count(tx_count), .tx_data(tx_data),
    .ren(gen_ren), .raddr(gen_raddr), .rdata(gen_rdata), .wen(gen_wen), .waddr(gen_waddr), .wdata(gen_wdata),
    .slot_valid(slot_valid), .slot_op(slot_op), .slot_channel(slot_channel), .slot_wdata(slot_wdata),
    .slot_expired(slot_expired), .slot_done(slot_done), .slot_busy(slot_busy), .slot_rdata(slot_rdata)
  );

  hb_tables u_tables (
    .clk(clk), .init_wen(init_wen), .init_waddr(init_waddr),
    .gen_ren(gen_ren), .gen_raddr(gen_raddr), .gen_rdata(gen_rdata),
    .gen_wen(gen_wen), .gen_waddr(gen_waddr), .gen_wdata(gen_wdata),
    .ana_ren('0), .ana_raddr('0), .ana_rdata(ana_rdata), .ana_wen('0), .ana_waddr('0), .ana_wdata('0),
    .cnt_ren('0), .cnt_raddr('0), .cnt_rdata(cnt_rdata), .cnt_wen('0), .cnt_waddr('0), .cnt_wdata('0)
  );

  // reference generator, a serial register per segment
  int          errors = 0;
  int          tx_checks = 0;
  int          read_checks = 0;
  int          busy_answers = 0;
  int          cycle = 0;
  logic [34:0] model_word [512];

  function automatic int length_of(int index);
    int lengths[6] = '{9, 15, 23, 31, 11, 20};
    return lengths[index];
  endfunction

  function automatic int tap_of(int index);
    int taps[6] = '{5, 14, 18, 28, 9, 3};
    return taps[index];
  endfunction

  function automatic void reference_segment(input logic [34:0] word, input logic [3:0] count, input logic inject,
                                            output logic [127:0] data, output logic [34:0] next_word);
    int          index;
    int          length;
    int          tap;
    logic [30:0] mask;
    logic [30:0] r;
    logic        b;
    index = (int'(word[33:31]) < POLY_COUNT) ? int'(word[33:31]) : 0;
    length = length_of(index);
    tap = tap_of(index);
    mask = 31'((64'd1 << length) - 1);
    r = word[30:0] & mask;
    if (r == '0) r = mask;
    data = '0;
    for (int t = 0; t < 8 * (int'(count) + 1); t++) begin
      b = r[length - 1] ^ r[tap - 1];
      r = {r[29:0], b} & mask;
      data[8 * (t / 8) + 7 - (t % 8)] = b ^ word[34];
    end
    if (inject) data[7] = ~data[7];
    next_word = {word[34:31], r};
  endfunction

  // request log, indexed by the cycle in which the request is on the pins
  typedef struct {
    bit          valid;
    logic [8:0]  channel;
    logic [3:0]  count;
    logic        inject;
  } request_t;

  request_t request_log [int];

  typedef struct {
    int          accept_edge;
    logic [8:0]  channel;
    logic [34:0] word;
  } write_t;

  write_t pending_writes [$];

  function automatic void apply_writes(input int before_edge);
    while (pending_writes.size() > 0 && pending_writes[0].accept_edge <= before_edge) begin
      model_word[pending_writes[0].channel] = pending_writes[0].word;
      void'(pending_writes.pop_front());
    end
  endfunction

  // ring accesses
  typedef struct {
    logic [1:0]  op;
    logic [8:0]  channel;
    logic [63:0] wdata;
    int          expire_after;
    int          expect_busy;
  } access_t;

  access_t access_queue [$];
  access_t current;
  bit      access_active = 1'b0;
  int      access_age = 0;
  int      accesses_done = 0;
  bit      model_reset = 1'b0;
  bit      released = 1'b0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) $display("error at cycle %0d: %s", cycle, message);
    end
  endtask

  // Every negative edge: check the cycle's outputs, then drive the slot.
  always @(negedge clk) begin
    logic [127:0] expected_data;
    logic [34:0]  next_word;
    request_t     request;

    if (model_reset) begin
      for (int ch = 0; ch < 512; ch++) model_word[ch] = 35'h1FF;
      pending_writes.delete();
      model_reset = 1'b0;
    end

    // init writes at edges 3 to 130, ready after edge 130
    if (released && cycle <= 140) begin
      check(init_wen == (cycle >= 2 && cycle <= 129), $sformatf("init_wen %b", init_wen));
      check(ready == (cycle >= 130), $sformatf("ready %b", ready));
      if (init_wen) check(init_waddr == 7'(cycle - 2), "init address");
    end

    // slot completion, checked before this cycle's segment is applied
    if (slot_done) begin
      check(access_active, "slot_done without an access");
      if (current.expect_busy == 1) check(slot_busy, "expected a busy answer");
      if (current.expect_busy == 0) check(!slot_busy, "unexpected busy answer");
      if (slot_busy) begin
        busy_answers++;
        check(slot_rdata == '0, "busy answer with data");
      end else if (current.op == 2'd1) begin
        check(slot_rdata == '0, "write answer with data");
        pending_writes.push_back('{cycle, current.channel, current.wdata[34:0]});
      end else begin
        apply_writes(cycle);
        read_checks++;
        check(slot_rdata == {29'd0, model_word[current.channel]},
              $sformatf("read of channel %0d returned %h, expected %h", current.channel, slot_rdata,
                        model_word[current.channel]));
      end
      access_active = 1'b0;
      accesses_done++;
      slot_valid <= 1'b0;
      slot_expired <= 1'b0;
    end

    // TX of the request on the pins four cycles ago
    if (!released) begin
      request_log.delete(cycle - 4);
    end else if (request_log.exists(cycle - 4)) begin
      request = request_log[cycle - 4];
      request_log.delete(cycle - 4);
      apply_writes(cycle - 4 + 2);
      reference_segment(model_word[request.channel], request.count, request.inject, expected_data, next_word);
      model_word[request.channel] = next_word;
      tx_checks++;
      check(tx_valid && tx_channel == request.channel && tx_count == request.count && tx_data == expected_data,
            $sformatf("tx of channel %0d count %0d: valid %b data %h, expected %h", request.channel, request.count,
                      tx_valid, tx_data, expected_data));
    end else begin
      check(!tx_valid && tx_channel == '0 && tx_count == '0 && tx_data == '0, "tx not zero while idle");
    end

    // present the next access
    if (access_active && !slot_done) begin
      access_age++;
      if (current.expire_after > 0 && access_age >= current.expire_after) slot_expired <= 1'b1;
    end
    if (!access_active && !slot_done && access_queue.size() > 0 && ready) begin
      current = access_queue.pop_front();
      access_active = 1'b1;
      access_age = 0;
      slot_valid <= 1'b1;
      slot_op <= current.op;
      slot_channel <= current.channel;
      slot_wdata <= current.wdata;
      slot_expired <= 1'b0;
    end

    cycle++;
  end

  // stimulus, driven just after the edge that opens its cycle
  task automatic next_cycle;
    @(posedge clk);
    #1;
  endtask

  task automatic release_reset;
    next_cycle();
    arst_n = 1'b1;
    cycle = 0;
    released = 1'b1;
  endtask

  task automatic offer(input bit valid, input logic [8:0] channel, input logic [3:0] count, input logic inject);
    next_cycle();
    req_valid = valid;
    req_channel = channel;
    req_count = count;
    req_inject = inject;
    if (valid && cycle >= 130) request_log[cycle] = '{1'b1, channel, count, inject};
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) offer(1'b0, 9'd0, 4'd0, 1'b0);
  endtask

  task automatic ring(input logic [1:0] op, input logic [8:0] channel, input logic [63:0] wdata,
                      input int expire_after, input int expect_busy);
    access_queue.push_back('{op, channel, wdata, expire_after, expect_busy});
  endtask

  task automatic drain;
    while (access_queue.size() > 0 || access_active) idle(1);
    idle(8);
  endtask

  function automatic logic [63:0] gen_word(input int poly, input bit invert, input logic [30:0] state);
    return {29'd0, invert, 3'(poly), state};
  endfunction

  // coverage of the forwarding and holding paths
  int cover_forward = 0;
  int cover_take_r = 0;
  int cover_take_w = 0;
  int cover_take_h = 0;
  int cover_killed = 0;
  int cover_retire = 0;
  int cover_discard = 0;
  int cover_held = 0;
  int cover_zero = 0;

  always @(posedge clk) begin
    if (u_gen_pipe.g2_valid && u_gen_pipe.g2_forward) cover_forward++;
    if (u_gen_pipe.g1_valid && u_gen_pipe.g1_match2 && !u_gen_pipe.r_killed) cover_take_r++;
    if (u_gen_pipe.g1_valid && u_gen_pipe.g1_match3 && !u_gen_pipe.w_killed && !u_gen_pipe.g1_match2) cover_take_w++;
    if (u_gen_pipe.g1_valid && u_gen_pipe.h_state != 0 && u_gen_pipe.h_channel == u_gen_pipe.g1_channel) cover_take_h++;
    if (u_gen_pipe.r_valid && u_gen_pipe.r_killed) cover_killed++;
    if (u_gen_pipe.h_retire) cover_retire++;
    if (u_gen_pipe.h_discard) cover_discard++;
    if (u_gen_pipe.h_state == 1 && !u_gen_pipe.h_retire && !u_gen_pipe.accept) cover_held++;
    if (u_gen_pipe.g2_valid && u_gen_pipe.zero_state) cover_zero++;
  end

  // model of the same-cycle read and write of one word
  logic        model_ren = 1'b0;
  logic        model_wen = 1'b0;
  logic [6:0]  model_raddr = '0;
  logic [6:0]  model_waddr = '0;
  logic [63:0] model_wdata = '0;
  logic [63:0] model_wmask = '1;
  logic [63:0] model_rdata;

  fakeregfile_128x64 u_model_check (
    .rclk(clk), .ren_in(model_ren), .raddr_in(model_raddr), .rdata_out(model_rdata),
    .wclk(clk), .wen_in(model_wen), .waddr_in(model_waddr), .wdata_in(model_wdata), .wmask_in(model_wmask)
  );

  task automatic macro_check;
    next_cycle();
    model_wen = 1'b1; model_waddr = 7'd5; model_wdata = 64'h1111_2222_3333_4444; model_wmask = '1;
    next_cycle();
    model_wen = 1'b1; model_wdata = 64'hAAAA_BBBB_CCCC_DDDD;
    model_ren = 1'b1; model_raddr = 7'd5;
    next_cycle();
    check(model_rdata == 64'h1111_2222_3333_4444, $sformatf("same-cycle read returned %h, not the old word", model_rdata));
    model_wen = 1'b1; model_wdata = 64'h0; model_wmask = 64'h0000_0000_FFFF_FFFF;
    model_ren = 1'b0;
    next_cycle();
    check(model_rdata == 64'h1111_2222_3333_4444, "rdata did not hold while ren_in was low");
    model_wen = 1'b0; model_ren = 1'b1;
    next_cycle();
    model_ren = 1'b0;
    next_cycle();
    check(model_rdata == 64'hAAAA_BBBB_0000_0000, $sformatf("masked write gave %h", model_rdata));
  endtask

  int channel_pick;

  initial begin
    for (int ch = 0; ch < 512; ch++) model_word[ch] = 35'h1FF;

    // reset release: rst_core_n sampled high at edge 1
    repeat (2) next_cycle();
    release_reset();

    // requests on every cycle from release, only those sampled from edge 131 count
    for (int c = 1; c <= 160; c++) offer(1'b1, 9'(c % 7), 4'(c % 16), 1'b0);
    idle(6);
    check(tx_checks == 31, $sformatf("%0d segments accepted after release, expected 31", tx_checks));

    macro_check();

    // reset words read back
    ring(2'd0, 9'd300, '0, 0, 0);
    ring(2'd2, 9'd511, '0, 0, 0);
    drain();

    // back-to-back segments of one channel at distances 1 to 4
    for (int distance = 1; distance <= 5; distance++) begin
      for (int round = 0; round < 6; round++) begin
        offer(1'b1, 9'd5, 4'($urandom_range(15)), 1'b0);
        for (int gap = 1; gap < distance; gap++) offer(1'b1, 9'(9 + 4 * gap), 4'($urandom_range(15)), 1'b0);
      end
      offer(1'b1, 9'd5, 4'd0, 1'b0);
      idle(6);
    end
    for (int i = 0; i < 200; i++) begin
      channel_pick = $urandom_range(3);
      offer($urandom_range(9) != 0, (channel_pick == 0) ? 9'd5 : (channel_pick == 1) ? 9'd9 : 9'(4 * channel_pick),
            4'($urandom_range(15)), 1'($urandom_range(7) == 0));
    end
    idle(6);

    // every polynomial, inversion and inject, including indexes not built
    for (int p = 0; p < 8; p++) begin
      for (int invert = 0; invert < 2; invert++) begin
        ring(2'd1, 9'(64 + 2 * p + invert), gen_word(p, 1'(invert), 31'h5A5A_1234), 0, 0);
        drain();
        for (int c = 0; c < 16; c++) begin
          offer(1'b1, 9'(64 + 2 * p + invert), 4'(c), 1'(c % 3 == 0));
          if (c % 4 == 3) offer(1'b1, 9'(64 + 2 * p + invert), 4'(15 - c), 1'b1);
        end
        idle(6);
        ring(2'd0, 9'(64 + 2 * p + invert), '0, 0, 0);
        drain();
      end
    end

    // zero states, also with bits above the polynomial length, replaced by all ones
    for (int p = 0; p < 6; p++) begin
      ring(2'd1, 9'(100 + p), gen_word(p, 1'b0, 31'h0), 0, 0);
      ring(2'd1, 9'(108 + p), gen_word(p, 1'b1, (p == 3) ? 31'h0 : 31'h4000_0000), 0, 0);
      drain();
      offer(1'b1, 9'(100 + p), 4'd15, 1'b0);
      offer(1'b1, 9'(100 + p), 4'd0, 1'b0);
      offer(1'b1, 9'(108 + p), 4'd2, 1'b0);
      offer(1'b1, 9'(108 + p), 4'd7, 1'b0);
      idle(6);
    end
    check(cover_zero >= 12, "zero-state substitution not exercised");

    // ring accesses colliding with traffic on their channel
    for (int i = 0; i < 3000; i++) begin
      if (access_queue.size() == 0 && $urandom_range(3) == 0) begin
        case ($urandom_range(3))
          0: ring(2'd1, 9'($urandom_range(3) * 4 + 1), gen_word($urandom_range(7), 1'($urandom),
                  31'($urandom)), 600, 2);
          1: ring(2'd0, 9'($urandom_range(3) * 4 + 1), '0, 600, 2);
          2: ring(2'd2, 9'($urandom_range(3) * 4 + 2), '0, 600, 2);
          default: ring(2'd3, 9'($urandom_range(3) * 4 + 1), '0, 600, 2);
        endcase
      end
      channel_pick = $urandom_range(4);
      if (i % 1000 < 500) begin
        offer(1'b1, 9'(channel_pick * 4 + 1), 4'($urandom_range(15)), 1'($urandom_range(15) == 0));
      end else begin
        offer(i % 3 == 0, 9'd5, 4'($urandom_range(15)), 1'b0);
      end
    end
    drain();

    // held word: bank 1 written back every cycle, a ring write to channel 13 of that bank
    for (int i = 0; i < 40; i++) offer(1'b1, 9'(1 + 4 * (i % 3)), 4'd15, 1'b0);
    ring(2'd1, 9'd13, gen_word(2, 1'b0, 31'h12_3456), 0, 0);
    for (int i = 0; i < 60; i++) offer(1'b1, 9'(1 + 4 * (i % 3)), 4'd15, 1'b0);
    check(cover_held >= 40, "the ring word was never held");
    ring(2'd0, 9'd13, '0, 0, 0);
    for (int i = 0; i < 60; i++) offer(1'b1, (i % 4 == 0) ? 9'd13 : 9'(1 + 4 * (i % 3)), 4'(i % 16), 1'b0);
    ring(2'd0, 9'd13, '0, 0, 0);
    for (int i = 0; i < 30; i++) offer(1'b1, 9'(1 + 4 * (i % 3)), 4'd3, 1'b0);
    drain();

    busy_answers = 0;

    // busy answers: a quiet channel on a bank read every cycle, and a write waiting for H
    for (int i = 0; i < 20; i++) offer(1'b1, 9'(1 + 4 * (i % 3)), 4'd15, 1'b0);
    ring(2'd0, 9'd17, '0, 30, 1);
    ring(2'd1, 9'd21, gen_word(1, 1'b0, 31'h777), 0, 0);
    ring(2'd1, 9'd25, gen_word(3, 1'b1, 31'h999), 30, 1);
    for (int i = 0; i < 150; i++) offer(1'b1, 9'(1 + 4 * (i % 3)), 4'd15, 1'b0);
    ring(2'd0, 9'd25, '0, 0, 0);
    ring(2'd0, 9'd21, '0, 0, 0);
    drain();
    check(busy_answers == 2, $sformatf("%0d busy answers, expected 2", busy_answers));

    // core reset in mid-traffic clears the tables again
    for (int i = 0; i < 10; i++) offer(1'b1, 9'(i), 4'd15, 1'b0);
    next_cycle();
    arst_n = 1'b0;
    released = 1'b0;
    request_log.delete();
    access_queue.delete();
    access_active = 1'b0;
    slot_valid = 1'b0;
    slot_expired = 1'b0;
    repeat (3) next_cycle();
    model_reset = 1'b1;
    release_reset();
    for (int c = 0; c < 150; c++) offer(1'b1, 9'(c % 5), 4'd15, 1'b0);
    idle(6);

    $display("gen pipe POLY_COUNT %0d: %0d tx checks, %0d read checks, %0d accesses, %0d busy", POLY_COUNT,
             tx_checks, read_checks, accesses_done, busy_answers);
    $display("cover: forward %0d take_r %0d take_w %0d take_h %0d killed %0d retire %0d discard %0d held %0d zero %0d",
             cover_forward, cover_take_r, cover_take_w, cover_take_h, cover_killed, cover_retire, cover_discard,
             cover_held, cover_zero);
    check(cover_forward > 0 && cover_take_r > 0 && cover_take_w > 0 && cover_take_h > 0, "a forwarding path unused");
    check(cover_killed > 0 && cover_retire > 0 && cover_discard > 0, "a holding register path unused");
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "generator pipeline test failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
