// Unknown-output check after reset

`timescale 1ns / 1ps

module rss_chip_xcheck_tb;

  logic        core_clk = 1'b0;
  logic        fig_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] fig_data = '0;
  logic        fig_valid = 1'b0;
  logic        line_sync = 1'b0;
  logic        swath_sync = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  wire         fig_ready;
  wire  [15:0] span_data;
  wire         span_valid;
  wire         span_clk;
  wire         spi_miso;
  wire         irq;
  wire         bist_done;
  wire         bist_fail;

  int errors = 0;

  rss_chip dut (
    .fig_data   (fig_data),
    .fig_valid  (fig_valid),
    .fig_clk    (fig_clk),
    .fig_ready  (fig_ready),
    .span_data  (span_data),
    .span_valid (span_valid),
    .span_clk   (span_clk),
    .line_sync  (line_sync),
    .swath_sync (swath_sync),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .irq        (irq),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .core_clk   (core_clk),
    .rst_n      (rst_n)
  );

  always #4.31 core_clk = ~core_clk;
  always #5.0 fig_clk = ~fig_clk;

  // Check every control output for x or z
  task automatic check_outputs(string when);
    logic [7:0] controls;
    controls = {fig_ready, span_valid, span_clk, spi_miso, irq, bist_done, bist_fail, ^span_data};
    if ($isunknown(controls)) begin
      errors++;
      $error("xcheck: unknown control output %s: fig_ready=%b span_valid=%b span_clk=%b spi_miso=%b irq=%b bist_done=%b bist_fail=%b span_data=%h",
             when, fig_ready, span_valid, span_clk, spi_miso, irq, bist_done, bist_fail, span_data);
    end else begin
      $display("xcheck: outputs known %s", when);
    end
  endtask

  initial begin
    $display("xcheck: reset asserted from power-up");
    repeat (20) @(posedge core_clk);
    check_outputs("in reset");

    rst_n = 1'b1;
    $display("xcheck: reset released");
    repeat (8) @(posedge core_clk);
    check_outputs("8 cycles after reset");

    repeat (600) @(posedge core_clk);
    check_outputs("after the bucket sweep");

    // Show that the chip runs at all
    if (fig_ready !== 1'b1) begin
      errors++;
      $error("xcheck: fig_ready is %b after the bucket sweep, expected 1", fig_ready);
    end

    // Pulse the syncs and clock an SPI frame of zeros
    swath_sync = 1'b1;
    repeat (4) @(posedge core_clk);
    swath_sync = 1'b0;
    line_sync = 1'b1;
    repeat (4) @(posedge core_clk);
    line_sync = 1'b0;
    spi_cs_n = 1'b0;
    repeat (32) begin
      #25 spi_sclk = 1'b1;
      #25 spi_sclk = 1'b0;
    end
    spi_cs_n = 1'b1;
    repeat (100) @(posedge core_clk);
    check_outputs("after syncs and an SPI frame");

    if (errors == 0) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL, %0d checks with unknown outputs", errors);
    end
    $finish;
  end

endmodule
