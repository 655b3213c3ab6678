// Formal stand-in for the clock gate: the clock passes ungated
//
// Only record data sits behind the gates, and no control decision reads it, so registers that load on every
// edge leave the control logic as built.
module cistus_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
