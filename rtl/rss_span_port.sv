// Span port

module rss_span_port (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        span_clock,
  input  logic        span_reset_n,
  input  logic        span_phase,
  input  logic        word_valid,
  input  logic [15:0] word,
  input  logic        word_second,
  input  logic        word_line_first,
  input  logic [5:0]  word_line,
  output logic        word_ready,
  input  logic [5:0]  released_line,
  output logic [15:0] span_data,
  output logic        span_valid,
  output logic        underrun_event
);

  localparam int DEPTH = 32;

  logic [23:0] entry [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  entry_count;
  logic        push;

  logic [23:0] head;
  logic [15:0] head_word;
  logic        head_second;
  logic        head_line_first;
  logic [5:0]  head_line;
  logic [5:0]  line_distance;
  logic        head_present;
  logic        head_older;
  logic        head_end_of_line;

  logic        resync;
  logic        record_open;
  logic        record_end_of_line;
  logic        line_discarded;
  logic        sendable;
  logic        send;
  logic        discard;
  logic        leave_resync;

  logic [15:0] hold_word;
  logic        hold_valid;

  // Word FIFO; it takes and drops every word while in reset
  assign push       = word_valid && word_ready;
  assign word_ready = !entry_count[5];

  // Clock each entry only on a push to its slot
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clock;

    rss_clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (push && (write_pointer == 5'(index))),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge reset_n) begin
      if (!reset_n) begin
        entry[index] <= '0;
      end else begin
        entry[index] <= {word_line, word_line_first, word_second, word};
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      entry_count   <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (send || discard) begin
        read_pointer <= read_pointer + 1'b1;
      end
      entry_count <= entry_count + 6'(push) - 6'(send || discard);
    end
  end

  // Decide on the head word against the released line
  // Tags count lines in the order of the passes, and a queued line lies at
  // most 20 lines behind the release or two ahead of it.
  assign head             = entry[read_pointer];
  assign head_word        = head[15:0];
  assign head_second      = head[16];
  assign head_line_first  = head[17];
  assign head_line        = head[23:18];
  assign head_present     = (entry_count != '0);
  assign line_distance    = head_line - released_line;
  assign head_older       = line_distance[5];
  assign head_end_of_line = !head_second && head_word[15];

  assign sendable     = (line_distance == 6'd0) ||
                        (record_open && head_second) ||
                        (head_older && head_end_of_line);
  assign leave_resync = resync && head_present && head_line_first;
  assign discard      = head_present && (resync ? !head_line_first : (head_older && !sendable));
  assign send         = head_present && !resync && sendable && span_phase;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      resync             <= 1'b1;
      record_open        <= 1'b0;
      record_end_of_line <= 1'b0;
      line_discarded     <= 1'b0;
      underrun_event     <= 1'b0;
    end else begin
      if (leave_resync) begin
        resync <= 1'b0;
      end

      if (send) begin
        record_open        <= !head_second;
        record_end_of_line <= head_end_of_line;
      end

      underrun_event <= 1'b0;
      if (discard && !resync) begin
        line_discarded <= 1'b1;
        underrun_event <= !line_discarded;
      end else if (send && head_second && record_end_of_line) begin
        line_discarded <= 1'b0;
      end
    end
  end

  // Load the holding register in the cycle after each span_clk_int rise
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hold_word  <= '0;
      hold_valid <= 1'b0;
    end else if (span_phase) begin
      hold_valid <= send;
      if (send) begin
        hold_word <= {head_word[15] || (head_second && record_end_of_line && line_discarded),
                      head_word[14:0]};
      end
    end
  end

  // Pin registers
  always_ff @(posedge span_clock or negedge span_reset_n) begin
    if (!span_reset_n) begin
      span_data  <= '0;
      span_valid <= 1'b0;
    end else begin
      span_data  <= hold_word;
      span_valid <= hold_valid;
    end
  end

endmodule
