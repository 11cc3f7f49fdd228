// Chip top with pad ring

module rss_chip #(
  parameter int GROUP_WIDTH = 8
) (
  input  wire [15:0] fig_data,
  input  wire        fig_valid,
  input  wire        fig_clk,
  output wire        fig_ready,
  output wire [15:0] span_data,
  output wire        span_valid,
  output wire        span_clk,
  input  wire        line_sync,
  input  wire        swath_sync,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        scan_en,
  input  wire        test_mode,
  output wire        irq,
  output wire        bist_done,
  output wire        bist_fail,
  input  wire        core_clk,
  input  wire        rst_n
);

  logic [15:0] fig_data_in;
  logic        fig_valid_in;
  logic        fig_clk_in;
  logic        fig_ready_out;
  logic [15:0] span_data_out;
  logic [15:0] span_data_drive;
  logic        span_valid_out;
  logic        span_clk_out;
  logic        line_sync_in;
  logic        swath_sync_in;
  logic        spi_sclk_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        spi_miso_out;
  logic        scan_en_in;
  logic        test_mode_in;
  logic        irq_out;
  logic        bist_done_out;
  logic        bist_fail_out;
  logic        core_clk_in;
  logic        rst_n_in;
  logic [7:0]  scan_out;

  // Input pads
  sg13g2_IOPadIn u_pad_fig_data_0 (.pad (fig_data[0]), .p2c (fig_data_in[0]));
  sg13g2_IOPadIn u_pad_fig_data_1 (.pad (fig_data[1]), .p2c (fig_data_in[1]));
  sg13g2_IOPadIn u_pad_fig_data_2 (.pad (fig_data[2]), .p2c (fig_data_in[2]));
  sg13g2_IOPadIn u_pad_fig_data_3 (.pad (fig_data[3]), .p2c (fig_data_in[3]));
  sg13g2_IOPadIn u_pad_fig_data_4 (.pad (fig_data[4]), .p2c (fig_data_in[4]));
  sg13g2_IOPadIn u_pad_fig_data_5 (.pad (fig_data[5]), .p2c (fig_data_in[5]));
  sg13g2_IOPadIn u_pad_fig_data_6 (.pad (fig_data[6]), .p2c (fig_data_in[6]));
  sg13g2_IOPadIn u_pad_fig_data_7 (.pad (fig_data[7]), .p2c (fig_data_in[7]));
  sg13g2_IOPadIn u_pad_fig_data_8 (.pad (fig_data[8]), .p2c (fig_data_in[8]));
  sg13g2_IOPadIn u_pad_fig_data_9 (.pad (fig_data[9]), .p2c (fig_data_in[9]));
  sg13g2_IOPadIn u_pad_fig_data_10 (.pad (fig_data[10]), .p2c (fig_data_in[10]));
  sg13g2_IOPadIn u_pad_fig_data_11 (.pad (fig_data[11]), .p2c (fig_data_in[11]));
  sg13g2_IOPadIn u_pad_fig_data_12 (.pad (fig_data[12]), .p2c (fig_data_in[12]));
  sg13g2_IOPadIn u_pad_fig_data_13 (.pad (fig_data[13]), .p2c (fig_data_in[13]));
  sg13g2_IOPadIn u_pad_fig_data_14 (.pad (fig_data[14]), .p2c (fig_data_in[14]));
  sg13g2_IOPadIn u_pad_fig_data_15 (.pad (fig_data[15]), .p2c (fig_data_in[15]));
  sg13g2_IOPadIn u_pad_fig_valid (.pad (fig_valid), .p2c (fig_valid_in));
  sg13g2_IOPadIn u_pad_fig_clk (.pad (fig_clk), .p2c (fig_clk_in));
  sg13g2_IOPadIn u_pad_line_sync (.pad (line_sync), .p2c (line_sync_in));
  sg13g2_IOPadIn u_pad_swath_sync (.pad (swath_sync), .p2c (swath_sync_in));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad (spi_sclk), .p2c (spi_sclk_in));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad (spi_cs_n), .p2c (spi_cs_n_in));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad (spi_mosi), .p2c (spi_mosi_in));
  sg13g2_IOPadIn u_pad_scan_en (.pad (scan_en), .p2c (scan_en_in));
  sg13g2_IOPadIn u_pad_test_mode (.pad (test_mode), .p2c (test_mode_in));
  sg13g2_IOPadIn u_pad_core_clk (.pad (core_clk), .p2c (core_clk_in));
  sg13g2_IOPadIn u_pad_rst_n (.pad (rst_n), .p2c (rst_n_in));

  // Span outputs on the strong pads
  sg13g2_IOPadOut30mA u_pad_span_data_0 (.pad (span_data[0]), .c2p (span_data_drive[0]));
  sg13g2_IOPadOut30mA u_pad_span_data_1 (.pad (span_data[1]), .c2p (span_data_drive[1]));
  sg13g2_IOPadOut30mA u_pad_span_data_2 (.pad (span_data[2]), .c2p (span_data_drive[2]));
  sg13g2_IOPadOut30mA u_pad_span_data_3 (.pad (span_data[3]), .c2p (span_data_drive[3]));
  sg13g2_IOPadOut30mA u_pad_span_data_4 (.pad (span_data[4]), .c2p (span_data_drive[4]));
  sg13g2_IOPadOut30mA u_pad_span_data_5 (.pad (span_data[5]), .c2p (span_data_drive[5]));
  sg13g2_IOPadOut30mA u_pad_span_data_6 (.pad (span_data[6]), .c2p (span_data_drive[6]));
  sg13g2_IOPadOut30mA u_pad_span_data_7 (.pad (span_data[7]), .c2p (span_data_drive[7]));
  sg13g2_IOPadOut30mA u_pad_span_data_8 (.pad (span_data[8]), .c2p (span_data_drive[8]));
  sg13g2_IOPadOut30mA u_pad_span_data_9 (.pad (span_data[9]), .c2p (span_data_drive[9]));
  sg13g2_IOPadOut30mA u_pad_span_data_10 (.pad (span_data[10]), .c2p (span_data_drive[10]));
  sg13g2_IOPadOut30mA u_pad_span_data_11 (.pad (span_data[11]), .c2p (span_data_drive[11]));
  sg13g2_IOPadOut30mA u_pad_span_data_12 (.pad (span_data[12]), .c2p (span_data_drive[12]));
  sg13g2_IOPadOut30mA u_pad_span_data_13 (.pad (span_data[13]), .c2p (span_data_drive[13]));
  sg13g2_IOPadOut30mA u_pad_span_data_14 (.pad (span_data[14]), .c2p (span_data_drive[14]));
  sg13g2_IOPadOut30mA u_pad_span_data_15 (.pad (span_data[15]), .c2p (span_data_drive[15]));
  sg13g2_IOPadOut30mA u_pad_span_valid (.pad (span_valid), .c2p (span_valid_out));
  sg13g2_IOPadOut30mA u_pad_span_clk (.pad (span_clk), .c2p (span_clk_out));

  // Other outputs
  sg13g2_IOPadOut16mA u_pad_fig_ready (.pad (fig_ready), .c2p (fig_ready_out));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad (spi_miso), .c2p (spi_miso_out));
  sg13g2_IOPadOut16mA u_pad_irq (.pad (irq), .c2p (irq_out));
  sg13g2_IOPadOut16mA u_pad_bist_done (.pad (bist_done), .c2p (bist_done_out));
  sg13g2_IOPadOut16mA u_pad_bist_fail (.pad (bist_fail), .c2p (bist_fail_out));

  // Supply pads
  // Leave the supply pins open, since the layout joins them by global
  // connection, and keep the cells, which no signal reaches.
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_1 ();

  // Scan out on the low span byte
  assign span_data_drive[15:8] = span_data_out[15:8];
  assign span_data_drive[7:0]  = test_mode_in ? scan_out : span_data_out[7:0];

  rss_core #(
    .GROUP_WIDTH (GROUP_WIDTH)
  ) u_core (
    .core_clk   (core_clk_in),
    .rst_n      (rst_n_in),
    .fig_clk    (fig_clk_in),
    .fig_data   (fig_data_in),
    .fig_valid  (fig_valid_in),
    .fig_ready  (fig_ready_out),
    .span_data  (span_data_out),
    .span_valid (span_valid_out),
    .span_clk   (span_clk_out),
    .line_sync  (line_sync_in),
    .swath_sync (swath_sync_in),
    .spi_sclk   (spi_sclk_in),
    .spi_cs_n   (spi_cs_n_in),
    .spi_mosi   (spi_mosi_in),
    .spi_miso   (spi_miso_out),
    .scan_en    (scan_en_in),
    .test_mode  (test_mode_in),
    .scan_in    (fig_data_in[7:0]),
    .scan_out   (scan_out),
    .irq        (irq_out),
    .bist_done  (bist_done_out),
    .bist_fail  (bist_fail_out)
  );

endmodule
