// Figure port and input FIFO

module rss_figure_port (
  input  logic        fig_clock,
  input  logic        fig_reset_n,
  input  logic        fig_pin_reset_n,
  input  logic        scan_enable,
  input  logic        clock,
  input  logic        reset_n,
  input  logic [15:0] fig_data,
  input  logic        fig_valid,
  output logic        fig_ready,
  input  logic        accept,
  output logic        word_valid,
  output logic [15:0] word,
  input  logic        word_ready,
  output logic        empty
);

  localparam int DEPTH = 32;

  logic [15:0] capture_data;
  logic        capture_valid;
  logic        ready_shown;
  logic        store;
  logic [15:0] fifo_data [DEPTH];
  logic [5:0]  write_pointer;
  logic [5:0]  write_pointer_next;
  logic [5:0]  write_gray;
  logic [5:0]  read_gray_synchronized;
  logic [5:0]  read_pointer_seen;
  logic [5:0]  used;
  logic        accept_synchronized;
  logic [5:0]  read_pointer;
  logic [5:0]  read_pointer_next;
  logic [5:0]  read_gray;
  logic [5:0]  write_gray_synchronized;
  logic        take;

  // Capture at the pads
  always_ff @(posedge fig_clock or negedge fig_reset_n) begin
    if (!fig_reset_n) begin
      capture_data  <= '0;
      capture_valid <= 1'b0;
      ready_shown   <= 1'b0;
    end else begin
      capture_data  <= fig_data;
      capture_valid <= fig_valid;
      ready_shown   <= fig_ready;
    end
  end

  assign store = capture_valid && ready_shown;

  // Write side
  assign write_pointer_next = write_pointer + 6'd1;

  always_ff @(posedge fig_clock or negedge fig_reset_n) begin
    if (!fig_reset_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (store) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Clock each entry only on a store to its slot
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;

    rss_clock_gate u_clock_gate (
      .clock       (fig_clock),
      .enable      (store && write_pointer[4:0] == entry),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge fig_reset_n) begin
      if (!fig_reset_n) begin
        fifo_data[entry] <= '0;
      end else begin
        fifo_data[entry] <= capture_data;
      end
    end
  end

  // Read pointer into the figure domain
  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_read_gray_sync
    rss_synchronizer u_sync (
      .clock    (fig_clock),
      .reset_n  (fig_reset_n),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_synchronized[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_read_binary
    assign read_pointer_seen[bit_index] = ^read_gray_synchronized[5:bit_index];
  end

  assign used = write_pointer - read_pointer_seen;

  rss_synchronizer u_accept_sync (
    .clock    (fig_clock),
    .reset_n  (fig_reset_n),
    .data_in  (accept),
    .data_out (accept_synchronized)
  );

  // Keep room for three words beyond the write pointer: the one in the
  // capture register, the one taken at this edge and the one this ready admits.
  // Only rst_n clears fig_ready at once. The soft resets lower it as data, at
  // its clock-to-output after a fig_clk edge, inside its output window.
  always_ff @(posedge fig_clock or negedge fig_pin_reset_n) begin
    if (!fig_pin_reset_n) begin
      fig_ready <= 1'b0;
    end else begin
      fig_ready <= fig_reset_n && accept_synchronized && (used <= 6'(DEPTH - 3));
    end
  end

  // Write pointer into the core domain
  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_write_gray_sync
    rss_synchronizer u_sync (
      .clock    (clock),
      .reset_n  (reset_n),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_synchronized[bit_index])
    );
  end

  // Read side
  assign empty      = read_gray == write_gray_synchronized;
  assign word_valid = !empty;
  assign word       = fifo_data[read_pointer[4:0]];
  assign take       = word_valid && word_ready;

  assign read_pointer_next = read_pointer + 6'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (take) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
