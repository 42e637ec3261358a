`define HB_SCAN_CLOCK_GATE(name) \
module name ( \
  input  wire CLK, \
  input  wire ENA, \
  input  wire SE, \
  output wire GCLK \
); \
  reg enable_latched; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enable_latched <= ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule
