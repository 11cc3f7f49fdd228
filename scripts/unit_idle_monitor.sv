// Engine unit idle monitor

// A group whose members share one load enable
`define UNIT_IDLE_GROUP(INDEX, ENABLE, VALUE) \
  assign group_value[INDEX]         = GROUP_BITS'(VALUE); \
  assign group_flops[INDEX]         = $bits(VALUE); \
  assign group_enable[INDEX]        = (ENABLE); \
  assign group_enabled_flops[INDEX] = (ENABLE) ? $bits(VALUE) : 0;

module rss_unit_idle_monitor #(
  parameter int GROUP_WIDTH = 8
) (
  input logic clock,
  input logic reset_n
);

  localparam int UNITS       = 14;
  localparam int GROUPS      = 64;
  localparam int MACROS      = 11;
  localparam int GROUP_BITS  = 8192;
  localparam int LINE_CYCLES = 2048;
  localparam int MAX_LINES   = 4096;
  localparam int LOG_WIDTH   = $clog2(GROUP_WIDTH);
  localparam int STAGES      = LOG_WIDTH * (LOG_WIDTH + 1) / 2 - 1;

  // Units
  localparam int ASSEMBLER    = 0;
  localparam int BINNER       = 1;
  localparam int EDGE_STORE   = 2;
  localparam int BUCKET_HEADS = 3;
  localparam int STITCH_LIST  = 4;
  localparam int WALKER       = 5;
  localparam int SORT_NETWORK = 6;
  localparam int GROUP_BUFFER = 7;
  localparam int MERGE        = 8;
  localparam int ACTIVE_LIST  = 9;
  localparam int STEPPER      = 10;
  localparam int SPAN_EMITTER = 11;
  localparam int SPAN_PORT    = 12;
  localparam int LINE_CONTROL = 13;

  // State codes of the RTL's enums
  localparam logic [2:0] BINNER_IDLE   = 3'd0;
  localparam logic [2:0] BINNER_DECIDE = 3'd4;
  localparam logic [2:0] WALKER_IDLE   = 3'd0;
  localparam logic [1:0] BUFFER_EMPTY  = 2'd0;

  string unit_name [UNITS];
  string unit_rule [UNITS];
  logic  idle [UNITS];

  string group_name [GROUPS];
  int    group_unit [GROUPS];
  bit    group_follows [GROUPS];
  bit    group_used [GROUPS];
  logic [GROUP_BITS-1:0] group_value [GROUPS];
  int    group_flops [GROUPS];
  logic  group_enable [GROUPS];
  int    group_enabled_flops [GROUPS];

  string macro_name [MACROS];
  int    macro_unit [MACROS];
  logic  macro_enable [MACROS];
  logic  macro_write [MACROS];

  // Reads in flight after a macro access
  logic [1:0] edge_store_history;
  logic [1:0] bucket_heads_history;
  logic [1:0] stitch_list_history;

  always @(negedge clock or negedge reset_n) begin
    if (!reset_n) begin
      edge_store_history   <= '0;
      bucket_heads_history <= '0;
      stitch_list_history  <= '0;
    end else begin
      edge_store_history   <= {edge_store_history[0], u_edge_store.bank_enable != '0};
      bucket_heads_history <= {bucket_heads_history[0], u_bucket_heads.bank_enable != '0};
      stitch_list_history  <= {stitch_list_history[0], u_stitch_list.memory_enable};
    end
  end

  // Idle conditions
  assign idle[ASSEMBLER] = !u_trapezoid_assembler.busy
                        && !u_trapezoid_assembler.word_valid
                        && !u_trapezoid_assembler.framing_event;

  assign idle[BINNER] = u_binner.state == BINNER_IDLE
                     && !u_binner.swap_request
                     && !u_binner.trapezoid_ready
                     && !u_binner.late_event
                     && !u_binner.line_limit_event
                     && !u_binner.band_full_event
                     && !u_binner.stitch_full_event
                     && !u_binner.outside_event;

  assign idle[EDGE_STORE] = !u_edge_store.fill_write
                         && !u_edge_store.drain_read
                         && u_edge_store.bank_enable == '0
                         && edge_store_history == '0;

  assign idle[BUCKET_HEADS] = !u_bucket_heads.sweep_busy_q
                           && !u_bucket_heads.fill_read
                           && !u_bucket_heads.fill_write
                           && !u_bucket_heads.drain_read
                           && !u_bucket_heads.drain_clear
                           && u_bucket_heads.bank_enable == '0
                           && bucket_heads_history == '0;

  assign idle[STITCH_LIST] = !u_stitch_list.append
                          && !u_stitch_list.word_b_pending
                          && !u_stitch_list.memory_enable
                          && !u_stitch_list.issue_read_a
                          && !u_stitch_list.issue_read_b
                          && !u_stitch_list.read_a_sent
                          && u_stitch_list.read_a_pipe == '0
                          && u_stitch_list.read_b_pipe == '0
                          && !u_stitch_list.head_loaded
                          && !u_stitch_list.pop
                          && stitch_list_history == '0;

  assign idle[WALKER] = u_bucket_walker.state == WALKER_IDLE
                     && !u_bucket_walker.walk_start
                     && u_bucket_walker.read_pipe == '0
                     && !u_bucket_walker.edge_valid_q
                     && !u_bucket_walker.walk_done_q;

  assign idle[GROUP_BUFFER] = u_group_buffer.state == BUFFER_EMPTY
                           && u_group_buffer.loaded == '0
                           && !u_group_buffer.sorted_valid
                           && !u_group_buffer.sorted_end;

  assign idle[MERGE] = !u_merge.pass_start
                    && !u_merge.pass_running
                    && !u_merge.merged_valid
                    && !u_merge.stale_first
                    && !u_merge.stale_second;

  assign idle[ACTIVE_LIST] = !u_active_list.pass_start
                          && !u_active_list.pass_done
                          && !u_active_list.active_clear
                          && u_active_list.read_index == u_active_list.read_count
                          && !u_active_list.issue
                          && u_active_list.read_pending == '0
                          && u_active_list.entry_count == '0
                          && u_active_list.bank_enable == '0
                          && !u_active_list.write_valid
                          && !u_active_list.active_pop;

  assign idle[STEPPER] = !u_stepper.edge_valid
                      && !u_stepper.step_valid
                      && !u_stepper.pass_start
                      && !u_stepper.overflow_event;

  assign idle[SPAN_EMITTER] = !u_span_emitter.edge_valid
                           && u_span_emitter.input_count == '0
                           && !u_span_emitter.raw_valid
                           && !u_span_emitter.pending_valid
                           && !u_span_emitter.word_valid
                           && !u_span_emitter.pass_start
                           && !u_span_emitter.pass_done
                           && u_span_emitter.edge_ready;

  assign idle[SPAN_PORT] = !u_span_port.word_valid
                        && u_span_port.entry_count == '0
                        && !u_span_port.hold_valid
                        && !u_span_port.span_valid
                        && !u_span_port.underrun_event;

  assign idle[LINE_CONTROL] = u_line_control.u_line_sync_synchronizer.sync_stage_0
                                == u_line_control.u_line_sync_synchronizer.sync_stage_1
                           && u_line_control.u_line_sync_synchronizer.sync_stage_1
                                == u_line_control.line_sync_previous
                           && u_line_control.u_swath_sync_synchronizer.sync_stage_0
                                == u_line_control.u_swath_sync_synchronizer.sync_stage_1
                           && u_line_control.u_swath_sync_synchronizer.sync_stage_1
                                == u_line_control.swath_sync_previous
                           && !u_line_control.walk_busy
                           && !u_line_control.pass_busy
                           && !u_line_control.walk_allowed
                           && !u_line_control.pass_allowed
                           && !u_line_control.walk_start
                           && !u_line_control.pass_start
                           && !u_line_control.walk_done
                           && !u_line_control.pass_done
                           && !u_line_control.swap_request
                           && !u_line_control.active_clear
                           && !u_line_control.sync_error_event
                           && !u_line_control.swath_done_event;

  initial begin
    unit_name[ASSEMBLER]    = "trapezoid assembler";
    unit_rule[ASSEMBLER]    = "no word counted or trapezoid held (busy low), no word offered by the figure FIFO, framing event low";
    unit_name[BINNER]       = "binner";
    unit_rule[BINNER]       = "state IDLE, no band swap asked, no trapezoid taken or rejected, every event register low";
    unit_name[EDGE_STORE]   = "edge store";
    unit_rule[EDGE_STORE]   = "no fill write or drain read asked, no bank enabled in this cycle or the two before";
    unit_name[BUCKET_HEADS] = "bucket heads";
    unit_rule[BUCKET_HEADS] = "sweep done, no fill read or write, no drain read or clear, no bank enabled in this cycle or the two before";
    unit_name[STITCH_LIST]  = "stitch list";
    unit_rule[STITCH_LIST]  = "no append and no word B pending, no head read asked, sent or in flight, no head entry loaded, no pop, macro not enabled in this cycle or the two before";
    unit_name[WALKER]       = "bucket walker";
    unit_rule[WALKER]       = "state IDLE, no walk start, no read in flight, edge and done registers low";
    unit_name[SORT_NETWORK] = "sort network";
    unit_rule[SORT_NETWORK] = "no walker edge or walk done, no lane collected, no partial group pending, every stage empty";
    unit_name[GROUP_BUFFER] = "group buffer";
    unit_rule[GROUP_BUFFER] = "state EMPTY with no group loaded, no sorted group or group end arriving";
    unit_name[MERGE]        = "merge";
    unit_rule[MERGE]        = "no pass running or starting, output register empty, neither stale flag set";
    unit_name[ACTIVE_LIST]  = "active list";
    unit_rule[ACTIVE_LIST]  = "no pass start, done or clear, every read of the pass issued, none issued or in flight, prefetch empty, no bank enabled, no write or pop";
    unit_name[STEPPER]      = "stepper";
    unit_rule[STEPPER]      = "no edge taken, step register empty, no pass start, overflow event low";
    unit_name[SPAN_EMITTER] = "span emitter";
    unit_rule[SPAN_EMITTER] = "no edge offered, skid buffer empty, no raw or pending span, no word queued, no pass start or done, edge ready high";
    unit_name[SPAN_PORT]    = "span port";
    unit_rule[SPAN_PORT]    = "no word pushed, FIFO empty, holding and pin registers not valid, underrun event low";
    unit_name[LINE_CONTROL] = "line control";
    unit_rule[LINE_CONTROL] = "no sync edge in the synchronizers, no walk or pass running, allowed, starting or done, no band swap asked, strobes and events low";
  end

  // Register groups
  // A group marked as following loads its inputs in every cycle, whatever
  // they hold, so it may change while its unit is idle. Every other group
  // must keep its value in a cycle after its unit was idle.
  task automatic name_group(int index, int unit, bit follows, string name);
    group_name[index]    = name;
    group_unit[index]    = unit;
    group_follows[index] = follows;
    group_used[index]    = 1'b1;
  endtask

  // Trapezoid assembler
  `UNIT_IDLE_GROUP(0, u_trapezoid_assembler.take && !u_trapezoid_assembler.discard,
    u_trapezoid_assembler.trapezoid_q)
  `UNIT_IDLE_GROUP(1, (u_trapezoid_assembler.take && !u_trapezoid_assembler.discard)
                      || (u_trapezoid_assembler.full && u_trapezoid_assembler.trapezoid_ready),
    {u_trapezoid_assembler.word_count, u_trapezoid_assembler.full})
  `UNIT_IDLE_GROUP(63, 1'b1,
    u_trapezoid_assembler.framing_event)

  // Binner
  `UNIT_IDLE_GROUP(2, u_binner.load,
    {u_binner.y_first_q, u_binner.y_last_q, u_binner.x_left_q, u_binner.x_right_q,
     u_binner.slope_left_q, u_binner.slope_right_q, u_binner.replaying_q})
  `UNIT_IDLE_GROUP(3, u_binner.arithmetic_enable,
    {u_binner.product_left, u_binner.product_right, u_binner.addend_left, u_binner.addend_right,
     u_binner.last_left_q, u_binner.last_right_q, u_binner.bucket_count_q, u_binner.bucket_head_q})
  `UNIT_IDLE_GROUP(4, 1'b1,
    {u_binner.state, u_binner.step_q})
  `UNIT_IDLE_GROUP(5, u_binner.state == BINNER_DECIDE || u_binner.swap_grant || u_binner.link,
    {u_binner.outside_q, u_binner.bin_q, u_binner.copy_q, u_binner.alloc_q})
  `UNIT_IDLE_GROUP(6, 1'b1,
    {u_binner.late_event, u_binner.line_limit_event, u_binner.band_full_event,
     u_binner.stitch_full_event, u_binner.outside_event})

  // Edge store
  `UNIT_IDLE_GROUP(7, 1'b1,
    {u_edge_store.bank_enable, u_edge_store.slot_write[0], u_edge_store.slot_write[1]})
  `UNIT_IDLE_GROUP(8, 1'b1,
    {u_edge_store.slot_address[0], u_edge_store.slot_address[1]})
  `UNIT_IDLE_GROUP(9, 1'b1,
    {u_edge_store.left_fields, u_edge_store.left_link, u_edge_store.right_fields, u_edge_store.right_link})
  `UNIT_IDLE_GROUP(10, 1'b1,
    {u_edge_store.drain_bank[0], u_edge_store.drain_bank[1], u_edge_store.drain_bank[2]})
  `UNIT_IDLE_GROUP(11, 1'b1,
    {u_edge_store.u_bank_0.read_data_q, u_edge_store.u_bank_1.read_data_q,
     u_edge_store.u_bank_2.read_data_q, u_edge_store.u_bank_3.read_data_q})

  // Bucket heads
  `UNIT_IDLE_GROUP(12, u_bucket_heads.sweep_busy_q,
    {u_bucket_heads.sweep_busy_q, u_bucket_heads.sweep_address})
  `UNIT_IDLE_GROUP(13, 1'b1,
    {u_bucket_heads.bank_enable, u_bucket_heads.bank_write})
  `UNIT_IDLE_GROUP(14, 1'b1,
    {u_bucket_heads.bank_address[0], u_bucket_heads.bank_address[1],
     u_bucket_heads.bank_data[0], u_bucket_heads.bank_data[1]})
  `UNIT_IDLE_GROUP(15, 1'b1,
    {u_bucket_heads.fill_bank, u_bucket_heads.drain_bank, u_bucket_heads.served})
  `UNIT_IDLE_GROUP(16, 1'b1,
    {u_bucket_heads.u_bank_0.read_data_q, u_bucket_heads.u_bank_1.read_data_q})

  // Stitch list
  `UNIT_IDLE_GROUP(17, 1'b1,
    {u_stitch_list.memory_enable, u_stitch_list.memory_write,
     u_stitch_list.memory_address, u_stitch_list.memory_write_data})

  `UNIT_IDLE_GROUP(18, u_stitch_list.append,
    u_stitch_list.word_b)

  assign group_value[19]         = GROUP_BITS'({u_stitch_list.head_word_a, u_stitch_list.head_word_b});
  assign group_flops[19]         = $bits(u_stitch_list.head_word_a) + $bits(u_stitch_list.head_word_b);
  assign group_enable[19]        = u_stitch_list.read_a_pipe[2] || u_stitch_list.read_b_pipe[2];
  assign group_enabled_flops[19] = (u_stitch_list.read_a_pipe[2] ? $bits(u_stitch_list.head_word_a) : 0)
                                 + (u_stitch_list.read_b_pipe[2] ? $bits(u_stitch_list.head_word_b) : 0);

  `UNIT_IDLE_GROUP(20, 1'b1,
    {u_stitch_list.word_b_pending, u_stitch_list.read_a_sent, u_stitch_list.read_b_sent, u_stitch_list.read_a_pipe,
     u_stitch_list.read_b_pipe, u_stitch_list.head_loaded})
  `UNIT_IDLE_GROUP(21, u_stitch_list.pop || u_stitch_list.word_b_pending || u_stitch_list.append,
    {u_stitch_list.head, u_stitch_list.tail, u_stitch_list.count})
  `UNIT_IDLE_GROUP(22, 1'b1,
    u_stitch_list.u_bank_0.read_data_q)

  // Bucket walker
  `UNIT_IDLE_GROUP(23, 1'b1,
    {u_bucket_walker.state, u_bucket_walker.read_pipe})
  `UNIT_IDLE_GROUP(24, (u_bucket_walker.state == WALKER_IDLE && u_bucket_walker.walk_start)
                       || u_bucket_walker.head_arrives || u_bucket_walker.edge_arrives,
    {u_bucket_walker.slot, u_bucket_walker.line, u_bucket_walker.remaining})
  `UNIT_IDLE_GROUP(25, u_bucket_walker.edge_arrives,
    {u_bucket_walker.edge_x, u_bucket_walker.edge_slope, u_bucket_walker.edge_y_last, u_bucket_walker.edge_side})
  `UNIT_IDLE_GROUP(26, 1'b1,
    {u_bucket_walker.edge_valid_q, u_bucket_walker.walk_done_q})

  // Sort network
  logic [GROUP_WIDTH*48-1:0]        collect_bits;
  logic [GROUP_WIDTH-1:0]           collect_load;
  logic [STAGES*GROUP_WIDTH*49-1:0] stage_bits;
  logic [STAGES-1:0]                stage_load;
  logic [2*STAGES-1:0]              stage_flags;

  for (genvar lane = 0; lane < GROUP_WIDTH; lane++) begin : g_collect
    assign collect_bits[lane*48 +: 48] = u_sort_network.g_collect[lane].lane_word;
    assign collect_load[lane]          = u_sort_network.walk_edge_valid
                                      && u_sort_network.collect_index == lane;
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    for (genvar lane = 0; lane < GROUP_WIDTH; lane++) begin : g_lane
      assign stage_bits[(stage*GROUP_WIDTH+lane)*49 +: 49] =
        {u_sort_network.g_stage[stage].g_lane[lane].lane_word,
         u_sort_network.g_stage[stage].g_lane[lane].lane_valid};
    end
    assign stage_load[stage]  = u_sort_network.g_stage[stage].load;
    assign stage_flags[2*stage +: 2] = {u_sort_network.stage_valid[stage], u_sort_network.stage_end[stage]};
  end

  assign idle[SORT_NETWORK] = !u_sort_network.walk_edge_valid
                           && !u_sort_network.walk_done
                           && u_sort_network.collect_count == '0
                           && !u_sort_network.done_pending
                           && stage_flags == '0;

  assign group_value[27]         = GROUP_BITS'(collect_bits);
  assign group_flops[27]         = $bits(collect_bits);
  assign group_enable[27]        = collect_load != '0;
  assign group_enabled_flops[27] = 48 * $countones(collect_load);

  assign group_value[28]         = GROUP_BITS'(stage_bits);
  assign group_flops[28]         = $bits(stage_bits);
  assign group_enable[28]        = stage_load != '0;
  assign group_enabled_flops[28] = GROUP_WIDTH * 49 * $countones(stage_load);

  `UNIT_IDLE_GROUP(29, 1'b1,
    {u_sort_network.collect_count, u_sort_network.done_pending, stage_flags})

  // Group buffer
  logic [4*GROUP_WIDTH*49-1:0] buffer_bits;
  logic [3:0]                  buffer_load;
  logic [4:0]                  read_index_bits [4];
  logic [3:0]                  read_index_load;

  for (genvar group = 0; group < 4; group++) begin : g_group
    for (genvar lane = 0; lane < GROUP_WIDTH; lane++) begin : g_lane
      assign buffer_bits[(group*GROUP_WIDTH+lane)*49 +: 49] =
        {u_group_buffer.g_group[group].lane[lane], u_group_buffer.g_group[group].lane_valid[lane]};
    end
    assign buffer_load[group]     = u_group_buffer.g_group[group].write;
    assign read_index_bits[group] = 5'(u_group_buffer.read_index[group]);
    assign read_index_load[group] = u_group_buffer.g_group[group].write
                                 || (u_group_buffer.pop && u_group_buffer.pop_group == group);
  end

  assign group_value[30]         = GROUP_BITS'(buffer_bits);
  assign group_flops[30]         = $bits(buffer_bits);
  assign group_enable[30]        = buffer_load != '0;
  assign group_enabled_flops[30] = GROUP_WIDTH * 49 * $countones(buffer_load);

  assign group_value[31]         = GROUP_BITS'({read_index_bits[0], read_index_bits[1],
                                                read_index_bits[2], read_index_bits[3]});
  assign group_flops[31]         = 4 * $bits(u_group_buffer.read_index[0]);
  assign group_enable[31]        = read_index_load != '0;
  assign group_enabled_flops[31] = $bits(u_group_buffer.read_index[0]) * $countones(read_index_load);

  `UNIT_IDLE_GROUP(32, 1'b1,
    {u_group_buffer.state, u_group_buffer.write_pointer, u_group_buffer.loaded})

  // Merge
  `UNIT_IDLE_GROUP(33, 1'b1,
    {u_merge.pair_lane[0], u_merge.pair_lane[1], u_merge.pair_valid[0], u_merge.pair_valid[1],
     u_merge.pair_group[0], u_merge.pair_group[1]})
  `UNIT_IDLE_GROUP(34, 1'b1,
    {u_merge.new_lane, u_merge.new_valid, u_merge.new_group})
  `UNIT_IDLE_GROUP(35, u_merge.take_new || u_merge.take_active,
    u_merge.merged_edge)
  `UNIT_IDLE_GROUP(36, 1'b1,
    {u_merge.pass_running, u_merge.merged_valid, u_merge.merged_end, u_merge.stale_first, u_merge.stale_second})

  // Active list
  logic [3:0] entry_load;

  for (genvar index = 0; index < 4; index++) begin : g_entry
    assign entry_load[index] = u_active_list.read_pending[2] && u_active_list.write_pointer == index;
  end

  assign group_value[37]         = GROUP_BITS'({u_active_list.entry[0], u_active_list.entry[1],
                                                u_active_list.entry[2], u_active_list.entry[3]});
  assign group_flops[37]         = 4 * $bits(u_active_list.entry[0]);
  assign group_enable[37]        = entry_load != '0;
  assign group_enabled_flops[37] = $bits(u_active_list.entry[0]) * $countones(entry_load);

  `UNIT_IDLE_GROUP(38, u_active_list.pass_start || u_active_list.issue,
    {u_active_list.read_count, u_active_list.read_index})
  `UNIT_IDLE_GROUP(39, u_active_list.active_clear || u_active_list.pass_done,
    {u_active_list.side, u_active_list.list_count})
  `UNIT_IDLE_GROUP(40, 1'b1,
    u_active_list.bank_enable)

  logic [1:0] side_address_load;

  for (genvar list_side = 0; list_side < 2; list_side++) begin : g_side
    assign side_address_load[list_side] = (u_active_list.side == list_side) ? u_active_list.issue
                                                                            : u_active_list.write_valid;
  end

  assign group_value[41]         = GROUP_BITS'({u_active_list.side_address[0], u_active_list.side_address[1],
                                                u_active_list.write_data});
  assign group_flops[41]         = 2 * $bits(u_active_list.side_address[0]) + $bits(u_active_list.write_data);
  assign group_enable[41]        = side_address_load != '0 || u_active_list.write_valid;
  assign group_enabled_flops[41] = $bits(u_active_list.side_address[0]) * $countones(side_address_load)
                                 + (u_active_list.write_valid ? $bits(u_active_list.write_data) : 0);

  `UNIT_IDLE_GROUP(42, 1'b1,
    {u_active_list.read_pending, u_active_list.read_bank, u_active_list.write_pointer,
     u_active_list.read_pointer, u_active_list.entry_count})
  `UNIT_IDLE_GROUP(43, 1'b1,
    {u_active_list.u_bank_0.read_data_q, u_active_list.u_bank_1.read_data_q,
     u_active_list.u_bank_2.read_data_q, u_active_list.u_bank_3.read_data_q})

  // Stepper
  `UNIT_IDLE_GROUP(44, u_stepper.edge_valid,
    {u_stepper.step_retire, u_stepper.step_x, u_stepper.step_rest})
  `UNIT_IDLE_GROUP(45, u_stepper.pass_start || u_stepper.write_valid || u_stepper.keep,
    {u_stepper.write_count, u_stepper.previous_x, u_stepper.previous_valid, u_stepper.line_overflow})
  `UNIT_IDLE_GROUP(46, 1'b1,
    {u_stepper.step_valid, u_stepper.overflow_event})

  // Span emitter
  logic input_push;

  assign input_push = u_span_emitter.edge_valid && u_span_emitter.edge_ready;

  assign group_value[47]         = GROUP_BITS'({u_span_emitter.input_entry[0], u_span_emitter.input_entry[1],
                                                u_span_emitter.input_write_pointer, u_span_emitter.input_read_pointer,
                                                u_span_emitter.input_count, u_span_emitter.edge_ready});
  assign group_flops[47]         = 2 * $bits(u_span_emitter.input_entry[0]) + 5;
  assign group_enable[47]        = 1'b1;
  assign group_enabled_flops[47] = 3 + (input_push ? $bits(u_span_emitter.input_entry[0]) + 1 : 0)
                                 + (u_span_emitter.input_pop ? 1 : 0);

  `UNIT_IDLE_GROUP(48, u_span_emitter.input_pop || u_span_emitter.raw_take,
    {u_span_emitter.depth, u_span_emitter.open_start, u_span_emitter.raw_valid, u_span_emitter.raw_is_end,
     u_span_emitter.raw_start, u_span_emitter.raw_end})
  `UNIT_IDLE_GROUP(49, 1'b1,
    {u_span_emitter.overlap_left, u_span_emitter.overlap_right, u_span_emitter.zone_enabled})
  `UNIT_IDLE_GROUP(50, u_span_emitter.finish_pending || u_span_emitter.create_pending
                       || u_span_emitter.extend_pending || u_span_emitter.end_of_line_emit,
    {u_span_emitter.pending_valid, u_span_emitter.pending_end, u_span_emitter.pending_clip_start,
     u_span_emitter.pending_right_inside, u_span_emitter.pending_queued, u_span_emitter.pending_overlap_start,
     u_span_emitter.end_of_line_second})

  assign group_value[51]         = GROUP_BITS'({u_span_emitter.word_valid, u_span_emitter.word, u_span_emitter.word_second,
                                                u_span_emitter.word_line_first, u_span_emitter.word_line});
  assign group_flops[51]         = 1 + $bits(u_span_emitter.word) + 4;
  assign group_enable[51]        = u_span_emitter.emit || u_span_emitter.word_ready;
  assign group_enabled_flops[51] = (u_span_emitter.emit ? $bits(u_span_emitter.word) + 4 : 0)
                                 + ((u_span_emitter.emit || u_span_emitter.word_ready) ? 1 : 0);

  assign group_value[52]         = GROUP_BITS'({u_span_emitter.line_first, u_span_emitter.span_count,
                                                u_span_emitter.pass_done});
  assign group_flops[52]         = 2 + $bits(u_span_emitter.span_count);
  assign group_enable[52]        = 1'b1;
  assign group_enabled_flops[52] = 1
                                 + ((u_span_emitter.pass_start || u_span_emitter.emit) ? 1 : 0)
                                 + ((u_span_emitter.pass_start || u_span_emitter.emit_span_start)
                                    ? $bits(u_span_emitter.span_count) : 0);

  // Span port
  logic [32*20-1:0] port_entry_bits;
  logic [31:0]      port_entry_load;

  for (genvar index = 0; index < 32; index++) begin : g_port_entry
    assign port_entry_bits[index*20 +: 20] = u_span_port.entry[index];
    assign port_entry_load[index]          = u_span_port.push && u_span_port.write_pointer == index;
  end

  assign group_value[53]         = GROUP_BITS'(port_entry_bits);
  assign group_flops[53]         = $bits(port_entry_bits);
  assign group_enable[53]        = port_entry_load != '0;
  assign group_enabled_flops[53] = 20 * $countones(port_entry_load);

  assign group_value[54]         = GROUP_BITS'({u_span_port.write_pointer, u_span_port.read_pointer,
                                                u_span_port.entry_count});
  assign group_flops[54]         = 16;
  assign group_enable[54]        = 1'b1;
  assign group_enabled_flops[54] = 6 + (u_span_port.push ? 5 : 0)
                                 + ((u_span_port.send || u_span_port.discard) ? 5 : 0);

  `UNIT_IDLE_GROUP(55, 1'b1,
    {u_span_port.resync, u_span_port.record_open, u_span_port.record_end_of_line,
     u_span_port.line_discarded, u_span_port.underrun_event})

  assign group_value[56]         = GROUP_BITS'({u_span_port.hold_word, u_span_port.hold_valid});
  assign group_flops[56]         = 17;
  assign group_enable[56]        = u_span_port.span_phase;
  assign group_enabled_flops[56] = u_span_port.span_phase ? (1 + (u_span_port.send ? 16 : 0)) : 0;

  // The span clock rises at the end of each core cycle with span_phase low
  `UNIT_IDLE_GROUP(57, !u_span_port.span_phase,
    {u_span_port.span_data, u_span_port.span_valid})

  // Line control
  `UNIT_IDLE_GROUP(58, 1'b1,
    {u_line_control.u_line_sync_synchronizer.sync_stage_0, u_line_control.u_line_sync_synchronizer.sync_stage_1,
     u_line_control.u_swath_sync_synchronizer.sync_stage_0, u_line_control.u_swath_sync_synchronizer.sync_stage_1,
     u_line_control.line_sync_previous, u_line_control.swath_sync_previous})
  `UNIT_IDLE_GROUP(59, 1'b1,
    {u_line_control.fill_left, u_line_control.fill_right, u_line_control.print_left, u_line_control.print_right})
  `UNIT_IDLE_GROUP(60, u_line_control.accept_swath || (u_line_control.pass_done && u_line_control.pass_last)
                       || (u_line_control.walk_done && !u_line_control.walk_last
                           && u_line_control.walk_line[8:0] == 9'd511)
                       || u_line_control.swap,
    {u_line_control.swath_active, u_line_control.swap_request, u_line_control.swap_for_swath,
     u_line_control.fill_slot, u_line_control.fill_band, u_line_control.fill_swath_number,
     u_line_control.fill_offset, u_line_control.swath_number, u_line_control.print_offset})
  `UNIT_IDLE_GROUP(61, u_line_control.accept_swath || u_line_control.walk_allowed || u_line_control.pass_allowed
                       || u_line_control.walk_done || u_line_control.pass_done || u_line_control.accept_line,
    {u_line_control.walk_line, u_line_control.walk_busy, u_line_control.walks_finished,
     u_line_control.groups_claimed, u_line_control.pass_line, u_line_control.pass_busy,
     u_line_control.release_open, u_line_control.released_count})
  `UNIT_IDLE_GROUP(62, 1'b1,
    {u_line_control.walk_start, u_line_control.pass_start, u_line_control.active_clear,
     u_line_control.sync_error_event, u_line_control.swath_done_event})

  initial begin
    name_group(0,  ASSEMBLER,    0, "word shift register (trapezoid_q)");
    name_group(1,  ASSEMBLER,    0, "word count and full");
    name_group(2,  BINNER,       0, "holding registers (y, x, slopes)");
    name_group(3,  BINNER,       0, "multiplier and bucket word");
    name_group(4,  BINNER,       0, "state and step count");
    name_group(5,  BINNER,       0, "decision and allocation (alloc_q)");
    name_group(6,  BINNER,       0, "event registers");
    name_group(7,  EDGE_STORE,   0, "bank enables and write strobes");
    name_group(8,  EDGE_STORE,   1, "slot addresses");
    name_group(9,  EDGE_STORE,   1, "edge field registers");
    name_group(10, EDGE_STORE,   1, "drained bank pipe");
    name_group(11, EDGE_STORE,   1, "read capture, four macros");
    name_group(12, BUCKET_HEADS, 0, "sweep busy and address");
    name_group(13, BUCKET_HEADS, 0, "bank enables and write strobes");
    name_group(14, BUCKET_HEADS, 1, "bank addresses and write data");
    name_group(15, BUCKET_HEADS, 1, "read bank and served pipes");
    name_group(16, BUCKET_HEADS, 1, "read capture, two macros");
    name_group(17, STITCH_LIST,  0, "macro request registers");
    name_group(18, STITCH_LIST,  0, "word B of an append");
    name_group(19, STITCH_LIST,  0, "head words (head_word_a, head_word_b)");
    name_group(20, STITCH_LIST,  0, "word B pending, fetch flags and read pipes");
    name_group(21, STITCH_LIST,  0, "head, tail and count");
    name_group(22, STITCH_LIST,  1, "read capture, one macro");
    name_group(23, WALKER,       0, "state and read pipe");
    name_group(24, WALKER,       0, "slot, line and remaining count");
    name_group(25, WALKER,       0, "edge word");
    name_group(26, WALKER,       0, "edge valid and walk done");
    name_group(27, SORT_NETWORK, 0, "collect lanes");
    name_group(28, SORT_NETWORK, 0, "stage lanes");
    name_group(29, SORT_NETWORK, 0, "collect count and stage flags");
    name_group(30, GROUP_BUFFER, 0, "group lanes");
    name_group(31, GROUP_BUFFER, 0, "read indexes");
    name_group(32, GROUP_BUFFER, 0, "state, write pointer and loaded flags");
    name_group(33, MERGE,        1, "pair lanes (pair_lane)");
    name_group(34, MERGE,        1, "new head (new_lane)");
    name_group(35, MERGE,        0, "output edge (merged_edge)");
    name_group(36, MERGE,        0, "pass, output valid and stale flags");
    name_group(37, ACTIVE_LIST,  0, "prefetch entries (entry)");
    name_group(38, ACTIVE_LIST,  0, "read count and index");
    name_group(39, ACTIVE_LIST,  0, "side and list count");
    name_group(40, ACTIVE_LIST,  0, "bank enables");
    name_group(41, ACTIVE_LIST,  0, "side addresses and write data");
    name_group(42, ACTIVE_LIST,  0, "read pipe and prefetch pointers");
    name_group(43, ACTIVE_LIST,  1, "read capture, four macros");
    name_group(44, STEPPER,      0, "step registers (step_x, step_rest)");
    name_group(45, STEPPER,      0, "write count, previous x and overflow");
    name_group(46, STEPPER,      0, "step valid and overflow event");
    name_group(47, SPAN_EMITTER, 0, "input skid buffer");
    name_group(48, SPAN_EMITTER, 0, "depth stage and raw span");
    name_group(49, SPAN_EMITTER, 1, "overlap zone limits");
    name_group(50, SPAN_EMITTER, 0, "pending span");
    name_group(51, SPAN_EMITTER, 0, "output word");
    name_group(52, SPAN_EMITTER, 0, "line first, span count and pass done");
    name_group(53, SPAN_PORT,    0, "FIFO entries");
    name_group(54, SPAN_PORT,    0, "FIFO pointers and count");
    name_group(55, SPAN_PORT,    0, "record state and underrun event");
    name_group(56, SPAN_PORT,    0, "holding register");
    name_group(57, SPAN_PORT,    0, "pin registers (span clock)");
    name_group(58, LINE_CONTROL, 1, "sync synchronizers and edge registers");
    name_group(59, LINE_CONTROL, 1, "fill and print windows");
    name_group(60, LINE_CONTROL, 0, "swath and band registers");
    name_group(61, LINE_CONTROL, 0, "per-line registers (walk_line, pass_line, released_count)");
    name_group(62, LINE_CONTROL, 0, "walk and pass strobes, events");
    name_group(63, ASSEMBLER,    0, "framing event");
  end

  // Macros
  assign macro_enable[0]  = u_edge_store.u_bank_0.enable;
  assign macro_write[0]   = u_edge_store.u_bank_0.write;
  assign macro_enable[1]  = u_edge_store.u_bank_1.enable;
  assign macro_write[1]   = u_edge_store.u_bank_1.write;
  assign macro_enable[2]  = u_edge_store.u_bank_2.enable;
  assign macro_write[2]   = u_edge_store.u_bank_2.write;
  assign macro_enable[3]  = u_edge_store.u_bank_3.enable;
  assign macro_write[3]   = u_edge_store.u_bank_3.write;
  assign macro_enable[4]  = u_bucket_heads.u_bank_0.enable;
  assign macro_write[4]   = u_bucket_heads.u_bank_0.write;
  assign macro_enable[5]  = u_bucket_heads.u_bank_1.enable;
  assign macro_write[5]   = u_bucket_heads.u_bank_1.write;
  assign macro_enable[6]  = u_stitch_list.u_bank_0.enable;
  assign macro_write[6]   = u_stitch_list.u_bank_0.write;
  assign macro_enable[7]  = u_active_list.u_bank_0.enable;
  assign macro_write[7]   = u_active_list.u_bank_0.write;
  assign macro_enable[8]  = u_active_list.u_bank_1.enable;
  assign macro_write[8]   = u_active_list.u_bank_1.write;
  assign macro_enable[9]  = u_active_list.u_bank_2.enable;
  assign macro_write[9]   = u_active_list.u_bank_2.write;
  assign macro_enable[10] = u_active_list.u_bank_3.enable;
  assign macro_write[10]  = u_active_list.u_bank_3.write;

  initial begin
    macro_name[0]  = "edge store bank 0";
    macro_name[1]  = "edge store bank 1";
    macro_name[2]  = "edge store bank 2";
    macro_name[3]  = "edge store bank 3";
    macro_name[4]  = "bucket heads bank 0";
    macro_name[5]  = "bucket heads bank 1";
    macro_name[6]  = "stitch list";
    macro_name[7]  = "active list bank 0";
    macro_name[8]  = "active list bank 1";
    macro_name[9]  = "active list bank 2";
    macro_name[10] = "active list bank 3";
    for (int macro = 0; macro < MACROS; macro++) begin
      macro_unit[macro] = (macro < 4) ? EDGE_STORE : (macro < 6) ? BUCKET_HEADS : (macro < 7) ? STITCH_LIST : ACTIVE_LIST;
    end
  end

  // Counters
  // The phase index is 0 before the first line, 1 inside line windows and
  // 2 after the last one.
  longint run_cycles;
  longint phase_cycles [3];
  longint unit_idle_phase [UNITS][3];
  longint unit_unknown [UNITS];
  longint unit_quiet_phase [UNITS][3];
  longint quiet_cycles [3];
  longint unit_missed [UNITS];
  longint group_enable_phase [GROUPS][3];
  longint group_flop_phase [GROUPS][3];
  longint group_change_phase [GROUPS][3];
  longint group_unknown [GROUPS];
  longint macro_enable_phase [MACROS][3];
  longint macro_read_phase [MACROS][3];

  int     line_count;
  int     line_first_cycle [MAX_LINES];
  int     line_length [MAX_LINES];
  int     line_idle [MAX_LINES][UNITS];
  int     line_quiet [MAX_LINES][UNITS];
  int     line_quiet_cycles [MAX_LINES];
  bit     window_open;
  int     window_cycle;
  int     missed_shown;

  logic [GROUP_BITS-1:0] group_previous [GROUPS];
  logic  idle_previous [UNITS];
  bit    sampled;
  int    phase;
  int    phase_previous;
  int    line_previous;
  bit    unit_changed [UNITS];
  bit    macro_used [UNITS];
  bit    macro_used_previous [UNITS];

  initial begin
    run_cycles   = 0;
    line_count   = 0;
    window_open  = 0;
    window_cycle = 0;
    missed_shown = 0;
    sampled        = 0;
    phase_previous = 0;
    line_previous  = -1;
    for (int index = 0; index < 3; index++) begin
      phase_cycles[index] = 0;
      quiet_cycles[index] = 0;
      for (int unit = 0; unit < UNITS; unit++) begin
        unit_idle_phase[unit][index]  = 0;
        unit_quiet_phase[unit][index] = 0;
      end
      for (int group = 0; group < GROUPS; group++) begin
        group_enable_phase[group][index] = 0;
        group_flop_phase[group][index]   = 0;
        group_change_phase[group][index] = 0;
      end
      for (int macro = 0; macro < MACROS; macro++) begin
        macro_enable_phase[macro][index] = 0;
        macro_read_phase[macro][index]   = 0;
      end
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_unknown[unit]        = 0;
      unit_missed[unit]         = 0;
      macro_used_previous[unit] = 0;
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_unknown[group] = 0;
    end
  end

  // Sample each cycle in its middle, when every register and enable is settled
  always @(negedge clock) begin
    if (reset_n === 1'b1) begin
      run_cycles++;

      // Open and close line windows
      if (window_open && window_cycle == LINE_CYCLES) begin
        window_open = 0;
      end
      if (u_line_control.accept_line === 1'b1) begin
        if (line_count < MAX_LINES) begin
          line_first_cycle[line_count] = int'(run_cycles);
          line_length[line_count]      = 0;
          line_quiet_cycles[line_count] = 0;
          for (int unit = 0; unit < UNITS; unit++) begin
            line_idle[line_count][unit]  = 0;
            line_quiet[line_count][unit] = 0;
          end
        end
        line_count++;
        window_open  = 1;
        window_cycle = 0;
      end
      phase = window_open ? 1 : (line_count == 0 ? 0 : 2);
      phase_cycles[phase]++;
      if (window_open) begin
        window_cycle++;
        if (line_count <= MAX_LINES) line_length[line_count-1]++;
      end

      // Units
      for (int unit = 0; unit < UNITS; unit++) begin
        if (idle[unit] === 1'b1) begin
          unit_idle_phase[unit][phase]++;
          if (window_open && line_count <= MAX_LINES) line_idle[line_count-1][unit]++;
        end else if (idle[unit] !== 1'b0) begin
          unit_unknown[unit]++;
        end
      end

      // Groups, with a change blamed on the cycle before it
      for (int unit = 0; unit < UNITS; unit++) begin
        unit_changed[unit] = 0;
        macro_used[unit]   = 0;
      end
      for (int group = 0; group < GROUPS; group++) begin
        if (group_used[group]) begin
          if (group_enable[group] === 1'b1) begin
            group_enable_phase[group][phase]++;
          end else if (group_enable[group] !== 1'b0) begin
            group_unknown[group]++;
          end
          group_flop_phase[group][phase] += group_enabled_flops[group];
          if (sampled && group_value[group] !== group_previous[group]) begin
            group_change_phase[group][phase]++;
            unit_changed[group_unit[group]] = 1;
            if (!group_follows[group] && idle_previous[group_unit[group]] === 1'b1) begin
              unit_missed[group_unit[group]]++;
              if (missed_shown < 20) begin
                $display("UNIT_IDLE missed cycle %0d unit %0d group %0d | %s | %s",
                         run_cycles, group_unit[group], group, unit_name[group_unit[group]], group_name[group]);
                missed_shown++;
              end
            end
          end
        end
      end

      // Macros
      for (int macro = 0; macro < MACROS; macro++) begin
        if (macro_enable[macro] !== 1'b0) macro_used[macro_unit[macro]] = 1;
        if (macro_enable[macro] === 1'b1) begin
          macro_enable_phase[macro][phase]++;
          if (macro_write[macro] !== 1'b1) macro_read_phase[macro][phase]++;
          if (idle[macro_unit[macro]] === 1'b1) begin
            unit_missed[macro_unit[macro]]++;
            if (missed_shown < 20) begin
              $display("UNIT_IDLE missed cycle %0d unit %0d macro %0d | %s | %s",
                       run_cycles, macro_unit[macro], macro, unit_name[macro_unit[macro]], macro_name[macro]);
              missed_shown++;
            end
          end
        end
      end

      // Cycles before this one in which nothing of a unit changed
      if (sampled) begin
        quiet_cycles[phase_previous]++;
        if (line_previous >= 0) line_quiet_cycles[line_previous]++;
        for (int unit = 0; unit < UNITS; unit++) begin
          if (!unit_changed[unit] && !macro_used_previous[unit]) begin
            unit_quiet_phase[unit][phase_previous]++;
            if (line_previous >= 0) line_quiet[line_previous][unit]++;
          end
        end
      end

      for (int unit = 0; unit < UNITS; unit++) macro_used_previous[unit] = macro_used[unit];
      phase_previous = phase;
      line_previous  = (window_open && line_count <= MAX_LINES) ? line_count - 1 : -1;
      for (int group = 0; group < GROUPS; group++) group_previous[group] = group_value[group];
      for (int unit = 0; unit < UNITS; unit++) idle_previous[unit] = idle[unit];
      sampled = 1;
    end else begin
      sampled = 0;
    end
  end

  // Report the counts
  final begin
    $display("UNIT_IDLE run cycles %0d before %0d lines %0d after %0d windows %0d line_cycles %0d group_width %0d",
             run_cycles, phase_cycles[0], phase_cycles[1], phase_cycles[2], line_count, LINE_CYCLES, GROUP_WIDTH);
    $display("UNIT_IDLE quiet cycles %0d %0d %0d", quiet_cycles[0], quiet_cycles[1], quiet_cycles[2]);
    for (int line = 0; line < line_count && line < MAX_LINES; line++) begin
      string counts;
      string quiet_counts;
      counts       = "";
      quiet_counts = "";
      for (int unit = 0; unit < UNITS; unit++) begin
        counts       = {counts, $sformatf(" %0d", line_idle[line][unit])};
        quiet_counts = {quiet_counts, $sformatf(" %0d", line_quiet[line][unit])};
      end
      $display("UNIT_IDLE line %0d first %0d cycles %0d idle%s quiet_cycles %0d quiet%s", line, line_first_cycle[line],
               line_length[line], counts, line_quiet_cycles[line], quiet_counts);
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      $display("UNIT_IDLE unit %0d idle %0d %0d %0d quiet %0d %0d %0d unknown %0d missed %0d | %s | %s", unit,
               unit_idle_phase[unit][0], unit_idle_phase[unit][1], unit_idle_phase[unit][2],
               unit_quiet_phase[unit][0], unit_quiet_phase[unit][1], unit_quiet_phase[unit][2],
               unit_unknown[unit], unit_missed[unit], unit_name[unit], unit_rule[unit]);
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (group_used[group]) begin
        $display("UNIT_IDLE group %0d unit %0d flops %0d follows %0d enable %0d %0d %0d flop_cycles %0d %0d %0d change %0d %0d %0d unknown %0d | %s",
                 group, group_unit[group], group_flops[group], group_follows[group],
                 group_enable_phase[group][0], group_enable_phase[group][1], group_enable_phase[group][2],
                 group_flop_phase[group][0], group_flop_phase[group][1], group_flop_phase[group][2],
                 group_change_phase[group][0], group_change_phase[group][1], group_change_phase[group][2],
                 group_unknown[group], group_name[group]);
      end
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("UNIT_IDLE macro %0d unit %0d enable %0d %0d %0d read %0d %0d %0d | %s", macro, macro_unit[macro],
               macro_enable_phase[macro][0], macro_enable_phase[macro][1], macro_enable_phase[macro][2],
               macro_read_phase[macro][0], macro_read_phase[macro][1], macro_read_phase[macro][2],
               macro_name[macro]);
    end
    $display("UNIT_IDLE end");
  end

endmodule

bind rss_core rss_unit_idle_monitor #(
  .GROUP_WIDTH (GROUP_WIDTH)
) u_unit_idle_monitor (
  .clock   (core_clk),
  .reset_n (core_reset_n)
);
