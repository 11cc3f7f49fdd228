// Clock gate with test enable

module rss_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clock
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clock),
    .GATE (enable),
    .SCE  (scan_enable),
    .GCLK (gated_clock)
  );

endmodule
