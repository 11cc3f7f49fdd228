// Bucket head memory, two band slots

module rss_bucket_heads (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        memory_reset_n,
  input  logic        scan_enable,
  input  logic        fill_slot,
  input  logic        fill_read,
  input  logic        fill_write,
  input  logic [8:0]  fill_line,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 31:17 of a bucket word are always zero
  input  logic [31:0] fill_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] fill_read_data,
  input  logic        drain_read,
  input  logic        drain_clear,
  input  logic        drain_slot,
  input  logic [8:0]  drain_line,
  output logic [31:0] drain_data,
  output logic        sweep_busy,
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_write_pattern,
  input  logic        bist_compare,
  input  logic        bist_expect_pattern,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  logic        sweep_busy_q;
  logic [8:0]  sweep_address;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [8:0]  bank_address [2];
  logic [16:0] bank_data [2];
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 31:17 are written as zero and never read
  logic [31:0] bank_read_data [2];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  fill_bank;
  logic [2:0]  drain_bank;
  logic [2:0]  served;
  logic [16:0] fill_word;
  logic [16:0] drain_word;

  // Clear every word after reset
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sweep_busy_q  <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_busy_q) begin
      sweep_address <= sweep_address + 9'd1;
      if (sweep_address == 9'd511) begin
        sweep_busy_q <= 1'b0;
      end
    end
  end

  assign sweep_busy = sweep_busy_q;

  // Register the macro inputs, the fill slot before the drain slot
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_enable <= '0;
      bank_write  <= '0;
      for (int bank = 0; bank < 2; bank++) begin
        bank_address[bank] <= '0;
        bank_data[bank]    <= '0;
      end
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (sweep_busy_q) begin
          bank_enable[bank]  <= 1'b1;
          bank_write[bank]   <= 1'b1;
          bank_address[bank] <= sweep_address;
          bank_data[bank]    <= '0;
        end else if (fill_slot == 1'(bank)) begin
          bank_enable[bank]  <= fill_read || fill_write;
          bank_write[bank]   <= fill_write;
          bank_address[bank] <= fill_line;
          bank_data[bank]    <= fill_write_data[16:0];
        end else begin
          bank_enable[bank]  <= (drain_read || drain_clear) && drain_slot == 1'(bank);
          bank_write[bank]   <= drain_clear;
          bank_address[bank] <= drain_line;
          bank_data[bank]    <= '0;
        end
      end
    end
  end

  // Banks
  // The engine reset also gates each bank's enable as data, because the
  // requests that it clears change through clear-to-output arcs, which
  // are not timed.
  rss_sram_512x32 u_bank_0 (
    .clock               (clock),
    .reset_n             (memory_reset_n),
    .scan_enable         (scan_enable),
    .enable              (bank_enable[0] && reset_n),
    .write               (bank_write[0]),
    .address             (bank_address[0]),
    .write_data          ({15'd0, bank_data[0]}),
    .read_data           (bank_read_data[0]),
    .bist_enable         (bist_enable),
    .bist_access         (bist_access),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_write_pattern  (bist_write_pattern),
    .bist_compare        (bist_compare),
    .bist_expect_pattern (bist_expect_pattern),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail[0])
  );

  rss_sram_512x32 u_bank_1 (
    .clock               (clock),
    .reset_n             (memory_reset_n),
    .scan_enable         (scan_enable),
    .enable              (bank_enable[1] && reset_n),
    .write               (bank_write[1]),
    .address             (bank_address[1]),
    .write_data          ({15'd0, bank_data[1]}),
    .read_data           (bank_read_data[1]),
    .bist_enable         (bist_enable),
    .bist_access         (bist_access),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_write_pattern  (bist_write_pattern),
    .bist_compare        (bist_compare),
    .bist_expect_pattern (bist_expect_pattern),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail[1])
  );

  // Follow each read to its data
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fill_bank  <= '0;
      drain_bank <= '0;
      served     <= '0;
    end else begin
      fill_bank  <= {fill_bank[1:0], fill_slot};
      drain_bank <= {drain_bank[1:0], drain_slot};
      served     <= {served[1:0], !sweep_busy_q};
    end
  end

  // A read dropped during the sweep returns an empty bucket
  assign fill_word  = bank_read_data[fill_bank[2]][16:0] & {17{served[2]}};
  assign drain_word = bank_read_data[drain_bank[2]][16:0] & {17{served[2]}};

  assign fill_read_data = {15'd0, fill_word};
  assign drain_data     = {15'd0, drain_word};

endmodule
