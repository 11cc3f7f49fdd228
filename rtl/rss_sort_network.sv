// Sorting network for new edges

module rss_sort_network #(
  parameter int GROUP_WIDTH = 8
) (
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        scan_enable,
  input  logic                        walk_edge_valid,
  // A new edge starts at an integer x below 32,768, so the lanes keep only
  // x[25:11] of the walker's edge. The other x bits and bits 2:0 are zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                 walk_edge,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        walk_done,
  output logic                        sorted_valid,
  output logic [GROUP_WIDTH*48-1:0]   sorted_lanes,
  output logic [GROUP_WIDTH-1:0]      sorted_lane_valid,
  output logic                        sorted_end
);

  localparam int LANE_WIDTH  = 48;
  localparam int COUNT_WIDTH = $clog2(GROUP_WIDTH + 1);
  localparam int LOG_WIDTH   = $clog2(GROUP_WIDTH);
  localparam int LEVELS      = LOG_WIDTH * (LOG_WIDTH + 1) / 2;

  // Merge span p and comparator distance k of each level, in Batcher's order
  function automatic int level_span(int level);
    int index;
    int result;
    index = 0;
    result = 0;
    for (int span = 1; span < GROUP_WIDTH; span = span * 2) begin
      for (int distance = span; distance >= 1; distance = distance / 2) begin
        if (index == level) begin
          result = span;
        end
        index = index + 1;
      end
    end
    return result;
  endfunction

  function automatic int level_distance(int level);
    int index;
    int result;
    index = 0;
    result = 0;
    for (int span = 1; span < GROUP_WIDTH; span = span * 2) begin
      for (int distance = span; distance >= 1; distance = distance / 2) begin
        if (index == level) begin
          result = distance;
        end
        index = index + 1;
      end
    end
    return result;
  endfunction

  // Lane compared with a lane at one level, or -1
  function automatic int partner(int level, int lane);
    int span;
    int distance;
    int result;
    span = level_span(level);
    distance = level_distance(level);
    result = -1;
    for (int base = distance % span; base + distance < GROUP_WIDTH; base = base + 2 * distance) begin
      for (int offset = 0; offset < distance; offset = offset + 1) begin
        if ((base + offset + distance < GROUP_WIDTH) &&
            ((base + offset) / (2 * span) == (base + offset + distance) / (2 * span))) begin
          if (base + offset == lane) begin
            result = base + offset + distance;
          end
          if (base + offset + distance == lane) begin
            result = base + offset;
          end
        end
      end
    end
    return result;
  endfunction

  // Key with empty lanes last and a right edge first
  function automatic logic [32:0] sort_key(logic lane_valid, logic [30:0] x_and_slope, logic side);
    return {~lane_valid, x_and_slope[30:16], ~x_and_slope[15], x_and_slope[14:0], side};
  endfunction

  logic [COUNT_WIDTH-1:0] collect_count;
  logic [COUNT_WIDTH-1:0] collect_index;
  logic                   done_pending;
  logic                   launch;
  logic                   launch_end;
  logic [LANE_WIDTH-1:0]  collect_lane [GROUP_WIDTH];
  logic [LANE_WIDTH-1:0]  walk_lane;

  logic [LANE_WIDTH-1:0]  level_in         [LEVELS][GROUP_WIDTH];
  logic                   level_in_valid   [LEVELS][GROUP_WIDTH];
  logic [LANE_WIDTH-1:0]  level_out        [LEVELS][GROUP_WIDTH];
  logic                   level_out_valid  [LEVELS][GROUP_WIDTH];
  logic                   exchange         [LEVELS][GROUP_WIDTH];

  logic                   stage_valid      [LEVELS-1];
  logic                   stage_end        [LEVELS-1];

  // Lane word {x integer, slope, last line, side}
  assign walk_lane = {walk_edge[61:47], walk_edge[35:3]};

  // Launch a full group, or the partial group after the walk
  assign launch        = (collect_count == COUNT_WIDTH'(GROUP_WIDTH)) ||
                         (done_pending && (collect_count != '0));
  assign launch_end    = done_pending && (collect_count != COUNT_WIDTH'(GROUP_WIDTH));
  assign collect_index = launch ? '0 : collect_count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      collect_count <= '0;
      done_pending  <= 1'b0;
    end else begin
      if (launch) begin
        collect_count <= COUNT_WIDTH'(walk_edge_valid);
      end else if (walk_edge_valid) begin
        collect_count <= collect_count + 1'b1;
      end

      if (walk_done) begin
        done_pending <= 1'b1;
      end else if (launch_end) begin
        done_pending <= 1'b0;
      end
    end
  end

  // Collect lanes, one gated clock a lane
  for (genvar lane = 0; lane < GROUP_WIDTH; lane++) begin : g_collect
    logic                  lane_clock;
    logic [LANE_WIDTH-1:0] lane_word;

    rss_clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (walk_edge_valid && (collect_index == COUNT_WIDTH'(lane))),
      .scan_enable (scan_enable),
      .gated_clock (lane_clock)
    );

    always_ff @(posedge lane_clock or negedge reset_n) begin
      if (!reset_n) begin
        lane_word <= '0;
      end else begin
        lane_word <= walk_lane;
      end
    end

    assign collect_lane[lane]      = lane_word;
    assign level_in[0][lane]       = collect_lane[lane];
    assign level_in_valid[0][lane] = (COUNT_WIDTH'(lane) < collect_count);
  end

  // Compare-exchange levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar lane = 0; lane < GROUP_WIDTH; lane++) begin : g_lane
      localparam int OTHER = partner(level, lane);

      if (OTHER < 0) begin : g_pass
        assign exchange[level][lane]        = 1'b0;
        assign level_out[level][lane]       = level_in[level][lane];
        assign level_out_valid[level][lane] = level_in_valid[level][lane];
      end else if (lane < OTHER) begin : g_low
        assign exchange[level][lane] =
          sort_key(level_in_valid[level][OTHER], level_in[level][OTHER][47:17], level_in[level][OTHER][0]) <
          sort_key(level_in_valid[level][lane], level_in[level][lane][47:17], level_in[level][lane][0]);
        assign level_out[level][lane]       = exchange[level][lane] ? level_in[level][OTHER]
                                                                    : level_in[level][lane];
        assign level_out_valid[level][lane] = exchange[level][lane] ? level_in_valid[level][OTHER]
                                                                    : level_in_valid[level][lane];
      end else begin : g_high
        assign exchange[level][lane]        = 1'b0;
        assign level_out[level][lane]       = exchange[level][OTHER] ? level_in[level][OTHER]
                                                                     : level_in[level][lane];
        assign level_out_valid[level][lane] = exchange[level][OTHER] ? level_in_valid[level][OTHER]
                                                                     : level_in_valid[level][lane];
      end
    end
  end

  // Register every level but the last, which the group buffer registers
  for (genvar stage = 0; stage < LEVELS - 1; stage++) begin : g_stage
    logic stage_clock;
    logic load;
    logic load_end;

    if (stage == 0) begin : g_first
      assign load     = launch;
      assign load_end = launch_end;
    end else begin : g_next
      assign load     = stage_valid[stage-1];
      assign load_end = stage_end[stage-1];
    end

    rss_clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (load),
      .scan_enable (scan_enable),
      .gated_clock (stage_clock)
    );

    for (genvar lane = 0; lane < GROUP_WIDTH; lane++) begin : g_lane
      logic [LANE_WIDTH-1:0] lane_word;
      logic                  lane_valid;

      always_ff @(posedge stage_clock or negedge reset_n) begin
        if (!reset_n) begin
          lane_word  <= '0;
          lane_valid <= 1'b0;
        end else begin
          lane_word  <= level_out[stage][lane];
          lane_valid <= level_out_valid[stage][lane];
        end
      end

      assign level_in[stage+1][lane]       = lane_word;
      assign level_in_valid[stage+1][lane] = lane_valid;
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        stage_valid[stage] <= 1'b0;
        stage_end[stage]   <= 1'b0;
      end else begin
        stage_valid[stage] <= load;
        stage_end[stage]   <= load_end;
      end
    end
  end

  // Last level to the group buffer
  assign sorted_valid = stage_valid[LEVELS-2];
  assign sorted_end   = stage_end[LEVELS-2];

  for (genvar lane = 0; lane < GROUP_WIDTH; lane++) begin : g_output
    assign sorted_lanes[lane*LANE_WIDTH +: LANE_WIDTH] = level_out[LEVELS-1][lane];
    assign sorted_lane_valid[lane]                     = level_out_valid[LEVELS-1][lane];
  end

endmodule
