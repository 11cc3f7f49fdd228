// Ports of rss_chip for the view check case

module rss_chip (bist_done, bist_fail, core_clk, fig_clk, fig_ready, fig_valid, irq, line_sync, rst_n,
                 scan_en, span_clk, span_valid, spi_cs_n, spi_miso, spi_mosi, spi_sclk, swath_sync,
                 test_mode, fig_data, span_data);
  output bist_done;
  output bist_fail;
  input core_clk;
  input fig_clk;
  output fig_ready;
  input fig_valid;
  output irq;
  input line_sync;
  input rst_n;
  input scan_en;
  output span_clk;
  output span_valid;
  input spi_cs_n;
  output spi_miso;
  input spi_mosi;
  input spi_sclk;
  input swath_sync;
  input test_mode;
  input [15:0] fig_data;
  output [15:0] span_data;

  sg13g2_buf_1 miso_buffer (.A(spi_mosi), .X(spi_miso));
endmodule
