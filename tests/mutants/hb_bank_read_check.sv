module hb_bank_read_check (
  input logic rclk,
  input logic ren_in
);

  localparam int TABLE_ANALYZER = 1;
  localparam int TABLE_COUNTERS = 2;

  int     engine = -1;
  int     table_index = -1;
  int     bank = -1;
  longint edges = 0;

  // the macro's place, from its instance name, which a flattened netlist keeps
  initial begin
    string place;

    place = $sformatf("%m");
    for (int index = 0; index < 4; index++) begin
      if (hb_mutant_tb.bench.text_contains(place, $sformatf("u_engine%0d.", index)))
        engine = index;
      if (hb_mutant_tb.bench.text_contains(place, $sformatf("g_bank[%0d].", index)))
        bank = index;
    end
    if (hb_mutant_tb.bench.text_contains(place, "u_ana."))
      table_index = TABLE_ANALYZER;
    else if (hb_mutant_tb.bench.text_contains(place, "u_cnt."))
      table_index = TABLE_COUNTERS;
    if (engine < 0 || bank < 0) begin
      $display("BENCH FAIL start: no engine and bank in the macro name %s", place);
      $finish;
    end
  end

  // A segment reads its counter bank two edges after its analyzer bank (A3 after A1), and a
  // ring read or read-and-clear of the counters reads its bank once at most, so any other
  // read enable is a read that nothing needs.
  always @(posedge rclk) begin
    if (table_index == TABLE_ANALYZER)
      hb_mutant_tb.analyzer_read[engine][bank][edges % 4] = ren_in;

    if (table_index == TABLE_COUNTERS && ren_in && hb_mutant_tb.bench.checks_on
        && !hb_mutant_tb.analyzer_read[engine][bank][(edges + 2) % 4]) begin
      if (hb_mutant_tb.read_allowance[engine][bank] == 0) begin
        $display("BENCH FAIL %s: counter bank %0d of engine %0d read with no segment at A3 and no ring read pending (at %0.3f ns)",
                 hb_mutant_tb.bench.section, bank, engine, $realtime);
        $finish;
      end
      hb_mutant_tb.read_allowance[engine][bank]--;
    end
    edges++;
  end

endmodule
