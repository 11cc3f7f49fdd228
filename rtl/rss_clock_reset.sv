// Clocks and resets of the core

module rss_clock_reset (
  input  logic core_clk,
  input  logic fig_clk,
  input  logic spi_sclk,
  input  logic rst_n,
  input  logic spi_cs_n,
  input  logic test_mode,
  input  logic figure_reset,
  input  logic engine_reset,
  input  logic span_reset,
  input  logic engine_hold,
  output logic fig_clock,
  output logic spi_clock,
  output logic span_clock,
  output logic span_phase,
  output logic span_clock_out,
  output logic core_reset_n,
  output logic engine_reset_n,
  output logic figure_reset_n,
  output logic fig_reset_n,
  output logic fig_pin_reset_n,
  output logic span_core_reset_n,
  output logic span_reset_n,
  output logic spi_reset_n,
  output logic spi_frame_reset_n
);

  logic span_divider;
  logic span_clock_forward;
  logic engine_request_n;
  logic figure_request_n;
  logic span_request_n;
  logic span_power_reset_n;

  // Test clock muxes
  rss_clock_mux u_fig_clock_mux (
    .functional_clock (fig_clk),
    .test_clock       (core_clk),
    .test_mode        (test_mode),
    .clock            (fig_clock)
  );

  rss_clock_mux u_spi_clock_mux (
    .functional_clock (spi_sclk),
    .test_clock       (core_clk),
    .test_mode        (test_mode),
    .clock            (spi_clock)
  );

  rss_clock_mux u_span_clock_mux (
    .functional_clock (span_divider),
    .test_clock       (core_clk),
    .test_mode        (test_mode),
    .clock            (span_clock)
  );

  // Divide core_clk by two
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      span_divider <= 1'b0;
    end else begin
      span_divider <= ~span_divider;
    end
  end

  assign span_phase = span_divider;

  // Sample the divider on the falling edge and invert it for the pad. The
  // forwarded edge then rises one and a half core periods after the span
  // data launch, which leaves the host's setup and hold window inside the
  // span period.
  always_ff @(negedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      span_clock_forward <= 1'b0;
    end else begin
      span_clock_forward <= span_divider;
    end
  end

  assign span_clock_out = ~span_clock_forward;

  // Combine reset requests
  assign engine_request_n = ~(engine_reset | engine_hold);
  assign figure_request_n = ~(engine_reset | engine_hold | figure_reset);
  assign span_request_n   = ~(engine_reset | engine_hold | span_reset);

  // Assert and release each domain on its own clock
  // rst_n clears every stage at once. A soft request is taken at core_clk
  // edges, and the figure and span pin domains follow their core side, so
  // fig_ready and the span pins change only at their own clock's edge.
  rss_reset_synchronizer u_core_reset_sync (
    .clock        (core_clk),
    .reset_in_n   (rst_n),
    .request_n    (1'b1),
    .test_mode    (test_mode),
    .test_reset_n (rst_n),
    .reset_out_n  (core_reset_n)
  );

  rss_reset_synchronizer u_engine_reset_sync (
    .clock        (core_clk),
    .reset_in_n   (rst_n),
    .request_n    (engine_request_n),
    .test_mode    (test_mode),
    .test_reset_n (rst_n),
    .reset_out_n  (engine_reset_n)
  );

  rss_reset_synchronizer u_figure_reset_sync (
    .clock        (core_clk),
    .reset_in_n   (rst_n),
    .request_n    (figure_request_n),
    .test_mode    (test_mode),
    .test_reset_n (rst_n),
    .reset_out_n  (figure_reset_n)
  );

  rss_reset_synchronizer u_fig_reset_sync (
    .clock        (fig_clock),
    .reset_in_n   (rst_n),
    .request_n    (figure_reset_n),
    .test_mode    (test_mode),
    .test_reset_n (rst_n),
    .reset_out_n  (fig_reset_n)
  );

  // Reset of the fig_ready register, from rst_n alone
  // The soft resets reach fig_ready as data, so that it changes only at its
  // clock-to-output after a fig_clk edge.
  rss_reset_synchronizer u_fig_pin_reset_sync (
    .clock        (fig_clock),
    .reset_in_n   (rst_n),
    .request_n    (1'b1),
    .test_mode    (test_mode),
    .test_reset_n (rst_n),
    .reset_out_n  (fig_pin_reset_n)
  );

  rss_reset_synchronizer u_span_core_reset_sync (
    .clock        (core_clk),
    .reset_in_n   (rst_n),
    .request_n    (span_request_n),
    .test_mode    (test_mode),
    .test_reset_n (rst_n),
    .reset_out_n  (span_core_reset_n)
  );

  // Clear the span pin domain on rst_n, and again once the core side is clear
  // span_clk_int stands still while the core is in reset, so a simulation
  // whose rst_n is low from time zero would leave this synchronizer unknown
  // without the second event. Both terms come from rst_n alone.
  assign span_power_reset_n = rst_n & core_reset_n;

  rss_reset_synchronizer u_span_reset_sync (
    .clock        (span_clock),
    .reset_in_n   (span_power_reset_n),
    .request_n    (span_core_reset_n),
    .test_mode    (test_mode),
    .test_reset_n (rst_n),
    .reset_out_n  (span_reset_n)
  );

  // SPI resets
  assign spi_reset_n       = rst_n;
  assign spi_frame_reset_n = rst_n & (test_mode | ~spi_cs_n);

endmodule
