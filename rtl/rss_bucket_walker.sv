// Bucket walker

module rss_bucket_walker #(
  parameter int GROUP_WIDTH = 8
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        walk_start,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the line within the band selects a bucket
  input  logic [15:0] walk_line,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        walk_slot,
  input  logic [2:0]  groups_open,
  output logic        bucket_read,
  output logic        bucket_clear,
  output logic        bucket_slot,
  output logic [8:0]  bucket_line,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 31:17 of a bucket word are always zero
  input  logic [31:0] bucket_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        store_read,
  output logic        store_slot,
  output logic [9:0]  store_index,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bit 63 and bits 14:10 of a stored edge are always zero
  input  logic [63:0] store_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        edge_valid,
  output logic [63:0] edge_word,
  output logic        walk_done
);

  typedef enum logic [2:0] {
    IDLE,
    READ_HEAD,
    CLEAR_HEAD,
    WAIT_HEAD,
    FOLLOW,
    HOLD,
    FINISH
  } state_t;

  localparam int LOG_WIDTH = $clog2(GROUP_WIDTH);

  state_t      state;
  logic        slot;
  logic [8:0]  line;
  logic [2:0]  read_pipe;
  logic        data_ready;
  logic [6:0]  edge_count;
  logic [6:0]  next_edge;
  logic [9:0]  link;
  logic [6:0]  head_count;
  logic        head_arrives;
  logic        edge_arrives;
  logic        last_edge;
  logic        request_wanted;
  logic [6:0]  request_total;
  logic        request_closes;
  logic [2:0]  request_group;
  logic        request_allowed;

  logic        edge_valid_q;
  logic [14:0] edge_x;
  logic [15:0] edge_slope;
  logic [15:0] edge_y_last;
  logic        edge_side;
  logic        walk_done_q;

  assign data_ready   = read_pipe[2];
  assign head_count   = bucket_data[16:10];
  assign head_arrives = state == WAIT_HEAD && data_ready;
  assign edge_arrives = state == FOLLOW && data_ready;
  assign last_edge    = next_edge == edge_count;

  // Request the bucket word, then clear it
  assign bucket_read  = state == READ_HEAD;
  assign bucket_clear = state == CLEAR_HEAD;
  assign bucket_slot  = slot;
  assign bucket_line  = line;

  // Hold back an edge that would close a group while no group is open
  // The sorting network sends a group on to the group buffer once its last
  // edge is in, and the running pass may still hold every group there. The
  // edges before it wait in the network's collecting lanes.
  assign request_wanted  = (head_arrives && head_count != 7'd0) || (edge_arrives && !last_edge) || state == HOLD;
  assign request_total   = head_arrives ? head_count : edge_count;
  assign request_closes  = (&next_edge[LOG_WIDTH-1:0]) || (next_edge == request_total - 7'd1);
  assign request_group   = 3'(next_edge >> LOG_WIDTH);
  assign request_allowed = !request_closes || (request_group < groups_open);

  // Follow the links as each entry arrives
  assign store_slot  = slot;
  assign store_read  = request_wanted && request_allowed;
  assign store_index = head_arrives ? bucket_data[9:0] :
                       (state == HOLD) ? link : store_data[9:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state      <= IDLE;
      slot       <= 1'b0;
      line       <= '0;
      read_pipe  <= '0;
      edge_count <= '0;
      next_edge  <= '0;
      link       <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], bucket_read || store_read};
      if (store_read) begin
        next_edge <= next_edge + 7'd1;
      end
      case (state)
        IDLE: begin
          if (walk_start) begin
            slot      <= walk_slot;
            line      <= walk_line[8:0];
            next_edge <= '0;
            state     <= READ_HEAD;
          end
        end
        READ_HEAD: begin
          state <= CLEAR_HEAD;
        end
        CLEAR_HEAD: begin
          state <= WAIT_HEAD;
        end
        WAIT_HEAD: begin
          if (data_ready) begin
            edge_count <= head_count;
            link       <= bucket_data[9:0];
            if (head_count == 7'd0) begin
              state <= FINISH;
            end else if (store_read) begin
              state <= FOLLOW;
            end else begin
              state <= HOLD;
            end
          end
        end
        FOLLOW: begin
          if (data_ready) begin
            link <= store_data[9:0];
            if (last_edge) begin
              state <= FINISH;
            end else if (!store_read) begin
              state <= HOLD;
            end
          end
        end
        HOLD: begin
          if (store_read) begin
            state <= FOLLOW;
          end
        end
        FINISH: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Convert each entry to the active format
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      edge_valid_q <= 1'b0;
      edge_x       <= '0;
      edge_slope   <= '0;
      edge_y_last  <= '0;
      edge_side    <= 1'b0;
    end else begin
      edge_valid_q <= edge_arrives;
      if (edge_arrives) begin
        edge_x      <= store_data[62:48];
        edge_slope  <= store_data[47:32];
        edge_y_last <= store_data[31:16];
        edge_side   <= store_data[15];
      end
    end
  end

  assign edge_valid = edge_valid_q;
  assign edge_word  = {2'b00, edge_x, 11'd0, edge_slope, edge_y_last, edge_side, 3'b000};

  // Report the walk
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      walk_done_q <= 1'b0;
    end else begin
      walk_done_q <= state == FINISH;
    end
  end

  assign walk_done  = walk_done_q;

endmodule
