// Edge store, two band slots

module rss_edge_store (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        memory_reset_n,
  input  logic        scan_enable,
  input  logic        fill_slot,
  input  logic        fill_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // The fill index is even, and bit 63, the side and bits 14:10 of an edge
  // are constants of the format
  input  logic [9:0]  fill_index,
  input  logic [63:0] fill_left_edge,
  input  logic [63:0] fill_right_edge,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        drain_read,
  input  logic        drain_slot,
  input  logic [9:0]  drain_index,
  output logic [63:0] drain_data,
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_write_pattern,
  input  logic        bist_compare,
  input  logic        bist_expect_pattern,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail
);

  logic [8:0]  slot_address [2];
  logic        slot_write [2];
  logic [3:0]  bank_enable;
  logic [46:0] left_fields;
  logic [9:0]  left_link;
  logic [46:0] right_fields;
  logic [9:0]  right_link;
  logic [63:0] left_data;
  logic [63:0] right_data;
  logic [63:0] bank_read_data [4];
  logic [1:0]  drain_bank [3];

  // Register the macro inputs, the fill slot before the drain slot
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_address[slot] <= '0;
        slot_write[slot]   <= 1'b0;
      end
      bank_enable <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (fill_slot == 1'(slot)) begin
          slot_address[slot]        <= fill_index[9:1];
          slot_write[slot]          <= fill_write;
          bank_enable[2 * slot]     <= fill_write;
          bank_enable[2 * slot + 1] <= fill_write;
        end else begin
          slot_address[slot]        <= drain_index[9:1];
          slot_write[slot]          <= 1'b0;
          bank_enable[2 * slot]     <= drain_read && drain_slot == 1'(slot) && !drain_index[0];
          bank_enable[2 * slot + 1] <= drain_read && drain_slot == 1'(slot) && drain_index[0];
        end
      end
    end
  end

  // Register the edge fields
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      left_fields  <= '0;
      left_link    <= '0;
      right_fields <= '0;
      right_link   <= '0;
    end else begin
      left_fields  <= fill_left_edge[62:16];
      left_link    <= fill_left_edge[9:0];
      right_fields <= fill_right_edge[62:16];
      right_link   <= fill_right_edge[9:0];
    end
  end

  assign left_data  = {1'b0, left_fields, 1'b1, 5'd0, left_link};
  assign right_data = {1'b0, right_fields, 1'b0, 5'd0, right_link};

  // Banks
  // The engine reset also gates each bank's enable as data, because the
  // requests that it clears change through clear-to-output arcs, which
  // are not timed.
  rss_sram_512x64 u_bank_0 (
    .clock               (clock),
    .reset_n             (memory_reset_n),
    .scan_enable         (scan_enable),
    .enable              (bank_enable[0] && reset_n),
    .write               (slot_write[0]),
    .address             (slot_address[0]),
    .write_data          (left_data),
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

  rss_sram_512x64 u_bank_1 (
    .clock               (clock),
    .reset_n             (memory_reset_n),
    .scan_enable         (scan_enable),
    .enable              (bank_enable[1] && reset_n),
    .write               (slot_write[0]),
    .address             (slot_address[0]),
    .write_data          (right_data),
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

  rss_sram_512x64 u_bank_2 (
    .clock               (clock),
    .reset_n             (memory_reset_n),
    .scan_enable         (scan_enable),
    .enable              (bank_enable[2] && reset_n),
    .write               (slot_write[1]),
    .address             (slot_address[1]),
    .write_data          (left_data),
    .read_data           (bank_read_data[2]),
    .bist_enable         (bist_enable),
    .bist_access         (bist_access),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_write_pattern  (bist_write_pattern),
    .bist_compare        (bist_compare),
    .bist_expect_pattern (bist_expect_pattern),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail[2])
  );

  rss_sram_512x64 u_bank_3 (
    .clock               (clock),
    .reset_n             (memory_reset_n),
    .scan_enable         (scan_enable),
    .enable              (bank_enable[3] && reset_n),
    .write               (slot_write[1]),
    .address             (slot_address[1]),
    .write_data          (right_data),
    .read_data           (bank_read_data[3]),
    .bist_enable         (bist_enable),
    .bist_access         (bist_access),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_write_pattern  (bist_write_pattern),
    .bist_compare        (bist_compare),
    .bist_expect_pattern (bist_expect_pattern),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail[3])
  );

  // Follow the drained bank to its read data
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drain_bank[0] <= '0;
      drain_bank[1] <= '0;
      drain_bank[2] <= '0;
    end else begin
      drain_bank[0] <= {drain_slot, drain_index[0]};
      drain_bank[1] <= drain_bank[0];
      drain_bank[2] <= drain_bank[1];
    end
  end

  assign drain_data = bank_read_data[drain_bank[2]];

endmodule
