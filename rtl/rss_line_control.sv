// Line and band control

module rss_line_control (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        line_sync,
  input  logic        swath_sync,
  input  logic [15:0] swath_lines,
  input  logic [14:0] swath_left,
  input  logic [14:0] swath_width,
  input  logic [14:0] overlap_width,
  output logic        fill_open,
  output logic        fill_slot,
  output logic [6:0]  fill_band,
  output logic [1:0]  fill_swath,
  output logic [15:0] fill_left,
  output logic [15:0] fill_right,
  output logic        swap_request,
  input  logic        swap_grant,
  output logic        walk_start,
  output logic [15:0] walk_line,
  output logic        walk_slot,
  input  logic        walk_done,
  input  logic        groups_ready,
  output logic        pass_start,
  output logic [15:0] pass_line,
  input  logic        pass_done,
  input  logic        sweep_busy,
  output logic        active_clear,
  output logic [15:0] print_left,
  output logic [15:0] print_right,
  output logic [5:0]  pass_tag,
  output logic [5:0]  release_tag,
  output logic        sync_error_event,
  output logic        swath_done_event,
  output logic        swath_active,
  output logic [15:0] line_number,
  output logic [15:0] swath_number,
  output logic        engine_busy
);

  logic        line_sync_synchronized;
  logic        swath_sync_synchronized;
  logic        line_sync_previous;
  logic        swath_sync_previous;
  logic        line_rise;
  logic        swath_rise;

  logic        swap_for_swath;
  logic        release_open;
  logic [15:0] released_count;
  logic [15:0] released_line;
  logic [16:0] release_lead;
  logic        release_far;
  logic [15:0] fill_swath_number;
  logic [15:0] fill_offset;
  logic [15:0] print_offset;
  logic        walk_busy;
  logic        walks_finished;
  logic        groups_claimed;
  logic        pass_busy;

  logic [15:0] last_line;
  logic [6:0]  last_band;
  logic [15:0] pitch;
  logic        accept_swath;
  logic        accept_line;
  logic        swap;
  logic        walk_allowed;
  logic        pass_allowed;
  logic        walk_last;
  logic        pass_last;
  logic        swap_window;
  logic        swap_clock;
  logic        line_step;
  logic        line_clock;

  // Synchronize the sync pins and find their rising edges
  rss_synchronizer u_line_sync_synchronizer (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (line_sync),
    .data_out (line_sync_synchronized)
  );

  rss_synchronizer u_swath_sync_synchronizer (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (swath_sync),
    .data_out (swath_sync_synchronized)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_sync_previous  <= 1'b0;
      swath_sync_previous <= 1'b0;
    end else begin
      line_sync_previous  <= line_sync_synchronized;
      swath_sync_previous <= swath_sync_synchronized;
    end
  end

  assign line_rise  = line_sync_synchronized && !line_sync_previous;
  assign swath_rise = swath_sync_synchronized && !swath_sync_previous;

  // Swath geometry
  assign last_line = swath_lines - 1'b1;
  assign last_band = last_line[15:9];
  assign pitch     = {1'b0, swath_width} - {1'b0, overlap_width};

  // Windows follow the registers, offset by whole swath pitches
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fill_left   <= '0;
      fill_right  <= '0;
      print_left  <= '0;
      print_right <= '0;
    end else begin
      fill_left   <= {1'b0, swath_left} + fill_offset;
      fill_right  <= {1'b0, swath_left} + {1'b0, swath_width} + fill_offset;
      print_left  <= {1'b0, swath_left} + print_offset;
      print_right <= {1'b0, swath_left} + {1'b0, swath_width} + print_offset;
    end
  end

  // Decisions of this cycle
  assign accept_swath = swath_rise && !swath_active;
  assign accept_line  = line_rise && release_open && !accept_swath && (released_count < swath_lines);
  assign swap         = swap_request && swap_grant;
  assign walk_last    = (walk_line == last_line);
  assign pass_last    = (pass_line == last_line);
  assign walk_allowed = swath_active && !swap_request && !walk_busy && !walks_finished && groups_claimed;
  assign pass_allowed = swath_active && !pass_busy && groups_ready && (pass_line <= released_count);

  // Swath start and swap requests
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      swath_active     <= 1'b0;
      swap_request     <= 1'b0;
      swap_for_swath   <= 1'b0;
      active_clear     <= 1'b0;
      sync_error_event <= 1'b0;
      swath_done_event <= 1'b0;
    end else begin
      active_clear     <= accept_swath;
      sync_error_event <= swath_rise && swath_active;
      swath_done_event <= pass_done && pass_last;

      if (accept_swath) begin
        swath_active   <= 1'b1;
        swap_request   <= 1'b1;
        swap_for_swath <= 1'b1;
      end else if (pass_done && pass_last) begin
        swath_active <= 1'b0;
      end

      if (walk_done && !walk_last && (walk_line[8:0] == 9'd511)) begin
        swap_request   <= 1'b1;
        swap_for_swath <= 1'b0;
      end

      if (swap) begin
        swap_request <= 1'b0;
      end
    end
  end

  // Band swaps
  // This gate and the line gate also open during the bucket sweep, which
  // follows every reset. A simulation that starts with reset already low
  // applies the reset values of a gated register only at a clock edge, and
  // these registers are read before their first load.
  assign swap_window = swap || sweep_busy;

  rss_clock_gate u_swap_clock_gate (
    .clock       (clock),
    .enable      (swap_window),
    .scan_enable (scan_enable),
    .gated_clock (swap_clock)
  );

  always_ff @(posedge swap_clock or negedge reset_n) begin
    if (!reset_n) begin
      fill_slot         <= 1'b0;
      fill_band         <= '0;
      fill_swath_number <= '0;
      fill_offset       <= '0;
      swath_number      <= '0;
      print_offset      <= '0;
    end else if (swap) begin
      fill_slot <= ~fill_slot;
      if (fill_band == last_band) begin
        fill_band         <= '0;
        fill_swath_number <= fill_swath_number + 1'b1;
        fill_offset       <= fill_offset + pitch;
      end else begin
        fill_band <= fill_band + 1'b1;
      end
      if (swap_for_swath) begin
        swath_number <= fill_swath_number;
        print_offset <= fill_offset;
      end
    end
  end

  // Clock the line counters on a swath start, a walk, a pass, a release or the sweep
  assign line_step = accept_swath || walk_done || pass_done || accept_line || sweep_busy;

  rss_clock_gate u_line_clock_gate (
    .clock       (clock),
    .enable      (line_step),
    .scan_enable (scan_enable),
    .gated_clock (line_clock)
  );

  // Walks, one line ahead of the pass at most
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      walk_start     <= 1'b0;
      walk_busy      <= 1'b0;
      walks_finished <= 1'b0;
      groups_claimed <= 1'b0;
    end else begin
      walk_start <= walk_allowed;
      if (accept_swath) begin
        walk_busy      <= 1'b0;
        walks_finished <= 1'b0;
        groups_claimed <= 1'b1;
      end else begin
        if (walk_allowed) begin
          walk_busy      <= 1'b1;
          groups_claimed <= 1'b0;
        end else if (pass_allowed) begin
          groups_claimed <= 1'b1;
        end

        if (walk_done) begin
          walk_busy <= 1'b0;
          if (walk_last) begin
            walks_finished <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge line_clock or negedge reset_n) begin
    if (!reset_n) begin
      walk_line <= '0;
    end else if (accept_swath) begin
      walk_line <= '0;
    end else if (walk_done && !walk_last) begin
      walk_line <= walk_line + 1'b1;
    end
  end

  // Passes, released one line at a time by the line syncs
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pass_start   <= 1'b0;
      pass_busy    <= 1'b0;
      release_open <= 1'b0;
    end else begin
      pass_start <= pass_allowed;
      if (accept_swath) begin
        pass_busy    <= 1'b0;
        release_open <= 1'b1;
      end else if (pass_allowed) begin
        pass_busy <= 1'b1;
      end else if (pass_done) begin
        pass_busy <= 1'b0;
      end
    end
  end

  // Count passes, releases and line tags
  // A swath start skips one tag when the last line never had its line sync,
  // so the port finds that line older than every line of the new swath. The
  // lead of the releases over the passes has a register of its own to keep a
  // subtractor off the path into the release counter.
  always_ff @(posedge line_clock or negedge reset_n) begin
    if (!reset_n) begin
      pass_line      <= '0;
      released_count <= '0;
      pass_tag       <= '0;
      release_lead   <= '0;
    end else if (accept_swath) begin
      pass_line      <= '0;
      released_count <= '0;
      pass_tag       <= pass_tag + 6'(release_lead != '0);
      release_lead   <= '0;
    end else begin
      if (pass_done && !pass_allowed) begin
        pass_line <= pass_line + 1'b1;
        pass_tag  <= pass_tag + 1'b1;
      end

      release_lead <= release_lead + 17'(accept_line) - 17'(pass_done && !pass_allowed);

      if (accept_line) begin
        released_count <= released_count + 1'b1;
      end
    end
  end

  assign fill_open     = !swap_request;
  assign fill_swath    = fill_swath_number[1:0];
  assign walk_slot     = ~fill_slot;
  assign released_line = released_count - 1'b1;
  assign line_number   = (released_count == 16'd0) ? 16'd0 : released_line;

  // Tag of the released line, held at most one line past the pass
  // A release far ahead is cut to the line after the pass, which already
  // makes every queued line older, so the port's six-bit tags never wrap.
  assign release_far  = !release_lead[16] && (release_lead[15:1] != '0);
  assign release_tag  = pass_tag - 1'b1 + (release_far ? 6'd2 : release_lead[5:0]);

  // Walks and passes run only while a swath is active
  assign engine_busy = swath_active;

endmodule
