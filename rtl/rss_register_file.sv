// Control and status registers

module rss_register_file #(
  parameter int GROUP_WIDTH = 8
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        request_toggle,
  input  logic        request_read,
  input  logic [6:0]  request_address,
  input  logic [15:0] request_data,
  output logic        response_toggle,
  output logic [15:0] response_data,

  input  logic [10:0] event_pulse,
  input  logic [10:0] event_reset_n,
  input  logic        engine_idle,
  input  logic        swath_active,
  input  logic        sweep_busy,
  input  logic [15:0] line_number,
  input  logic [15:0] swath_number,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [10:0] bist_fail_map,

  output logic        bist_start,
  output logic        figure_reset,
  output logic        engine_reset,
  output logic        span_reset,
  output logic [15:0] swath_lines,
  output logic [14:0] swath_left,
  output logic [14:0] swath_width,
  output logic [14:0] overlap_width,
  output logic        irq
);

  localparam logic [6:0] ADDRESS_ID            = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL       = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS        = 7'h02;
  localparam logic [6:0] ADDRESS_EVENTS        = 7'h03;
  localparam logic [6:0] ADDRESS_EVENT_ENABLE  = 7'h04;
  localparam logic [6:0] ADDRESS_SWATH_LINES   = 7'h05;
  localparam logic [6:0] ADDRESS_SWATH_LEFT    = 7'h06;
  localparam logic [6:0] ADDRESS_SWATH_WIDTH   = 7'h07;
  localparam logic [6:0] ADDRESS_OVERLAP_WIDTH = 7'h08;
  localparam logic [6:0] ADDRESS_LINE_NUMBER   = 7'h09;
  localparam logic [6:0] ADDRESS_SWATH_NUMBER  = 7'h0A;
  localparam logic [6:0] ADDRESS_BIST_CONTROL  = 7'h0B;
  localparam logic [6:0] ADDRESS_BIST_STATUS   = 7'h0C;
  localparam logic [6:0] ADDRESS_BIST_FAIL_MAP = 7'h0D;
  localparam logic [6:0] ADDRESS_GROUP_WIDTH   = 7'h0E;
  localparam logic [6:0] ADDRESS_SCRATCH       = 7'h0F;

  localparam logic [15:0] CHIP_ID = 16'h5253;

  logic        request_toggle_synchronized;
  logic        request_toggle_seen;
  logic        command_arrives;
  logic        command_clock;
  logic        command_valid;
  logic        command_read;
  logic [6:0]  command_address;
  logic [15:0] command_data;
  logic        write_valid;
  logic        write_window;
  logic        write_clock;
  logic        response_clock;
  logic [10:0] event_set;
  logic [10:0] events;
  logic [10:0] event_enable;
  logic [10:0] event_clear;
  logic [15:0] scratch;
  logic [15:0] read_value;

  // Bring the request handshake to the core clock
  rss_synchronizer u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (request_toggle),
    .data_out (request_toggle_synchronized)
  );

  // Capture the held request once its toggle has arrived
  assign command_arrives = (request_toggle_synchronized != request_toggle_seen);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_toggle_seen <= 1'b0;
      command_valid       <= 1'b0;
    end else begin
      request_toggle_seen <= request_toggle_synchronized;
      command_valid       <= command_arrives;
    end
  end

  rss_clock_gate u_command_clock_gate (
    .clock       (clock),
    .enable      (command_arrives),
    .scan_enable (scan_enable),
    .gated_clock (command_clock)
  );

  always_ff @(posedge command_clock or negedge reset_n) begin
    if (!reset_n) begin
      command_read    <= 1'b0;
      command_address <= '0;
      command_data    <= '0;
    end else begin
      command_read    <= request_read;
      command_address <= request_address;
      command_data    <= request_data;
    end
  end

  assign write_valid = command_valid & ~command_read;

  // Writable registers
  // The gate also opens during the bucket sweep, which follows every reset.
  // A simulation that starts with reset already low applies the reset values
  // of a gated register only at a clock edge, and these registers are read
  // before their first write.
  assign write_window = write_valid || sweep_busy;

  rss_clock_gate u_write_clock_gate (
    .clock       (clock),
    .enable      (write_window),
    .scan_enable (scan_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock or negedge reset_n) begin
    if (!reset_n) begin
      figure_reset  <= 1'b0;
      engine_reset  <= 1'b0;
      span_reset    <= 1'b0;
      event_enable  <= '0;
      swath_lines   <= 16'h0200;
      swath_left    <= 15'h0000;
      swath_width   <= 15'h1000;
      overlap_width <= 15'h0040;
      scratch       <= '0;
    end else if (write_valid) begin
      case (command_address)
        ADDRESS_CONTROL: begin
          figure_reset <= command_data[0];
          engine_reset <= command_data[1];
          span_reset   <= command_data[2];
        end
        ADDRESS_EVENT_ENABLE:  event_enable  <= command_data[10:0];
        ADDRESS_SWATH_LINES:   swath_lines   <= command_data;
        ADDRESS_SWATH_LEFT:    swath_left    <= command_data[14:0];
        ADDRESS_SWATH_WIDTH:   swath_width   <= command_data[14:0];
        ADDRESS_OVERLAP_WIDTH: overlap_width <= command_data[14:0];
        ADDRESS_SCRATCH:       scratch       <= command_data;
        default: ;
      endcase
    end
  end

  // Take each event only while its source is out of reset
  // A soft reset clears an event's source through a clear-to-output arc
  // that the timer does not time, so the source's reset masks the pulse.
  assign event_set = event_pulse & event_reset_n;

  // Set and clear events
  // A set in the same cycle as a write of 1 wins, so no event is lost.
  assign event_clear = (write_valid && command_address == ADDRESS_EVENTS) ? command_data[10:0] : 11'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      events <= '0;
    end else begin
      events <= (events & ~event_clear) | event_set;
    end
  end

  // Raise the interrupt
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(events & event_enable);
    end
  end

  // Start BIST
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_valid && command_address == ADDRESS_BIST_CONTROL && command_data[0] && !bist_busy;
    end
  end

  // Select read data
  always_comb begin
    case (command_address)
      ADDRESS_ID:            read_value = CHIP_ID;
      ADDRESS_CONTROL:       read_value = {13'd0, span_reset, engine_reset, figure_reset};
      ADDRESS_STATUS:        read_value = {12'd0, bist_busy, sweep_busy, swath_active, engine_idle};
      ADDRESS_EVENTS:        read_value = {5'd0, events};
      ADDRESS_EVENT_ENABLE:  read_value = {5'd0, event_enable};
      ADDRESS_SWATH_LINES:   read_value = swath_lines;
      ADDRESS_SWATH_LEFT:    read_value = {1'b0, swath_left};
      ADDRESS_SWATH_WIDTH:   read_value = {1'b0, swath_width};
      ADDRESS_OVERLAP_WIDTH: read_value = {1'b0, overlap_width};
      ADDRESS_LINE_NUMBER:   read_value = line_number;
      ADDRESS_SWATH_NUMBER:  read_value = swath_number;
      ADDRESS_BIST_STATUS:   read_value = {13'd0, bist_busy, bist_fail, bist_done};
      ADDRESS_BIST_FAIL_MAP: read_value = {5'd0, bist_fail_map};
      ADDRESS_GROUP_WIDTH:   read_value = 16'(GROUP_WIDTH);
      ADDRESS_SCRATCH:       read_value = scratch;
      default:               read_value = 16'h0000;
    endcase
  end

  // Answer every request
  // Writes are acknowledged too, so the toggles always agree once the core
  // is done and a read that follows a write cannot take stale data.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      response_toggle <= 1'b0;
    end else if (command_valid) begin
      response_toggle <= ~response_toggle;
    end
  end

  rss_clock_gate u_response_clock_gate (
    .clock       (clock),
    .enable      (command_valid),
    .scan_enable (scan_enable),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock or negedge reset_n) begin
    if (!reset_n) begin
      response_data <= '0;
    end else if (command_read) begin
      response_data <= read_value;
    end
  end

endmodule
