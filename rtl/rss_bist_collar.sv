// Memory BIST collar

module rss_bist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic             write_pattern,
  output logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] read_data,
  input  logic             compare,
  input  logic             expect_pattern,
  input  logic             clear,
  output logic             fail
);

  logic             gated_clock;
  logic [WIDTH-1:0] expected;
  logic             mismatch;
  logic             fail_q;

  // Checkerboard words
  assign write_data = write_pattern ? {(WIDTH/2){2'b01}} : {(WIDTH/2){2'b10}};
  assign expected   = expect_pattern ? {(WIDTH/2){2'b01}} : {(WIDTH/2){2'b10}};
  assign mismatch   = compare && (read_data != expected);

  // Gate the sticky bit outside BIST
  rss_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (compare | clear),
    .scan_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      fail_q <= 1'b0;
    end else if (clear) begin
      fail_q <= 1'b0;
    end else if (mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign fail = fail_q;

endmodule
