// =============================================================================
// clock_gate_open.sv
// Always-open clock gate for the bank proof
// =============================================================================

// The proof runs on one clock, so the gate passes the clock through. A
// property of the proof checks instead that no register changes while the
// bank's gate enable is low.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
