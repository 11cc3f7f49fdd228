// Reset synchronizer with test bypass

module rss_reset_synchronizer (
  input  logic clock,
  input  logic reset_in_n,
  input  logic request_n,
  input  logic test_mode,
  input  logic test_reset_n,
  output logic reset_out_n
);

  logic sync_stage_0;
  logic sync_stage_1;

  // Clear at once on reset_in_n, and take the soft request on the clock
  // The request enters through the data path, so a soft reset both asserts
  // and releases at an edge of this clock.
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      sync_stage_0 <= 1'b0;
      sync_stage_1 <= 1'b0;
    end else begin
      sync_stage_0 <= request_n;
      sync_stage_1 <= sync_stage_0;
    end
  end

  // Take rst_n directly in test mode so that scan controls every reset
  sg13g2_mux2_2 u_cell (
    .A0 (sync_stage_1),
    .A1 (test_reset_n),
    .S  (test_mode),
    .X  (reset_out_n)
  );

endmodule
