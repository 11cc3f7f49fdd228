// Span emitter

module rss_span_emitter (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        pass_start,
  input  logic [14:0] pass_line,
  input  logic [5:0]  pass_tag,
  input  logic [15:0] print_left,
  input  logic [15:0] print_right,
  input  logic [14:0] overlap_width,
  input  logic        edge_valid,
  input  logic        edge_end,
  input  logic [16:0] edge_x_integer,
  input  logic        edge_side,
  output logic        edge_ready,
  input  logic        stepper_idle,
  input  logic        line_overflow,
  output logic        word_valid,
  output logic [15:0] word,
  output logic        word_second,
  output logic        word_line_first,
  output logic [5:0]  word_line,
  input  logic        word_ready,
  output logic        pass_done
);

  // Input skid buffer
  logic [16:0] input_entry [2];
  logic        input_write_pointer;
  logic        input_read_pointer;
  logic [1:0]  input_count;
  logic [1:0]  input_count_next;
  logic [14:0] pixel;
  logic        input_pop;
  logic [16:0] input_head;

  // Depth stage
  logic [3:0]  depth;
  logic [14:0] open_start;
  logic        raw_valid;
  logic        raw_is_end;
  logic [14:0] raw_start;
  logic [14:0] raw_end;
  logic        raw_close;

  // Join stage
  logic [16:0] overlap_left;
  logic [15:0] overlap_right;
  logic        zone_enabled;
  logic        pending_valid;
  logic [14:0] pending_end;
  logic [15:0] pending_clip_start;
  logic        pending_right_inside;
  logic        pending_queued;
  logic        pending_overlap_start;
  logic        end_of_line_second;
  logic        line_first;
  logic [11:0] span_count;

  logic        raw_take;
  logic        output_free;
  logic        abutting;
  logic        abutting_queues;
  logic        raw_right_inside;
  logic        raw_nonempty;
  logic [15:0] raw_clip_start;
  logic [14:0] pending_clip_end;
  logic        pending_overlap;
  logic        emit;
  logic [15:0] emit_word;
  logic        emit_second;
  logic        emit_span_start;
  logic        finish_pending;
  logic        create_pending;
  logic        extend_pending;
  logic        end_of_line_emit;

  // Clamp the pixel of an edge to 0 .. 32767
  always_comb begin
    if (edge_x_integer[16]) begin
      pixel = '0;
    end else if (edge_x_integer[15]) begin
      pixel = '1;
    end else begin
      pixel = edge_x_integer[14:0];
    end
  end

  // Input skid buffer with a registered ready
  assign input_head       = input_entry[input_read_pointer];
  assign input_pop        = (input_count != '0) && (!raw_valid || raw_take);
  assign input_count_next = input_count + 2'(edge_valid && edge_ready) - 2'(input_pop);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      input_entry[0]      <= '0;
      input_entry[1]      <= '0;
      input_write_pointer <= 1'b0;
      input_read_pointer  <= 1'b0;
      input_count         <= '0;
      edge_ready          <= 1'b0;
    end else begin
      if (edge_valid && edge_ready) begin
        input_entry[input_write_pointer] <= {edge_end, edge_side, pixel};
        input_write_pointer              <= ~input_write_pointer;
      end
      if (input_pop) begin
        input_read_pointer <= ~input_read_pointer;
      end
      input_count <= input_count_next;
      edge_ready  <= (input_count_next != 2'd2);
    end
  end

  // Track the coverage depth and cut raw spans
  assign raw_close = !input_head[15] && (depth == 4'd1) && (input_head[14:0] > open_start);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      depth      <= '0;
      open_start <= '0;
      raw_valid  <= 1'b0;
      raw_is_end <= 1'b0;
      raw_start  <= '0;
      raw_end    <= '0;
    end else if (input_pop) begin
      raw_valid  <= input_head[16] || raw_close;
      raw_is_end <= input_head[16];
      raw_start  <= open_start;
      raw_end    <= input_head[14:0];
      if (input_head[16]) begin
        depth <= '0;
      end else if (input_head[15]) begin
        depth <= depth + 1'b1;
        if (depth == '0) begin
          open_start <= input_head[14:0];
        end
      end else begin
        depth <= depth - 1'b1;
      end
    end else if (raw_take) begin
      raw_valid <= 1'b0;
    end
  end

  // Overlap zone limits of the printed swath
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      overlap_left  <= '0;
      overlap_right <= '0;
      zone_enabled  <= 1'b0;
    end else begin
      overlap_left  <= {1'b0, print_left} + {2'b00, overlap_width};
      overlap_right <= print_right - {1'b0, overlap_width};
      zone_enabled  <= (overlap_width != '0);
    end
  end

  // Clip the raw span and join it to the pending span
  assign raw_clip_start   = (16'(raw_start) > print_left) ? 16'(raw_start) : print_left;
  assign raw_right_inside = (print_right > 16'(raw_start)) && (print_right > print_left);
  assign raw_nonempty     = raw_right_inside && (16'(raw_end) > print_left);
  assign pending_clip_end = (16'(pending_end) < print_right) ? pending_end : print_right[14:0];
  assign pending_overlap  = pending_overlap_start ||
                            (zone_enabled && (16'(pending_end) > overlap_right));

  assign abutting        = pending_valid && (raw_start <= pending_end);
  assign abutting_queues = !pending_queued && pending_right_inside &&
                           (16'(raw_end) > pending_clip_start);
  assign output_free     = !word_valid || word_ready;

  always_comb begin
    raw_take         = 1'b0;
    emit             = 1'b0;
    emit_word        = '0;
    emit_second      = 1'b0;
    emit_span_start  = 1'b0;
    finish_pending   = 1'b0;
    create_pending   = 1'b0;
    extend_pending   = 1'b0;
    end_of_line_emit = 1'b0;
    if (raw_valid && output_free) begin
      if (pending_valid && pending_queued && (raw_is_end || !abutting)) begin
        emit           = 1'b1;
        emit_second    = 1'b1;
        emit_word      = {pending_overlap, pending_clip_end};
        finish_pending = 1'b1;
      end else if (raw_is_end) begin
        if (end_of_line_second) begin
          emit             = 1'b1;
          emit_second      = 1'b1;
          emit_word        = {1'b0, line_overflow, 2'b00, span_count};
          end_of_line_emit = 1'b1;
          raw_take         = 1'b1;
        end else if (stepper_idle) begin
          emit             = 1'b1;
          emit_word        = {1'b1, pass_line[14:0]};
          end_of_line_emit = 1'b1;
        end
      end else if (abutting) begin
        raw_take       = 1'b1;
        extend_pending = 1'b1;
        if (abutting_queues) begin
          emit            = 1'b1;
          emit_word       = {1'b0, pending_clip_start[14:0]};
          emit_span_start = 1'b1;
        end
      end else begin
        raw_take       = 1'b1;
        create_pending = 1'b1;
        if (raw_nonempty) begin
          emit            = 1'b1;
          emit_word       = {1'b0, raw_clip_start[14:0]};
          emit_span_start = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_valid         <= 1'b0;
      pending_end           <= '0;
      pending_clip_start    <= '0;
      pending_right_inside  <= 1'b0;
      pending_queued        <= 1'b0;
      pending_overlap_start <= 1'b0;
      end_of_line_second    <= 1'b0;
    end else begin
      if (finish_pending) begin
        pending_valid <= 1'b0;
      end else if (create_pending) begin
        pending_valid         <= 1'b1;
        pending_end           <= raw_end;
        pending_clip_start    <= raw_clip_start;
        pending_right_inside  <= raw_right_inside;
        pending_queued        <= raw_nonempty;
        pending_overlap_start <= zone_enabled && ({2'b00, raw_start} < overlap_left);
      end else if (extend_pending) begin
        if (raw_end > pending_end) begin
          pending_end <= raw_end;
        end
        if (abutting_queues) begin
          pending_queued <= 1'b1;
        end
      end else if (end_of_line_emit) begin
        pending_valid <= 1'b0;
      end

      if (end_of_line_emit) begin
        end_of_line_second <= !end_of_line_second;
      end
    end
  end

  // Queue one word a cycle to the span port
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_valid      <= 1'b0;
      word            <= '0;
      word_second     <= 1'b0;
      word_line_first <= 1'b0;
      word_line       <= '0;
      line_first      <= 1'b0;
      span_count      <= '0;
      pass_done       <= 1'b0;
    end else begin
      if (emit) begin
        word_valid      <= 1'b1;
        word            <= emit_word;
        word_second     <= emit_second;
        word_line_first <= line_first;
        word_line       <= pass_tag;
      end else if (word_ready) begin
        word_valid <= 1'b0;
      end

      if (pass_start) begin
        line_first <= 1'b1;
        span_count <= '0;
      end else begin
        if (emit) begin
          line_first <= 1'b0;
        end
        if (emit_span_start) begin
          span_count <= span_count + 1'b1;
        end
      end

      pass_done <= end_of_line_emit && end_of_line_second;
    end
  end

endmodule
