// Behavioural model of the kit's clock gate sg13g2_slgcp_1

// The kit's Liberty gives the cell no function, and its Verilog model
// passes no clock edge in Verilator, so the scan simulation uses this latch
// and AND gate instead.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
