// March C- sequencer for every memory

module rss_bist_sequencer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        start,
  input  logic        engine_reset_n,
  input  logic        sweep_busy,
  output logic        bist_enable,
  output logic        bist_access,
  output logic        bist_write,
  output logic [8:0]  bist_address,
  output logic        bist_write_pattern,
  output logic        bist_compare,
  output logic        bist_expect_pattern,
  output logic        bist_clear,
  input  logic [10:0] bist_fail,
  output logic        engine_hold,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [10:0] fail_map,
  output logic        done_event
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HOLD,
    STATE_SETTLE,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_DISABLE,
    STATE_SWEEP
  } state_t;

  // March C- elements
  localparam logic [2:0] ELEMENT_UP_W0     = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0W1   = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1W0   = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1W0 = 3'd4;
  localparam logic [2:0] ELEMENT_UP_R0     = 3'd5;

  state_t      state;
  logic [1:0]  wait_count;
  logic [2:0]  element;
  logic        second_operation;
  logic        element_down;
  logic        element_pair;
  logic        element_last;
  logic        element_end;
  logic        march_end;
  logic [2:0]  next_element;
  logic        next_second;
  logic [8:0]  next_address;
  logic        next_write;
  logic        next_data;
  logic        compare_pipe;
  logic        expect_pipe;
  logic        sweep_seen;

  // Decode the element in progress
  assign element_down = (element == ELEMENT_DOWN_R0W1) || (element == ELEMENT_DOWN_R1W0);
  assign element_pair = (element != ELEMENT_UP_W0) && (element != ELEMENT_UP_R0);
  assign element_last = element_down ? (bist_address == 9'd0) : (bist_address == 9'd511);
  assign element_end  = element_last && (second_operation || !element_pair);
  assign march_end    = element_end && (element == ELEMENT_UP_R0);

  // Step to the next operation
  // A down element starts at the top address and an up element at 0.
  always_comb begin
    next_element = element;
    next_second  = 1'b0;
    next_address = bist_address;
    if (element_pair && !second_operation) begin
      next_second = 1'b1;
    end else if (element_end) begin
      next_element = element + 3'd1;
      if (element == ELEMENT_UP_R1W0 || element == ELEMENT_DOWN_R0W1) begin
        next_address = 9'd511;
      end else begin
        next_address = 9'd0;
      end
    end else if (element_down) begin
      next_address = bist_address - 9'd1;
    end else begin
      next_address = bist_address + 9'd1;
    end
  end

  // Operation and data value of the next step
  // The checkerboard alternates by address, so the pattern sent to the
  // collars is the data value exclusive-or address bit 0.
  always_comb begin
    next_write = 1'b1;
    next_data  = 1'b0;
    case (next_element)
      ELEMENT_UP_W0: begin
        next_write = 1'b1;
        next_data  = 1'b0;
      end
      ELEMENT_UP_R0W1,
      ELEMENT_DOWN_R0W1: begin
        next_write = next_second;
        next_data  = next_second;
      end
      ELEMENT_UP_R1W0,
      ELEMENT_DOWN_R1W0: begin
        next_write = next_second;
        next_data  = ~next_second;
      end
      default: begin
        next_write = 1'b0;
        next_data  = 1'b0;
      end
    endcase
  end

  // Take the sweep as busy from the edge that resets the engine
  // The reset sets sweep_busy through a preset-to-output arc that the timer
  // does not time, so the reset itself is taken on a timed path.
  assign sweep_seen = sweep_busy || !engine_reset_n;

  // Sequence the run
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state              <= STATE_IDLE;
      wait_count         <= 2'd0;
      element            <= ELEMENT_UP_W0;
      second_operation   <= 1'b0;
      bist_enable        <= 1'b0;
      bist_access        <= 1'b0;
      bist_write         <= 1'b0;
      bist_address       <= '0;
      bist_write_pattern <= 1'b0;
      bist_clear         <= 1'b0;
      engine_hold        <= 1'b0;
      busy               <= 1'b0;
      done               <= 1'b0;
      fail               <= 1'b0;
      fail_map           <= '0;
      done_event         <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      done_event <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state       <= STATE_HOLD;
            wait_count  <= 2'd0;
            bist_clear  <= 1'b1;
            engine_hold <= 1'b1;
            busy        <= 1'b1;
            done        <= 1'b0;
            fail        <= 1'b0;
            fail_map    <= '0;
          end
        end

        // Let the engine reset end all memory traffic
        // The hold reaches the engine two edges later through its reset
        // synchronizer, and the port switches two cycles after that.
        STATE_HOLD: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            state       <= STATE_SETTLE;
            bist_enable <= 1'b1;
          end
        end

        // Keep the BIST port idle for one cycle after the switch
        STATE_SETTLE: begin
          state              <= STATE_MARCH;
          element            <= ELEMENT_UP_W0;
          second_operation   <= 1'b0;
          bist_access        <= 1'b1;
          bist_write         <= 1'b1;
          bist_address       <= '0;
          bist_write_pattern <= 1'b0;
        end

        STATE_MARCH: begin
          if (march_end) begin
            state       <= STATE_DRAIN;
            wait_count  <= 2'd0;
            bist_access <= 1'b0;
            bist_write  <= 1'b0;
          end else begin
            element            <= next_element;
            second_operation   <= next_second;
            bist_write         <= next_write;
            bist_address       <= next_address;
            bist_write_pattern <= next_address[0] ^ next_data;
          end
        end

        // Wait for the compare of the last read
        STATE_DRAIN: begin
          wait_count <= 2'd1;
          if (wait_count[0]) begin
            state       <= STATE_DISABLE;
            bist_enable <= 1'b0;
          end
        end

        STATE_DISABLE: begin
          state       <= STATE_SWEEP;
          engine_hold <= 1'b0;
        end

        // The bucket heads hold sweep_busy high from their reset on
        STATE_SWEEP: begin
          if (!sweep_seen) begin
            state      <= STATE_IDLE;
            busy       <= 1'b0;
            done       <= 1'b1;
            fail       <= |bist_fail;
            fail_map   <= bist_fail;
            done_event <= 1'b1;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Align compare and expected pattern with the wrapper's read data
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      compare_pipe        <= 1'b0;
      expect_pipe         <= 1'b0;
      bist_compare        <= 1'b0;
      bist_expect_pattern <= 1'b0;
    end else begin
      compare_pipe        <= bist_access & ~bist_write;
      expect_pipe         <= bist_write_pattern;
      bist_compare        <= compare_pipe;
      bist_expect_pattern <= expect_pipe;
    end
  end

endmodule
