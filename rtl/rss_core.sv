// Raster-swath sorter core

module rss_core #(
  parameter int GROUP_WIDTH = 8
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        fig_clk,
  input  logic [15:0] fig_data,
  input  logic        fig_valid,
  output logic        fig_ready,
  output logic [15:0] span_data,
  output logic        span_valid,
  output logic        span_clk,
  input  logic        line_sync,
  input  logic        swath_sync,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  output logic        irq,
  output logic        bist_done,
  output logic        bist_fail
);

  // Clocks and resets
  logic fig_clock;
  logic spi_clock;
  logic span_clock;
  logic span_phase;
  logic core_reset_n;
  logic engine_reset_n;
  logic figure_reset_n;
  logic fig_reset_n;
  logic fig_pin_reset_n;
  logic span_core_reset_n;
  logic span_reset_n;
  logic spi_reset_n;
  logic spi_frame_reset_n;

  // Register interface
  logic        request_toggle;
  logic        request_read;
  logic [6:0]  request_address;
  logic [15:0] request_data;
  logic        response_toggle;
  logic [15:0] response_data;
  logic        figure_reset;
  logic        engine_reset;
  logic        span_reset;
  logic [15:0] swath_lines;
  logic [14:0] swath_left;
  logic [14:0] swath_width;
  logic [14:0] overlap_width;
  logic [10:0] event_set;
  logic [10:0] event_reset_n;
  logic        engine_idle;
  logic        status_sweep_busy;
  logic        status_swath_active;
  logic [15:0] status_line_number;
  logic [15:0] status_swath_number;

  // BIST broadcast
  logic        bist_start;
  logic        bist_enable;
  logic        bist_access;
  logic        bist_write;
  logic [8:0]  bist_address;
  logic        bist_write_pattern;
  logic        bist_compare;
  logic        bist_expect_pattern;
  logic        bist_clear;
  logic [10:0] bist_fail_map;
  logic [10:0] bist_fail_result;
  logic        engine_hold;
  logic        bist_busy;
  logic        bist_done_event;

  // Figure path
  logic         accept;
  logic         word_valid;
  logic [15:0]  word;
  logic         word_ready;
  logic         figure_empty;
  logic         trapezoid_valid;
  logic [111:0] trapezoid;
  logic         trapezoid_ready;
  logic         framing_event;
  logic         assembler_busy;

  // Binner ports
  logic         fill_open;
  logic         fill_slot;
  logic [6:0]   fill_band;
  logic [1:0]   fill_swath;
  logic [15:0]  fill_left;
  logic [15:0]  fill_right;
  logic         swap_request;
  logic         swap_grant;
  logic         fill_write;
  logic [9:0]   fill_index;
  logic [63:0]  fill_left_edge;
  logic [63:0]  fill_right_edge;
  logic         bucket_read;
  logic         bucket_write;
  logic [8:0]   bucket_line;
  logic [31:0]  bucket_write_data;
  logic [31:0]  bucket_read_data;
  logic         append_valid;
  logic [127:0] append_entry;
  logic         append_full;
  logic         replay_valid;
  logic [127:0] replay_entry;
  logic         replay_pop;
  logic [6:0]   replay_band;
  logic [1:0]   replay_swath;
  logic         replay_done;
  logic         replay_drop;
  logic         late_event;
  logic         line_limit_event;
  logic         band_full_event;
  logic         stitch_full_event;
  logic         outside_event;
  logic         binner_idle;
  logic         sweep_busy;

  // Walker ports
  logic         walk_start;
  logic [15:0]  walk_line;
  logic         walk_slot;
  logic         walk_done;
  logic         drain_bucket_read;
  logic         drain_bucket_clear;
  logic         drain_bucket_slot;
  logic [8:0]   drain_bucket_line;
  logic [31:0]  drain_bucket_data;
  logic         drain_store_read;
  logic         drain_store_slot;
  logic [9:0]   drain_store_index;
  logic [63:0]  drain_store_data;
  logic         walk_edge_valid;
  logic [63:0]  walk_edge;

  // Engine
  logic                        sorted_valid;
  logic [GROUP_WIDTH*48-1:0]   sorted_lanes;
  logic [GROUP_WIDTH-1:0]      sorted_lane_valid;
  logic                        sorted_end;
  logic                        groups_ready;
  logic [2:0]                  groups_open;
  logic                        pass_start;
  logic [15:0]                 pass_line;
  logic                        pass_done;
  logic                        active_clear;
  logic [15:0]                 print_left;
  logic [15:0]                 print_right;
  logic [5:0]                  pass_tag;
  logic [5:0]                  release_tag;
  logic                        sync_error_event;
  logic                        swath_done_event;
  logic                        swath_active;
  logic [15:0]                 line_number;
  logic [15:0]                 swath_number;
  logic                        engine_busy;
  logic                        group_pop;
  logic [1:0]                  group_pop_index;
  logic [3:0]                  head_valid;
  logic [4*48-1:0]             head_lanes;
  logic                        active_valid;
  logic [60:0]                 active_edge;
  logic                        active_drained;
  logic                        active_pop;
  logic                        merged_valid;
  logic                        merged_end;
  logic [60:0]                 merged_edge;
  logic                        merged_ready;
  logic                        step_edge_valid;
  logic                        step_write_valid;
  logic [9:0]                  step_write_index;
  logic [60:0]                 step_write_edge;
  logic [10:0]                 step_write_count;
  logic                        stepper_idle;
  logic                        line_overflow;
  logic                        overflow_event;
  logic                        span_word_valid;
  logic [15:0]                 span_word;
  logic                        span_word_second;
  logic                        span_word_line_first;
  logic [5:0]                  span_word_line;
  logic                        span_word_ready;
  logic                        underrun_event;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  rss_clock_reset u_clock_reset (
    .core_clk          (core_clk),
    .fig_clk           (fig_clk),
    .spi_sclk          (spi_sclk),
    .rst_n             (rst_n),
    .spi_cs_n          (spi_cs_n),
    .test_mode         (test_mode),
    .figure_reset      (figure_reset),
    .engine_reset      (engine_reset),
    .span_reset        (span_reset),
    .engine_hold       (engine_hold),
    .fig_clock         (fig_clock),
    .spi_clock         (spi_clock),
    .span_clock        (span_clock),
    .span_phase        (span_phase),
    .span_clock_out    (span_clk),
    .core_reset_n      (core_reset_n),
    .engine_reset_n    (engine_reset_n),
    .figure_reset_n    (figure_reset_n),
    .fig_reset_n       (fig_reset_n),
    .fig_pin_reset_n   (fig_pin_reset_n),
    .span_core_reset_n (span_core_reset_n),
    .span_reset_n      (span_reset_n),
    .spi_reset_n       (spi_reset_n),
    .spi_frame_reset_n (spi_frame_reset_n)
  );

  rss_spi_slave u_spi_slave (
    .spi_clock         (spi_clock),
    .spi_reset_n       (spi_reset_n),
    .spi_frame_reset_n (spi_frame_reset_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .request_toggle    (request_toggle),
    .request_read      (request_read),
    .request_address   (request_address),
    .request_data      (request_data),
    .response_toggle   (response_toggle),
    .response_data     (response_data)
  );

  // Event bits as the register map orders them
  assign event_set = {swath_done_event,
                      bist_done_event,
                      sync_error_event,
                      underrun_event,
                      overflow_event,
                      outside_event,
                      stitch_full_event,
                      band_full_event,
                      line_limit_event,
                      late_event,
                      framing_event};

  // Reset of each event's source
  assign event_reset_n = {engine_reset_n,
                          core_reset_n,
                          engine_reset_n,
                          span_core_reset_n,
                          {6{engine_reset_n}},
                          figure_reset_n};

  // Status at its reset values while its source is in reset
  // The soft resets clear these sources through clear-to-output arcs, which
  // are not timed, so the register file takes each reset as data beside them.
  assign status_sweep_busy   = sweep_busy || !engine_reset_n;
  assign status_swath_active = swath_active && engine_reset_n;
  assign status_line_number  = engine_reset_n ? line_number : 16'd0;
  assign status_swath_number = engine_reset_n ? swath_number : 16'd0;

  assign engine_idle = !(engine_busy && engine_reset_n)
                       && (binner_idle || !engine_reset_n)
                       && !(assembler_busy && figure_reset_n)
                       && (figure_empty || !figure_reset_n)
                       && !status_sweep_busy
                       && !bist_busy;

  rss_register_file #(
    .GROUP_WIDTH (GROUP_WIDTH)
  ) u_register_file (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .scan_enable     (scan_en),
    .request_toggle  (request_toggle),
    .request_read    (request_read),
    .request_address (request_address),
    .request_data    (request_data),
    .response_toggle (response_toggle),
    .response_data   (response_data),
    .event_pulse     (event_set),
    .event_reset_n   (event_reset_n),
    .engine_idle     (engine_idle),
    .swath_active    (status_swath_active),
    .sweep_busy      (status_sweep_busy),
    .line_number     (status_line_number),
    .swath_number    (status_swath_number),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_map   (bist_fail_map),
    .bist_start      (bist_start),
    .figure_reset    (figure_reset),
    .engine_reset    (engine_reset),
    .span_reset      (span_reset),
    .swath_lines     (swath_lines),
    .swath_left      (swath_left),
    .swath_width     (swath_width),
    .overlap_width   (overlap_width),
    .irq             (irq)
  );

  rss_bist_sequencer u_bist_sequencer (
    .clock               (core_clk),
    .reset_n             (core_reset_n),
    .start               (bist_start),
    .engine_reset_n      (engine_reset_n),
    .sweep_busy          (sweep_busy),
    .bist_enable         (bist_enable),
    .bist_access         (bist_access),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_write_pattern  (bist_write_pattern),
    .bist_compare        (bist_compare),
    .bist_expect_pattern (bist_expect_pattern),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail_result),
    .engine_hold         (engine_hold),
    .busy                (bist_busy),
    .done                (bist_done),
    .fail                (bist_fail),
    .fail_map            (bist_fail_map),
    .done_event          (bist_done_event)
  );

  // Figure words flow only after the bucket sweep
  assign accept = !sweep_busy;

  rss_figure_port u_figure_port (
    .fig_clock       (fig_clock),
    .fig_reset_n     (fig_reset_n),
    .fig_pin_reset_n (fig_pin_reset_n),
    .scan_enable     (scan_en),
    .clock           (core_clk),
    .reset_n         (figure_reset_n),
    .fig_data        (fig_data),
    .fig_valid       (fig_valid),
    .fig_ready       (fig_ready),
    .accept          (accept),
    .word_valid      (word_valid),
    .word            (word),
    .word_ready      (word_ready),
    .empty           (figure_empty)
  );

  rss_trapezoid_assembler u_trapezoid_assembler (
    .clock           (core_clk),
    .reset_n         (figure_reset_n),
    .word_valid      (word_valid),
    .word            (word),
    .word_ready      (word_ready),
    .trapezoid_valid (trapezoid_valid),
    .trapezoid       (trapezoid),
    .trapezoid_ready (trapezoid_ready),
    .framing_event   (framing_event),
    .busy            (assembler_busy)
  );

  rss_binner #(
    .GROUP_WIDTH (GROUP_WIDTH)
  ) u_binner (
    .clock             (core_clk),
    .reset_n           (engine_reset_n),
    .scan_enable       (scan_en),
    .assembler_reset_n (figure_reset_n),
    .trapezoid_valid   (trapezoid_valid),
    .trapezoid         (trapezoid),
    .trapezoid_ready   (trapezoid_ready),
    .fill_open         (fill_open),
    .fill_band         (fill_band),
    .fill_swath        (fill_swath),
    .fill_left         (fill_left),
    .fill_right        (fill_right),
    .overlap_width     (overlap_width),
    .swath_lines       (swath_lines),
    .swap_request      (swap_request),
    .swap_grant        (swap_grant),
    .fill_write        (fill_write),
    .fill_index        (fill_index),
    .fill_left_edge    (fill_left_edge),
    .fill_right_edge   (fill_right_edge),
    .bucket_read       (bucket_read),
    .bucket_write      (bucket_write),
    .bucket_line       (bucket_line),
    .bucket_write_data (bucket_write_data),
    .bucket_read_data  (bucket_read_data),
    .append_valid      (append_valid),
    .append_entry      (append_entry),
    .append_full       (append_full),
    .replay_valid      (replay_valid),
    .replay_entry      (replay_entry),
    .replay_pop        (replay_pop),
    .replay_band       (replay_band),
    .replay_swath      (replay_swath),
    .replay_done       (replay_done),
    .replay_drop       (replay_drop),
    .late_event        (late_event),
    .line_limit_event  (line_limit_event),
    .band_full_event   (band_full_event),
    .stitch_full_event (stitch_full_event),
    .outside_event     (outside_event),
    .idle              (binner_idle)
  );

  rss_edge_store u_edge_store (
    .clock               (core_clk),
    .reset_n             (engine_reset_n),
    .memory_reset_n      (core_reset_n),
    .scan_enable         (scan_en),
    .fill_slot           (fill_slot),
    .fill_write          (fill_write),
    .fill_index          (fill_index),
    .fill_left_edge      (fill_left_edge),
    .fill_right_edge     (fill_right_edge),
    .drain_read          (drain_store_read),
    .drain_slot          (drain_store_slot),
    .drain_index         (drain_store_index),
    .drain_data          (drain_store_data),
    .bist_enable         (bist_enable),
    .bist_access         (bist_access),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_write_pattern  (bist_write_pattern),
    .bist_compare        (bist_compare),
    .bist_expect_pattern (bist_expect_pattern),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail_result[3:0])
  );

  rss_bucket_heads u_bucket_heads (
    .clock               (core_clk),
    .reset_n             (engine_reset_n),
    .memory_reset_n      (core_reset_n),
    .scan_enable         (scan_en),
    .fill_slot           (fill_slot),
    .fill_read           (bucket_read),
    .fill_write          (bucket_write),
    .fill_line           (bucket_line),
    .fill_write_data     (bucket_write_data),
    .fill_read_data      (bucket_read_data),
    .drain_read          (drain_bucket_read),
    .drain_clear         (drain_bucket_clear),
    .drain_slot          (drain_bucket_slot),
    .drain_line          (drain_bucket_line),
    .drain_data          (drain_bucket_data),
    .sweep_busy          (sweep_busy),
    .bist_enable         (bist_enable),
    .bist_access         (bist_access),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_write_pattern  (bist_write_pattern),
    .bist_compare        (bist_compare),
    .bist_expect_pattern (bist_expect_pattern),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail_result[5:4])
  );

  rss_stitch_list u_stitch_list (
    .clock               (core_clk),
    .reset_n             (engine_reset_n),
    .memory_reset_n      (core_reset_n),
    .scan_enable         (scan_en),
    .append_valid        (append_valid),
    .append_entry        (append_entry),
    .append_full         (append_full),
    .replay_valid        (replay_valid),
    .replay_entry        (replay_entry),
    .replay_pop          (replay_pop),
    .replay_band         (replay_band),
    .replay_swath        (replay_swath),
    .replay_done         (replay_done),
    .replay_drop         (replay_drop),
    .bist_enable         (bist_enable),
    .bist_access         (bist_access),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_write_pattern  (bist_write_pattern),
    .bist_compare        (bist_compare),
    .bist_expect_pattern (bist_expect_pattern),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail_result[10])
  );

  rss_bucket_walker #(
    .GROUP_WIDTH (GROUP_WIDTH)
  ) u_bucket_walker (
    .clock        (core_clk),
    .reset_n      (engine_reset_n),
    .walk_start   (walk_start),
    .walk_line    (walk_line),
    .walk_slot    (walk_slot),
    .groups_open  (groups_open),
    .bucket_read  (drain_bucket_read),
    .bucket_clear (drain_bucket_clear),
    .bucket_slot  (drain_bucket_slot),
    .bucket_line  (drain_bucket_line),
    .bucket_data  (drain_bucket_data),
    .store_read   (drain_store_read),
    .store_slot   (drain_store_slot),
    .store_index  (drain_store_index),
    .store_data   (drain_store_data),
    .edge_valid   (walk_edge_valid),
    .edge_word    (walk_edge),
    .walk_done    (walk_done)
  );

  rss_line_control u_line_control (
    .clock            (core_clk),
    .reset_n          (engine_reset_n),
    .scan_enable      (scan_en),
    .line_sync        (line_sync),
    .swath_sync       (swath_sync),
    .swath_lines      (swath_lines),
    .swath_left       (swath_left),
    .swath_width      (swath_width),
    .overlap_width    (overlap_width),
    .fill_open        (fill_open),
    .fill_slot        (fill_slot),
    .fill_band        (fill_band),
    .fill_swath       (fill_swath),
    .fill_left        (fill_left),
    .fill_right       (fill_right),
    .swap_request     (swap_request),
    .swap_grant       (swap_grant),
    .walk_start       (walk_start),
    .walk_line        (walk_line),
    .walk_slot        (walk_slot),
    .walk_done        (walk_done),
    .groups_ready     (groups_ready),
    .pass_start       (pass_start),
    .pass_line        (pass_line),
    .pass_done        (pass_done),
    .sweep_busy       (sweep_busy),
    .active_clear     (active_clear),
    .print_left       (print_left),
    .print_right      (print_right),
    .pass_tag         (pass_tag),
    .release_tag      (release_tag),
    .sync_error_event (sync_error_event),
    .swath_done_event (swath_done_event),
    .swath_active     (swath_active),
    .line_number      (line_number),
    .swath_number     (swath_number),
    .engine_busy      (engine_busy)
  );

  rss_sort_network #(
    .GROUP_WIDTH (GROUP_WIDTH)
  ) u_sort_network (
    .clock             (core_clk),
    .reset_n           (engine_reset_n),
    .scan_enable       (scan_en),
    .walk_edge_valid   (walk_edge_valid),
    .walk_edge         (walk_edge),
    .walk_done         (walk_done),
    .sorted_valid      (sorted_valid),
    .sorted_lanes      (sorted_lanes),
    .sorted_lane_valid (sorted_lane_valid),
    .sorted_end        (sorted_end)
  );

  rss_group_buffer #(
    .GROUP_WIDTH (GROUP_WIDTH)
  ) u_group_buffer (
    .clock             (core_clk),
    .reset_n           (engine_reset_n),
    .scan_enable       (scan_en),
    .sorted_valid      (sorted_valid),
    .sorted_lanes      (sorted_lanes),
    .sorted_lane_valid (sorted_lane_valid),
    .sorted_end        (sorted_end),
    .pass_start        (pass_start),
    .pop               (group_pop),
    .pop_group         (group_pop_index),
    .head_valid        (head_valid),
    .head_lanes        (head_lanes),
    .groups_ready      (groups_ready),
    .groups_open       (groups_open)
  );

  rss_merge u_merge (
    .clock          (core_clk),
    .reset_n        (engine_reset_n),
    .scan_enable    (scan_en),
    .pass_start     (pass_start),
    .head_valid     (head_valid),
    .head_lanes     (head_lanes),
    .pop            (group_pop),
    .pop_group      (group_pop_index),
    .active_valid   (active_valid),
    .active_edge    (active_edge),
    .active_drained (active_drained),
    .active_pop     (active_pop),
    .merged_valid   (merged_valid),
    .merged_end     (merged_end),
    .merged_edge    (merged_edge),
    .merged_ready   (merged_ready)
  );

  rss_active_list u_active_list (
    .clock               (core_clk),
    .reset_n             (engine_reset_n),
    .memory_reset_n      (core_reset_n),
    .scan_enable         (scan_en),
    .pass_start          (pass_start),
    .pass_done           (pass_done),
    .active_clear        (active_clear),
    .active_valid        (active_valid),
    .active_edge         (active_edge),
    .active_drained      (active_drained),
    .active_pop          (active_pop),
    .write_valid         (step_write_valid),
    .write_index         (step_write_index),
    .write_edge          (step_write_edge),
    .write_count         (step_write_count),
    .bist_enable         (bist_enable),
    .bist_access         (bist_access),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_write_pattern  (bist_write_pattern),
    .bist_compare        (bist_compare),
    .bist_expect_pattern (bist_expect_pattern),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail_result[9:6])
  );

  // Stepper sees every edge that the emitter takes
  assign step_edge_valid = merged_valid && merged_ready && !merged_end;

  rss_stepper u_stepper (
    .clock          (core_clk),
    .reset_n        (engine_reset_n),
    .pass_start     (pass_start),
    .pass_line      (pass_line),
    .edge_valid     (step_edge_valid),
    .edge_in        (merged_edge),
    .write_valid    (step_write_valid),
    .write_index    (step_write_index),
    .write_edge     (step_write_edge),
    .write_count    (step_write_count),
    .idle           (stepper_idle),
    .line_overflow  (line_overflow),
    .overflow_event (overflow_event)
  );

  rss_span_emitter u_span_emitter (
    .clock           (core_clk),
    .reset_n         (engine_reset_n),
    .pass_start      (pass_start),
    .pass_line       (pass_line[14:0]),
    .pass_tag        (pass_tag),
    .print_left      (print_left),
    .print_right     (print_right),
    .overlap_width   (overlap_width),
    .edge_valid      (merged_valid),
    .edge_end        (merged_end),
    .edge_x_integer  (merged_edge[60:44]),
    .edge_side       (merged_edge[0]),
    .edge_ready      (merged_ready),
    .stepper_idle    (stepper_idle),
    .line_overflow   (line_overflow),
    .word_valid      (span_word_valid),
    .word            (span_word),
    .word_second     (span_word_second),
    .word_line_first (span_word_line_first),
    .word_line       (span_word_line),
    .word_ready      (span_word_ready),
    .pass_done       (pass_done)
  );

  rss_span_port u_span_port (
    .clock           (core_clk),
    .reset_n         (span_core_reset_n),
    .scan_enable     (scan_en),
    .span_clock      (span_clock),
    .span_reset_n    (span_reset_n),
    .span_phase      (span_phase),
    .word_valid      (span_word_valid),
    .word            (span_word),
    .word_second     (span_word_second),
    .word_line_first (span_word_line_first),
    .word_line       (span_word_line),
    .word_ready      (span_word_ready),
    .released_line   (release_tag),
    .span_data       (span_data),
    .span_valid      (span_valid),
    .underrun_event  (underrun_event)
  );

endmodule
