// Active edge list, two ping-pong sides

module rss_active_list (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        memory_reset_n,
  input  logic        scan_enable,
  input  logic        pass_start,
  input  logic        pass_done,
  input  logic        active_clear,
  output logic        active_valid,
  output logic [60:0] active_edge,
  output logic        active_drained,
  input  logic        active_pop,
  input  logic        write_valid,
  input  logic [9:0]  write_index,
  input  logic [60:0] write_edge,
  input  logic [10:0] write_count,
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

  localparam int DEPTH = 4;

  logic        side;
  logic [10:0] list_count;
  logic [10:0] read_count;
  logic [10:0] read_index;
  logic        issue;
  logic [2:0]  read_pending;
  logic [2:0]  read_bank;
  logic [3:0]  occupancy;

  logic [60:0] entry [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  entry_count;
  logic [60:0] read_edge;

  logic [3:0]  bank_enable;
  logic [8:0]  side_address [2];
  logic [60:0] write_data;
  logic        write_data_clock;
  logic [63:0] bank_read_data [4];

  // Sides and counts
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      side       <= 1'b0;
      list_count <= '0;
    end else if (active_clear) begin
      list_count <= '0;
    end else if (pass_done) begin
      side       <= ~side;
      list_count <= write_count;
    end
  end

  // Issue reads while the prefetch has room for every read in flight
  assign occupancy = {1'b0, entry_count} + 4'(read_pending[0]) + 4'(read_pending[1]) +
                     4'(read_pending[2]) - 4'(active_pop);
  assign issue     = (read_index != read_count) && (occupancy < 4'(DEPTH));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_count   <= '0;
      read_index   <= '0;
      read_pending <= '0;
      read_bank    <= '0;
    end else begin
      if (pass_start) begin
        read_count <= list_count;
        read_index <= '0;
      end else if (issue) begin
        read_index <= read_index + 1'b1;
      end
      read_pending <= {read_pending[1:0], issue};
      read_bank    <= {read_bank[1:0], read_index[9]};
    end
  end

  // Bank requests, registered in front of the macros
  for (genvar bank = 0; bank < 4; bank++) begin : g_request
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        bank_enable[bank] <= 1'b0;
      end else if (side == 1'(bank / 2)) begin
        bank_enable[bank] <= issue && (read_index[9] == 1'(bank % 2));
      end else begin
        bank_enable[bank] <= write_valid && (write_index[9] == 1'(bank % 2));
      end
    end
  end

  for (genvar list_side = 0; list_side < 2; list_side++) begin : g_address
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        side_address[list_side] <= '0;
      end else if (side == 1'(list_side)) begin
        if (issue) begin
          side_address[list_side] <= read_index[8:0];
        end
      end else if (write_valid) begin
        side_address[list_side] <= write_index[8:0];
      end
    end
  end

  rss_clock_gate u_write_data_clock_gate (
    .clock       (clock),
    .enable      (write_valid),
    .scan_enable (scan_enable),
    .gated_clock (write_data_clock)
  );

  always_ff @(posedge write_data_clock or negedge reset_n) begin
    if (!reset_n) begin
      write_data <= '0;
    end else begin
      write_data <= write_edge;
    end
  end

  // Side A is banks 0 and 1, side B banks 2 and 3. The side that is not
  // read is written, so the side register is the write strobe.
  // The engine reset also gates each bank's enable as data, because the
  // requests that it clears change through clear-to-output arcs, which
  // are not timed.
  rss_sram_512x64 u_bank_0 (
    .clock               (clock),
    .reset_n             (memory_reset_n),
    .scan_enable         (scan_enable),
    .enable              (bank_enable[0] && reset_n),
    .write               (side),
    .address             (side_address[0]),
    .write_data          ({write_data, 3'b000}),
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
    .write               (side),
    .address             (side_address[0]),
    .write_data          ({write_data, 3'b000}),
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
    .write               (~side),
    .address             (side_address[1]),
    .write_data          ({write_data, 3'b000}),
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
    .write               (~side),
    .address             (side_address[1]),
    .write_data          ({write_data, 3'b000}),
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

  // Prefetch FIFO
  assign read_edge = bank_read_data[{side, read_bank[2]}][63:3];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      entry_count   <= '0;
    end else begin
      if (read_pending[2]) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (active_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      entry_count <= entry_count + 3'(read_pending[2]) - 3'(active_pop);
    end
  end

  // Clock each entry only when a read fills it
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clock;

    rss_clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (read_pending[2] && (write_pointer == 2'(index))),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge reset_n) begin
      if (!reset_n) begin
        entry[index] <= '0;
      end else begin
        entry[index] <= read_edge;
      end
    end
  end

  assign active_valid   = (entry_count != '0);
  assign active_edge    = entry[read_pointer];
  assign active_drained = (read_index == read_count) && (read_pending == '0) && (entry_count == '0);

endmodule
