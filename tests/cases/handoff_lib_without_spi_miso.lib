/* Timing model of rss_chip without spi_miso */
library (rss_chip_typ_1p20V_25C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  type (data_16) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
    downto : true;
  }
  cell (rss_chip) {
    pin (bist_done) {
      direction : output;
    }
    pin (bist_fail) {
      direction : output;
    }
    pin (core_clk) {
      direction : input;
    }
    pin (fig_clk) {
      direction : input;
    }
    pin (fig_ready) {
      direction : output;
    }
    pin (fig_valid) {
      direction : input;
    }
    pin (irq) {
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("3.35");
        }
        cell_fall (scalar) {
          values ("3.35");
        }
      }
    }
    pin (line_sync) {
      direction : input;
    }
    pin (rst_n) {
      direction : input;
    }
    pin (scan_en) {
      direction : input;
    }
    pin (span_clk) {
      direction : output;
    }
    pin (span_valid) {
      direction : output;
    }
    pin (spi_cs_n) {
      direction : input;
    }
    pin (spi_mosi) {
      direction : input;
    }
    pin (spi_sclk) {
      direction : input;
    }
    pin (swath_sync) {
      direction : input;
    }
    pin (test_mode) {
      direction : input;
    }
    bus (fig_data) {
      bus_type : data_16;
      direction : input;
    }
    bus (span_data) {
      bus_type : data_16;
      direction : output;
    }
  }
}
