// Trapezoid assembler

module rss_trapezoid_assembler (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         word_valid,
  input  logic [15:0]  word,
  output logic         word_ready,
  output logic         trapezoid_valid,
  output logic [111:0] trapezoid,
  input  logic         trapezoid_ready,
  output logic         framing_event,
  output logic         busy
);

  localparam logic [3:0] START_CODE = 4'hA;

  logic [2:0]   word_count;
  logic [111:0] trapezoid_q;
  logic         full;
  logic         take;
  logic         discard;

  assign word_ready = !full;
  assign take       = word_valid && !full;
  assign discard    = take && word_count == 3'd0 && word[15:12] != START_CODE;

  // Shift words in, word 0 ends on top
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      trapezoid_q <= '0;
    end else if (take && !discard) begin
      trapezoid_q <= {trapezoid_q[95:0], word};
    end
  end

  // Count words and hand over the seventh
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_count <= '0;
      full       <= 1'b0;
    end else begin
      if (take && !discard) begin
        if (word_count == 3'd6) begin
          word_count <= '0;
          full       <= 1'b1;
        end else begin
          word_count <= word_count + 3'd1;
        end
      end
      if (full && trapezoid_ready) begin
        full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      framing_event <= 1'b0;
    end else begin
      framing_event <= discard;
    end
  end

  assign trapezoid_valid = full;
  assign trapezoid       = trapezoid_q;

  // A held trapezoid counts as work in progress for the idle status
  assign busy = word_count != 3'd0 || full;

endmodule
