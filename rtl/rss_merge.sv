// Merge of active and new edges

module rss_merge (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic             pass_start,
  input  logic [3:0]       head_valid,
  input  logic [4*48-1:0]  head_lanes,
  output logic             pop,
  output logic [1:0]       pop_group,
  input  logic             active_valid,
  input  logic [60:0]      active_edge,
  input  logic             active_drained,
  output logic             active_pop,
  output logic             merged_valid,
  output logic             merged_end,
  output logic [60:0]      merged_edge,
  input  logic             merged_ready
);

  localparam int LANE_WIDTH = 48;

  // Sort key of a lane, empty lanes last
  function automatic logic [32:0] lane_key(logic lane_valid, logic [30:0] x_and_slope, logic side);
    return {~lane_valid, x_and_slope[30:16], ~x_and_slope[15], x_and_slope[14:0], side};
  endfunction

  // Sort key of an edge
  function automatic logic [44:0] edge_key(logic [43:0] x_and_slope, logic side);
    return {~x_and_slope[43], x_and_slope[42:16], ~x_and_slope[15], x_and_slope[14:0], side};
  endfunction

  // Widen a lane to the edge word; new edges have integer x
  function automatic logic [60:0] expand(logic [LANE_WIDTH-1:0] lane);
    return {2'b00, lane[47:33], 11'b0, lane[32:0]};
  endfunction

  logic [LANE_WIDTH-1:0] head [4];
  logic [LANE_WIDTH-1:0] pair_lane  [2];
  logic                  pair_valid [2];
  logic [1:0]            pair_group [2];
  logic [LANE_WIDTH-1:0] new_lane;
  logic                  new_valid;
  logic [1:0]            new_group;
  logic                  stale_first;
  logic                  stale_second;
  logic                  pass_running;
  logic                  pair_clock;
  logic                  new_clock;

  logic [60:0]           new_edge;
  logic                  fresh;
  logic                  new_available;
  logic                  new_finished;
  logic                  output_free;
  logic                  new_first;
  logic                  take_new;
  logic                  take_active;
  logic                  take_end;
  logic                  final_second;

  for (genvar group = 0; group < 4; group++) begin : g_head
    assign head[group] = head_lanes[group*LANE_WIDTH +: LANE_WIDTH];
  end

  // Follow the heads only after a pop or the pass start
  // The heads change only at those edges, and the lanes are read only once
  // both stale flags have cleared, so the two stages load at the edges where
  // stale_first and then stale_second are high.
  rss_clock_gate u_pair_clock_gate (
    .clock       (clock),
    .enable      (stale_first),
    .scan_enable (scan_enable),
    .gated_clock (pair_clock)
  );

  rss_clock_gate u_new_clock_gate (
    .clock       (clock),
    .enable      (stale_second),
    .scan_enable (scan_enable),
    .gated_clock (new_clock)
  );

  // Smaller head of each pair of groups
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic second;

    assign second = lane_key(head_valid[2*pair+1], head[2*pair+1][47:17], head[2*pair+1][0]) <
                    lane_key(head_valid[2*pair], head[2*pair][47:17], head[2*pair][0]);

    always_ff @(posedge pair_clock or negedge reset_n) begin
      if (!reset_n) begin
        pair_lane[pair]  <= '0;
        pair_valid[pair] <= 1'b0;
        pair_group[pair] <= '0;
      end else begin
        pair_lane[pair]  <= second ? head[2*pair+1] : head[2*pair];
        pair_valid[pair] <= second ? head_valid[2*pair+1] : head_valid[2*pair];
        pair_group[pair] <= {1'(pair), second};
      end
    end
  end

  // Smallest new head
  assign final_second = lane_key(pair_valid[1], pair_lane[1][47:17], pair_lane[1][0]) <
                        lane_key(pair_valid[0], pair_lane[0][47:17], pair_lane[0][0]);

  always_ff @(posedge new_clock or negedge reset_n) begin
    if (!reset_n) begin
      new_lane  <= '0;
      new_valid <= 1'b0;
      new_group <= '0;
    end else begin
      new_lane  <= final_second ? pair_lane[1] : pair_lane[0];
      new_valid <= final_second ? pair_valid[1] : pair_valid[0];
      new_group <= final_second ? pair_group[1] : pair_group[0];
    end
  end

  // The new head takes two cycles to follow a pop or the pass start
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stale_first  <= 1'b0;
      stale_second <= 1'b0;
    end else begin
      stale_first  <= take_new || pass_start;
      stale_second <= stale_first;
    end
  end

  assign fresh         = !stale_first && !stale_second;
  assign new_available = fresh && new_valid;
  assign new_finished  = fresh && !new_valid;

  // Two-way choice at the output
  assign output_free = !merged_valid || merged_ready;
  assign new_edge    = expand(new_lane);
  assign new_first   = edge_key(new_edge[60:17], new_edge[0]) < edge_key(active_edge[60:17], active_edge[0]);
  assign take_new    = pass_running && output_free && new_available &&
                       (active_drained || (active_valid && new_first));
  assign take_active = pass_running && output_free && active_valid &&
                       (new_finished || (new_available && !new_first));
  assign take_end    = pass_running && output_free && new_finished && active_drained;

  assign pop        = take_new;
  assign pop_group  = new_group;
  assign active_pop = take_active;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pass_running <= 1'b0;
      merged_valid <= 1'b0;
      merged_end   <= 1'b0;
      merged_edge  <= '0;
    end else begin
      if (pass_start) begin
        pass_running <= 1'b1;
      end else if (take_end) begin
        pass_running <= 1'b0;
      end

      if (take_new || take_active || take_end) begin
        merged_valid <= 1'b1;
        merged_end   <= take_end;
      end else if (merged_ready) begin
        merged_valid <= 1'b0;
        merged_end   <= 1'b0;
      end

      if (take_new) begin
        merged_edge <= new_edge;
      end else if (take_active) begin
        merged_edge <= active_edge;
      end
    end
  end

endmodule
