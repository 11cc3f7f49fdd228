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
  output logic                      buffer_empty
);

  localparam int LANE_WIDTH  = 48;
  localparam int INDEX_WIDTH = $clog2(GROUP_WIDTH);

  typedef enum logic [1:0] {
    EMPTY   = 2'd0,
    READY   = 2'd1,
    IN_PASS = 2'd2
  } buffer_state_t;

  buffer_state_t          state;
  logic [2:0]             write_pointer;
  logic [3:0]             loaded;
  logic [INDEX_WIDTH:0]   read_index [4];
  logic                   consumed;

  assign groups_ready = (state == READY);
  assign buffer_empty = (state == EMPTY);
  assign consumed     = (head_valid == 4'b0000);

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic                  group_clock;
    logic                  write;
    logic [LANE_WIDTH-1:0] lane [GROUP_WIDTH];
    logic [GROUP_WIDTH-1:0] lane_valid;

    assign write = sorted_valid && (write_pointer == 3'(group));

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
    assign head_valid[group] = (state == IN_PASS) && loaded[group] &&
                               !read_index[group][INDEX_WIDTH] &&
                               lane_valid[read_index[group][INDEX_WIDTH-1:0]];
  end

  // Load groups, hand them to one pass, empty when consumed
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state         <= EMPTY;
      write_pointer <= '0;
      loaded        <= '0;
    end else begin
      if (sorted_valid && !write_pointer[2]) begin
        write_pointer <= write_pointer + 1'b1;
        loaded        <= loaded | (4'b0001 << write_pointer[1:0]);
      end

      case (state)
        EMPTY: begin
          if (sorted_end) begin
            state <= READY;
          end
        end
        READY: begin
          if (pass_start) begin
            state <= IN_PASS;
          end
        end
        IN_PASS: begin
          if (consumed) begin
            state         <= EMPTY;
            write_pointer <= '0;
            loaded        <= '0;
          end
        end
        default: begin
          state <= EMPTY;
        end
      endcase
    end
  end

endmodule
