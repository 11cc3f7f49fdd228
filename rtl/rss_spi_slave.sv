// SPI slave, mode 0

module rss_spi_slave (
  input  logic        spi_clock,
  input  logic        spi_reset_n,
  input  logic        spi_frame_reset_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        request_toggle,
  output logic        request_read,
  output logic [6:0]  request_address,
  output logic [15:0] request_data,
  input  logic        response_toggle,
  input  logic [15:0] response_data
);

  logic [5:0]  bit_count;
  logic [22:0] shift_in;
  logic [15:0] shift_out;
  logic        response_toggle_synchronized;
  logic        command_edge;
  logic        write_edge;
  logic        response_edge;
  logic        read_command;
  logic        write_command;
  logic        read_frame;
  logic        response_ready;

  // Decode the rising edge in progress
  assign command_edge  = (bit_count == 6'd7);
  assign response_edge = (bit_count == 6'd15);
  assign write_edge    = (bit_count == 6'd23);

  // The command byte sits at the top of the shift register
  assign read_command  = command_edge & shift_in[6];
  assign read_frame    = shift_in[14];
  assign write_command = write_edge & ~shift_in[22];

  // Count edges of the frame
  // Stop at 32 so that extra clocks cannot repeat a command.
  always_ff @(posedge spi_clock or negedge spi_frame_reset_n) begin
    if (!spi_frame_reset_n) begin
      bit_count <= '0;
    end else if (!bit_count[5]) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  // Shift in command and data
  always_ff @(posedge spi_clock or negedge spi_frame_reset_n) begin
    if (!spi_frame_reset_n) begin
      shift_in <= '0;
    end else begin
      shift_in <= {shift_in[21:0], spi_mosi};
    end
  end

  // Hold the request for the core
  // These registers ignore spi_cs_n, so a write whose 24th edge has passed
  // survives a frame that ends at once.
  always_ff @(posedge spi_clock or negedge spi_reset_n) begin
    if (!spi_reset_n) begin
      request_toggle  <= 1'b0;
      request_read    <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else if (read_command) begin
      request_toggle  <= ~request_toggle;
      request_read    <= 1'b1;
      request_address <= {shift_in[5:0], spi_mosi};
    end else if (write_command) begin
      request_toggle  <= ~request_toggle;
      request_read    <= 1'b0;
      request_address <= shift_in[21:15];
      request_data    <= {shift_in[14:0], spi_mosi};
    end
  end

  // Bring the response handshake to the SPI clock
  rss_synchronizer u_response_sync (
    .clock    (spi_clock),
    .reset_n  (spi_reset_n),
    .data_in  (response_toggle),
    .data_out (response_toggle_synchronized)
  );

  assign response_ready = (response_toggle_synchronized == request_toggle);

  // Shift out read data
  // A read that the core has not answered by the 16th edge returns 0.
  always_ff @(posedge spi_clock or negedge spi_frame_reset_n) begin
    if (!spi_frame_reset_n) begin
      shift_out <= '0;
    end else if (response_edge && read_frame) begin
      shift_out <= response_ready ? response_data : 16'h0000;
    end else begin
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[15];

endmodule
