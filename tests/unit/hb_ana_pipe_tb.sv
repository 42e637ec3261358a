module hb_ana_pipe_tb;

  localparam int POLY_COUNT = 6;
  localparam int CHANNELS = 512;
  localparam int HISTORY = 32;

  logic              clk = 1'b0;
  logic              rst_n;
  logic              ready;
  logic              seg_valid;
  logic [8:0]        seg_channel;
  logic [3:0]        seg_count;
  logic [127:0]      seg_data;
  logic [3:0]        ana_ren;
  logic [3:0][6:0]   ana_raddr;
  logic [3:0][63:0]  ana_rdata;
  logic [3:0]        ana_wen;
  logic [3:0][6:0]   ana_waddr;
  logic [3:0][63:0]  ana_wdata;
  logic [3:0]        cnt_ren;
  logic [3:0][6:0]   cnt_raddr;
  logic [3:0][63:0]  cnt_rdata;
  logic [3:0]        cnt_wen;
  logic [3:0][6:0]   cnt_waddr;
  logic [3:0][63:0]  cnt_wdata;
  logic              ana_slot_valid;
  logic              cnt_slot_valid;
  logic [1:0]        slot_op;
  logic [8:0]        slot_channel;
  logic [63:0]       slot_wdata;
  logic              slot_expired;
  logic              ana_slot_done;
  logic              ana_slot_busy;
  logic [63:0]       ana_slot_rdata;
  logic              cnt_slot_done;
  logic              cnt_slot_busy;
  logic [63:0]       cnt_slot_rdata;
  logic              lop_valid;
  logic [8:0]        lop_channel;
  logic              lop_lost;

  always #5 clk = ~clk;

  hb_ana_pipe #(
    .POLY_COUNT (POLY_COUNT)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .ready          (ready),
    .seg_valid      (seg_valid),
    .seg_channel    (seg_channel),
    .seg_count      (seg_count),
    .seg_data       (seg_data),
    .ana_ren        (ana_ren),
    .ana_raddr      (ana_raddr),
    .ana_rdata      (ana_rdata),
    .ana_wen        (ana_wen),
    .ana_waddr      (ana_waddr),
    .ana_wdata      (ana_wdata),
    .cnt_ren        (cnt_ren),
    .cnt_raddr      (cnt_raddr),
    .cnt_rdata      (cnt_rdata),
    .cnt_wen        (cnt_wen),
    .cnt_waddr      (cnt_waddr),
    .cnt_wdata      (cnt_wdata),
    .ana_slot_valid (ana_slot_valid),
    .cnt_slot_valid (cnt_slot_valid),
    .slot_op        (slot_op),
    .slot_channel   (slot_channel),
    .slot_wdata     (slot_wdata),
    .slot_expired   (slot_expired),
    .ana_slot_done  (ana_slot_done),
    .ana_slot_busy  (ana_slot_busy),
    .ana_slot_rdata (ana_slot_rdata),
    .cnt_slot_done  (cnt_slot_done),
    .cnt_slot_busy  (cnt_slot_busy),
    .cnt_slot_rdata (cnt_slot_rdata),
    .lop_valid      (lop_valid),
    .lop_channel    (lop_channel),
    .lop_lost       (lop_lost)
  );

  // bank memories, a read and a write of one word at one edge return the old word
  logic [63:0] ana_mem [4][128];
  logic [63:0] cnt_mem [4][128];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (ana_ren[b]) ana_rdata[b] <= ana_mem[b][ana_raddr[b]];
      if (ana_wen[b]) ana_mem[b][ana_waddr[b]] <= ana_wdata[b];
      if (cnt_ren[b]) cnt_rdata[b] <= cnt_mem[b][cnt_raddr[b]];
      if (cnt_wen[b]) cnt_mem[b][cnt_waddr[b]] <= cnt_wdata[b];
    end
  end

  int errors = 0;
  int edge_n = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", edge_n, text);
  endfunction

  // polynomial table, typed in apart from the design
  function automatic int length_of(int poly);
    int lengths[6] = '{9, 15, 23, 31, 11, 20};
    return lengths[(poly < POLY_COUNT) ? poly : 0];
  endfunction

  function automatic int tap_of(int poly);
    int taps[6] = '{5, 14, 18, 28, 9, 3};
    return taps[(poly < POLY_COUNT) ? poly : 0];
  endfunction

  function automatic logic [30:0] mask_of(int poly);
    return 31'((64'd1 << length_of(poly)) - 64'd1);
  endfunction

  function automatic int word_bit(int i);
    return 8 * (i / 8) + 7 - (i % 8);
  endfunction

  function automatic int weight16(logic [15:0] value);
    int total = 0;
    for (int i = 0; i < 16; i++) total += int'(value[i]);
    return total;
  endfunction

  // sequential reference
  typedef struct {
    int           a;
    int           channel;
    int           count;
    logic [127:0] data;
  } segment_t;

  typedef struct {
    int a;
    int channel;
    int bit_errors;
    bit loss;
  } count_t;

  typedef struct {
    int cycle;
    int channel;
    bit lost;
  } event_t;

  segment_t segment_queue[$];
  count_t   count_queue[$];
  event_t   event_queue[$];

  logic [55:0] expected_ana [CHANNELS];
  logic [55:0] expected_cnt [CHANNELS];
  longint      total_errors [CHANNELS];
  longint      total_losses [CHANNELS];
  longint      cleared_errors [CHANNELS];
  longint      cleared_losses [CHANNELS];
  int          expected_losses [CHANNELS];
  int          expected_reacquires [CHANNELS];

  logic [55:0] ana_log_word [CHANNELS][HISTORY];
  int          ana_log_stamp [CHANNELS][HISTORY];
  int          ana_log_size [CHANNELS];
  logic [55:0] cnt_log_word [CHANNELS][HISTORY];
  int          cnt_log_stamp [CHANNELS][HISTORY];
  int          cnt_log_size [CHANNELS];

  function automatic void log_ana(int channel, int stamp);
    for (int i = HISTORY - 1; i > 0; i--) begin
      ana_log_word[channel][i] = ana_log_word[channel][i-1];
      ana_log_stamp[channel][i] = ana_log_stamp[channel][i-1];
    end
    ana_log_word[channel][0] = expected_ana[channel];
    ana_log_stamp[channel][0] = stamp;
    if (ana_log_size[channel] < HISTORY) ana_log_size[channel]++;
  endfunction

  function automatic void log_cnt(int channel, int stamp);
    for (int i = HISTORY - 1; i > 0; i--) begin
      cnt_log_word[channel][i] = cnt_log_word[channel][i-1];
      cnt_log_stamp[channel][i] = cnt_log_stamp[channel][i-1];
    end
    cnt_log_word[channel][0] = expected_cnt[channel];
    cnt_log_stamp[channel][0] = stamp;
    if (cnt_log_size[channel] < HISTORY) cnt_log_size[channel]++;
  endfunction

  // a read must return the value after one prefix of the channel's history inside its window
  function automatic bit in_log(bit counters, int channel, int low, int high, logic [55:0] word);
    int size;
    logic [55:0] entry;
    int stamp;
    size = counters ? cnt_log_size[channel] : ana_log_size[channel];
    for (int i = 0; i < size; i++) begin
      entry = counters ? cnt_log_word[channel][i] : ana_log_word[channel][i];
      stamp = counters ? cnt_log_stamp[channel][i] : ana_log_stamp[channel][i];
      if (stamp <= high && entry == word) return 1'b1;
      if (stamp < low) return 1'b0;
    end
    return 1'b0;
  endfunction

  function automatic void analyze(segment_t segment);
    logic [55:0] word;
    logic [30:0] state;
    logic [30:0] mask;
    logic [30:0] predicted;
    logic [30:0] received;
    logic [15:0] history;
    logic [3:0]  clean;
    logic        in_sync;
    logic        invert;
    int          poly;
    int          length;
    int          tap;
    int          bit_errors;
    bit          errored;
    bit          loss;
    bit          reacquire;
    logic        p;
    logic        r;
    count_t      item;
    event_t      alarm;

    word = expected_ana[segment.channel];
    state = word[30:0];
    poly = int'(word[33:31]);
    invert = word[34];
    in_sync = word[35];
    clean = word[39:36];
    history = word[55:40];
    length = length_of(poly);
    tap = tap_of(poly);
    mask = mask_of(poly);
    predicted = state & mask;
    received = state & mask;
    bit_errors = 0;

    for (int i = 0; i < 8 * (segment.count + 1); i++) begin
      p = predicted[length-1] ^ predicted[tap-1];
      predicted = {predicted[29:0], p} & mask;
      r = segment.data[word_bit(i)] ^ invert;
      received = {received[29:0], r} & mask;
      if (p != r) bit_errors++;
    end

    errored = bit_errors > 0 || (state & mask) == 31'd0;
    loss = 1'b0;
    reacquire = 1'b0;

    if (in_sync) begin
      history = {history[14:0], errored};
      if (weight16(history) >= 4) begin
        loss = 1'b1;
        in_sync = 1'b0;
        history = 16'd0;
        clean = 4'd0;
      end
      state = predicted;
    end else begin
      clean = errored ? 4'd0 : clean + 4'd1;
      if (clean == 4'd8) begin
        reacquire = 1'b1;
        in_sync = 1'b1;
        history = 16'd0;
        clean = 4'd0;
      end
      bit_errors = 0;
      state = received;
    end

    expected_ana[segment.channel] = {history, clean, in_sync, invert, word[33:31], state};
    log_ana(segment.channel, segment.a);

    item.a = segment.a;
    item.channel = segment.channel;
    item.bit_errors = bit_errors;
    item.loss = loss;
    count_queue.push_back(item);

    if (loss || reacquire) begin
      alarm.cycle = segment.a + 5;
      alarm.channel = segment.channel;
      alarm.lost = loss;
      event_queue.push_back(alarm);
      if (loss) expected_losses[segment.channel]++;
      if (reacquire) expected_reacquires[segment.channel]++;
    end
  endfunction

  function automatic void count_add(count_t item);
    logic [39:0] errors_now;
    logic [15:0] losses_now;
    longint      sum;
    errors_now = expected_cnt[item.channel][39:0];
    losses_now = expected_cnt[item.channel][55:40];
    sum = longint'(errors_now) + longint'(item.bit_errors);
    errors_now = (sum > 64'hFF_FFFF_FFFF) ? 40'hFF_FFFF_FFFF : sum[39:0];
    if (item.loss && losses_now != 16'hFFFF) losses_now++;
    expected_cnt[item.channel] = {losses_now, errors_now};
    total_errors[item.channel] += item.bit_errors;
    total_losses[item.channel] += longint'(item.loss);
    log_cnt(item.channel, item.a);
  endfunction

  function automatic void analyze_until(int last);
    while (segment_queue.size() > 0 && segment_queue[0].a <= last) begin
      analyze(segment_queue.pop_front());
    end
  endfunction

  function automatic void count_until(int last);
    while (count_queue.size() > 0 && count_queue[0].a <= last) begin
      count_add(count_queue.pop_front());
    end
  endfunction

  // ring access model
  bit          access_active = 1'b0;
  bit          access_drop = 1'b0;
  int          access_table;
  int          access_op;
  int          access_channel;
  logic [63:0] access_wdata;
  int          access_arrival;
  bit          busy_expected = 1'b0;
  int          responses = 0;
  int          busy_responses = 0;
  bit          last_busy;
  logic [63:0] last_rdata;
  int          last_done;

  task automatic start_access(int table_index, int op, int channel, logic [63:0] wdata);
    if (access_active) fail("access started while one is active");
    access_active = 1'b1;
    access_table = table_index;
    access_op = op;
    access_channel = channel;
    access_wdata = wdata;
    access_arrival = edge_n;
    slot_op = 2'(op);
    slot_channel = 9'(channel);
    slot_wdata = wdata;
    ana_slot_valid = table_index == 1;
    cnt_slot_valid = table_index == 2;
  endtask

  task automatic monitor();
    bit          done;
    bit          busy;
    logic [63:0] rdata;
    bit          ana_write;
    bit          ana_read;
    bit          cnt_write;
    bit          cnt_read;
    bit          cnt_clear;
    int          channel;

    if (access_drop) begin
      access_drop = 1'b0;
      access_active = 1'b0;
      ana_slot_valid = 1'b0;
      cnt_slot_valid = 1'b0;
      slot_expired = 1'b0;
    end

    ana_write = 1'b0;
    ana_read = 1'b0;
    cnt_write = 1'b0;
    cnt_read = 1'b0;
    cnt_clear = 1'b0;
    channel = access_channel;
    done = ana_slot_done || cnt_slot_done;
    busy = ana_slot_done ? ana_slot_busy : cnt_slot_busy;
    rdata = ana_slot_done ? ana_slot_rdata : cnt_slot_rdata;

    if (ana_slot_done && cnt_slot_done) fail("both slots done");
    if (done && !access_active) fail("done without an access");
    if (done && access_active) begin
      if ((access_table == 1) != ana_slot_done) fail("done on the wrong slot");
      responses++;
      access_drop = 1'b1;
      last_busy = busy;
      last_rdata = rdata;
      last_done = edge_n;
      if (rdata[63:56] != 8'd0) fail("undefined read bits set");
      if (busy) begin
        busy_responses++;
        if (!busy_expected) fail($sformatf("unexpected busy, table %0d op %0d channel %0d", access_table, access_op, channel));
        if (edge_n - access_arrival < 1024) fail("busy before 1,024 cycles");
        if (rdata != 64'd0) fail("busy with data");
      end else if (access_table == 1) begin
        ana_write = access_op == 1;
        ana_read = access_op != 1;
      end else begin
        cnt_write = access_op == 1;
        cnt_clear = access_op == 2;
        cnt_read = access_op == 0 || access_op == 3;
      end
      if ((ana_write || cnt_write) && rdata != 64'd0) fail("write response with data");
    end

    // a write takes effect at the edge where done rises, and a counter clear follows the segment of A0 edge d-5
    analyze_until(edge_n - 2);
    if (ana_write) begin
      expected_ana[channel] = access_wdata[55:0];
      log_ana(channel, edge_n - 2);
    end
    if (ana_read && !in_log(1'b0, channel, access_arrival - 6, edge_n - 5, rdata[55:0])) begin
      fail($sformatf("analyzer read of channel %0d returned %h, reference %h", channel, rdata, expected_ana[channel]));
    end

    count_until(edge_n - 5);
    if (cnt_clear) begin
      if (rdata[55:0] != expected_cnt[channel]) begin
        fail($sformatf("read-and-clear of channel %0d returned %h, reference %h", channel, rdata, expected_cnt[channel]));
      end
      cleared_errors[channel] += longint'(rdata[39:0]);
      cleared_losses[channel] += longint'(rdata[55:40]);
      expected_cnt[channel] = 56'd0;
      log_cnt(channel, edge_n - 5);
    end
    count_until(edge_n - 4);
    if (cnt_write) begin
      expected_cnt[channel] = access_wdata[55:0];
      log_cnt(channel, edge_n - 4);
    end
    if (cnt_read && !in_log(1'b1, channel, access_arrival - 7, edge_n - 6, rdata[55:0])) begin
      fail($sformatf("counter read of channel %0d returned %h, reference %h", channel, rdata, expected_cnt[channel]));
    end

    // alarms
    while (event_queue.size() > 0 && event_queue[0].cycle < edge_n) begin
      fail($sformatf("missing alarm for channel %0d", event_queue[0].channel));
      void'(event_queue.pop_front());
    end
    if (event_queue.size() > 0 && event_queue[0].cycle == edge_n) begin
      if (!lop_valid || int'(lop_channel) != event_queue[0].channel || lop_lost != event_queue[0].lost) begin
        fail($sformatf("alarm %0d/%0d/%0d, expected channel %0d lost %0d", lop_valid, lop_channel, lop_lost,
                       event_queue[0].channel, event_queue[0].lost));
      end
      void'(event_queue.pop_front());
    end else if (lop_valid || lop_channel != 9'd0 || lop_lost) begin
      fail($sformatf("unexpected alarm channel %0d lost %0d", lop_channel, lop_lost));
    end

    if (access_active && !access_drop && edge_n - access_arrival >= 1024) slot_expired = 1'b1;
  endtask

  task automatic step();
    @(posedge clk);
    #1;
    edge_n++;
    monitor();
  endtask

  // traffic
  logic [30:0] tx_state [CHANNELS];
  int          tx_poly [CHANNELS];
  bit          tx_invert [CHANNELS];
  int          tx_index [CHANNELS];

  localparam int MODE_PATTERN = 0;
  localparam int MODE_ZEROS = 1;
  localparam int MODE_ONES = 2;

  task automatic send(int channel, int count, int bit_errors, int mode);
    logic [127:0] data;
    logic [30:0]  s;
    logic         b;
    int           length;
    int           tap;
    int           position;
    segment_t     segment;

    data = {$urandom(), $urandom(), $urandom(), $urandom()};
    length = length_of(tx_poly[channel]);
    tap = tap_of(tx_poly[channel]);
    s = tx_state[channel];
    for (int i = 0; i < 8 * (count + 1); i++) begin
      b = s[length-1] ^ s[tap-1];
      s = {s[29:0], b} & mask_of(tx_poly[channel]);
      if (mode == MODE_ZEROS) begin
        data[word_bit(i)] = 1'b0;
      end else if (mode == MODE_ONES) begin
        data[word_bit(i)] = 1'b1;
      end else begin
        data[word_bit(i)] = b ^ tx_invert[channel];
      end
    end
    tx_state[channel] = s;
    for (int k = 0; k < bit_errors; k++) begin
      position = $urandom_range(8 * (count + 1) - 1);
      data[word_bit(position)] = ~data[word_bit(position)];
    end
    tx_index[channel]++;

    seg_valid = 1'b1;
    seg_channel = 9'(channel);
    seg_count = 4'(count);
    seg_data = data;
    segment.a = edge_n;
    segment.channel = channel;
    segment.count = count;
    segment.data = data;
    segment_queue.push_back(segment);
    step();
    seg_valid = 1'b0;
    seg_channel = 9'd0;
    seg_count = 4'd0;
    seg_data = '0;
  endtask

  task automatic idle(int cycles);
    for (int i = 0; i < cycles; i++) step();
  endtask

  // bursts of errors every 64 segments of a channel drive it through loss and reacquire
  function automatic int burst_errors(int channel);
    int phase;
    phase = tx_index[channel] % 64;
    if (phase >= 40 && phase < 46) return ($urandom_range(3) != 0) ? int'($urandom_range(3)) + 1 : 0;
    if ($urandom_range(15) == 0) return 1;
    return 0;
  endfunction

  function automatic int random_count();
    return ($urandom_range(3) == 0) ? int'($urandom_range(3)) : int'($urandom_range(15));
  endfunction

  function automatic void configure(int channel, int poly, bit invert);
    logic [55:0] word;
    tx_poly[channel] = poly;
    tx_invert[channel] = invert;
    tx_state[channel] = 31'($urandom()) & mask_of(poly);
    if (tx_state[channel] == 31'd0) tx_state[channel] = 31'd1;
    word = {16'd0, 4'd0, 1'b0, invert, 3'(poly), 31'($urandom()) & mask_of(poly)};
    expected_ana[channel] = word;
    ana_mem[channel % 4][channel / 4] = {8'd0, word};
    log_ana(channel, edge_n);
  endfunction

  function automatic int bank_channel(int bank, int index);
    return 4 * index + bank;
  endfunction

  // whole-table comparison once the holding registers have retired
  task automatic check_tables(string name);
    int mismatches;
    idle(12);
    mismatches = 0;
    if (segment_queue.size() != 0 || count_queue.size() != 0 || event_queue.size() != 0) fail("reference queues not drained");
    for (int c = 0; c < CHANNELS; c++) begin
      if (ana_mem[c % 4][c / 4] != {8'd0, expected_ana[c]}) begin
        mismatches++;
        if (mismatches < 4) fail($sformatf("%s: analyzer word %0d is %h, reference %h", name, c, ana_mem[c % 4][c / 4], expected_ana[c]));
      end
      if (cnt_mem[c % 4][c / 4] != {8'd0, expected_cnt[c]}) begin
        mismatches++;
        if (mismatches < 4) fail($sformatf("%s: counter word %0d is %h, reference %h", name, c, cnt_mem[c % 4][c / 4], expected_cnt[c]));
      end
    end
    if (dut.ha_state != 2'd0 || dut.hc_state != 2'd0) fail($sformatf("%s: holding register still in use", name));
    $display("%s: tables checked, %0d errors so far", name, errors);
  endtask

  task automatic wait_access();
    while (access_active) step();
  endtask

  // coverage of the paths the tests are meant to reach
  int cover_ana_capture = 0;
  int cover_ana_hold_read = 0;
  int cover_ana_sram_read = 0;
  int cover_ana_kill = 0;
  int cover_cnt_capture = 0;
  int cover_cnt_clear_a5 = 0;
  int cover_cnt_clear_hold = 0;
  int cover_cnt_clear_sram = 0;
  int cover_cnt_hold_read = 0;
  int cover_cnt_sram_read = 0;
  int cover_cnt_kill = 0;
  int cover_ha_retire = 0;
  int cover_ha_discard = 0;
  int cover_hc_retire = 0;
  int cover_hc_discard = 0;
  int cover_held_forward = 0;
  int cover_a4_select = 0;
  int cover_saturation = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.ana_capture) cover_ana_capture++;
      if (dut.ana_hold_read) cover_ana_hold_read++;
      if (dut.ana_sram_read) cover_ana_sram_read++;
      if ((dut.a1_valid && dut.a1_ana_kill) || (dut.a2_valid && dut.a2_ana_kill)
          || (dut.x_valid && dut.x_ana_kill) || (dut.y_valid && dut.y_ana_kill)) cover_ana_kill++;
      if (dut.cnt_capture) cover_cnt_capture++;
      if (dut.cnt_clear_a5) cover_cnt_clear_a5++;
      if (dut.cnt_clear_hold) cover_cnt_clear_hold++;
      if (dut.cnt_clear_sram) cover_cnt_clear_sram++;
      if (dut.cnt_hold_read) cover_cnt_hold_read++;
      if (dut.cnt_sram_read) cover_cnt_sram_read++;
      if ((dut.x_valid && dut.x_cnt_kill) || (dut.y_valid && dut.y_cnt_kill) || (dut.c_valid && dut.c_cnt_kill)) cover_cnt_kill++;
      if (dut.ha_retire) cover_ha_retire++;
      if (dut.ha_discard) cover_ha_discard++;
      if (dut.hc_retire) cover_hc_retire++;
      if (dut.hc_discard) cover_hc_discard++;
      if (dut.a1_valid && dut.a2_hold_hit && dut.a1_ana_take == 4'd0 && dut.ha_state == 2'd1
          && dut.ana_wen[dut.ha_channel[1:0]]) cover_held_forward++;
      if (dut.a2_valid && dut.a2_ana_take[1] && dut.a4_sync_next[0] != dut.a3_sync[0]) cover_a4_select++;
      if (dut.y_valid && dut.a5_sum[39:0] == 40'hFF_FFFF_FFFF) cover_saturation++;
    end
  end

  int losses_seen [CHANNELS];
  int reacquires_seen [CHANNELS];

  always @(negedge clk) begin
    if (lop_valid) begin
      if (lop_lost) losses_seen[lop_channel]++;
      else reacquires_seen[lop_channel]++;
    end
  end

  // tests

  task automatic test_ready();
    start_access(2, 0, 7, 64'd0);
    for (int i = 0; i < 20; i++) begin
      step();
      if (cnt_slot_done || ana_slot_done) fail("access done before ready");
    end
    ready = 1'b1;
    wait_access();
    if (last_done - access_arrival < 20) fail("ready test finished early");
    $display("ready: done");
  endtask

  task automatic run_pattern(string name, int pattern[$], int rounds);
    int before_loss;
    int before_reacquire;
    before_loss = losses_seen[5];
    before_reacquire = reacquires_seen[5];
    for (int r = 0; r < rounds; r++) begin
      foreach (pattern[k]) begin
        int channel;
        channel = pattern[k];
        if (channel < 0) channel = bank_channel($urandom_range(3), 50 + $urandom_range(20));
        send(channel, random_count(), burst_errors(channel), MODE_PATTERN);
      end
    end
    idle(8);
    if (losses_seen[5] == before_loss || reacquires_seen[5] == before_reacquire) begin
      fail($sformatf("pattern %s: channel 5 went through no loss and reacquire", name));
    end
    $display("pattern %s: channel 5 losses %0d reacquires %0d", name, losses_seen[5] - before_loss,
             reacquires_seen[5] - before_reacquire);
  endtask

  task automatic test_distance();
    configure(5, 3, 1'b0);
    configure(9, 1, 1'b1);
    for (int i = 50; i < 71; i++) begin
      for (int b = 0; b < 4; b++) configure(bank_channel(b, i), $urandom_range(5), 1'(b));
    end
    run_pattern("5,5", '{5, 5}, 300);
    run_pattern("5,9,5", '{5, 9}, 300);
    run_pattern("5,9,9,5", '{5, 9, 9}, 300);
    run_pattern("5,x,x,x,5", '{5, -1, -1, -1}, 300);
    run_pattern("5,x,x,x,x,5", '{5, -1, -1, -1, -1}, 300);
    run_pattern("5,9,9,5,x,5,5", '{5, 9, 9, 5, -1, 5}, 200);
    check_tables("distance");
  endtask

  task automatic test_lockup();
    int modes [3];
    int channels [3];
    int locked_reacquires [3];
    channels = '{20, 21, 22};
    configure(20, 2, 1'b0);
    configure(21, 0, 1'b1);
    configure(22, 3, 1'b1);
    for (int i = 0; i < 60; i++) begin
      foreach (channels[k]) send(channels[k], random_count(), 0, MODE_PATTERN);
      send(channels[i % 3], random_count(), 0, MODE_PATTERN);
    end
    idle(8);
    foreach (channels[k]) begin
      if (expected_ana[channels[k]][35] != 1'b1) fail($sformatf("lock-up: channel %0d not in sync before the test", channels[k]));
      locked_reacquires[k] = reacquires_seen[channels[k]];
    end
    modes = '{MODE_ZEROS, MODE_ONES, MODE_ONES};
    for (int i = 0; i < 150; i++) begin
      foreach (channels[k]) send(channels[k], random_count(), 0, modes[k]);
      send(channels[i % 3], random_count(), 0, modes[i % 3]);
      send(channels[i % 3], random_count(), 0, modes[i % 3]);
    end
    idle(8);
    foreach (channels[k]) begin
      if (reacquires_seen[channels[k]] != locked_reacquires[k]) fail($sformatf("lock-up: channel %0d reacquired", channels[k]));
      if (expected_ana[channels[k]][35] != 1'b0) fail($sformatf("lock-up: channel %0d still in sync", channels[k]));
    end
    check_tables("lock-up");
  endtask

  // ring accesses against a channel that arrives every cycle, every third cycle or, with idle cycles between, every sixth
  task automatic ring_traffic(int channel, int spacing, int cycles, bit writes);
    int          op;
    int          table_index;
    logic [63:0] word;
    for (int i = 0; i < cycles; i++) begin
      if (!access_active && $urandom_range(3) == 0) begin
        table_index = $urandom_range(1) + 1;
        op = $urandom_range(3);
        if (!writes && op == 1) op = 2;
        word = {$urandom(), $urandom()};
        if (table_index == 1) begin
          word = {8'hA5, 16'($urandom_range(1) ? 0 : $urandom()), 4'($urandom()), 1'($urandom()), tx_invert[channel],
                  3'(tx_poly[channel]), 31'($urandom())};
        end else if ($urandom_range(1) == 0) begin
          word = {8'h5A, 16'hFFFE, 40'hFF_FFFF_FFFF - 40'($urandom_range(300))};
        end
        start_access(table_index, op, channel, word);
      end
      if (i % spacing == 0) begin
        send(channel, random_count(), burst_errors(channel), MODE_PATTERN);
      end else if (spacing > 3) begin
        step();
      end else begin
        send(bank_channel(channel % 4, 60 + (i % 3)), random_count(), 0, MODE_PATTERN);
      end
    end
    wait_access();
  endtask

  task automatic test_ring();
    longint got;
    configure(40, 3, 1'b0);
    configure(44, 2, 1'b1);
    for (int k = 0; k < 3; k++) configure(bank_channel(0, 60 + k), $urandom_range(5), 1'b0);

    ring_traffic(40, 1, 4000, 1'b0);
    ring_traffic(44, 3, 4000, 1'b0);
    ring_traffic(44, 6, 4000, 1'b0);
    check_tables("ring clears");
    foreach (total_errors[c]) begin
      got = cleared_errors[c] + longint'(cnt_mem[c % 4][c / 4][39:0]);
      if (got != total_errors[c]) fail($sformatf("channel %0d: cleared plus held errors %0d, received %0d", c, got, total_errors[c]));
      got = cleared_losses[c] + longint'(cnt_mem[c % 4][c / 4][55:40]);
      if (got != total_losses[c]) fail($sformatf("channel %0d: cleared plus held losses %0d, counted %0d", c, got, total_losses[c]));
    end
    if (cleared_errors[40] == 0 || cleared_errors[44] == 0) fail("ring clears returned no errors");
    $display("ring clears: channel 40 cleared %0d of %0d errors, channel 44 cleared %0d of %0d", cleared_errors[40],
             total_errors[40], cleared_errors[44], total_errors[44]);

    ring_traffic(40, 1, 4000, 1'b1);
    ring_traffic(44, 3, 4000, 1'b1);
    check_tables("ring writes");
  endtask

  // held word: the target bank's write port is busy every cycle
  task automatic held_case(int table_index, int channel, logic [63:0] word);
    int others [3];
    for (int k = 0; k < 3; k++) others[k] = bank_channel(channel % 4, 90 + k);
    for (int i = 0; i < 6; i++) send(others[i % 3], random_count(), 0, MODE_PATTERN);
    start_access(table_index, 1, channel, word);
    while (access_active) send(others[$urandom_range(2)], random_count(), 0, MODE_PATTERN);
    for (int i = 0; i < 20; i++) begin
      send(others[i % 3], random_count(), 0, MODE_PATTERN);
      if ((table_index == 1 ? dut.ha_state : dut.hc_state) != 2'd1) fail("held word retired while the port was busy");
    end
    start_access(table_index, 0, channel, 64'd0);
    while (access_active) send(others[$urandom_range(2)], random_count(), 0, MODE_PATTERN);
    if (last_rdata != {8'd0, word[55:0]}) fail($sformatf("read of the held word returned %h", last_rdata));
    for (int i = 0; i < 300; i++) begin
      if ($urandom_range(2) == 0) send(channel, random_count(), burst_errors(channel), MODE_PATTERN);
      else send(others[$urandom_range(2)], random_count(), 0, MODE_PATTERN);
    end
  endtask

  task automatic test_held();
    configure(34, 3, 1'b0);
    for (int k = 0; k < 3; k++) configure(bank_channel(2, 90 + k), $urandom_range(5), 1'b0);
    held_case(1, 34, {8'hFF, 16'h0000, 4'd0, 1'b0, 1'b0, 3'd3, 31'h1234_5678});
    held_case(2, 34, {8'hFF, 16'h0102, 40'h00_1000_0000});
    held_case(1, 34, {8'h00, 16'h0001, 4'd0, 1'b1, 1'b0, 3'd3, 31'h0000_0000});
    check_tables("held word");
    if (cover_held_forward == 0) fail("no segment took a held word");
  endtask

  task automatic test_busy();
    int others [3];
    logic [55:0] original_word;
    for (int k = 0; k < 3; k++) begin
      others[k] = bank_channel(3, 110 + k);
      configure(others[k], $urandom_range(5), 1'b0);
    end
    busy_expected = 1'b1;

    original_word = expected_ana[bank_channel(3, 120)];
    start_access(1, 0, bank_channel(3, 120), 64'd0);
    while (access_active) send(others[$urandom_range(2)], random_count(), 0, MODE_PATTERN);
    if (!last_busy) fail("analyzer read of a quiet channel was not answered busy");

    start_access(2, 2, bank_channel(3, 120), 64'd0);
    while (access_active) begin
      send(others[$urandom_range(2)], random_count(), 0, MODE_PATTERN);
      send(others[$urandom_range(2)], random_count(), 0, MODE_PATTERN);
      step();
    end
    if (last_busy) fail("counter clear with a free read cycle every third cycle was answered busy");

    start_access(2, 1, bank_channel(3, 120), {8'd0, 16'd3, 40'd1000});
    while (access_active) send(others[$urandom_range(2)], random_count(), 0, MODE_PATTERN);
    start_access(2, 2, bank_channel(3, 120), 64'd0);
    while (access_active) send(others[$urandom_range(2)], random_count(), 0, MODE_PATTERN);
    if (last_busy || last_rdata != {8'd0, 16'd3, 40'd1000}) fail("counter clear of a held word failed");

    start_access(2, 0, bank_channel(3, 120), 64'd0);
    while (access_active) send(others[$urandom_range(2)], random_count(), 0, MODE_PATTERN);
    if (last_busy || last_rdata != 64'd0) fail("counter read of a held word failed");

    start_access(2, 0, bank_channel(3, 123), 64'd0);
    while (access_active) send(others[$urandom_range(2)], random_count(), 0, MODE_PATTERN);
    if (!last_busy) fail("counter read of a quiet channel was not answered busy");

    start_access(1, 1, bank_channel(3, 121), {8'd0, 56'h12_3456_789A});
    while (access_active) send(others[$urandom_range(2)], random_count(), 0, MODE_PATTERN);
    if (last_busy) fail("write into a free holding register answered busy");
    start_access(1, 1, bank_channel(3, 122), {8'd0, 56'h00_0000_01FF});
    while (access_active) send(others[$urandom_range(2)], random_count(), 0, MODE_PATTERN);
    if (!last_busy) fail("write waiting for the holding register was not answered busy");
    busy_expected = 1'b0;

    check_tables("busy");
    if (expected_ana[bank_channel(3, 120)] != original_word) fail("busy read changed the table");
  endtask

  task automatic test_random(int cycles);
    int channel_set [8];
    int channel;
    int op;
    logic [63:0] word;
    channel_set = '{64, 65, 68, 69, 72, 5, 9, 81};
    for (int k = 0; k < 8; k++) begin
      if (channel_set[k] != 5 && channel_set[k] != 9) configure(channel_set[k], $urandom_range(7), 1'($urandom()));
    end
    for (int i = 0; i < cycles; i++) begin
      if (!access_active && $urandom_range(7) == 0) begin
        channel = channel_set[$urandom_range(7)];
        op = $urandom_range(3);
        word = {$urandom(), $urandom()};
        if ($urandom_range(1) == 0) word[33:31] = 3'(tx_poly[channel]);
        start_access($urandom_range(1) + 1, op, channel, word);
      end
      if ($urandom_range(5) == 0) begin
        step();
      end else begin
        channel = channel_set[$urandom_range(($urandom_range(1) == 0) ? 1 : 7)];
        send(channel, random_count(), burst_errors(channel), MODE_PATTERN);
      end
    end
    wait_access();
    check_tables("random");
  endtask

  initial begin
    rst_n = 1'b0;
    ready = 1'b0;
    seg_valid = 1'b0;
    seg_channel = 9'd0;
    seg_count = 4'd0;
    seg_data = '0;
    ana_slot_valid = 1'b0;
    cnt_slot_valid = 1'b0;
    slot_op = 2'd0;
    slot_channel = 9'd0;
    slot_wdata = 64'd0;
    slot_expired = 1'b0;

    for (int c = 0; c < CHANNELS; c++) begin
      expected_ana[c] = 56'h1FF;
      expected_cnt[c] = 56'd0;
      ana_mem[c % 4][c / 4] = 64'h1FF;
      cnt_mem[c % 4][c / 4] = 64'd0;
      tx_poly[c] = 0;
      tx_invert[c] = 1'b0;
      tx_state[c] = 31'h1FF;
      tx_index[c] = 0;
      ana_log_size[c] = 0;
      cnt_log_size[c] = 0;
      log_ana(c, -1000);
      log_cnt(c, -1000);
    end

    idle(4);
    rst_n = 1'b1;
    idle(2);

    test_ready();
    test_distance();
    test_lockup();
    test_ring();
    test_held();
    test_busy();
    test_random(6000);

    $display("coverage: ana capture %0d hold %0d sram %0d kill %0d", cover_ana_capture, cover_ana_hold_read,
             cover_ana_sram_read, cover_ana_kill);
    $display("coverage: cnt capture %0d clear-a5 %0d clear-hold %0d clear-sram %0d hold %0d sram %0d kill %0d",
             cover_cnt_capture, cover_cnt_clear_a5, cover_cnt_clear_hold, cover_cnt_clear_sram, cover_cnt_hold_read,
             cover_cnt_sram_read, cover_cnt_kill);
    $display("coverage: ha retire %0d discard %0d, hc retire %0d discard %0d, held forward %0d, a4 select %0d, saturation %0d",
             cover_ha_retire, cover_ha_discard, cover_hc_retire, cover_hc_discard, cover_held_forward, cover_a4_select,
             cover_saturation);
    $display("responses %0d, busy %0d", responses, busy_responses);

    if (cover_ana_capture == 0 || cover_ana_hold_read == 0 || cover_ana_sram_read == 0 || cover_ana_kill == 0) fail("analyzer slot path not covered");
    if (cover_cnt_capture == 0 || cover_cnt_clear_a5 == 0 || cover_cnt_clear_hold == 0 || cover_cnt_clear_sram == 0
        || cover_cnt_hold_read == 0 || cover_cnt_sram_read == 0 || cover_cnt_kill == 0) fail("counter slot path not covered");
    if (cover_ha_retire == 0 || cover_ha_discard == 0 || cover_hc_retire == 0 || cover_hc_discard == 0) fail("holding register path not covered");
    if (cover_a4_select == 0 || cover_saturation == 0) fail("state machine select or saturation not covered");
    if (busy_responses != 3) fail($sformatf("%0d busy answers, expected 3", busy_responses));

    if (errors == 0) begin
      $display("PASS hb_ana_pipe_tb");
    end else begin
      $display("FAIL hb_ana_pipe_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
