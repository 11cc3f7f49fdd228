// Sorted groups of the next line

module rss_group_buffer #(
  parameter int GROUP_WIDTH = 8
) (
  input  logic                      clock,
  input  logic                      reset_n,
  input  logic                      scan_enable,
  input  logic                      sorted_valid,
  input  logic [GROUP_WIDTH*48-1:0] sorted_lanes,
  input  logic [GROUP_WIDTH-1:0]    sorted_lane_valid,
  input  logic                      sorted_end,
  input  logic                      pass_start,
  input  logic                      pop,
  input  logic [1:0]                pop_group,
  output logic [3:0]                head_valid,
  output logic [4*48-1:0]           head_lanes,
  output logic                      groups_ready,
  output logic [2:0]                groups_open
);

  localparam int LANE_WIDTH  = 48;
  localparam int INDEX_WIDTH = $clog2(GROUP_WIDTH);

  logic [3:0]             loaded;
  logic [3:0]             in_pass;
  logic [3:0]             exhausted;
  logic [3:0]             free;
  logic [3:0]             write_select;
  logic [INDEX_WIDTH:0]   read_index [4];

  assign free = ~(loaded | in_pass);

  // Write each sorted group into the lowest free group
  assign write_select = free & (~free + 4'd1);

  // Groups that the running pass no longer holds
  assign groups_open = 3'd4 - 3'(in_pass[0]) - 3'(in_pass[1]) - 3'(in_pass[2]) - 3'(in_pass[3]);

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic                  group_clock;
    logic                  write;
    logic [LANE_WIDTH-1:0] lane [GROUP_WIDTH];
    logic [GROUP_WIDTH-1:0] lane_valid;

    assign write = sorted_valid && write_select[group];

    // Hold one sorted group
    rss_clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (write),
      .scan_enable (scan_enable),
      .gated_clock (group_clock)
    );

    for (genvar index = 0; index < GROUP_WIDTH; index++) begin : g_lane
      always_ff @(posedge group_clock or negedge reset_n) begin
        if (!reset_n) begin
          lane[index] <= '0;
        end else begin
          lane[index] <= sorted_lanes[index*LANE_WIDTH +: LANE_WIDTH];
        end
      end
    end

    always_ff @(posedge group_clock or negedge reset_n) begin
      if (!reset_n) begin
        lane_valid <= '0;
      end else begin
        lane_valid <= sorted_lane_valid;
      end
    end

    // Step the read index at each pop
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        read_index[group] <= '0;
      end else if (write) begin
        read_index[group] <= '0;
      end else if (pop && (pop_group == 2'(group))) begin
        read_index[group] <= read_index[group] + 1'b1;
      end
    end

    // Offer the lane at the read index
    assign head_lanes[group*LANE_WIDTH +: LANE_WIDTH] = lane[read_index[group][INDEX_WIDTH-1:0]];
    assign exhausted[group]  = read_index[group][INDEX_WIDTH] ||
                               !lane_valid[read_index[group][INDEX_WIDTH-1:0]];
    assign head_valid[group] = in_pass[group] && !exhausted[group];
  end

  // Load groups, hand them to one pass, free each group once consumed
  // A group that the pass has consumed takes the next line's sorted edges
  // while the pass goes on, so that the walk of the next line need not wait
  // for the whole pass. Its head stays invalid until the next pass starts.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      loaded       <= '0;
      in_pass      <= '0;
      groups_ready <= 1'b0;
    end else begin
      if (pass_start) begin
        in_pass      <= loaded;
        loaded       <= '0;
        groups_ready <= 1'b0;
      end else begin
        in_pass <= in_pass & ~exhausted;
        if (sorted_valid) begin
          loaded <= loaded | write_select;
        end
        if (sorted_end) begin
          groups_ready <= 1'b1;
        end
      end
    end
  end

endmodule
