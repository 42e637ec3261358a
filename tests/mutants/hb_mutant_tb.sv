`timescale 1ns/1fs

module hb_mutant_tb;

  hatchettite_bert_tb bench ();

  // counter-bank reads that ring accesses may still make, by engine and bank
  int read_allowance [2][4];

  // analyzer-bank read enables of the last four clk_core edges, by engine and bank
  bit analyzer_read [2][4][4];

  // cleared here because the mutants check also starts every variable at all ones
  initial
    for (int engine = 0; engine < 2; engine++)
      for (int bank = 0; bank < 4; bank++)
        read_allowance[engine][bank] = 0;

  // counter reads and read-and-clears requested of this node (hop 0)
  logic [7:0] request_bytes [4];
  int         request_length = 0;

  always @(posedge bench.ring_clk) begin
    if (bench.ring_in_valid) begin
      if (request_length < 4)
        request_bytes[request_length] = bench.ring_in_data;
      request_length++;
    end else begin
      if (request_length >= 4 && request_bytes[0] == 8'd0 && !request_bytes[1][7]
          && request_bytes[1][3:2] == 2'd2 && request_bytes[1][1:0] != 2'd1)
        read_allowance[request_bytes[1][4]][request_bytes[3][1:0]]++;
      request_length = 0;
    end
  end

  bind fakeregfile_128x64 hb_bank_read_check u_bank_read_check (
    .rclk   (rclk),
    .ren_in (ren_in)
  );

  // The mutants check simulates a flattened netlist in which only the ports and the macro
  // and kit-cell instances keep their names, so this probe attaches there to nothing and
  // acts on RTL runs alone (coverage and hand runs).
  bind hb_ring_handshake hb_held_access_check u_held_access_check (
    .clk            (clk),
    .acc_valid      (acc_valid),
    .acc_cmd        (acc_cmd),
    .acc_channel    (acc_channel),
    .acc_wdata      (acc_wdata),
    .access_cmd     (access_cmd),
    .access_channel (access_channel),
    .access_wdata   (access_wdata)
  );

endmodule
