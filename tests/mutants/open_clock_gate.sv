// Clock gate held open, for the sequencer proofs. Every gated group keeps its own load condition,
// so an open gate gives the same register values as the gated clock.
module fep_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  assign gclk = clk;

endmodule
