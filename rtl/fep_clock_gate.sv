// Clock gate on the kit's latch-based gating cell. Its test pin takes scan_en: the gate is open while the scan
// chains shift and follows its enable in capture, so that a capture cycle observes the enable logic.
module fep_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gclk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (scan_en)
  );

endmodule
