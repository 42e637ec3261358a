module hb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;
  logic [WIDTH-1:0] held_q = '0;

  // A changed input is held back for one cycle at random, as a metastable first stage
  // can resolve late, but never for two cycles in a row.
  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (d[bit_index] != stage1_q[bit_index] && !held_q[bit_index] && $urandom_range(0, 1) == 1) begin
        held_q[bit_index] <= 1'b1;
      end else begin
        stage1_q[bit_index] <= d[bit_index];
        held_q[bit_index] <= 1'b0;
      end
    end
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
