// Edge stepper and active list writer

module rss_stepper (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        pass_start,
  input  logic [15:0] pass_line,
  input  logic        edge_valid,
  input  logic [60:0] edge_in,
  output logic        write_valid,
  output logic [9:0]  write_index,
  output logic [60:0] write_edge,
  output logic [10:0] write_count,
  output logic        idle,
  output logic        line_overflow,
  output logic        overflow_event
);

  logic        step_valid;
  logic        step_retire;
  logic [27:0] step_x;
  logic [32:0] step_rest;
  logic [27:0] previous_x;
  logic        previous_valid;
  logic        keep;
  logic        below_previous;
  logic [27:0] write_x;

  // Step x and mark edges that end on this line
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      step_valid  <= 1'b0;
      step_retire <= 1'b0;
      step_x      <= '0;
      step_rest   <= '0;
    end else begin
      step_valid <= edge_valid;
      if (edge_valid) begin
        step_retire <= (edge_in[16:1] == pass_line);
        step_x      <= edge_in[60:33] + {{12{edge_in[32]}}, edge_in[32:17]};
        step_rest   <= edge_in[32:0];
      end
    end
  end

  // Keep the written list in order
  assign keep           = step_valid && !step_retire;
  assign below_previous = previous_valid && ($signed(step_x) < $signed(previous_x));
  assign write_x        = below_previous ? previous_x : step_x;

  assign write_valid = keep && !write_count[10];
  assign write_index = write_count[9:0];
  assign write_edge  = {write_x, step_rest};
  assign idle        = !step_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_count    <= '0;
      previous_x     <= '0;
      previous_valid <= 1'b0;
      line_overflow  <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= 1'b0;
      if (pass_start) begin
        write_count    <= '0;
        previous_valid <= 1'b0;
        line_overflow  <= 1'b0;
      end else if (write_valid) begin
        write_count    <= write_count + 1'b1;
        previous_x     <= write_x;
        previous_valid <= 1'b1;
      end else if (keep) begin
        line_overflow  <= 1'b1;
        overflow_event <= !line_overflow;
      end
    end
  end

endmodule
