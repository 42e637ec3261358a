module hb_ring_node_tb;

  localparam int NODES = 4;

  typedef struct packed {
    logic [4:0]   length;
    logic [7:0]   gap;
    logic [127:0] bytes;
  } frame_t;

  typedef struct packed {
    logic [7:0]  cmd;
    logic [8:0]  channel;
    logic [63:0] wdata;
  } access_t;

  logic clk = 1'b0;
  logic [NODES-1:0] rst_n;
  logic [NODES:0] chain_valid;
  logic [NODES:0][7:0] chain_data;

  logic [NODES-1:0] access_valid;
  logic [NODES-1:0][7:0] access_cmd;
  logic [NODES-1:0][8:0] access_channel;
  logic [NODES-1:0][63:0] access_wdata;
  logic [NODES-1:0] response_valid;
  logic [NODES-1:0][1:0] response_status;
  logic [NODES-1:0][63:0] response_rdata;
  logic [NODES-1:0] access_drop;

  int cycle = 0;
  int errors = 0;

  always #4 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  for (genvar node = 0; node < NODES; node++) begin : g_node
    hb_ring_node u_node (
      .clk(clk),
      .rst_n(rst_n[node]),
      .in_valid(chain_valid[node]),
      .in_data(chain_data[node]),
      .out_valid(chain_valid[node+1]),
      .out_data(chain_data[node+1]),
      .access_valid(access_valid[node]),
      .access_cmd(access_cmd[node]),
      .access_channel(access_channel[node]),
      .access_wdata(access_wdata[node]),
      .response_valid(response_valid[node]),
      .response_status(response_status[node]),
      .response_rdata(response_rdata[node]),
      .access_drop(access_drop[node])
    );
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // frame helpers

  function automatic frame_t make_request(input logic [7:0] hop, input logic [7:0] cmd,
                                          input logic [8:0] channel, input logic [63:0] wdata);
    frame_t frame;
    frame = '0;
    frame.gap = 8'd1;
    frame.length = (cmd[1:0] == 2'd1) ? 5'd12 : 5'd4;
    frame.bytes[7:0] = hop;
    frame.bytes[15:8] = cmd;
    frame.bytes[23:16] = {7'd0, channel[8]};
    frame.bytes[31:24] = channel[7:0];
    for (int index = 0; index < 8; index++) begin
      frame.bytes[8 * (4 + index) +: 8] = wdata[8 * (7 - index) +: 8];
    end
    return frame;
  endfunction

  function automatic frame_t make_response(input logic [7:0] hop, input logic [7:0] cmd,
                                           input logic [8:0] channel, input logic [63:0] rdata);
    frame_t frame;
    frame = make_request(hop, cmd, channel, rdata);
    frame.length = 5'd12;
    return frame;
  endfunction

  function automatic frame_t random_pass_frame(input logic [7:0] hop);
    logic [7:0] cmd;
    cmd = 8'($urandom) & 8'h1f;
    if ($urandom_range(0, 3) == 0) begin
      return make_response(hop, cmd | 8'h80, 9'($urandom), {$urandom, $urandom});
    end
    return make_request(hop, cmd, 9'($urandom), {$urandom, $urandom});
  endfunction

  function automatic int expected_length(input logic [7:0] cmd);
    if (cmd[7] || cmd[1:0] == 2'd1) begin
      return 12;
    end
    return 4;
  endfunction

  function automatic logic [63:0] response_data(input int node, input access_t access);
    return {8'(node), 7'd0, access.channel, access.cmd, access.wdata[39:0]} ^ 64'h5a5a_0000_0000_0000;
  endfunction

  // ring master transmit

  frame_t transmit_queue[$];
  frame_t current_frame;
  int     transmit_index = -1;
  int     gap_left = 0;
  frame_t sent_frames[$];
  int     sent_cycle[$];

  initial begin
    chain_valid[0] = 1'b0;
    chain_data[0] = '0;
  end

  always @(posedge clk) begin
    if (transmit_index >= 0) begin
      chain_valid[0] <= 1'b1;
      chain_data[0] <= current_frame.bytes[8 * transmit_index +: 8];
      if (transmit_index == int'(current_frame.length) - 1) begin
        transmit_index <= -1;
        gap_left <= int'(current_frame.gap);
      end else begin
        transmit_index <= transmit_index + 1;
      end
    end else begin
      chain_valid[0] <= 1'b0;
      chain_data[0] <= '0;
      if (gap_left > 0) begin
        gap_left <= gap_left - 1;
      end else if (transmit_queue.size() != 0) begin
        current_frame = transmit_queue.pop_front();
        sent_frames.push_back(current_frame);
        sent_cycle.push_back(cycle + 1);
        chain_valid[0] <= 1'b1;
        chain_data[0] <= current_frame.bytes[7:0];
        if (current_frame.length == 5'd1) begin
          gap_left <= int'(current_frame.gap);
        end else begin
          transmit_index <= 1;
        end
      end
    end
  end

  task automatic send(input frame_t frame);
    transmit_queue.push_back(frame);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_transmit_idle();
    while (transmit_queue.size() != 0 || transmit_index >= 0 || gap_left > 0) begin
      @(posedge clk);
    end
  endtask

  // ring master receive: frames of a valid length only, others are counted as discarded

  frame_t received_frames[$];
  int     discarded_frames = 0;
  frame_t receive_frame = '0;
  int     receive_count = 0;

  always @(posedge clk) begin
    if (chain_valid[NODES]) begin
      if (receive_count < 16) begin
        receive_frame.bytes[8 * receive_count +: 8] <= chain_data[NODES];
      end
      receive_count <= receive_count + 1;
    end else if (receive_count != 0) begin
      if (receive_count >= 2 && receive_count == expected_length(receive_frame.bytes[15:8])) begin
        receive_frame.length <= 5'(receive_count);
        received_frames.push_back('{length: 5'(receive_count), gap: 8'd0, bytes: receive_frame.bytes});
      end else begin
        discarded_frames <= discarded_frames + 1;
      end
      receive_frame <= '0;
      receive_count <= 0;
    end
  end

  // core responders, one per node

  int       response_delay[NODES];
  logic [1:0] response_code[NODES];
  access_t  taken[NODES][$];
  frame_t   expected_responses[$];
  int       drop_pending[NODES];

  for (genvar node = 0; node < NODES; node++) begin : g_core
    int     wait_left = -1;
    logic   seen = 1'b0;
    access_t access;

    always @(posedge clk) begin
      response_valid[node] <= 1'b0;
      if (!rst_n[node] || access_drop[node]) begin
        wait_left <= -1;
        seen <= 1'b0;
      end else if (access_valid[node] && !seen) begin
        access = '{cmd: access_cmd[node], channel: access_channel[node], wdata: access_wdata[node]};
        taken[node].push_back(access);
        seen <= 1'b1;
        wait_left <= response_delay[node];
      end else if (seen && wait_left > 0) begin
        wait_left <= wait_left - 1;
      end else if (seen && wait_left == 0) begin
        response_valid[node] <= 1'b1;
        response_status[node] <= response_code[node];
        response_rdata[node] <= response_data(node, access);
        begin
          frame_t frame;
          logic [63:0] data;
          data = (response_code[node] == 2'd0 && access.cmd[1:0] != 2'd1) ? response_data(node, access) : 64'd0;
          frame = make_response(8'(255 - (NODES - 1 - node)), {1'b1, response_code[node], access.cmd[4:0]},
                                access.channel, data);
          expected_responses.push_back(frame);
        end
        wait_left <= -1;
      end else if (seen && wait_left < 0 && !access_valid[node]) begin
        seen <= 1'b0;
      end
    end
  end

  // pass latency and start times per node

  int in_start[NODES];
  int out_start[NODES];

  for (genvar node = 0; node < NODES; node++) begin : g_watch
    logic in_last = 1'b0;
    logic out_last = 1'b0;
    always @(posedge clk) begin
      in_last <= chain_valid[node];
      out_last <= chain_valid[node+1];
      if (chain_valid[node] && !in_last) begin
        in_start[node] <= cycle;
      end
      if (chain_valid[node+1] && !out_last) begin
        out_start[node] <= cycle;
      end
    end
  end

  // deepest hold buffer use per node
  int buffer_peak[NODES];

  for (genvar node = 0; node < NODES; node++) begin : g_peak
    always @(posedge clk) begin
      if (int'(g_node[node].u_node.buffer_count) > buffer_peak[node]) begin
        buffer_peak[node] <= int'(g_node[node].u_node.buffer_count);
      end
    end
  end

  // checks

  function automatic logic same_frame(input frame_t left, input frame_t right);
    if (left.length != right.length) begin
      return 1'b0;
    end
    for (int index = 0; index < int'(left.length); index++) begin
      if (left.bytes[8 * index +: 8] != right.bytes[8 * index +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic frame_t after_chain(input frame_t frame, input int hops);
    frame_t result;
    result = frame;
    result.gap = 8'd0;
    result.bytes[7:0] = frame.bytes[7:0] - 8'(hops);
    return result;
  endfunction

  // Compares what reached the master against what was sent through the whole chain.
  // Frames flagged in may_lose can be missing, every other one must arrive in order.
  task automatic check_stream(input string label, input frame_t sent[$], input logic may_lose[$],
                              input frame_t responses[$], output int lost);
    int position;
    lost = 0;
    position = 0;
    foreach (received_frames[index]) begin
      logic matched;
      matched = 1'b0;
      foreach (responses[candidate]) begin
        if (same_frame(received_frames[index], responses[candidate])) begin
          responses.delete(candidate);
          matched = 1'b1;
          break;
        end
      end
      if (!matched) begin
        while (position < sent.size() && !same_frame(received_frames[index], after_chain(sent[position], NODES))) begin
          if (!may_lose[position]) begin
            fail($sformatf("%s: frame %0d missing", label, position));
          end
          lost++;
          position++;
        end
        if (position == sent.size()) begin
          fail($sformatf("%s: unexpected frame at the master, hop %0d cmd %h", label,
                         received_frames[index].bytes[7:0], received_frames[index].bytes[15:8]));
        end else begin
          position++;
        end
      end
    end
    while (position < sent.size()) begin
      if (!may_lose[position]) begin
        fail($sformatf("%s: frame %0d missing at the end", label, position));
      end
      lost++;
      position++;
    end
    if (responses.size() != 0) begin
      fail($sformatf("%s: %0d responses missing", label, responses.size()));
    end
  endtask

  task automatic clear_records();
    received_frames.delete();
    expected_responses.delete();
    sent_frames.delete();
    sent_cycle.delete();
    discarded_frames = 0;
    for (int node = 0; node < NODES; node++) begin
      taken[node].delete();
    end
  endtask

  task automatic reset_all();
    rst_n = '0;
    wait_cycles(4);
    rst_n = '1;
    wait_cycles(4);
  endtask

  // hop counts, taking, pass latency

  task automatic test_hops();
    access_t access;
    frame_t  frame;
    frame_t  through[$];
    logic    lose[$];
    int      lost;
    int      count_before[NODES];
    $display("test: hop counts and latency");
    clear_records();
    for (int node = 0; node < NODES; node++) begin
      response_delay[node] = 3 + node;
      response_code[node] = 2'd0;
    end
    for (int target = 0; target < NODES; target++) begin
      for (int kind = 0; kind < 3; kind++) begin
        logic [7:0] cmd;
        cmd = {3'b000, 1'(target), 2'(kind), (kind == 0) ? 2'd0 : (kind == 1) ? 2'd1 : 2'd2};
        access = '{cmd: cmd, channel: 9'($urandom), wdata: {$urandom, $urandom}};
        for (int node = 0; node < NODES; node++) begin
          count_before[node] = taken[node].size();
        end
        send(make_request(8'(target), access.cmd, access.channel, access.wdata));
        wait_transmit_idle();
        wait_cycles(40);
        for (int node = 0; node < NODES; node++) begin
          if (taken[node].size() != count_before[node] + ((node == target) ? 1 : 0)) begin
            fail($sformatf("request with hop %0d: node %0d took %0d", target, node,
                           taken[node].size() - count_before[node]));
          end
        end
        if (taken[target].size() != 0) begin
          access_t last_taken;
          last_taken = taken[target][taken[target].size() - 1];
          if (last_taken.cmd != access.cmd || last_taken.channel != access.channel
              || (access.cmd[1:0] == 2'd1 && last_taken.wdata != access.wdata)) begin
            fail($sformatf("node %0d took wrong access fields", target));
          end
        end
      end
    end

    // passed by every node
    frame = make_request(8'd6, 8'h10, 9'h1a5, 64'h0123_4567_89ab_cdef);
    through.push_back(frame);
    lose.push_back(1'b0);
    send(frame);
    wait_transmit_idle();
    wait_cycles(20);
    for (int node = 0; node < NODES; node++) begin
      if (out_start[node] - in_start[node] != 2) begin
        fail($sformatf("node %0d pass latency %0d, expected 2", node, out_start[node] - in_start[node]));
      end
    end
    frame = make_response(8'd1, 8'h9d, 9'h0f0, 64'hfeed_beef_0000_1111);
    through.push_back(frame);
    lose.push_back(1'b0);
    send(frame);
    frame = make_response(8'd0, 8'h80, 9'h100, 64'h1);
    through.push_back(frame);
    lose.push_back(1'b0);
    send(frame);
    wait_transmit_idle();
    wait_cycles(40);
    check_stream("hops", through, lose, expected_responses, lost);
    if (received_frames.size() != 12 + 3) begin
      fail($sformatf("hops: %0d frames at the master, expected 15", received_frames.size()));
    end
  endtask


  // responses inserted while frames pass

  task automatic test_insertion();
    frame_t through[$];
    logic   lose[$];
    frame_t frame;
    int     lost;
    $display("test: insertion between passing frames");
    clear_records();
    for (int node = 0; node < NODES; node++) begin
      response_delay[node] = 10 + 7 * node + $urandom_range(0, 5);
      response_code[node] = (node == 2) ? 2'd1 : 2'd0;
    end
    for (int node = 0; node < NODES; node++) begin
      buffer_peak[node] = 0;
    end
    for (int index = 0; index < 60; index++) begin
      if (index >= 2 && index < 2 + NODES) begin
        logic [7:0] cmd;
        cmd = {3'b000, 1'(index), 2'd1, 2'(index)};
        send(make_request(8'(index - 2), cmd, 9'($urandom), {$urandom, $urandom}));
      end else begin
        frame = random_pass_frame(8'($urandom_range(NODES, 255)));
        through.push_back(frame);
        lose.push_back(1'b0);
        send(frame);
      end
    end
    wait_transmit_idle();
    wait_cycles(80);
    check_stream("insertion", through, lose, expected_responses, lost);
    $display("insertion: buffer peaks %0d %0d %0d %0d", buffer_peak[0], buffer_peak[1], buffer_peak[2], buffer_peak[3]);
    for (int node = 0; node < NODES; node++) begin
      if (buffer_peak[node] == 0) begin
        fail($sformatf("insertion: node %0d never held a passing frame", node));
      end
    end
    if (discarded_frames != 0) begin
      fail($sformatf("insertion: %0d frames discarded at the master", discarded_frames));
    end
    for (int node = 0; node < NODES; node++) begin
      if (taken[node].size() != 1) begin
        fail($sformatf("insertion: node %0d took %0d requests", node, taken[node].size()));
      end
    end
  endtask

  // a request to a node that is busy is dropped

  task automatic test_busy();
    frame_t through[$];
    logic   lose[$];
    int     lost;
    $display("test: requests dropped while busy");
    clear_records();
    response_delay[2] = 150;
    response_code[2] = 2'd0;
    send(make_request(8'd2, 8'h04, 9'h011, 64'd0));
    wait_transmit_idle();
    wait_cycles(20);
    send(make_request(8'd2, 8'h05, 9'h022, 64'h1111_2222_3333_4444));
    wait_transmit_idle();
    wait_cycles(150);
    send(make_request(8'd2, 8'h06, 9'h033, 64'd0));
    wait_transmit_idle();
    response_delay[2] = 400;
    wait_cycles(3);
    send(make_request(8'd2, 8'h02, 9'h044, 64'd0));
    wait_transmit_idle();
    wait_cycles(500);
    if (taken[2].size() != 2 || taken[2][0].channel != 9'h011 || taken[2][1].channel != 9'h033) begin
      fail($sformatf("busy: node 2 took %0d requests", taken[2].size()));
    end
    check_stream("busy", through, lose, expected_responses, lost);
    if (received_frames.size() != 2) begin
      fail($sformatf("busy: %0d frames at the master, expected 2", received_frames.size()));
    end
  endtask

  // frames cut short or too long are never taken

  task automatic test_malformed();
    frame_t frame;
    frame_t through[$];
    logic   lose[$];
    int     lost;
    $display("test: frames cut short or too long");
    clear_records();
    for (int node = 0; node < NODES; node++) begin
      response_delay[node] = 2;
      response_code[node] = 2'd0;
    end
    frame = make_request(8'd0, 8'h00, 9'h101, 64'd0);
    frame.length = 5'd3;
    send(frame);
    frame.length = 5'd5;
    send(frame);
    frame.length = 5'd1;
    send(frame);
    frame.length = 5'd2;
    send(frame);
    frame = make_request(8'd0, 8'h01, 9'h102, 64'h0102_0304_0506_0708);
    frame.length = 5'd11;
    send(frame);
    frame.length = 5'd13;
    send(frame);
    frame.length = 5'd16;
    send(frame);
    frame = make_request(8'd2, 8'h01, 9'h103, 64'h0102_0304_0506_0708);
    frame.length = 5'd7;
    send(frame);
    frame = make_request(8'd3, 8'h00, 9'h104, 64'd0);
    frame.length = 5'd6;
    send(frame);
    frame = make_request(8'd9, 8'h01, 9'h106, 64'd0);
    frame.length = 5'd5;
    send(frame);
    wait_transmit_idle();
    wait_cycles(30);
    for (int node = 0; node < NODES; node++) begin
      if (taken[node].size() != 0) begin
        fail($sformatf("malformed: node %0d took a bad frame", node));
      end
    end
    if (received_frames.size() != 0 || discarded_frames != 1) begin
      fail($sformatf("malformed: %0d good and %0d bad frames at the master, expected 0 and 1",
                     received_frames.size(), discarded_frames));
    end
    send(make_request(8'd0, 8'h00, 9'h105, 64'd0));
    wait_transmit_idle();
    wait_cycles(30);
    if (taken[0].size() != 1 || taken[0][0].channel != 9'h105) begin
      fail("malformed: good frame after bad ones not taken");
    end
    check_stream("malformed", through, lose, expected_responses, lost);
  endtask

  // a core reset discards the access in progress and refuses requests

  task automatic test_access_drop();
    frame_t through[$];
    logic   lose[$];
    int     lost;
    $display("test: access dropped by a core reset");
    clear_records();
    response_delay[1] = 60;
    send(make_request(8'd1, 8'h08, 9'h0aa, 64'd0));
    wait_transmit_idle();
    wait_cycles(10);
    access_drop[1] = 1'b1;
    send(make_request(8'd1, 8'h08, 9'h0bb, 64'd0));
    wait_transmit_idle();
    wait_cycles(10);
    access_drop[1] = 1'b0;
    wait_cycles(100);
    if (access_valid[1] || received_frames.size() != 0 || taken[1].size() != 1) begin
      fail("access drop: access kept, answered or a request taken during the reset");
    end
    response_delay[1] = 5;
    send(make_request(8'd1, 8'h08, 9'h0cc, 64'd0));
    wait_transmit_idle();
    wait_cycles(40);
    if (taken[1].size() != 2 || taken[1][1].channel != 9'h0cc) begin
      fail("access drop: request after the reset not taken");
    end
    check_stream("access drop", through, lose, expected_responses, lost);
  endtask

  // reset of one node in mid-frame

  task automatic test_node_reset();
    frame_t through[$];
    logic   lose[$];
    frame_t frame;
    int     lost;
    int     reset_start;
    int     reset_end;
    int     first_pass;
    $display("test: node reset in mid-frame");
    clear_records();
    for (int node = 0; node < NODES; node++) begin
      response_delay[node] = 30;
      response_code[node] = 2'd0;
    end
    response_delay[1] = 1000;

    // node 1 holds an access that the reset must discard
    send(make_request(8'd1, 8'h0c, 9'h0dd, 64'd0));
    wait_transmit_idle();
    wait_cycles(5);
    first_pass = sent_frames.size();
    for (int index = 0; index < 40; index++) begin
      frame = random_pass_frame(8'($urandom_range(NODES, 255)));
      frame.gap = 8'($urandom_range(1, 2));
      if (index == 12) begin
        frame = make_request(8'd2, 8'h01, 9'h0ee, 64'hdead_beef_cafe_f00d);
      end
      send(frame);
    end
    while (sent_frames.size() < first_pass + 13) begin
      @(posedge clk);
    end
    wait_cycles(5);
    reset_start = cycle;
    rst_n[1] = 1'b0;
    wait_cycles(3);
    rst_n[1] = 1'b1;
    reset_end = cycle;

    // after the reset the node passes nothing until its input has been low
    while (chain_valid[1]) begin
      if (chain_valid[2]) begin
        fail("node reset: output before the input went low");
      end
      @(posedge clk);
    end
    wait_transmit_idle();
    wait_cycles(60);

    for (int index = first_pass; index < sent_frames.size(); index++) begin
      if (sent_frames[index].bytes[7:0] >= NODES) begin
        through.push_back(sent_frames[index]);
        lose.push_back(sent_cycle[index] + 24 >= reset_start && sent_cycle[index] <= reset_end + 2);
      end
    end
    check_stream("node reset", through, lose, expected_responses, lost);
    if (lost > 3) begin
      fail($sformatf("node reset: %0d frames lost", lost));
    end
    if (taken[2].size() != 0) begin
      fail("node reset: node 2 took the frame cut by the reset");
    end
    if (taken[1].size() != 1 || expected_responses.size() != 0) begin
      fail("node reset: the access of node 1 was answered");
    end

    // ring stays aligned
    clear_records();
    through.delete();
    lose.delete();
    response_delay[1] = 30;
    for (int target = 0; target < NODES; target++) begin
      send(make_request(8'(target), 8'h01, 9'(target), 64'(target)));
    end
    wait_transmit_idle();
    wait_cycles(150);
    for (int node = 0; node < NODES; node++) begin
      if (taken[node].size() != 1 || taken[node][0].channel != 9'(node)) begin
        fail($sformatf("node reset: node %0d misaligned afterwards", node));
      end
    end
    check_stream("after node reset", through, lose, expected_responses, lost);
  endtask

  // hold buffer overflow drops whole frames

  task automatic test_overflow();
    frame_t through[$];
    logic   lose[$];
    frame_t frame;
    int     lost;
    int     overflows;
    int     first_pass;
    $display("test: hold buffer overflow");
    clear_records();
    response_delay[3] = 1;
    response_code[3] = 2'd0;
    overflows = 0;
    for (int index = 0; index < 120; index++) begin
      if (index % 6 == 3) begin
        frame = make_request(8'd3, 8'h00, 9'(index), 64'd0);
      end else begin
        frame = make_request(8'($urandom_range(NODES, 255)), 8'h01, 9'(index), {$urandom, $urandom});
      end
      send(frame);
    end
    while (transmit_queue.size() != 0 || transmit_index >= 0 || gap_left > 0) begin
      @(posedge clk);
      if (g_node[3].u_node.buffer_overflow) begin
        overflows++;
      end
    end
    wait_cycles(100);
    for (int index = 0; index < sent_frames.size(); index++) begin
      if (sent_frames[index].bytes[15:8] == 8'h01) begin
        through.push_back(sent_frames[index]);
        lose.push_back(1'b1);
      end
    end
    check_stream("overflow", through, lose, expected_responses, lost);
    $display("overflow: %0d overflows, %0d of %0d passing frames lost", overflows, lost, through.size());
    if (overflows == 0 || lost != overflows) begin
      fail($sformatf("overflow: %0d overflows and %0d frames lost", overflows, lost));
    end
    if (discarded_frames != 0) begin
      fail($sformatf("overflow: %0d cut frames reached the master", discarded_frames));
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst_n = '0;
    access_drop = '0;
    for (int node = 0; node < NODES; node++) begin
      response_delay[node] = 4;
      response_code[node] = 2'd0;
    end
    reset_all();
    test_hops();
    test_insertion();
    test_busy();
    test_malformed();
    test_access_drop();
    test_node_reset();
    test_overflow();
    if (errors != 0) begin
      $fatal(1, "hb_ring_node_tb: %0d errors", errors);
    end
    $display("hb_ring_node_tb: PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "hb_ring_node_tb: watchdog");
  end

endmodule
