module hb_held_access_check (
  input logic        clk,
  input logic        acc_valid,
  input logic [7:0]  acc_cmd,
  input logic [8:0]  acc_channel,
  input logic [63:0] acc_wdata,
  input logic [7:0]  access_cmd,
  input logic [8:0]  access_channel,
  input logic [63:0] access_wdata
);

  logic [80:0] held_q;
  bit          valid_q = 1'b0;
  longint      accepted = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (at %0.3f ns)", hb_mutant_tb.bench.section, reason, $realtime);
    $finish;
  endtask

  // The core side may sample the ring side's access word only once the request has crossed,
  // because the word is free to change at any other time. Its copy therefore changes only at
  // the edge that raises acc_valid, and then equals the ring side's word.
  always @(posedge clk) begin
    if (acc_valid && !valid_q) begin
      if ({acc_cmd, acc_channel, acc_wdata} != {access_cmd, access_channel, access_wdata})
        fail($sformatf("held access %02h %03h %016h differs from the ring side's %02h %03h %016h",
                       acc_cmd, acc_channel, acc_wdata, access_cmd, access_channel, access_wdata));
      accepted++;
    end else if (accepted != 0 && {acc_cmd, acc_channel, acc_wdata} != held_q)
      fail($sformatf("held access changed from %02h %03h %016h with no new request", held_q[80:73],
                     held_q[72:64], held_q[63:0]));
    held_q = {acc_cmd, acc_channel, acc_wdata};
    valid_q = acc_valid;
  end

endmodule
