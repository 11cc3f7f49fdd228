// Trapezoid binner

module rss_binner #(
  parameter int GROUP_WIDTH = 8
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         assembler_reset_n,
  input  logic         trapezoid_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // The start code, reserved bits and bit 15 of x are not used
  input  logic [111:0] trapezoid,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         trapezoid_ready,
  input  logic         fill_open,
  input  logic [6:0]   fill_band,
  input  logic [1:0]   fill_swath,
  input  logic [15:0]  fill_left,
  input  logic [15:0]  fill_right,
  input  logic [14:0]  overlap_width,
  input  logic [15:0]  swath_lines,
  input  logic         swap_request,
  output logic         swap_grant,
  output logic         fill_write,
  output logic [9:0]   fill_index,
  output logic [63:0]  fill_left_edge,
  output logic [63:0]  fill_right_edge,
  output logic         bucket_read,
  output logic         bucket_write,
  output logic [8:0]   bucket_line,
  output logic [31:0]  bucket_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 31:17 of a bucket word are always zero
  input  logic [31:0]  bucket_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         append_valid,
  output logic [127:0] append_entry,
  input  logic         append_full,
  input  logic         replay_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // The swath tag is matched in the stitch list, and bit 15 of x is zero
  input  logic [127:0] replay_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         replay_pop,
  output logic [6:0]   replay_band,
  output logic [1:0]   replay_swath,
  input  logic         replay_done,
  input  logic         replay_drop,
  output logic         late_event,
  output logic         line_limit_event,
  output logic         band_full_event,
  output logic         stitch_full_event,
  output logic         outside_event,
  output logic         idle
);

  localparam int LINE_LIMIT          = 4 * GROUP_WIDTH;
  localparam int BUCKET_READ_LATENCY = 3;

  typedef enum logic [2:0] {
    IDLE,
    REPLAY,
    MULTIPLY,
    FINISH,
    DECIDE,
    ACT
  } state_t;

  state_t state;
  state_t state_next;

  // Host trapezoid fields
  logic [1:0]  host_tag;
  logic [15:0] host_y_first;
  logic [15:0] host_y_last;
  logic [14:0] host_x_left;
  logic [14:0] host_x_right;
  logic [15:0] host_slope_left;
  logic [15:0] host_slope_right;
  logic [6:0]  host_band;
  logic [1:0]  host_distance;
  logic        host_malformed;
  logic        host_earlier;
  logic        host_waits;

  // Replayed trapezoid fields
  logic [15:0] replay_y_first;
  logic [15:0] replay_y_last;
  logic [14:0] replay_x_left;
  logic [14:0] replay_x_right;
  logic [15:0] replay_slope_left;
  logic [15:0] replay_slope_right;

  logic        between;
  logic        host_offered;
  logic        reject_outside;
  logic        reject_late;
  logic        host_start;
  logic        replay_start;
  logic        load;
  logic        act;

  logic [15:0] source_y_first;
  logic [15:0] source_y_last;
  logic [14:0] source_x_left;
  logic [14:0] source_x_right;
  logic [15:0] source_slope_left;
  logic [15:0] source_slope_right;
  logic [15:0] source_lines;

  // Holding registers
  logic        holding_clock;
  logic [15:0] y_first_q;
  logic [15:0] y_last_q;
  logic [14:0] x_left_q;
  logic [14:0] x_right_q;
  logic [15:0] slope_left_q;
  logic [15:0] slope_right_q;
  logic [16:0] stitch_offset;
  logic        replaying_q;

  // Arithmetic registers
  logic        arithmetic_clock;
  logic        arithmetic_enable;
  logic [32:0] product_left;
  logic [32:0] product_right;
  logic [17:0] addend_left;
  logic [17:0] addend_right;
  logic [17:0] sum_left;
  logic [17:0] sum_right;
  logic [22:0] last_left_q;
  logic [22:0] last_right_q;
  logic [6:0]  bucket_count_q;
  logic [9:0]  bucket_head_q;

  // Control registers
  logic [3:0]  step_q;
  logic [10:0] alloc_q;
  logic        outside_q;
  logic        bin_q;
  logic        copy_q;

  logic [23:0] left_line;
  logic [23:0] right_line;
  logic [23:0] stitch_line;
  logic [23:0] first_left;
  logic [23:0] first_right;
  logic [23:0] last_left;
  logic [23:0] last_right;
  logic        reaches_past_left;
  logic        starts_before_right;
  logic        reaches_past_stitch;
  logic        line_limit_hit;
  logic        band_full_hit;
  logic        link;

  // Split the host trapezoid
  assign host_tag         = trapezoid[107:106];
  assign host_y_first     = trapezoid[95:80];
  assign host_y_last      = trapezoid[79:64];
  assign host_x_left      = trapezoid[62:48];
  assign host_x_right     = trapezoid[46:32];
  assign host_slope_left  = trapezoid[31:16];
  assign host_slope_right = trapezoid[15:0];

  // Split the stitch entry
  assign replay_y_first     = replay_entry[127:112];
  assign replay_y_last      = replay_entry[111:96];
  assign replay_x_left      = replay_entry[94:80];
  assign replay_x_right     = replay_entry[78:64];
  assign replay_slope_left  = replay_entry[63:48];
  assign replay_slope_right = replay_entry[47:32];

  // Classify the host trapezoid against the fill position
  assign host_band      = host_y_first[15:9];
  assign host_distance  = host_tag - fill_swath;
  assign host_malformed = host_y_last < host_y_first
                       || host_x_left > host_x_right
                       || host_y_first >= swath_lines;
  assign host_earlier   = host_distance[1]
                       || (host_distance == 2'd0 && host_band < fill_band);
  assign host_waits     = host_distance == 2'd1
                       || (host_distance == 2'd0 && host_band > fill_band);

  // Offer host trapezoids between replayed ones too, ahead of the copies
  // A swap can cut the replay short, and the band's own trapezoids must not be
  // found still queued behind it. The trapezoid is ignored from the edge that
  // resets the assembler, since FIGURE_RESET clears the assembler alone
  // through a clear-to-output arc.
  assign between        = state == IDLE || state == REPLAY;
  assign host_offered   = between && !swap_request && fill_open && trapezoid_valid && assembler_reset_n;
  assign reject_outside = host_offered && host_malformed;
  assign reject_late    = host_offered && !host_malformed && host_earlier;
  assign host_start     = host_offered && !host_malformed && !host_earlier && !host_waits;

  assign trapezoid_ready = reject_outside || reject_late || host_start;

  // Swap only between trapezoids, replayed ones included
  // The copies not yet replayed then belong to a band that no longer fills.
  // The stitch list drops them as stale, and each drop sets LATE.
  assign swap_grant = between && swap_request;

  assign replay_start = state == REPLAY && replay_valid && !swap_request && !host_start;
  assign replay_pop   = replay_start;
  assign replay_band  = fill_band;
  assign replay_swath = fill_swath - 2'd1;

  assign load = host_start || replay_start;
  assign act  = state == ACT;

  // Select the host or the replayed trapezoid
  always_comb begin
    if (state == REPLAY && !host_start) begin
      source_y_first     = replay_y_first;
      source_y_last      = replay_y_last;
      source_x_left      = replay_x_left;
      source_x_right     = replay_x_right;
      source_slope_left  = replay_slope_left;
      source_slope_right = replay_slope_right;
    end else begin
      source_y_first     = host_y_first;
      source_y_last      = host_y_last;
      source_x_left      = host_x_left;
      source_x_right     = host_x_right;
      source_slope_left  = host_slope_left;
      source_slope_right = host_slope_right;
    end
  end

  assign source_lines = source_y_last - source_y_first;

  // Load the trapezoid
  rss_clock_gate u_holding_clock_gate (
    .clock       (clock),
    .enable      (load),
    .scan_enable (scan_enable),
    .gated_clock (holding_clock)
  );

  always_ff @(posedge holding_clock or negedge reset_n) begin
    if (!reset_n) begin
      y_first_q     <= '0;
      y_last_q      <= '0;
      x_left_q      <= '0;
      x_right_q     <= '0;
      slope_left_q  <= '0;
      slope_right_q <= '0;
      replaying_q   <= 1'b0;
    end else begin
      y_first_q     <= source_y_first;
      y_last_q      <= source_y_last;
      x_left_q      <= source_x_left;
      x_right_q     <= source_x_right;
      slope_left_q  <= source_slope_left;
      slope_right_q <= source_slope_right;
      replaying_q   <= state == REPLAY;
    end
  end

  // Multiply the line count by both slopes, one bit a cycle
  // The addend of the next step is chosen a cycle early from the next
  // multiplier bit, which keeps the select out of the adder's path.
  assign sum_left  = {product_left[32], product_left[32:16]} + addend_left;
  assign sum_right = {product_right[32], product_right[32:16]} + addend_right;

  assign arithmetic_enable = load || state == MULTIPLY || state == FINISH;

  rss_clock_gate u_arithmetic_clock_gate (
    .clock       (clock),
    .enable      (arithmetic_enable),
    .scan_enable (scan_enable),
    .gated_clock (arithmetic_clock)
  );

  always_ff @(posedge arithmetic_clock or negedge reset_n) begin
    if (!reset_n) begin
      product_left   <= '0;
      product_right  <= '0;
      addend_left    <= '0;
      addend_right   <= '0;
      last_left_q    <= '0;
      last_right_q   <= '0;
      bucket_count_q <= '0;
      bucket_head_q  <= '0;
    end else begin
      case (state)
        MULTIPLY: begin
          product_left  <= {sum_left, product_left[15:1]};
          product_right <= {sum_right, product_right[15:1]};
          addend_left   <= product_left[1] ? {{2{slope_left_q[15]}}, slope_left_q} : 18'd0;
          addend_right  <= product_right[1] ? {{2{slope_right_q[15]}}, slope_right_q} : 18'd0;
          if (step_q == 4'(BUCKET_READ_LATENCY)) begin
            bucket_count_q <= bucket_read_data[16:10];
            bucket_head_q  <= bucket_read_data[9:0];
          end
        end
        FINISH: begin
          last_left_q  <= {product_left[32], product_left[32:11]} + {8'd0, x_left_q};
          last_right_q <= {product_right[32], product_right[32:11]} + {8'd0, x_right_q};
        end
        default: begin
          product_left  <= {17'd0, source_lines};
          product_right <= {17'd0, source_lines};
          addend_left   <= source_lines[0] ? {{2{source_slope_left[15]}}, source_slope_left} : 18'd0;
          addend_right  <= source_lines[0] ? {{2{source_slope_right[15]}}, source_slope_right} : 18'd0;
        end
      endcase
    end
  end

  // Compare the covered pixels with the fill window
  assign left_line   = {8'd0, fill_left};
  assign right_line  = {8'd0, fill_right};
  // Take the window as it is when the trapezoid is judged, because a
  // replay can start while the window of the new fill swath settles.
  assign stitch_offset = {1'b0, fill_right} - {2'b00, overlap_width};
  assign stitch_line   = {{7{stitch_offset[16]}}, stitch_offset};
  assign first_left  = {9'd0, x_left_q};
  assign first_right = {9'd0, x_right_q};
  assign last_left   = {last_left_q[22], last_left_q};
  assign last_right  = {last_right_q[22], last_right_q};

  assign reaches_past_left   = $signed(first_right) > $signed(left_line)
                            || $signed(last_right) > $signed(left_line);
  assign starts_before_right = $signed(first_left) < $signed(right_line)
                            || $signed(last_left) < $signed(right_line);
  assign reaches_past_stitch = $signed(first_right) > $signed(stitch_line)
                            || $signed(last_right) > $signed(stitch_line);

  // Check the bucket and the band
  assign line_limit_hit = {1'b0, bucket_count_q} > 8'(LINE_LIMIT - 2);
  assign band_full_hit  = alloc_q[10];
  assign link           = act && bin_q && !line_limit_hit && !band_full_hit;

  // Sequence each trapezoid
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (swap_request) begin
          state_next = REPLAY;
        end else if (host_start) begin
          state_next = MULTIPLY;
        end
      end
      REPLAY: begin
        if (swap_request) begin
          state_next = REPLAY;
        end else if (host_start || replay_valid) begin
          state_next = MULTIPLY;
        end else if (replay_done) begin
          state_next = IDLE;
        end
      end
      MULTIPLY: begin
        if (step_q == 4'd15) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        state_next = DECIDE;
      end
      DECIDE: begin
        state_next = ACT;
      end
      ACT: begin
        state_next = replaying_q ? REPLAY : IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state  <= IDLE;
      step_q <= '0;
    end else begin
      state <= state_next;
      if (state == MULTIPLY) begin
        step_q <= step_q + 4'd1;
      end else begin
        step_q <= '0;
      end
    end
  end

  // Register the decision
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      outside_q <= 1'b0;
      bin_q     <= 1'b0;
      copy_q    <= 1'b0;
    end else if (state == DECIDE) begin
      outside_q <= !reaches_past_left;
      bin_q     <= reaches_past_left && starts_before_right;
      copy_q    <= reaches_past_left && reaches_past_stitch;
    end
  end

  // Allocate edges in the fill slot
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      alloc_q <= '0;
    end else if (swap_grant) begin
      alloc_q <= '0;
    end else if (link) begin
      alloc_q <= alloc_q + 11'd2;
    end
  end

  // Events
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      late_event        <= 1'b0;
      line_limit_event  <= 1'b0;
      band_full_event   <= 1'b0;
      stitch_full_event <= 1'b0;
      outside_event     <= 1'b0;
    end else begin
      late_event        <= reject_late || replay_drop;
      line_limit_event  <= act && bin_q && line_limit_hit;
      band_full_event   <= act && bin_q && !line_limit_hit && band_full_hit;
      stitch_full_event <= act && copy_q && append_full;
      outside_event     <= reject_outside || (act && outside_q);
    end
  end

  // Bucket heads port
  assign bucket_read       = state == MULTIPLY && step_q == 4'd0;
  assign bucket_write      = link;
  assign bucket_line       = y_first_q[8:0];
  assign bucket_write_data = {15'd0, bucket_count_q + 7'd2, alloc_q[9:1], 1'b1};

  // Edge store port
  assign fill_write      = link;
  assign fill_index      = alloc_q[9:0];
  assign fill_left_edge  = {1'b0, x_left_q, slope_left_q, y_last_q, 1'b1, 5'd0, bucket_head_q};
  assign fill_right_edge = {1'b0, x_right_q, slope_right_q, y_last_q, 1'b0, 5'd0, alloc_q[9:0]};

  // Stitch copy
  assign append_valid = act && copy_q;
  assign append_entry = {y_first_q, y_last_q, 1'b0, x_left_q, 1'b0, x_right_q,
                         slope_left_q, slope_right_q, fill_swath, 30'd0};

  assign idle = state == IDLE;

endmodule
