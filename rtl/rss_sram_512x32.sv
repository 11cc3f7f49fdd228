// Bucket head memory, 512 x 32

module rss_sram_512x32 (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_write_pattern,
  input  logic        bist_compare,
  input  logic        bist_expect_pattern,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [31:0] macro_read_data;
  logic        macro_read;
  logic        capture_clock;
  logic [31:0] read_data_q;
  logic [31:0] bist_write_data;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clock),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (~bist_write),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Note each read as the macro takes it
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      macro_read <= 1'b0;
    end else begin
      macro_read <= bist_enable ? (bist_access & ~bist_write) : (enable & ~write);
    end
  end

  // Capture read data next to the macro
  // A_DOUT changes only on a read, so the capture is clocked only in the
  // cycle after one. Until the first read it keeps its reset value.
  rss_clock_gate u_capture_clock_gate (
    .clock       (clock),
    .enable      (macro_read),
    .scan_enable (scan_enable),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= macro_read_data;
    end
  end

  assign read_data = read_data_q;

  rss_bist_collar #(
    .WIDTH (32)
  ) u_collar (
    .clock           (clock),
    .reset_n         (reset_n),
    .scan_enable     (scan_enable),
    .write_pattern   (bist_write_pattern),
    .write_data      (bist_write_data),
    .read_data       (read_data_q),
    .compare         (bist_compare),
    .expect_pattern  (bist_expect_pattern),
    .clear           (bist_clear),
    .fail            (bist_fail)
  );

endmodule
