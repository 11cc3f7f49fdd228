// Madaripuro-RSS chip testbench

`timescale 1ns/1ps

module rss_chip_tb #(
  parameter int GROUP_WIDTH = 8
);
  import rss_model_pkg::*;

  // Pads
  logic core_clk;
  logic rst_n;
  logic fig_clk;
  logic [15:0] fig_data;
  logic fig_valid;
  wire fig_ready;
  wire [15:0] span_data;
  wire span_valid;
  wire span_clk;
  logic line_sync;
  logic swath_sync;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  logic scan_en;
  logic test_mode;
  wire irq;
  wire bist_done;
  wire bist_fail;

  // Chip at the bench's group width
  // Sign-off builds the chip as it stands and refuses a bench that overrides
  // its parameters, so the override is compiled only where the group-width
  // target defines RSS_BENCH_GROUP_WIDTH.
`ifdef RSS_BENCH_GROUP_WIDTH
  rss_chip #(
    .GROUP_WIDTH(GROUP_WIDTH)
  ) dut (
`else
  rss_chip dut (
`endif
    .core_clk(core_clk),
    .rst_n(rst_n),
    .fig_clk(fig_clk),
    .fig_data(fig_data),
    .fig_valid(fig_valid),
    .fig_ready(fig_ready),
    .span_data(span_data),
    .span_valid(span_valid),
    .span_clk(span_clk),
    .line_sync(line_sync),
    .swath_sync(swath_sync),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .irq(irq),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Run settings
  real period_ns = 8.62;
  string test_name = "workload";
  int seed = 1;
  int max_errors = 1;
  int minimum_gap = 200;
  longint watchdog_cycles = 4000000;
  int latency_limit = 24;
  int group_width = 8;

  rss_model model;

  // Errors and progress
  int error_count = 0;
  string first_error = "";

  function automatic string stamp();
    return $sformatf("[%0.1f ns, cycle %0d]", $realtime, cycle);
  endfunction

  function automatic void note(string message);
    $display("%s %s", stamp(), message);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("%s ERROR %s", stamp(), message);
    if (first_error == "") first_error = message;
    if (error_count >= max_errors) begin
      $display("BENCH FAIL %s", first_error);
      $error("%s", first_error);
      $finish;
    end
  endfunction

  // Bench random numbers, independent of the simulator's generator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Core clock and cycle count
  longint cycle = 0;

  initial begin
    core_clk = 0;
    #(1.7);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic wait_cycles(int count);
    #(count * period_ns);
  endtask

  function automatic int cycles_since(realtime start);
    return int'($ceil(($realtime - start) / period_ns));
  endfunction

  // Watchdog
  initial begin
    #1;
    #(watchdog_cycles * period_ns);
    fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ------------------------------------------------------------------
  // Figure port host

  logic [15:0] figure_queue[$];
  longint figure_sent = 0;
  longint figure_queued = 0;
  longint figure_limit = -1;
  int figure_stall_percent = 0;
  bit figure_ready_sample = 0;
  bit figure_ready_must_be_low = 0;
  longint figure_edge = 0;
  longint figure_ready_rise_edge = -1;
  longint figure_first_transfer_edge = -1;
  realtime figure_ready_rise_time = 0;
  longint band_last_word[longint];

  initial begin
    fig_clk = 0;
    fig_valid = 0;
    fig_data = 16'h0000;
    #(3.3);
    forever begin
      fig_clk = 1;
      figure_edge++;

      // Transfer where both were high before the edge
      if (fig_valid && figure_ready_sample) begin
        if (figure_queue.size() > 0) void'(figure_queue.pop_front());
        figure_sent++;
        if (figure_first_transfer_edge < 0) figure_first_transfer_edge = figure_edge;
      end
      #(2.0);

      // Offer the next word
      if (figure_queue.size() > 0 && (figure_limit < 0 || figure_sent < figure_limit) &&
          random_range(0, 99) >= figure_stall_percent) begin
        fig_valid = 1;
        fig_data = figure_queue[0];
      end else begin
        fig_valid = 0;
        fig_data = 16'(random_word());
      end
      #(3.0);
      fig_clk = 0;
      #(4.5);

      // Sample fig_ready just before the next edge
      if (fig_ready && !figure_ready_sample && figure_ready_rise_edge < 0) begin
        figure_ready_rise_edge = figure_edge + 1;
        figure_ready_rise_time = $realtime;
      end
      figure_ready_sample = fig_ready;
      if (figure_ready_must_be_low && fig_ready) fail("fig_ready high while the figure port must be held off");
      #(0.5);
    end
  end

  task automatic queue_word(logic [15:0] word);
    figure_queue.push_back(word);
    figure_queued++;
  endtask

  // Send a trapezoid through the model and onto the pins
  task automatic send_trapezoid(trapezoid_t shape);
    decision_t decision;
    decision = model.add(shape);
    for (int index = 0; index < 7; index++) queue_word(trapezoid_word(shape, index));
    if (decision.rejection != EVENT_LATE) band_last_word[longint'(decision.swath) * 256 + decision.band] = figure_queued;
    if (decision.rejection != NO_EVENT || decision.copy_dropped)
      note($sformatf("trapezoid lines %0d to %0d at x %0d to %0d: event %0d expected", shape.y_first, shape.y_last,
                     shape.x_left, shape.x_right, decision.copy_dropped ? EVENT_STITCH_FULL : decision.rejection));
  endtask

  // Drop every queued word after a reset of the figure path
  task automatic figure_flush();
    figure_queue.delete();
    figure_queued = figure_sent;
    figure_limit = -1;
    fig_valid = 0;
  endtask

  // Arm the check that the first word goes in the first cycle after fig_ready rises
  task automatic figure_watch_restart();
    figure_ready_rise_edge = -1;
    figure_first_transfer_edge = -1;
  endtask

  task automatic figure_check_restart(string what);
    longint deadline;
    deadline = cycle + 20000;
    while ((figure_ready_rise_edge < 0 || figure_first_transfer_edge < 0) && cycle < deadline) wait_cycles(4);
    if (figure_ready_rise_edge < 0) fail($sformatf("%s: fig_ready never rose", what));
    else if (figure_first_transfer_edge != figure_ready_rise_edge)
      fail($sformatf("%s: first word taken at fig_clk edge %0d, fig_ready rose before edge %0d",
                     what, figure_first_transfer_edge, figure_ready_rise_edge));
    else note($sformatf("%s: first word taken at the first fig_clk edge after fig_ready rose", what));
  endtask

  task automatic wait_figure_sent(longint count, string what);
    longint deadline;
    deadline = cycle + 200000;
    while (figure_sent < count && cycle < deadline) wait_cycles(8);
    if (figure_sent < count) fail($sformatf("%s: host words not accepted (%0d of %0d)", what, figure_sent, count));
  endtask

  task automatic wait_figure_ready(string what, int limit, output int waited);
    longint start;
    start = cycle;
    while (!fig_ready && cycle - start < limit) @(posedge core_clk);
    waited = int'(cycle - start);
    if (!fig_ready) fail($sformatf("%s: fig_ready still low after %0d cycles", what, limit));
  endtask

  // ------------------------------------------------------------------
  // SPI host, mode 0, 20 MHz

  localparam real SPI_HALF = 25.0;

  // First frame at least 50 ns after rst_n rises
  localparam real SPI_AFTER_RESET = 50.0;
  realtime spi_edge24_time = 0;

  // Frames are driven by one process and requested by a short task.
  // The simulator inlines a task at every call, and a frame loop inlined
  // at each register access made the build take a quarter of an hour.
  logic [31:0] spi_request_bits;
  int spi_request_clocks;
  int spi_request_stop;
  bit spi_request_early_cs;
  bit spi_request_pending = 0;
  logic [31:0] spi_response;

  initial begin
    logic [31:0] bits_in;
    forever begin
      wait (spi_request_pending);
      if (spi_miso !== 1'b0) fail("spi_miso not low between frames");
      bits_in = 0;
      spi_cs_n = 0;
      spi_mosi = spi_request_bits[spi_request_clocks - 1];
      #(SPI_HALF - 1.0);
      for (int edge_number = 1; edge_number <= spi_request_stop; edge_number++) begin
        bits_in = {bits_in[30:0], spi_miso};
        #(1.0);
        spi_sclk = 1;
        if (edge_number == 24) spi_edge24_time = $realtime;
        #(SPI_HALF);
        spi_sclk = 0;
        if (edge_number == spi_request_stop && spi_request_early_cs) spi_cs_n = 1;
        #(5.0);
        if (edge_number < spi_request_clocks) spi_mosi = spi_request_bits[spi_request_clocks - 1 - edge_number];
        #(SPI_HALF - 6.0);
      end
      #(1.0);
      spi_cs_n = 1;
      spi_mosi = 0;
      #(2.0 * SPI_HALF);
      spi_response = bits_in;
      spi_request_pending = 0;
    end
  end

  task automatic spi_frame(input logic [31:0] bits_out, input int clocks, input int stop_after,
                           input bit cs_at_last_fall, output logic [31:0] bits_in);
    wait (!spi_request_pending);
    spi_request_bits = bits_out;
    spi_request_clocks = clocks;
    spi_request_stop = stop_after;
    spi_request_early_cs = cs_at_last_fall;
    spi_request_pending = 1;
    wait (!spi_request_pending);
    bits_in = spi_response;
  endtask

  task automatic register_write(logic [6:0] address, logic [15:0] value);
    logic [31:0] bits_in;
    spi_frame({8'h00, 1'b0, address, value}, 24, 24, 1'b0, bits_in);
    if (bits_in[23:0] != 0) fail($sformatf("spi_miso not low during a write to 0x%02h", address));
  endtask

  task automatic register_read(logic [6:0] address, output logic [15:0] value);
    logic [31:0] bits_in;
    spi_frame({1'b1, address, 24'h000000}, 32, 32, 1'b0, bits_in);
    if (bits_in[31:16] != 0) fail($sformatf("spi_miso not low before the data of a read of 0x%02h", address));
    value = bits_in[15:0];
  endtask

  task automatic register_expect(logic [6:0] address, logic [15:0] expected, logic [15:0] mask, string what);
    logic [15:0] value;
    register_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h (mask 0x%04h)", what, address, value, expected, mask));
  endtask

  // ------------------------------------------------------------------
  // Accesses aimed at one core cycle

  // Edges are counted in the clock's own process, so a task that runs
  // between edges always reads the number of the last one.
  longint edge_number = 0;
  realtime edge_time = 0;

  always @(posedge core_clk) begin
    edge_number = edge_number + 1;
    edge_time = $realtime;
  end

  function automatic realtime time_of_edge(longint number);
    return edge_time + (number - edge_number) * period_ns;
  endfunction

  // Registered pins are sampled at the falling edge, so each level belongs
  // to the rising edge that launched it.
  bit done_level = 0;
  bit irq_level = 0;
  longint done_rise_edge = -1;
  longint done_fall_edge = -1;
  longint irq_rise_edge = -1;
  bit irq_watch = 0;
  longint irq_drop_edge = -1;

  always @(negedge core_clk) begin
    if (bist_done === 1'b1 && !done_level) done_rise_edge = edge_number;
    if (bist_done !== 1'b1 && done_level) done_fall_edge = edge_number;
    done_level = (bist_done === 1'b1);
    if (irq === 1'b1 && !irq_level) irq_rise_edge = edge_number;
    irq_level = (irq === 1'b1);
    if (irq_watch && irq !== 1'b1 && irq_drop_edge < 0) irq_drop_edge = edge_number;
  end

  // Start a frame whose request the core takes at the given edge
  // The completing sclk edge (the 8th of a read, the 24th of a write) comes
  // half a period after edge take_edge - 4. The request toggle passes the two
  // synchronizer stages at the next two edges, the command register loads at
  // the third, and the register file acts at the fourth, take_edge. A read
  // returns the registers as they stood just before that edge.
  task automatic spi_launch_at(input logic [31:0] bits_out, input int clocks, input longint take_edge);
    realtime completing;
    realtime start;
    int completing_edge;
    completing_edge = (clocks == 32) ? 8 : 24;
    completing = time_of_edge(take_edge - 4) + period_ns / 2.0;
    start = completing - SPI_HALF * (2 * completing_edge - 1);
    wait (!spi_request_pending);
    if (start < $realtime) begin
      fail($sformatf("frame for edge %0d must start %0.1f ns ago", take_edge, $realtime - start));
      start = $realtime;
    end
    #(start - $realtime);
    spi_request_bits = bits_out;
    spi_request_clocks = clocks;
    spi_request_stop = clocks;
    spi_request_early_cs = 1'b0;
    spi_request_pending = 1;
  endtask

  task automatic spi_collect(output logic [31:0] bits_in);
    wait (!spi_request_pending);
    bits_in = spi_response;
  endtask

  task automatic register_write_at(logic [6:0] address, logic [15:0] value, longint take_edge);
    logic [31:0] bits_in;
    spi_launch_at({8'h00, 1'b0, address, value}, 24, take_edge);
    spi_collect(bits_in);
  endtask

  task automatic register_read_at(logic [6:0] address, longint take_edge, output logic [15:0] value);
    logic [31:0] bits_in;
    spi_launch_at({1'b1, address, 24'h000000}, 32, take_edge);
    spi_collect(bits_in);
    value = bits_in[15:0];
  endtask

  // Wait until just after the given edge has passed
  task automatic wait_past_edge(longint number);
    realtime target;
    target = time_of_edge(number) + period_ns / 2.0;
    if (target > $realtime) #(target - $realtime);
  endtask

  // Check the aim on a pin: irq rises one cycle after EVENT_ENABLE is written
  task automatic aim_calibrate(string what);
    longint take_edge;
    queue_word(16'h1234);
    bench_events[EVENT_FRAMING] = 1'b1;
    wait_figure_sent(figure_queued, "framing word");
    wait_cycles(100);
    take_edge = edge_number + 300;
    irq_rise_edge = -1;
    register_write_at(REG_EVENT_ENABLE, 16'h0001, take_edge);
    wait_past_edge(take_edge + 2);
    if (irq_rise_edge != take_edge + 1)
      fail($sformatf("%s: EVENT_ENABLE aimed at edge %0d, irq rose at edge %0d instead of %0d",
                     what, take_edge, irq_rise_edge, take_edge + 1));
    else note($sformatf("%s: EVENT_ENABLE taken at edge %0d as aimed, irq rose one edge later", what, take_edge));
    register_write(REG_EVENT_ENABLE, 16'h0000);
    register_write(REG_EVENTS, EVENT_MASK);
    bench_events = 0;
    model.events = 0;
  endtask

  // Start BIST at an edge; a start while bist_done is high shows on the pin
  task automatic bist_start_at(longint take_edge, string what);
    bit done_before;
    done_before = (bist_done === 1'b1);
    done_fall_edge = -1;
    register_write_at(REG_BIST_CONTROL, 16'h0001, take_edge);
    forget_job(0);
    figure_flush();
    wait_past_edge(take_edge + 2);
    if (done_before && done_fall_edge != take_edge + 1)
      fail($sformatf("%s: BIST start aimed at edge %0d, bist_done fell at edge %0d instead of %0d",
                     what, take_edge, done_fall_edge, take_edge + 1));
    bench_events[EVENT_BIST_DONE] = 1'b1;
  endtask

  // Wait for bist_done and check the edge at which it rose
  task automatic wait_done_edge(longint expected, string what);
    longint deadline;
    deadline = cycle + 20000;
    while (bist_done !== 1'b1 && cycle < deadline) wait_cycles(1);
    wait_cycles(1);
    if (bist_done !== 1'b1) fail($sformatf("%s: bist_done did not rise", what));
    else if (expected >= 0 && done_rise_edge != expected)
      fail($sformatf("%s: bist_done rose at edge %0d, expected edge %0d", what, done_rise_edge, expected));
  endtask

  // Length of a BIST run, from the edge that takes the start to bist_done
  task automatic bist_run_length(output longint length);
    longint take_edge;
    take_edge = edge_number + 300;
    done_rise_edge = -1;
    bist_start_at(take_edge, "first BIST");
    wait_done_edge(-1, "first BIST");
    length = done_rise_edge - take_edge;
    note($sformatf("bist: bist_done rose %0d edges after the edge that took the start", length));
    if (length != BIST_RUN_CYCLES)
      fail($sformatf("BIST run of %0d cycles from the edge that took the start, expected %0d", length, BIST_RUN_CYCLES));
    check_bist_result();
  endtask

  // ------------------------------------------------------------------
  // Line and swath syncs

  typedef struct {
    int swath;
    int line;
    bit expect_output;
    bit underrun;
    realtime sync_time;
    bit printed;
    int spans_at_next_sync;
  } sync_record_t;

  sync_record_t syncs[$];
  int spans_done[$];
  int print_swath = -1;
  int next_line = 0;
  bit swath_running = 0;
  realtime last_sync_time = 0;
  int fixed_gap = 0;
  int random_extra_gap = 0;
  bit underrun_lines[longint];
  logic [15:0] bench_events = 0;

  function automatic longint line_key(int swath, int y);
    return longint'(swath) * 65536 + longint'(y);
  endfunction

  task automatic pulse_swath_sync();
    swath_sync = 1;
    #(3 * period_ns + 0.37);
    swath_sync = 0;
    #(3 * period_ns);
  endtask

  // Start printing a swath once its band 0 is binned
  task automatic start_swath_now(int swath);
    if (band_last_word.exists(longint'(swath) * 256)) wait_figure_sent(band_last_word[longint'(swath) * 256], "band 0 before swath_sync");
    wait_cycles(300);
    note($sformatf("swath_sync for swath %0d (window %0d to %0d)", swath, model.window_left(swath), model.window_right(swath)));
    pulse_swath_sync();
    model.advance_for_print(swath, 0);
    print_swath = swath;
    next_line = 0;
    swath_running = 1;
    wait_cycles(300 + random_range(0, 40));
  endtask

  // Trapezoids of the next band must be in three lines before it starts
  task automatic check_band_deadline(int swath, int y);
    int band;
    band = band_of(y + 3);
    if (band > band_of(y) && band_last_word.exists(longint'(swath) * 256 + band))
      wait_figure_sent(band_last_word[longint'(swath) * 256 + band], $sformatf("band %0d deadline", band));
  endtask

  task automatic sync_now();
    sync_record_t record;
    record.swath = print_swath;
    record.line = next_line;
    record.expect_output = swath_running && print_swath >= 0 && next_line < model.swath_lines;
    record.underrun = underrun_lines.exists(line_key(print_swath, next_line));
    record.printed = 0;
    record.spans_at_next_sync = 0;
    if (record.expect_output) begin
      check_band_deadline(print_swath, next_line);
      model.advance_for_print(print_swath, next_line);
    end
    if (syncs.size() > 0) syncs[syncs.size() - 1].spans_at_next_sync = spans_done[syncs.size() - 1];
    line_sync = 1;
    record.sync_time = $realtime;
    last_sync_time = $realtime;
    syncs.push_back(record);
    spans_done.push_back(0);
    next_line++;
    #(3 * period_ns + 0.21);
    line_sync = 0;
  endtask

  // Cycles from the sync of line y to the next sync
  function automatic int line_gap(int swath, int y);
    line_result result;
    int gap;
    int words;
    if (fixed_gap > 0) return fixed_gap;
    gap = minimum_gap;
    if (swath >= 0 && y >= 0 && y < model.swath_lines) begin
      result = model.line(swath, y);
      words = 2 * result.spans.size() + 2;
      if (result.cut >= 0) words += result.live_edges;
      if (2 * words + 120 > gap) gap = 2 * words + 120;
      if (result.live_edges + result.new_edges + 200 > gap) gap = result.live_edges + result.new_edges + 200;
    end
    if (swath >= 0 && y + 1 >= 0 && y + 1 < model.swath_lines) begin
      result = model.line(swath, y + 1);
      if (result.live_edges + result.new_edges + 200 > gap) gap = result.live_edges + result.new_edges + 200;
    end
    return gap + random_range(0, random_extra_gap);
  endfunction

  task automatic wait_gap_now(int gap);
    realtime target;
    target = last_sync_time + gap * period_ns;
    if (fixed_gap == 0) target += (random_word() % 1000) * period_ns / 1000.0;
    if (target > $realtime) #(target - $realtime);
  endtask

  // Print lines of the running swath
  task automatic print_now(int count);
    for (int index = 0; index < count; index++) begin
      if (syncs.size() > 0 && next_line > 0) wait_gap_now(line_gap(print_swath, next_line - 1));
      sync_now();
      if (next_line % 256 == 0) note($sformatf("swath %0d line %0d", print_swath, next_line - 1));
    end
  endtask

  // Print the rest of the swath and wait until it is done
  task automatic finish_now();
    logic [15:0] status;
    longint deadline;
    if (model.swath_lines > next_line) print_now(model.swath_lines - next_line);
    wait_gap_now(line_gap(print_swath, next_line - 1));
    output_done_now("end of swath");
    deadline = cycle + 20000;
    status = STATUS_SWATH_ACTIVE;
    while ((status & STATUS_SWATH_ACTIVE) != 0 && cycle < deadline) register_read(REG_STATUS, status);
    if ((status & STATUS_SWATH_ACTIVE) != 0) fail($sformatf("SWATH_ACTIVE still set after the last line of swath %0d", print_swath));
    bench_events[EVENT_SWATH_DONE] = 1'b1;
    swath_running = 0;
    note($sformatf("swath %0d done", print_swath));
  endtask

  // Sync sequences run in one process for the same reason as the SPI frames
  localparam int LINES_SYNC = 0;
  localparam int LINES_PRINT = 1;
  localparam int LINES_START = 2;
  localparam int LINES_FINISH = 3;
  localparam int LINES_GAP = 4;
  localparam int LINES_DONE = 5;
  int line_command;
  int line_argument;
  string line_text;
  bit line_request_pending = 0;

  initial begin
    forever begin
      wait (line_request_pending);
      case (line_command)
        LINES_SYNC: sync_now();
        LINES_PRINT: print_now(line_argument);
        LINES_START: start_swath_now(line_argument);
        LINES_FINISH: finish_now();
        LINES_GAP: wait_gap_now(line_argument);
        default: output_done_now(line_text);
      endcase
      line_request_pending = 0;
    end
  end

  task automatic line_request(int command, int argument, string text);
    wait (!line_request_pending);
    line_command = command;
    line_argument = argument;
    line_text = text;
    line_request_pending = 1;
    wait (!line_request_pending);
  endtask

  task automatic issue_line_sync();
    line_request(LINES_SYNC, 0, "");
  endtask

  task automatic print_lines(int count);
    line_request(LINES_PRINT, count, "");
  endtask

  task automatic print_until(int last_line);
    if (last_line >= next_line) line_request(LINES_PRINT, last_line - next_line + 1, "");
  endtask

  task automatic start_swath(int swath);
    line_request(LINES_START, swath, "");
  endtask

  task automatic finish_swath();
    line_request(LINES_FINISH, 0, "");
  endtask

  task automatic wait_next_line_time(int gap);
    line_request(LINES_GAP, gap, "");
  endtask

  task automatic wait_output_done(string what);
    line_request(LINES_DONE, 0, what);
  endtask

  // ------------------------------------------------------------------
  // Span port monitor

  realtime span_change_time = 0;
  realtime span_sample_time = 0;
  bit line_open = 0;
  int line_index = -1;
  line_result line_expect;
  int line_record = 0;
  bit line_half = 0;
  logic [15:0] line_first_word;
  bit line_early_end = 0;
  int last_printed_index = -1;
  bit skip_allowed = 0;
  realtime ignore_until = 0;
  int latency_max = 0;
  int latency_max_line = -1;
  bit latency_exempt_next = 0;
  longint span_words = 0;
  longint lines_checked = 0;

  // Lines of this swath may lack spans, as when copies were not replayed
  int subset_swath = -1;
  int subset_position = 0;

  always @(span_data or span_valid) span_change_time = $realtime;

  // Judge span words only once rst_n has acted
  // A netlist starts from random register values, so span_valid can be high
  // at a span_clk edge in the first instant, before rst_n clears it.
  bit reset_applied = 0;

  initial begin
    wait (rst_n === 1'b0);
    #(1.0);
    reset_applied = 1;
  end

  always @(posedge span_clk) begin
    realtime appear;
    appear = (span_change_time > span_sample_time) ? span_change_time : span_sample_time;
    span_sample_time = $realtime;
    if (reset_applied && span_valid === 1'b1) monitor_word(span_data, appear);
  end

  // Forget the line in progress after a reset of the span path
  function automatic void monitor_reset(int ignore_cycles);
    foreach (syncs[index]) if (!syncs[index].printed) syncs[index].expect_output = 0;
    line_open = 0;
    line_half = 0;
    skip_allowed = 1;
    latency_exempt_next = 0;
    ignore_until = $realtime + ignore_cycles * period_ns;
  endfunction

  function automatic void monitor_line_start(realtime appear);
    int index;
    int latency;
    index = syncs.size() - 1;
    if (index < 0) begin
      fail("span word before any line sync");
      return;
    end
    if (!syncs[index].expect_output) begin
      fail($sformatf("span word after line sync %0d (swath %0d line %0d), which should be ignored",
                     index, syncs[index].swath, syncs[index].line));
      return;
    end
    if (syncs[index].printed) begin
      fail($sformatf("second output for swath %0d line %0d", syncs[index].swath, syncs[index].line));
      return;
    end
    for (int missing = last_printed_index + 1; missing < index; missing++) begin
      if (syncs[missing].expect_output && !skip_allowed)
        fail($sformatf("no output for swath %0d line %0d", syncs[missing].swath, syncs[missing].line));
    end
    skip_allowed = 0;
    syncs[index].printed = 1;
    last_printed_index = index;
    line_index = index;
    line_open = 1;
    line_record = 0;
    subset_position = 0;
    line_half = 0;
    line_early_end = 0;
    line_expect = model.line(syncs[index].swath, syncs[index].line);

    // Latency from the sync pin to the first word on the pins
    latency = int'($ceil((appear - syncs[index].sync_time) / period_ns));
    if (latency_exempt_next) begin
      note($sformatf("line %0d after an underrun: first word %0d cycles after its sync (not counted)", syncs[index].line, latency));
    end else begin
      if (latency > latency_max) begin
        latency_max = latency;
        latency_max_line = syncs[index].line;
      end
      if (latency > latency_limit)
        fail($sformatf("swath %0d line %0d: first word %0d cycles after line_sync, limit %0d",
                       syncs[index].swath, syncs[index].line, latency, latency_limit));
    end
    latency_exempt_next = 0;
  endfunction

  function automatic void monitor_word(logic [15:0] word, realtime appear);
    sync_record_t record;
    int expected_count;
    span_t expected_span;
    bit truncated;
    span_words++;
    if ($realtime < ignore_until) return;
    if (!line_open) monitor_line_start(appear);
    if (!line_open) return;
    record = syncs[line_index];
    if (record.swath == subset_swath) begin
      monitor_subset_word(record, word);
      return;
    end
    expected_count = line_expect.spans.size();
    truncated = line_expect.cut >= 0;

    if (!line_half) begin
      line_first_word = word;
      line_half = 1;
      if (word[15] == 1'b0) begin
        if (line_record < expected_count) begin
          expected_span = line_expect.spans[line_record];
          if (word[14:0] != expected_span.start[14:0])
            fail($sformatf("swath %0d line %0d record %0d: span start %0d, expected %0d",
                           record.swath, record.line, line_record, word[14:0], expected_span.start));
        end else if (!truncated) begin
          fail($sformatf("swath %0d line %0d: extra span record %0d starting at %0d (expected %0d spans)",
                         record.swath, record.line, line_record, word[14:0], expected_count));
        end
      end else begin
        if (word[14:0] != record.line[14:0])
          fail($sformatf("swath %0d line %0d: end-of-line record carries line %0d", record.swath, record.line, word[14:0]));
        if (line_record < expected_count) begin
          if (record.underrun) line_early_end = 1;
          else fail($sformatf("swath %0d line %0d: end of line after %0d spans, expected %0d",
                              record.swath, record.line, line_record, expected_count));
        end
      end
    end else begin
      line_half = 0;
      if (line_first_word[15] == 1'b0) begin
        if (line_record < expected_count) begin
          expected_span = line_expect.spans[line_record];
          if (word[14:0] != expected_span.stop[14:0] || word[15] != expected_span.overlap)
            fail($sformatf("swath %0d line %0d record %0d [%0d,%0d): end %0d overlap %0d, expected end %0d overlap %0d",
                           record.swath, record.line, line_record, expected_span.start, expected_span.stop,
                           word[14:0], word[15], expected_span.stop, expected_span.overlap));
        end
        line_record++;
        spans_done[line_index]++;
      end else begin
        // End-of-line flags and count
        if (record.underrun) begin
          if (!word[15]) fail($sformatf("swath %0d line %0d: UNDERRUN not set", record.swath, record.line));
          note($sformatf("line %0d underran: %0d of %0d spans sent, count field %0d",
                         record.line, line_record, expected_count, word[11:0]));
          latency_exempt_next = 1;
        end else if (word[15]) begin
          fail($sformatf("swath %0d line %0d: unexpected UNDERRUN", record.swath, record.line));
        end
        if (line_expect.overflow && !word[14])
          fail($sformatf("swath %0d line %0d: OVERFLOW not set", record.swath, record.line));
        if (!line_expect.overflow && !truncated && word[14])
          fail($sformatf("swath %0d line %0d: unexpected OVERFLOW", record.swath, record.line));
        if (word[13:12] != 2'b00)
          fail($sformatf("swath %0d line %0d: end-of-line bits 13:12 set", record.swath, record.line));
        if (!truncated && !record.underrun && word[11:0] != 12'(expected_count))
          fail($sformatf("swath %0d line %0d: span count %0d, expected %0d", record.swath, record.line, word[11:0], expected_count));
        if (truncated && line_record < expected_count)
          fail($sformatf("swath %0d line %0d: %0d spans left of the dropped edges, expected %0d",
                         record.swath, record.line, line_record, expected_count));
        line_open = 0;
        lines_checked++;
      end
    end
  endfunction

  // Check a word of a line that may lack some of the model's spans
  // Each span received must be the next of the model's spans or a later one,
  // and the end-of-line count must equal the spans received.
  function automatic void monitor_subset_word(sync_record_t record, logic [15:0] word);
    int count;
    span_t expected_span;
    count = line_expect.spans.size();
    if (!line_half) begin
      line_first_word = word;
      line_half = 1;
      if (word[15] == 1'b0) begin
        while (subset_position < count && line_expect.spans[subset_position].start[14:0] != word[14:0]) subset_position++;
        if (subset_position >= count)
          fail($sformatf("swath %0d line %0d record %0d: span start %0d is not one of the model's %0d spans in order",
                         record.swath, record.line, line_record, word[14:0], count));
      end else if (word[14:0] != record.line[14:0]) begin
        fail($sformatf("swath %0d line %0d: end-of-line record carries line %0d", record.swath, record.line, word[14:0]));
      end
    end else begin
      line_half = 0;
      if (line_first_word[15] == 1'b0) begin
        if (subset_position < count) begin
          expected_span = line_expect.spans[subset_position];
          if (word[14:0] != expected_span.stop[14:0] || word[15] != expected_span.overlap)
            fail($sformatf("swath %0d line %0d record %0d [%0d,%0d): end %0d overlap %0d, expected end %0d overlap %0d",
                           record.swath, record.line, line_record, expected_span.start, expected_span.stop,
                           word[14:0], word[15], expected_span.stop, expected_span.overlap));
        end
        subset_position++;
        line_record++;
        spans_done[line_index]++;
      end else begin
        if (word[15] != record.underrun)
          fail($sformatf("swath %0d line %0d: UNDERRUN %0d, expected %0d", record.swath, record.line, word[15], record.underrun));
        if (word[14] != line_expect.overflow)
          fail($sformatf("swath %0d line %0d: OVERFLOW %0d, expected %0d", record.swath, record.line, word[14], line_expect.overflow));
        if (word[13:12] != 2'b00)
          fail($sformatf("swath %0d line %0d: end-of-line bits 13:12 set", record.swath, record.line));
        if (word[11:0] != 12'(line_record))
          fail($sformatf("swath %0d line %0d: span count %0d, %0d spans received", record.swath, record.line, word[11:0], line_record));
        line_open = 0;
        lines_checked++;
      end
    end
  endfunction

  // Wait until every line that was due has been received
  task automatic output_done_now(string what);
    longint deadline;
    int last_due;
    deadline = cycle + 20000;
    last_due = -1;
    foreach (syncs[index]) if (syncs[index].expect_output) last_due = index;
    while ((last_printed_index < last_due || line_open) && cycle < deadline) wait_cycles(8);
    if (last_printed_index < last_due || line_open)
      fail($sformatf("%s: line %0d of swath %0d not received completely", what, syncs[last_due].line, syncs[last_due].swath));
  endtask

  // Check that the span port stays silent for a while
  task automatic expect_span_silence(int cycles_to_watch, string what);
    longint start;
    start = span_words;
    wait_cycles(cycles_to_watch);
    if (span_words != start) fail($sformatf("%s: %0d span words where none were expected", what, span_words - start));
  endtask

  // ------------------------------------------------------------------
  // Port pins against their own clocks

  // fig_ready may change only in its output window after rising fig_clk.
  // span_valid and span_data may change only at their launch, one and a
  // half core periods ahead of rising span_clk, which is half a core period
  // after the rise before it. rst_n alone acts at once, so it is left out.
  localparam real FIG_READY_WINDOW = 2.0;
  localparam real SPAN_LAUNCH_WINDOW = 1.0;
  bit port_clock_watch = 0;
  realtime fig_clk_rise_time = 0;
  realtime span_clk_rise_time = 0;

  always @(posedge fig_clk) fig_clk_rise_time = $realtime;
  always @(posedge span_clk) span_clk_rise_time = $realtime;

  always @(fig_ready) begin
    realtime after;
    after = $realtime - fig_clk_rise_time;
    if (port_clock_watch && rst_n === 1'b1 && after > FIG_READY_WINDOW)
      fail($sformatf("fig_ready changed to %b %0.2f ns after rising fig_clk, outside its 0 to %0.1f ns window",
                     fig_ready, after, FIG_READY_WINDOW));
  end

  always @(span_valid or span_data) begin
    realtime after;
    after = $realtime - span_clk_rise_time - period_ns / 2.0;
    if (port_clock_watch && rst_n === 1'b1 && (after < -0.01 || after > SPAN_LAUNCH_WINDOW))
      fail($sformatf("span pins changed to valid %b data 0x%04h %0.2f ns before rising span_clk, not at their launch %0.2f ns before it",
                     span_valid, span_data, 1.5 * period_ns - after, 1.5 * period_ns));
  end

  // Write a register at an edge and report the port pins just before it
  task automatic port_write_at(logic [6:0] address, logic [15:0] value, longint take_edge,
                               output bit ready_before, output bit valid_before);
    fork
      register_write_at(address, value, take_edge);
      begin
        wait_past_edge(take_edge - 1);
        ready_before = (fig_ready === 1'b1);
        valid_before = (span_valid === 1'b1);
      end
    join
  endtask

  // Time from the last rise of fig_clk to a core edge (the bench's fig_clk period is 10 ns)
  function automatic real fig_phase_of_edge(longint number);
    real after;
    after = time_of_edge(number) - fig_clk_rise_time;
    return after - 10.0 * $floor(after / 10.0);
  endfunction

  // Edge a given number of cycles after the last line sync, on a chosen span_clk phase
  function automatic longint edge_after_sync(int cycles_after, int phase);
    longint target;
    target = edge_number + cycles_after - longint'(($realtime - last_sync_time) / period_ns);
    return target - (target % 2) + phase;
  endfunction

  // ------------------------------------------------------------------
  // Events and registers

  task automatic check_events(logic [15:0] dont_care, string what);
    logic [15:0] value;
    logic [15:0] expected;
    logic [15:0] enable;
    expected = (model.events | bench_events) & EVENT_MASK;
    register_read(REG_EVENTS, value);
    if ((value & ~dont_care) !== (expected & ~dont_care))
      fail($sformatf("%s: EVENTS 0x%04h, expected 0x%04h (ignoring 0x%04h)", what, value, expected, dont_care));
    else note($sformatf("%s: EVENTS 0x%04h as expected", what, value));

    // irq follows the enabled events
    enable = value | 16'h0400;
    register_write(REG_EVENT_ENABLE, enable & EVENT_MASK);
    wait_cycles(8);
    if (irq !== ((value & enable & EVENT_MASK) != 0)) fail($sformatf("%s: irq %b with EVENTS 0x%04h", what, irq, value));

    // Clear and read back
    register_write(REG_EVENTS, value);
    register_read(REG_EVENTS, value);
    if ((value & ~dont_care) != 0) fail($sformatf("%s: EVENTS 0x%04h after clearing", what, value));
    wait_cycles(8);
    if (irq !== ((value & enable & EVENT_MASK) != 0)) fail($sformatf("%s: irq %b after clearing", what, irq));
    register_write(REG_EVENT_ENABLE, 16'h0000);
    model.events = 0;
    bench_events = 0;
  endtask

  task automatic configure_swath(int lines, int left, int width, int overlap);
    register_write(REG_SWATH_LINES, 16'(lines));
    register_write(REG_SWATH_LEFT, 16'(left));
    register_write(REG_SWATH_WIDTH, 16'(width));
    register_write(REG_OVERLAP_WIDTH, 16'(overlap));
    model.configure(lines, left, width, overlap, group_width);
  endtask

  // Everything a job holds is gone after rst_n, an engine reset or BIST
  task automatic forget_job(int ignore_cycles);
    logic [15:0] seen;
    seen = model.events | bench_events;
    model.reset_job();
    band_last_word.delete();
    underrun_lines.delete();
    swath_running = 0;
    print_swath = -1;
    next_line = 0;
    bench_events = seen;
    monitor_reset(ignore_cycles);
  endtask

  task automatic check_reset_pins(string what);
    if (span_clk !== 1'b1) fail($sformatf("%s: span_clk not high", what));
    if (fig_ready !== 1'b0) fail($sformatf("%s: fig_ready not low", what));
    if (span_valid !== 1'b0) fail($sformatf("%s: span_valid not low", what));
    if (irq !== 1'b0) fail($sformatf("%s: irq not low", what));
    if (bist_done !== 1'b0) fail($sformatf("%s: bist_done not low", what));
    if (bist_fail !== 1'b0) fail($sformatf("%s: bist_fail not low", what));
    if (spi_miso !== 1'b0) fail($sformatf("%s: spi_miso not low", what));
  endtask

  // Reset levels right after rst_n falls
  // rst_n clears the span clock's forward register at once, and span_clk is
  // its inverse, so span_clk must go high without waiting for a core_clk
  // edge. The power-on reset is skipped because the pins start unknown.
  bit reset_released_once = 0;

  always @(posedge rst_n) reset_released_once = 1;

  always @(negedge rst_n) begin
    if (reset_released_once) begin
      #(1.0);
      if (rst_n === 1'b0) check_reset_pins("1 ns after rst_n fell");
    end
  end

  // Chip reset; an SPI read of ID starts the moment rst_n rises
  task automatic chip_reset(string what);
    logic [15:0] value;
    int waited;
    realtime release_time;
    rst_n = 0;
    forget_job(0);
    bench_events = 0;
    figure_flush();
    wait_cycles(4);
    check_reset_pins(what);
    wait_cycles(16);
    figure_watch_restart();
    rst_n = 1;
    release_time = $realtime;
    #(SPI_AFTER_RESET);
    register_read(REG_ID, value);
    if (value !== CHIP_ID) fail($sformatf("%s: ID read right after rst_n gives 0x%04h", what, value));
    register_read(REG_GROUP_WIDTH, value);
    group_width = value;
    if (group_width < 4 || group_width > 16) fail($sformatf("GROUP_WIDTH reads %0d", group_width));
    model.configure(DEFAULT_SWATH_LINES, DEFAULT_SWATH_LEFT, DEFAULT_SWATH_WIDTH, DEFAULT_OVERLAP_WIDTH, group_width);
    wait_figure_ready(what, 5000, waited);
    note($sformatf("%s: fig_ready rose %0d cycles after rst_n (G = %0d)", what, cycles_since(release_time), group_width));
  endtask

  // Write CONTROL and wait until the core has taken it
  task automatic control_write(logic [15:0] value);
    register_write(REG_CONTROL, value);
  endtask

  // ------------------------------------------------------------------
  // Figure sets

  // Columns of trapezoids, 2G starting on each line from first_line
  task automatic send_columns(int tag, int count, int first_line, int last_line, int x_start, int pitch,
                              int width, int drift);
    int y_first;
    int slope;
    for (int index = 0; index < count; index++) begin
      y_first = first_line + index / (2 * group_width);
      slope = ((index % 3) - 1) * drift;
      send_trapezoid(make_trapezoid(tag, y_first, last_line, x_start + pitch * index + ((slope < 0) ? 2 : 0),
                                    x_start + pitch * index + width + ((slope < 0) ? 2 : 0), slope, slope));
    end
  endtask

  // Light mixed shapes for reset and BIST traffic
  task automatic send_light_set(int tag, int lines, int x_start);
    for (int index = 0; index < 24; index++) begin
      int y_first;
      int y_last;
      y_first = 3 + (index * 7) % (lines - 8);
      y_last = y_first + 3 + (index % 11);
      send_trapezoid(make_trapezoid(tag, y_first, y_last, x_start + 60 * index, x_start + 60 * index + 20 + index,
                                    (index % 2 != 0) ? 1024 : -512, (index % 3 != 0) ? 768 : 0));
    end
  endtask

  // ------------------------------------------------------------------
  // Runs

  // Full-density lines at one sync per 2,048 cycles
  task automatic run_workload();
    int count;
    int ramp;
    int full_lines;
    int fewest;
    line_result result;
    count = 480;
    ramp = (count + 2 * group_width - 1) / (2 * group_width);
    full_lines = 11;
    configure_swath(ramp + full_lines, 0, 4096, 64);
    note($sformatf("workload: %0d trapezoids over %0d ramp lines, then %0d full lines", count, ramp, full_lines));
    send_columns(0, count, 0, ramp + full_lines - 1, 24, 8, 4, 40);
    start_swath(0);
    fixed_gap = 2048;
    finish_swath();
    fixed_gap = 0;
    check_events(16'h0000, "workload");

    // Fewest spans that left before the next sync
    fewest = -1;
    foreach (syncs[index]) begin
      if (syncs[index].expect_output) begin
        result = model.line(syncs[index].swath, syncs[index].line);
        if (result.spans.size() >= count && index + 1 < syncs.size()) begin
          if (fewest < 0 || syncs[index].spans_at_next_sync < fewest) fewest = syncs[index].spans_at_next_sync;
        end
      end
    end
    $display("FIGURE spans_per_line %0d", fewest);
    if (fewest < count) fail($sformatf("only %0d spans of a full-density line left before the next sync", fewest));
  endtask

  // Geometry: touching corners, apex triangles, joins, clipped openings, long join after 480 spans
  task automatic run_geometry();
    int left;
    int heavy;
    int joiners;
    int singles;
    int x;
    left = 1000;
    heavy = 130;
    configure_swath(140, left, 8192, 64);

    // Corners touching at a point and a trapezoid between them
    send_trapezoid(make_trapezoid(0, 0, 30, 2050, 2100, 0, -2048));
    send_trapezoid(make_trapezoid(0, 0, 30, 2100, 2150, 2048, 0));
    send_trapezoid(make_trapezoid(0, 20, 30, 2090, 2110, 0, 0));

    // Apex on top, apex below, fractional apex
    send_trapezoid(make_trapezoid(0, 5, 15, 2500, 2500, -2048, 2048));
    send_trapezoid(make_trapezoid(0, 5, 12, 2600, 2616, 2048, -2048));
    send_trapezoid(make_trapezoid(0, 6, 20, 2700, 2700, -1024, 1536));
    send_trapezoid(make_trapezoid(0, 8, 14, 2800, 2800, -5000, 5000));

    // Lines opening with five abutting trapezoids
    for (int index = 0; index < 5; index++) send_trapezoid(make_trapezoid(0, 40, 50, 1100 + 10 * index, 1110 + 10 * index, 0, 0));
    send_trapezoid(make_trapezoid(0, 40, 50, 1300, 1320, 0, 0));

    // Three leading spans left of the stitch line that enter the swath later
    for (int index = 0; index < 3; index++) send_trapezoid(make_trapezoid(0, 45, 60, 900 + 10 * index, 905 + 10 * index, 16384, 16384));
    for (int index = 0; index < 5; index++) send_trapezoid(make_trapezoid(0, 46, 52, 1400 + 10 * index, 1410 + 10 * index, 0, 0));

    // Joiners touch on the line after the heavy one and form one span
    joiners = 200;
    singles = 480 - joiners;
    for (int index = 0; index < singles; index++) begin
      x = 1100 + 24 * joiners + 10 * index;
      send_trapezoid(make_trapezoid(0, heavy - 30 + index / (2 * group_width), heavy, x, x + 6, 0, 0));
    end
    for (int index = 0; index < joiners; index++) begin
      int y_first;
      y_first = heavy - 12 + index / (2 * group_width);
      if (y_first > heavy) y_first = heavy;
      x = 1100 + 24 * index;
      send_trapezoid(make_trapezoid(0, y_first, heavy + 1, x + (heavy + 1 - y_first), x + 24, -2048, 0));
    end

    // Clipped openings on the long-span line
    for (int index = 0; index < 3; index++) send_trapezoid(make_trapezoid(0, heavy + 1, 139, 950 + 8 * index, 954 + 8 * index, 2048, 2048));

    // Abutting opening after the heavy lines
    for (int index = 0; index < 4; index++) send_trapezoid(make_trapezoid(0, heavy + 2, 139, 1100 + 7 * index, 1107 + 7 * index, 0, 0));

    start_swath(0);
    finish_swath();
    check_events(16'h0000, "geometry");

    check_walk_latency();
    check_vertex_across_groups();
  endtask

  // Two trapezoids touching at a vertex, their edges in sort groups 0 and 1
  // The touching pair must leave the merge by slope. In the wrong order the
  // stepper clamps the right edge of the first trapezoid onto the left edge of
  // the second, which joins their spans from the next line on.
  task automatic check_vertex_across_groups();
    int fillers;
    int value;
    fillers = group_width / 2 - 1;

    control_write(CONTROL_ENGINE_RESET);
    wait_cycles(20);
    forget_job(40);
    control_write(16'h0000);
    configure_swath(48, 0, 32000, 0);
    wait_figure_ready("engine reset", 5000, value);
    note($sformatf("vertex across groups: %0d trapezoids on lines 0 and 24", 2 * fillers + 4));

    // Put the left trapezoid in group 1 on line 0
    send_trapezoid(make_trapezoid(0, 0, 20, 2050, 2100, 0, -2048));
    for (int index = 0; index < fillers; index++) send_trapezoid(make_trapezoid(0, 0, 20, 3000 + 20 * index, 3010 + 20 * index, 0, 0));
    send_trapezoid(make_trapezoid(0, 0, 20, 2100, 2150, 2048, 0));
    for (int index = 0; index < fillers; index++) send_trapezoid(make_trapezoid(0, 0, 20, 4000 + 20 * index, 4010 + 20 * index, 0, 0));

    // Put the right trapezoid in group 1 on line 24
    send_trapezoid(make_trapezoid(0, 24, 44, 2100, 2150, 2048, 0));
    for (int index = 0; index < fillers; index++) send_trapezoid(make_trapezoid(0, 24, 44, 3000 + 20 * index, 3010 + 20 * index, 0, 0));
    send_trapezoid(make_trapezoid(0, 24, 44, 2050, 2100, 0, -2048));
    for (int index = 0; index < fillers; index++) send_trapezoid(make_trapezoid(0, 24, 44, 4000 + 20 * index, 4010 + 20 * index, 0, 0));

    start_swath(0);
    finish_swath();
    check_events(16'h0000, "vertex across groups");
    note("vertex across groups: spans checked");
  endtask

  // Line latency after full lines whose 4 x G new edges the pass merges last
  task automatic check_walk_latency();
    int per_line;
    int ramp;
    int height;
    int band_lines;
    int first;
    int last;
    int lines;
    int shift;
    int value;
    int worst_before;
    per_line = 2 * group_width;
    worst_before = latency_max;

    // Full line y + 1 after full line y, each with 4 x G new edges at the right
    control_write(CONTROL_ENGINE_RESET);
    wait_cycles(20);
    forget_job(40);
    control_write(16'h0000);
    ramp = 480 / per_line - 1;
    lines = ramp + 5;
    configure_swath(lines, 0, 32000, 0);
    wait_figure_ready("engine reset", 5000, value);
    note($sformatf("walk latency: lines %0d and %0d with 480 spans, each starting %0d edges right of the others",
                   ramp + 2, ramp + 3, 2 * per_line));
    latency_max = 0;
    latency_max_line = -1;
    for (int index = 0; index < 480 + per_line; index++) begin
      first = (index < 480 - per_line) ? index / per_line : ramp + 2 + (index - (480 - per_line)) / per_line;
      last = (index < per_line) ? ramp + 2 : lines - 1;
      send_trapezoid(make_trapezoid(0, first, last, 20 + 60 * index, 45 + 60 * index, 0, 0));
    end
    start_swath(0);
    print_until(ramp - 1);
    fixed_gap = 2048;
    finish_swath();
    fixed_gap = 0;
    check_events(16'h0000, "walk latency after full lines");
    note($sformatf("walk latency: worst %0d cycles on line %0d", latency_max, latency_max_line));
    if (latency_max > worst_before) worst_before = latency_max;

    // Band switch after a full line whose new edges lie at the right
    // Every line from the end of the ramp on starts 4 x G edges and ends as
    // many. The empty lines before the ramp go at 100 cycles to save time.
    control_write(CONTROL_ENGINE_RESET);
    wait_cycles(20);
    forget_job(40);
    control_write(16'h0000);
    height = 480 / per_line;
    band_lines = 512 / per_line;
    shift = height - 1 - 511 % height;
    lines = 514;
    configure_swath(lines, 0, 32000, 0);
    wait_figure_ready("engine reset", 5000, value);
    note($sformatf("walk latency: band switch with %0d trapezoids starting and ending on every line", per_line));
    latency_max = 0;
    latency_max_line = -1;
    for (int y = 512 - band_lines; y < lines; y++) begin
      if (y == 512) start_swath(0);
      for (int slot = 0; slot < per_line; slot++) begin
        first = ((y + shift) % height) * per_line + slot;
        send_trapezoid(make_trapezoid(0, y, y + height - 1, 20 + 60 * first, 45 + 60 * first, 0, 0));
      end
    end
    while (next_line < 511 - band_lines) begin
      wait_next_line_time(100);
      issue_line_sync();
    end
    print_until(507);
    fixed_gap = 2048;
    finish_swath();
    fixed_gap = 0;
    check_events(16'h0000, "walk latency across a band switch");
    note($sformatf("walk latency: worst %0d cycles on line %0d across the band switch", latency_max, latency_max_line));
    if (worst_before > latency_max) latency_max = worst_before;
  endtask

  // Bands: stitching across a 2,048-line swath, late trapezoids, band starts, a 1,000-line swath
  task automatic run_bands();
    int value;
    configure_swath(2048, 0, 4096, 64);
    note("bands: 2,048-line swaths with stitched trapezoids in every band");

    // Swath 0, band 0
    send_trapezoid(make_trapezoid(0, 0, 40, 100, 140, 512, -512));
    send_trapezoid(make_trapezoid(0, 10, 20, 4000, 4200, 0, 0));
    send_trapezoid(make_trapezoid(0, 500, 530, 300, 320, 0, 0));
    send_trapezoid(make_trapezoid(0, 511, 511, 4050, 4060, 0, 0));
    send_trapezoid(make_trapezoid(0, 12, 14, 5000, 5050, 0, 0));
    start_swath(0);

    // Band 1, starting on its first line
    send_trapezoid(make_trapezoid(0, 512, 520, 200, 230, 0, 0));
    send_trapezoid(make_trapezoid(0, 512, 600, 4020, 4090, 256, 0));
    send_trapezoid(make_trapezoid(0, 1000, 1030, 400, 440, 0, 0));
    print_until(519);

    // A band 1 trapezoid after its band has been swapped out
    send_trapezoid(make_trapezoid(0, 600, 610, 700, 720, 0, 0));

    // Band 2, stitched, first line of the band
    send_trapezoid(make_trapezoid(0, 1024, 1026, 600, 640, 0, 0));
    send_trapezoid(make_trapezoid(0, 1030, 1039, 4000, 4100, 1024, 0));
    send_trapezoid(make_trapezoid(0, 1035, 1036, 4200, 4210, 0, 0));
    send_trapezoid(make_trapezoid(0, 1040, 1060, 3900, 4040, 0, 0));
    print_until(560);
    check_events(16'h0000, "late band 1 trapezoid");

    register_expect(REG_LINE_NUMBER, 16'd560, 16'hFFFF, "LINE_NUMBER after line 560");
    register_expect(REG_SWATH_NUMBER, 16'h0000, 16'hFFFF, "SWATH_NUMBER in swath 0");

    // Band 3 and then swath 1's band 0, which waits for its turn
    send_trapezoid(make_trapezoid(0, 1536, 1540, 800, 820, 0, 0));
    send_trapezoid(make_trapezoid(0, 1600, 1700, 4070, 4096, 0, 0));
    send_trapezoid(make_trapezoid(1, 0, 3, 4500, 4600, 0, 0));
    send_trapezoid(make_trapezoid(1, 700, 705, 6000, 6100, 0, 0));
    send_trapezoid(make_trapezoid(1, 1036, 1038, 4500, 4600, 0, 0));
    finish_swath();
    check_events(16'h0000, "end of swath 0");

    // Swath 1: replayed copies in every band
    start_swath(1);
    register_expect(REG_SWATH_NUMBER, 16'h0001, 16'hFFFF, "SWATH_NUMBER in swath 1");
    print_until(1065);
    wait_next_line_time(line_gap(print_swath, next_line - 1));
    wait_output_done("swath 1 band 2");

    // A 1,000-line swath and the first line of the next one
    control_write(CONTROL_ENGINE_RESET);
    wait_cycles(20);
    forget_job(40);
    control_write(16'h0000);
    configure_swath(1000, 0, 4096, 64);
    wait_figure_ready("engine reset", 5000, value);
    note("bands: 1,000-line swath followed by the next swath");
    send_trapezoid(make_trapezoid(0, 0, 5, 1000, 1100, 0, 0));
    send_trapezoid(make_trapezoid(0, 990, 999, 4000, 4090, 0, 0));
    start_swath(0);
    send_trapezoid(make_trapezoid(0, 600, 700, 2000, 2100, 0, 0));
    send_trapezoid(make_trapezoid(1, 0, 4, 5000, 5100, 0, 0));
    send_trapezoid(make_trapezoid(1, 1, 2, 7000, 7100, 0, 0));
    finish_swath();
    start_swath(1);
    print_lines(6);
    wait_next_line_time(line_gap(print_swath, next_line - 1));
    wait_output_done("swath 1 of the 1,000-line job");
    check_events(16'h0000, "1,000-line swaths");

    for (int lines = 1; lines <= 3; lines++) run_bands_sync_in_replay(lines);
    run_replay_cut();
  endtask

  // swath_sync of a one-band swath while 250 copies are still being replayed
  task automatic run_bands_sync_in_replay(int lines);
    int value;
    int first_sync;
    longint swath_1_words;
    realtime swath_0_start;
    realtime swath_1_start;
    trapezoid_t shape;
    control_write(CONTROL_ENGINE_RESET);
    wait_cycles(20);
    forget_job(40);
    control_write(16'h0000);
    configure_swath(lines, 100, 3000, 500);
    wait_figure_ready("engine reset", 5000, value);
    note($sformatf("bands: %0d-line swaths, swath_sync of swath 1 while the copies of swath 0 replay", lines));

    // Send 250 copies on line 0 of swath 0, 2G of them binned
    for (int index = 0; index < 250; index++)
      send_trapezoid(make_trapezoid(0, 0, 0, 2620 + 2 * index, 2621 + 2 * index, 0, 0));
    wait_figure_sent(figure_queued, "copies of swath 0");
    wait_cycles(300);

    // Start swath 0 and send swath 1's band 0 at once
    note("swath_sync for swath 0, then six trapezoids of swath 1");
    pulse_swath_sync();
    swath_0_start = $realtime;
    model.advance_for_print(0, 0);
    print_swath = 0;
    next_line = 0;
    swath_running = 1;
    for (int index = 0; index < 6; index++) begin
      shape = make_trapezoid(1, index % lines, index % lines, 3500 + 300 * index, 3560 + 300 * index, 0, 0);
      send_trapezoid(shape);
      if (!model.decisions[$].binned) fail($sformatf("bands: the model does not bin trapezoid %0d of swath 1", index));
    end
    swath_1_words = figure_queued;

    // Print swath 0 and start swath 1 as soon as its last line is out
    fixed_gap = 2048;
    wait_cycles(250);
    print_lines(lines);
    wait_output_done("swath 0 of the replay case");
    bench_events[EVENT_SWATH_DONE] = 1'b1;
    if (figure_sent < swath_1_words)
      fail($sformatf("bands: %0d words of swath 1 still not accepted at its swath_sync", swath_1_words - figure_sent));

    // Leave 20 cycles for each trapezoid that line 0 can take
    // The model bins every copy that the line limit admits, so each of them
    // must be replayed before the swath_sync cuts the replay short.
    while (cycles_since(swath_0_start) < 20 * 2 * group_width + 64) wait_cycles(1);
    note("swath_sync for swath 1");
    swath_1_start = $realtime;
    pulse_swath_sync();
    model.advance_for_print(1, 0);
    print_swath = 1;
    next_line = 0;
    wait_cycles(250);
    first_sync = syncs.size();
    print_lines(lines);
    wait_output_done("swath 1 of the replay case");
    fixed_gap = 0;
    swath_running = 0;

    // Line 0 of swath 1 was checked against the model, latency included
    if (!syncs[first_sync].printed) fail("bands: line 0 of swath 1 not printed");
    note($sformatf("bands: swath 1 holds %0d trapezoids", model.binned_count(1)));

    // Expect LATE, because the swath_sync always cuts the replay
    // swath_sync 1 comes at most about 4,400 cycles after swath_sync 0 (three
    // lines), so at one check in 20 cycles the chip reaches at most 220 of the
    // six host trapezoids and 250 copies.
    bench_events[EVENT_LATE] = 1'b1;
    wait_drops_over(swath_1_start);
    check_events(16'h0000, $sformatf("%0d-line swaths with a replay cut short", lines));
  endtask

  // Wait until the copies cut by a swath_sync have all been dropped
  // Each drop sets LATE again, up to 2,048 cycles after the filling ends.
  task automatic wait_drops_over(realtime sync_time);
    while (cycles_since(sync_time) < 2048 + 64) wait_cycles(1);
  endtask

  // Copies of a one-band swath replayed while it prints
  // Swath 0 makes 192 copies, 8 a line. Swath 1 starts as soon as swath 0 is
  // out, then 3,860 cycles after swath 0 starts (20 cycles for each copy and
  // one more), then 40 cycles sooner.
  task automatic run_replay_cut();
    replay_cut_case(1, 0, "replay cut: swath_sync of swath 1 right after swath 0");
    replay_cut_case(1, 3860, "replay cut: swath_sync of swath 1 after 3,860 cycles");
    replay_cut_case(1, 3820, "replay cut: swath_sync of swath 1 after 3,820 cycles");
  endtask

  // Line syncs, each 2 to 3 cycles after the end-of-line record of the line before
  task automatic print_after_line_ends(int count, realtime first_sync_time);
    longint ends;
    longint deadline;
    if (first_sync_time > $realtime) #(first_sync_time - $realtime);
    for (int index = 0; index < count; index++) begin
      ends = lines_checked;
      issue_line_sync();
      deadline = cycle + 20000;
      while (lines_checked <= ends && cycle < deadline) @(lines_checked or posedge core_clk);
      if (lines_checked <= ends) fail($sformatf("swath %0d line %0d: no end-of-line record", print_swath, next_line - 1));
      if (index + 1 < count) #((2.0 + (random_word() % 1000) / 1000.0) * period_ns);
    end
  endtask

  // One case: swath 0 with 192 copies, then swath 1 at a set time after swath 0
  // A sync_cycles of 0 starts swath 1 at the end-of-line record of line 23.
  // Below 3,860 cycles the lines of swath 1 may lack the spans of copies that
  // were dropped, and each dropped copy must set LATE.
  task automatic replay_cut_case(bit engine_reset, int sync_cycles, string what);
    int value;
    int x;
    int copies;
    int printed;
    int first_sync;
    bit exact;
    string per_line;
    logic [15:0] status;
    longint deadline;
    realtime swath_0_sync;
    realtime swath_1_sync;
    if (engine_reset) begin
      control_write(CONTROL_ENGINE_RESET);
      wait_cycles(20);
      forget_job(40);
      control_write(16'h0000);
    end
    configure_swath(24, 100, 3000, 500);
    if (engine_reset) wait_figure_ready("engine reset", 5000, value);
    note(what);

    // Send eight one-pixel trapezoids on each line, all in the right overlap zone
    copies = 0;
    for (int y = 0; y < 24; y++) begin
      for (int index = 0; index < 8; index++) begin
        x = model.window_right(0) - 480 + 50 * index + 2 * (y % 10);
        send_trapezoid(make_trapezoid(0, y, y, x, x + 1, 0, 0));
        if (model.decisions[$].binned && model.decisions[$].copied) copies++;
      end
    end
    if (copies != 192) fail($sformatf("replay cut: the model bins and copies %0d trapezoids, not 192", copies));
    wait_figure_sent(figure_queued, "trapezoids of swath 0");

    // Wait until every trapezoid has been binned
    deadline = cycle + 20000;
    status = 16'h0000;
    while ((status & STATUS_ENGINE_IDLE) == 0 && cycle < deadline) register_read(REG_STATUS, status);
    if ((status & STATUS_ENGINE_IDLE) == 0) fail("replay cut: ENGINE_IDLE not set after the trapezoids of swath 0");

    // Print swath 0
    swath_0_sync = $realtime;
    pulse_swath_sync();
    model.advance_for_print(0, 0);
    print_swath = 0;
    next_line = 0;
    swath_running = 1;
    print_after_line_ends(24, swath_0_sync + 256 * period_ns);
    bench_events[EVENT_SWATH_DONE] = 1'b1;
    note($sformatf("replay cut: swath 0 out %0d cycles after its swath_sync", cycles_since(swath_0_sync)));

    // Start swath 1 at the set time
    if (sync_cycles > 0) begin
      if (swath_0_sync + sync_cycles * period_ns < $realtime)
        fail($sformatf("replay cut: swath 0 still printing %0d cycles after its swath_sync", sync_cycles));
      else #(swath_0_sync + sync_cycles * period_ns - $realtime);
    end
    swath_1_sync = $realtime;
    exact = (sync_cycles >= 20 * (copies + 1));
    subset_swath = exact ? -1 : 1;
    first_sync = syncs.size();
    note($sformatf("replay cut: swath_sync for swath 1, %0.1f cycles after swath 0's at the pin, spans %s",
                   (swath_1_sync - swath_0_sync) / period_ns, exact ? "checked exactly" : "may be missing"));
    pulse_swath_sync();
    model.advance_for_print(1, 0);
    print_swath = 1;
    next_line = 0;
    print_after_line_ends(24, swath_1_sync + 256 * period_ns);
    swath_running = 0;
    subset_swath = -1;

    // Count the copies printed
    printed = 0;
    per_line = "";
    for (int index = first_sync; index < syncs.size(); index++) begin
      printed += spans_done[index];
      per_line = {per_line, $sformatf(" %0d", spans_done[index])};
    end
    note($sformatf("replay cut: %0d of %0d copies printed, spans a line:%s", printed, copies, per_line));
    if (exact && printed != copies) fail($sformatf("replay cut: %0d of %0d copies printed", printed, copies));
    if (sync_cycles > 0 && !exact && printed >= copies)
      fail($sformatf("replay cut: all %0d copies printed with %0d cycles of filling", copies, sync_cycles));

    // Expect LATE exactly when a copy is missing
    if (printed < copies) bench_events[EVENT_LATE] = 1'b1;
    wait_drops_over(swath_1_sync);
    check_events(16'h0000, what);
  endtask

  // Limits and errors
  task automatic run_limits();
    int count;
    int spans;
    int index;
    int x;
    int value;

    // Line limit, framing, outside, sync error, ignored syncs
    configure_swath(64, 500, 4096, 64);
    note("limits: 4 x G + 1 new edges on one line, a framing error, outside trapezoids");
    for (index = 0; index <= 2 * group_width; index++) send_trapezoid(make_trapezoid(0, 2, 10, 600 + 20 * index, 610 + 20 * index, 0, 0));
    queue_word(16'h1234);
    bench_events[EVENT_FRAMING] = 1'b1;
    send_trapezoid(make_trapezoid(0, 5, 9, 1800, 1900, 0, 0));
    send_trapezoid(make_trapezoid(0, 8, 9, 2200, 2100, 0, 0));
    send_trapezoid(make_trapezoid(0, 9, 8, 2300, 2400, 0, 0));
    send_trapezoid(make_trapezoid(0, 100, 101, 2500, 2600, 0, 0));
    send_trapezoid(make_trapezoid(0, 12, 14, 100, 400, 0, 0));
    send_trapezoid(make_trapezoid(0, 12, 14, 400, 500, 0, 0));
    send_trapezoid(make_trapezoid(0, 15, 16, 450, 520, 0, 0));
    issue_line_sync();
    wait_cycles(minimum_gap);
    start_swath(0);
    print_until(30);
    wait_cycles(100);
    note("limits: swath_sync while the swath runs");
    pulse_swath_sync();
    bench_events[EVENT_SYNC_ERROR] = 1'b1;
    finish_swath();
    note("limits: line syncs after the last line");
    wait_next_line_time(minimum_gap);
    issue_line_sync();
    wait_next_line_time(minimum_gap);
    issue_line_sync();
    expect_span_silence(minimum_gap, "syncs after the swath");
    check_events(16'h0000, "line limit, framing, outside, sync error");

    // Band full
    control_write(CONTROL_ENGINE_RESET);
    wait_cycles(20);
    forget_job(40);
    control_write(16'h0000);
    configure_swath(40, 0, 4096, 64);
    wait_figure_ready("engine reset", 5000, value);
    note("limits: 513 trapezoids in one band");
    for (index = 0; index < 513; index++) begin
      int y;
      y = index / (2 * group_width);
      x = 200 + (index % (2 * group_width)) * 20;
      send_trapezoid(make_trapezoid(0, y, y, x, x + 9, 0, 0));
    end
    start_swath(0);
    finish_swath();
    check_events(16'h0000, "band full");

    // Stitch list full
    control_write(CONTROL_ENGINE_RESET);
    wait_cycles(20);
    forget_job(40);
    control_write(16'h0000);
    configure_swath(40, 0, 4096, 64);
    wait_figure_ready("engine reset", 5000, value);
    note("limits: 257 stitch copies");
    for (index = 0; index < 257; index++) begin
      int y;
      y = index / 8;
      x = 4036 + (index % 8) * 9;
      send_trapezoid(make_trapezoid(0, y, y, x, x + 5, 0, 0));
    end
    start_swath(0);
    finish_swath();
    start_swath(1);
    finish_swath();
    check_events(16'h0000, "stitch full");

    // Active overflow at 1,026 live edges, then an underrun
    control_write(CONTROL_ENGINE_RESET);
    wait_cycles(20);
    forget_job(40);
    control_write(16'h0000);
    configure_swath(520, 0, 8192, 64);
    wait_figure_ready("engine reset", 5000, value);
    note("limits: 480 spans with 33 double joins on line 512 (1,026 live edges), then an underrun");
    count = 0;
    for (spans = 0; spans < 480; spans++) begin
      x = 100 + 16 * spans;
      if (spans < 33) begin
        send_trapezoid(make_trapezoid(0, overflow_first_line(count), 517, x, x + 4, 0, 0));
        count++;
        send_trapezoid(make_trapezoid(0, overflow_first_line(count), 517, x + 4, x + 8, 0, 0));
        count++;
      end else begin
        send_trapezoid(make_trapezoid(0, overflow_first_line(count), (spans == 479) ? 514 : 517, x, x + 8, 0, 0));
        count++;
      end
      if (count == 497) start_swath(0);
    end
    underrun_lines[line_key(0, 517)] = 1;
    print_until(517);
    fixed_gap = 1200;
    print_lines(1);
    fixed_gap = 2048;
    print_lines(1);
    fixed_gap = 0;
    bench_events[EVENT_UNDERRUN] = 1'b1;
    finish_swath();
    check_events(16'h0000, "overflow and underrun");

    run_order_ahead(400, 800);
    run_order_ahead(300, 1500);
    run_order_swath(4, 2048);
    run_order_swath(6, 1024);
  endtask

  // Start lines for the overflow set: 16 a line from 480, the last 16 on line 512
  function automatic int overflow_first_line(int index);
    if (index >= 497) return 512;
    if (index == 496) return 511;
    return 480 + index / (2 * group_width);
  endfunction

  // ------------------------------------------------------------------
  // Line order on the span port

  // Lines in the order in which the pins must send them
  typedef struct {
    int swath;
    int line;
    bit synced;
    realtime not_before;
  } order_line_t;

  bit order_capture = 0;
  logic [15:0] order_words[$];
  realtime order_times[$];
  order_line_t order_lines[$];

  // Capture span words while an order check runs
  always @(posedge span_clk) begin
    if (order_capture && span_valid === 1'b1) begin
      order_words.push_back(span_data);
      order_times.push_back($realtime);
    end
  end

  // Restart the engine and take the span words away from the line monitor
  task automatic order_begin(int lines, int left, int width, int overlap, string what);
    int waited;
    control_write(CONTROL_ENGINE_RESET);
    wait_cycles(20);
    forget_job(40);
    control_write(16'h0000);
    configure_swath(lines, left, width, overlap);
    wait_figure_ready("engine reset", 5000, waited);
    note(what);
    ignore_until = 1.0e18;
    order_words.delete();
    order_times.delete();
    order_lines.delete();
    order_capture = 1;
  endtask

  // Send the next line sync after the given gap
  task automatic order_sync(int gap);
    order_line_t entry;
    wait_next_line_time(gap);
    issue_line_sync();
    entry.swath = print_swath;
    entry.line = next_line - 1;
    entry.synced = 1;
    entry.not_before = last_sync_time;
    order_lines.push_back(entry);
  endtask

  // Wait until the pins have sent the given number of end-of-line records
  // A stream that lost its word order is left to the check, which names the
  // first wrong word.
  task automatic order_wait_ends(int count);
    longint deadline;
    int scanned;
    int ends;
    deadline = cycle + 40000;
    scanned = 0;
    ends = 0;
    while (ends < count && cycle < deadline) begin
      while (scanned + 1 < order_words.size()) begin
        if (order_words[scanned][15]) ends++;
        scanned += 2;
      end
      if (ends < count) wait_cycles(64);
    end
    if (ends < count) note($sformatf("order: only %0d of %0d end-of-line records found, checking what came", ends, count));
  endtask

  // Wait for every expected line, then for 800 quiet cycles
  task automatic order_drain();
    int size;
    order_wait_ends(order_lines.size());
    do begin
      size = order_words.size();
      wait_cycles(800);
    end while (order_words.size() != size);
  endtask

  // Split the words into lines and check each against the model
  task automatic order_check(string what);
    logic [15:0] expected[$];
    order_line_t entry;
    int position;
    int start;
    int sent;
    int count;
    int underruns;
    order_capture = 0;
    position = 0;
    underruns = 0;
    foreach (order_lines[index]) begin
      entry = order_lines[index];
      start = position;
      while (position + 1 < order_words.size() && !order_words[position][15]) position += 2;
      if (position + 1 >= order_words.size()) begin
        fail($sformatf("%s: swath %0d line %0d has no end-of-line record", what, entry.swath, entry.line));
        return;
      end
      position += 2;
      sent = (position - start - 2) / 2;
      count = model.line(entry.swath, entry.line).spans.size();
      if (sent > count) begin
        fail($sformatf("%s: swath %0d line %0d sent %0d span records, it has %0d", what, entry.swath, entry.line, sent, count));
        return;
      end

      // Compare whole records, a prefix of the line, then its end-of-line record
      model.prefix_words(entry.swath, entry.line, sent, expected);
      for (int offset = 0; offset < position - start; offset++) begin
        if (order_words[start + offset] !== expected[offset]) begin
          fail($sformatf("%s: swath %0d line %0d word %0d is 0x%04h, expected 0x%04h", what, entry.swath, entry.line,
                         offset, order_words[start + offset], expected[offset]));
          return;
        end
      end
      if (!entry.synced && sent > 0)
        fail($sformatf("%s: swath %0d line %0d sent %0d span records without its line sync", what, entry.swath, entry.line, sent));
      if (order_times[start] <= entry.not_before)
        fail($sformatf("%s: swath %0d line %0d began at %0.1f ns, before %s at %0.1f ns", what, entry.swath, entry.line,
                       order_times[start], entry.synced ? "its line sync" : "the next swath_sync", entry.not_before));
      if (sent < count) underruns++;
      note($sformatf("%s: swath %0d line %0d sent %0d of %0d span records%s", what, entry.swath, entry.line, sent, count,
                     (sent < count) ? " and UNDERRUN" : ""));
    end
    if (position != order_words.size())
      fail($sformatf("%s: %0d words after the last line", what, order_words.size() - position));
    if (underruns > 0) bench_events[EVENT_UNDERRUN] = 1'b1;
    bench_events[EVENT_SWATH_DONE] = 1'b1;
    check_events(16'h0000, what);
    monitor_reset(0);
  endtask

  // Line syncs that run ahead of the engine from about line 8
  task automatic run_order_ahead(int gap_low, int gap_high);
    int per_line;
    int x;
    per_line = 2 * group_width;
    order_begin(24, 200, 32000, 64, $sformatf("order: %0d trapezoids start on each of lines 0 to 19, line syncs %0d to %0d cycles apart",
                                              per_line, gap_low, gap_high));
    // Pitch of 60 pixels at G = 8, so the last one stays inside the swath
    for (int index = 0; index < 20 * per_line; index++) begin
      x = 300 + (480 / group_width) * index;
      send_trapezoid(make_trapezoid(0, index / per_line, 23, x, x + 20, 0, 0));
    end
    start_swath(0);
    for (int y = 0; y < 24; y++) order_sync(random_range(gap_low, gap_high));
    order_drain();
    order_check($sformatf("order ahead %0d to %0d", gap_low, gap_high));
  endtask

  // A swath whose last line never gets its line sync, then the next swath
  task automatic run_order_swath(int lines, int gap);
    order_line_t entry;
    order_begin(lines, 200, 4096, 64, $sformatf("order: %0d-line swath without the last line sync, then the next swath", lines));
    for (int y = 0; y < lines; y++) send_trapezoid(make_trapezoid(0, y, y, 1000 + 100 * y, 1040 + 100 * y, 0, 0));
    start_swath(0);
    for (int y = 0; y + 1 < lines; y++) order_sync(gap);

    // Send swath_sync about 3,000 cycles after the last synced line ends
    // start_swath waits 300 of these cycles itself.
    order_wait_ends(lines - 1);
    wait_cycles(2700);
    for (int y = 0; y < lines; y++) send_trapezoid(make_trapezoid(1, y, y, 5000 + 100 * y, 5040 + 100 * y, 0, 0));
    entry.swath = 0;
    entry.line = lines - 1;
    entry.synced = 0;
    entry.not_before = $realtime;
    order_lines.push_back(entry);
    start_swath(1);
    for (int y = 0; y < lines; y++) order_sync(gap);
    order_drain();
    order_check($sformatf("order %0d-line swaths", lines));
  endtask

  // Registers through SPI
  task automatic run_spi();
    logic [15:0] value;
    logic [31:0] bits_in;
    int waited;

    // Reset values, read during and after the sweep
    rst_n = 0;
    forget_job(0);
    bench_events = 0;
    wait_cycles(10);
    rst_n = 1;
    #(SPI_AFTER_RESET);
    register_expect(REG_STATUS, STATUS_SWEEP_BUSY, 16'hFFFF, "STATUS during the sweep");
    wait_figure_ready("sweep", 5000, waited);
    register_expect(REG_ID, CHIP_ID, 16'hFFFF, "ID");
    register_expect(REG_CONTROL, 16'h0000, 16'hFFFF, "CONTROL reset value");
    register_expect(REG_STATUS, STATUS_ENGINE_IDLE, 16'hFFFF, "STATUS reset value");
    register_expect(REG_EVENTS, 16'h0000, 16'hFFFF, "EVENTS reset value");
    register_expect(REG_EVENT_ENABLE, 16'h0000, 16'hFFFF, "EVENT_ENABLE reset value");
    register_expect(REG_SWATH_LINES, 16'h0200, 16'hFFFF, "SWATH_LINES reset value");
    register_expect(REG_SWATH_LEFT, 16'h0000, 16'hFFFF, "SWATH_LEFT reset value");
    register_expect(REG_SWATH_WIDTH, 16'h1000, 16'hFFFF, "SWATH_WIDTH reset value");
    register_expect(REG_OVERLAP_WIDTH, 16'h0040, 16'hFFFF, "OVERLAP_WIDTH reset value");
    register_expect(REG_LINE_NUMBER, 16'h0000, 16'hFFFF, "LINE_NUMBER reset value");
    register_expect(REG_SWATH_NUMBER, 16'h0000, 16'hFFFF, "SWATH_NUMBER reset value");
    register_expect(REG_BIST_CONTROL, 16'h0000, 16'hFFFF, "BIST_CONTROL reads 0");
    register_expect(REG_BIST_STATUS, 16'h0000, 16'hFFFF, "BIST_STATUS reset value");
    register_expect(REG_BIST_FAIL_MAP, 16'h0000, 16'hFFFF, "BIST_FAIL_MAP reset value");
    register_expect(REG_GROUP_WIDTH, 16'(group_width), 16'hFFFF, "GROUP_WIDTH");
    register_expect(REG_SCRATCH, 16'h0000, 16'hFFFF, "SCRATCH reset value");
    register_expect(7'h10, 16'h0000, 16'hFFFF, "unlisted address 0x10");
    register_expect(7'h7F, 16'h0000, 16'hFFFF, "unlisted address 0x7F");
    note("spi: reset values read");

    // Writable registers
    for (int pattern = 0; pattern < 4; pattern++) begin
      logic [15:0] word;
      word = (pattern == 0) ? 16'hFFFF : (pattern == 1) ? 16'hA55A : (pattern == 2) ? 16'h5AA5 : 16'h0001;
      register_write(REG_SCRATCH, word);
      register_expect(REG_SCRATCH, word, 16'hFFFF, "SCRATCH read back");
      register_write(REG_SWATH_LINES, word);
      register_expect(REG_SWATH_LINES, word, 16'hFFFF, "SWATH_LINES read back");
      register_write(REG_SWATH_LEFT, word);
      register_expect(REG_SWATH_LEFT, word, 16'h7FFF, "SWATH_LEFT read back");
      register_write(REG_SWATH_WIDTH, word);
      register_expect(REG_SWATH_WIDTH, word, 16'h7FFF, "SWATH_WIDTH read back");
      register_write(REG_OVERLAP_WIDTH, word);
      register_expect(REG_OVERLAP_WIDTH, word, 16'h7FFF, "OVERLAP_WIDTH read back");
      register_write(REG_EVENT_ENABLE, word);
      register_expect(REG_EVENT_ENABLE, word, EVENT_MASK, "EVENT_ENABLE read back");
    end
    register_write(REG_EVENT_ENABLE, 16'h0000);
    register_write(REG_SCRATCH, 16'h0000);
    configure_swath(DEFAULT_SWATH_LINES, DEFAULT_SWATH_LEFT, DEFAULT_SWATH_WIDTH, DEFAULT_OVERLAP_WIDTH);
    control_write(16'h0007);
    register_expect(REG_CONTROL, 16'h0007, 16'h0007, "CONTROL read back");
    wait_cycles(20);
    if (fig_ready !== 1'b0) fail("fig_ready high with every unit in reset");
    control_write(16'h0000);
    register_expect(REG_CONTROL, 16'h0000, 16'h0007, "CONTROL cleared");
    wait_figure_ready("soft resets", 5000, waited);

    // Read-only registers ignore writes
    register_write(REG_ID, 16'hFFFF);
    register_expect(REG_ID, CHIP_ID, 16'hFFFF, "ID after a write");
    register_write(REG_STATUS, 16'hFFFF);
    register_expect(REG_STATUS, STATUS_ENGINE_IDLE, 16'hFFFF, "STATUS after a write");
    register_write(REG_LINE_NUMBER, 16'hFFFF);
    register_expect(REG_LINE_NUMBER, 16'h0000, 16'hFFFF, "LINE_NUMBER after a write");
    register_write(REG_SWATH_NUMBER, 16'hFFFF);
    register_expect(REG_SWATH_NUMBER, 16'h0000, 16'hFFFF, "SWATH_NUMBER after a write");
    register_write(REG_BIST_STATUS, 16'hFFFF);
    register_expect(REG_BIST_STATUS, 16'h0000, 16'hFFFF, "BIST_STATUS after a write");
    register_write(REG_BIST_FAIL_MAP, 16'hFFFF);
    register_expect(REG_BIST_FAIL_MAP, 16'h0000, 16'hFFFF, "BIST_FAIL_MAP after a write");
    register_write(REG_GROUP_WIDTH, 16'hFFFF);
    register_expect(REG_GROUP_WIDTH, 16'(group_width), 16'hFFFF, "GROUP_WIDTH after a write");
    register_write(REG_BIST_CONTROL, 16'hFFFE);
    register_expect(REG_BIST_CONTROL, 16'h0000, 16'hFFFF, "BIST_CONTROL after a write");
    register_write(7'h10, 16'hFFFF);
    register_expect(7'h10, 16'h0000, 16'hFFFF, "unlisted address after a write");
    if (bist_done !== 1'b0) fail("BIST started by a write of 0 to bit 0");
    note("spi: writes read back, read-only registers unchanged");

    // W1C and irq
    queue_word(16'h1234);
    send_trapezoid(make_trapezoid(0, 8, 9, 1200, 1100, 0, 0));
    model.events[EVENT_FRAMING] = 1'b1;
    wait_figure_sent(figure_queued, "framing words");
    wait_cycles(100);
    register_expect(REG_EVENTS, 16'h0021, 16'hFFFF, "EVENTS after a framing error and an outside trapezoid");
    register_write(REG_EVENT_ENABLE, 16'h0001);
    wait_cycles(8);
    if (irq !== 1'b1) fail("irq low with FRAMING enabled and set");
    register_write(REG_EVENTS, 16'h0000);
    register_expect(REG_EVENTS, 16'h0021, 16'hFFFF, "EVENTS after writing 0");
    register_write(REG_EVENTS, 16'h0001);
    register_expect(REG_EVENTS, 16'h0020, 16'hFFFF, "EVENTS after clearing FRAMING");
    wait_cycles(8);
    if (irq !== 1'b0) fail("irq high after FRAMING was cleared");
    register_write(REG_EVENT_ENABLE, 16'h0020);
    wait_cycles(8);
    if (irq !== 1'b1) fail("irq low with OUTSIDE enabled and set");
    register_write(REG_EVENTS, 16'hFFFF);
    register_expect(REG_EVENTS, 16'h0000, 16'hFFFF, "EVENTS after clearing all");
    wait_cycles(8);
    if (irq !== 1'b0) fail("irq high after all events were cleared");
    model.events = 0;

    // A clear that meets new framing errors leaves the bit set
    for (int index = 0; index < 300; index++) queue_word(16'h1111);
    wait_cycles(200);
    register_write(REG_EVENTS, 16'h0001);
    register_expect(REG_EVENTS, 16'h0001, 16'hFFFF, "FRAMING while framing errors continue");
    wait_figure_sent(figure_queued, "framing words");
    wait_cycles(100);
    register_write(REG_EVENTS, 16'h0001);
    register_expect(REG_EVENTS, 16'h0000, 16'hFFFF, "FRAMING after the errors stopped");
    register_write(REG_EVENT_ENABLE, 16'h0000);
    note("spi: write-one-to-clear and irq checked");

    // Write with spi_cs_n rising at the last falling edge
    spi_frame({8'h00, 1'b0, REG_SCRATCH, 16'h1357}, 24, 24, 1'b1, bits_in);
    register_expect(REG_SCRATCH, 16'h1357, 16'hFFFF, "write ended at the last falling edge");
    spi_frame({8'h00, 1'b0, REG_EVENT_ENABLE, 16'h0102}, 24, 24, 1'b1, bits_in);
    register_expect(REG_EVENT_ENABLE, 16'h0102, 16'hFFFF, "EVENT_ENABLE write ended at the last falling edge");
    register_write(REG_EVENT_ENABLE, 16'h0000);

    // Frames cut short write nothing
    spi_frame({8'h00, 1'b0, REG_SCRATCH, 16'hBEEF}, 24, 23, 1'b0, bits_in);
    register_expect(REG_SCRATCH, 16'h1357, 16'hFFFF, "write cut after 23 clocks");
    spi_frame({8'h00, 1'b0, REG_SCRATCH, 16'hBEEF}, 24, 8, 1'b0, bits_in);
    register_expect(REG_SCRATCH, 16'h1357, 16'hFFFF, "write cut after 8 clocks");
    spi_frame({1'b1, REG_SCRATCH, 24'h000000}, 32, 20, 1'b0, bits_in);
    register_expect(REG_SCRATCH, 16'h1357, 16'hFFFF, "read after a read cut short");
    spi_frame({8'h00, 1'b0, REG_CONTROL, 16'h0002}, 24, 16, 1'b0, bits_in);
    register_expect(REG_CONTROL, 16'h0000, 16'hFFFF, "CONTROL after a write cut after 16 clocks");
    note("spi: frames cut short wrote nothing");

    // A transfer right after rst_n
    rst_n = 0;
    forget_job(0);
    bench_events = 0;
    figure_flush();
    wait_cycles(10);
    rst_n = 1;
    #(SPI_AFTER_RESET);
    register_write(REG_SCRATCH, 16'h2468);
    register_expect(REG_SCRATCH, 16'h2468, 16'hFFFF, "write right after rst_n");
    wait_figure_ready("rst_n", 5000, waited);

    // A short swath for the latency figure
    configure_swath(16, 0, 4096, 64);
    send_light_set(0, 16, 200);
    start_swath(0);
    finish_swath();
    check_events(16'h0000, "spi run swath");

    spi_unlisted_control();
  endtask

  // Write to an unlisted address that differs from CONTROL in bit 5 alone
  task automatic spi_unlisted_control();
    register_write(7'h21, 16'h0002);
    register_expect(7'h21, 16'h0000, 16'hFFFF, "unlisted address 0x21 after a write");
    register_expect(REG_CONTROL, 16'h0000, 16'hFFFF, "CONTROL after a write to 0x21");
    note("spi: write to unlisted address 0x21 changed nothing");
  endtask

  // Span port reset in 480-span lines
  task automatic run_span_reset();
    int count;
    int ramp;
    int line_of_reset;
    count = 480;
    ramp = (count + 2 * group_width - 1) / (2 * group_width);
    configure_swath(ramp + 9, 0, 4096, 64);
    send_columns(0, count, 0, ramp + 8, 24, 8, 4, 40);
    start_swath(0);
    fixed_gap = 2048;
    print_until(ramp);
    for (int round = 0; round < 2; round++) begin
      line_of_reset = next_line - 1;
      note($sformatf("span_reset: SPAN_RESET %0d cycles into line %0d", (round == 0) ? 1000 : 1900, line_of_reset));
      wait_until_cycles_after_sync((round == 0) ? 1000 : 1900, 24);
      control_write(CONTROL_SPAN_RESET);
      monitor_reset(12);
      control_write(16'h0000);
      print_lines(4);
    end
    finish_swath();
    fixed_gap = 0;
    check_events(16'h0000, "span resets");
    span_reset_at_launch();
  endtask

  // SPAN_RESET taken on both phases of span_clk while span_valid is high
  task automatic span_reset_at_launch();
    longint take_edge;
    bit ready_before;
    bit valid_before;
    note("span_reset: SPAN_RESET on both span_clk phases, pins watched against span_clk");
    port_clock_watch = 1;
    send_columns(1, 96, 0, 24, 4200, 8, 4, 40);
    start_swath(1);
    print_until(7);
    for (int round = 0; round < 4; round++) begin
      take_edge = edge_after_sync(250, round % 2);
      port_write_at(REG_CONTROL, CONTROL_SPAN_RESET, take_edge, ready_before, valid_before);
      monitor_reset(12);
      if (!valid_before) fail($sformatf("span_reset: span_valid low before the SPAN_RESET taken at edge %0d", take_edge));
      wait_cycles(12);
      if (span_valid !== 1'b0) fail("span_reset: span_valid high during SPAN_RESET");
      note($sformatf("span_reset: SPAN_RESET taken at edge %0d (span_clk phase %0d) with span_valid high",
                     take_edge, round % 2));
      control_write(16'h0000);
      print_lines(2);
    end
    finish_swath();
    port_clock_watch = 0;
    check_events(16'h0000, "span resets at launch");
  endtask

  // Start an SPI write so that its 24th edge comes the given cycles after the last sync
  task automatic wait_until_cycles_after_sync(int cycles_after, int edge_number);
    realtime target;
    target = last_sync_time + cycles_after * period_ns - (edge_number - 0.5) * 2.0 * SPI_HALF;
    if (target > $realtime) #(target - $realtime);
  endtask

  // Each reset alone in mid-traffic
  task automatic run_resets();
    logic [15:0] value;
    logic [31:0] bits_in;
    int waited;
    trapezoid_t partial;

    // rst_n in mid-line with three words of a trapezoid taken
    configure_swath(48, 0, 4096, 64);
    send_traffic(0, 48, 100);
    start_swath(0);
    send_traffic(1, 48, 4100);
    partial = make_trapezoid(2, 3, 9, 8300, 8400, 0, 0);
    figure_limit = figure_queued + 3;
    for (int index = 0; index < 7; index++) queue_word(trapezoid_word(partial, index));
    print_until(10);
    wait_figure_sent(figure_limit, "partial trapezoid");
    register_write(REG_SCRATCH, 16'h5A5A);
    wait_next_line_time(line_gap(print_swath, next_line - 1));
    issue_line_sync();
    wait_cycles(40);
    note("resets: rst_n in mid-line with three words of a trapezoid taken");

    // Assert rst_n while span_clk is low, so that its clear shows at the pin
    @(negedge span_clk);
    #(1.0);
    rst_n = 0;
    forget_job(0);
    bench_events = 0;
    figure_flush();
    wait_cycles(4);
    check_reset_pins("rst_n in mid-traffic");
    wait_cycles(16);
    figure_watch_restart();
    rst_n = 1;
    #(SPI_AFTER_RESET);
    register_expect(REG_ID, CHIP_ID, 16'hFFFF, "ID read right after rst_n");
    register_write(REG_SWATH_LINES, 16'd48);
    model.configure(48, DEFAULT_SWATH_LEFT, DEFAULT_SWATH_WIDTH, DEFAULT_OVERLAP_WIDTH, group_width);
    send_traffic(0, 48, 200);
    figure_check_restart("after rst_n");
    register_expect(REG_SCRATCH, 16'h0000, 16'hFFFF, "SCRATCH after rst_n");
    register_expect(REG_SWATH_WIDTH, 16'h1000, 16'hFFFF, "SWATH_WIDTH after rst_n");
    start_swath(0);
    print_until(20);

    // Figure port reset after word 3 of a trapezoid while the swath prints
    send_traffic(1, 48, 4200);
    partial = make_trapezoid(1, 30, 33, 7600, 7700, 0, 0);
    figure_limit = figure_queued + 3;
    for (int index = 0; index < 7; index++) queue_word(trapezoid_word(partial, index));
    wait_figure_sent(figure_limit, "partial trapezoid");
    print_lines(2);
    note("resets: FIGURE_RESET after word 3 of a trapezoid");
    control_write(CONTROL_FIGURE_RESET);
    wait_cycles(20);
    figure_flush();
    figure_ready_must_be_low = 1;
    figure_watch_restart();
    send_trapezoid(make_trapezoid(1, 30, 33, 7800, 7900, 0, 0));
    print_lines(2);
    figure_ready_must_be_low = 0;
    control_write(16'h0000);
    figure_check_restart("after FIGURE_RESET");
    finish_swath();
    start_swath(1);
    print_until(35);

    // Engine reset in mid-line with three words of a trapezoid taken
    send_traffic(2, 48, 8100);
    partial = make_trapezoid(2, 40, 41, 12000, 12100, 0, 0);
    figure_limit = figure_queued + 3;
    for (int index = 0; index < 7; index++) queue_word(trapezoid_word(partial, index));
    wait_figure_sent(figure_limit, "partial trapezoid");
    wait_next_line_time(line_gap(print_swath, next_line - 1));
    issue_line_sync();
    note("resets: ENGINE_RESET in mid-line with three words of a trapezoid taken");
    wait_until_cycles_after_sync(60, 24);
    control_write(CONTROL_ENGINE_RESET);
    forget_job(12);
    wait_cycles(12);
    figure_flush();
    figure_ready_must_be_low = 1;
    if (span_valid !== 1'b0) fail("span_valid high during ENGINE_RESET");
    figure_watch_restart();
    configure_swath(48, 0, 4096, 64);
    send_trapezoid(make_trapezoid(0, 5, 10, 50, 90, 0, 0));
    send_traffic(0, 48, 100);
    issue_line_sync();
    wait_cycles(minimum_gap);
    figure_ready_must_be_low = 0;
    control_write(16'h0000);
    wait_cycles(40);
    if (fig_ready !== 1'b0) fail("fig_ready high during the sweep after ENGINE_RESET");
    issue_line_sync();
    figure_check_restart("after ENGINE_RESET");
    register_expect(REG_SWATH_NUMBER, 16'h0000, 16'hFFFF, "SWATH_NUMBER after ENGINE_RESET");
    start_swath(0);
    print_until(12);

    // Span port reset in mid-line, and a line sync right after it ends
    wait_next_line_time(line_gap(print_swath, next_line - 1));
    issue_line_sync();
    note("resets: SPAN_RESET in mid-line, then a line sync right after it");
    wait_until_cycles_after_sync(80, 24);
    control_write(CONTROL_SPAN_RESET);
    monitor_reset(12);
    wait_cycles(20);
    if (span_valid !== 1'b0) fail("span_valid high during SPAN_RESET");
    control_write(16'h0000);
    wait_cycles(6);
    issue_line_sync();
    print_until(30);

    // spi_cs_n rising in mid-frame during traffic
    note("resets: SPI frames cut by spi_cs_n during traffic");
    register_write(REG_SCRATCH, 16'h00FF);
    spi_frame({8'h00, 1'b0, REG_SCRATCH, 16'hCAFE}, 24, 13, 1'b0, bits_in);
    register_expect(REG_SCRATCH, 16'h00FF, 16'hFFFF, "SCRATCH after a cut write");
    spi_frame({1'b1, REG_ID, 24'h000000}, 32, 24, 1'b0, bits_in);
    register_write(REG_SCRATCH, 16'h0F0F);
    register_expect(REG_SCRATCH, 16'h0F0F, 16'hFFFF, "SCRATCH right after a cut read");
    finish_swath();
    check_events(16'h0000, "resets");
    resets_at_port_clocks();
  endtask

  // Soft resets at several fig_clk phases and both span_clk phases, pins watched
  task automatic resets_at_port_clocks();
    longint take_edge;
    bit ready_before;
    bit valid_before;
    int waited;
    int swath;
    note("resets: soft resets at several port clock phases, pins watched against their clocks");
    port_clock_watch = 1;

    // Figure port reset with fig_ready high, taken in each quarter of the fig_clk period
    for (int round = 0; round < 4; round++) begin
      take_edge = edge_number + 250;
      while (fig_phase_of_edge(take_edge) < 2.5 * round || fig_phase_of_edge(take_edge) >= 2.5 * (round + 1))
        take_edge++;
      port_write_at(REG_CONTROL, CONTROL_FIGURE_RESET, take_edge, ready_before, valid_before);
      if (!ready_before) fail($sformatf("resets: fig_ready low before the FIGURE_RESET taken at edge %0d", take_edge));
      wait_cycles(12);
      if (fig_ready !== 1'b0) fail("resets: fig_ready high during FIGURE_RESET");
      note($sformatf("resets: FIGURE_RESET taken at edge %0d, %0.2f ns after rising fig_clk",
                     take_edge, fig_phase_of_edge(take_edge)));
      control_write(16'h0000);
      wait_figure_ready("after FIGURE_RESET at a fig_clk phase", 200, waited);
    end

    // Engine reset and BIST in mid-line, on both span_clk phases
    // The run has finished swath 0, and each reset restarts the count at 0.
    for (int round = 0; round < 4; round++) begin
      swath = (round == 0) ? 1 : 0;
      send_columns(swath, 96, 0, 24, model.window_left(swath) + 200 + 40 * round, 8, 4, 40);
      start_swath(swath);
      print_until(7);
      take_edge = edge_after_sync(250, round % 2);
      if (round < 2) begin
        port_write_at(REG_CONTROL, CONTROL_ENGINE_RESET, take_edge, ready_before, valid_before);
        forget_job(12);
        figure_flush();
      end else begin
        fork
          bist_start_at(take_edge, "resets: BIST at a span_clk phase");
          begin
            wait_past_edge(take_edge - 1);
            ready_before = (fig_ready === 1'b1);
            valid_before = (span_valid === 1'b1);
          end
        join
      end
      if (!ready_before || !valid_before)
        fail($sformatf("resets: fig_ready %b span_valid %b before the reset taken at edge %0d",
                       ready_before, valid_before, take_edge));
      wait_cycles(12);
      if (fig_ready !== 1'b0 || span_valid !== 1'b0) fail("resets: fig_ready or span_valid high during the reset");
      note($sformatf("resets: %s taken at edge %0d (span_clk phase %0d) with fig_ready and span_valid high",
                     (round < 2) ? "ENGINE_RESET" : "BIST start", take_edge, round % 2));
      if (round < 2) begin
        control_write(16'h0000);
      end else begin
        wait_done_edge(-1, "resets: BIST at a span_clk phase");
        check_bist_result();
      end
      wait_figure_ready("after a reset at a span_clk phase", 5000, waited);
    end
    port_clock_watch = 0;
    check_events(16'h0000, "resets at port clocks");
  endtask

  // Columns and mixed shapes, about 50 spans a line
  task automatic send_traffic(int tag, int lines, int x_start);
    send_columns(tag, 48, 0, lines - 1, x_start, 40, 20, 100);
    send_light_set(tag, lines, x_start + 48 * 40 + 40);
  endtask

  // Memory BIST, traffic after it, and BIST during traffic
  task automatic run_bist();
    int waited;
    int first_cycles;
    int second_cycles;
    realtime start;

    note("bist: BIST from idle");
    measure_bist(first_cycles);

    // Traffic after BIST, buckets on many lines
    configure_swath(128, 0, 4096, 64);
    for (int index = 0; index < 120; index++)
      send_trapezoid(make_trapezoid(0, index, index + 6, 100 + 30 * (index % 100), 120 + 30 * (index % 100), 0, 0));
    send_traffic(1, 128, 4100);
    start_swath(0);
    finish_swath();
    if (bist_done !== 1'b1) fail("bist_done fell without a new BIST");
    check_events(16'h0000, "traffic after BIST");

    // BIST requested in mid-line
    start_swath(1);
    send_traffic(2, 128, 8100);
    print_until(40);
    wait_next_line_time(line_gap(print_swath, next_line - 1));
    issue_line_sync();
    note("bist: BIST requested in mid-line");
    wait_until_cycles_after_sync(60, 24);
    register_write(REG_BIST_CONTROL, 16'h0001);
    start = spi_edge24_time;
    forget_job(12);
    wait_cycles(12);
    figure_flush();
    if (span_valid !== 1'b0) fail("span_valid high during BIST");
    wait_cycles(100);
    if (bist_done !== 1'b0) fail("bist_done still high after a new BIST start");
    if (fig_ready !== 1'b0) fail("fig_ready high during BIST");
    issue_line_sync();
    register_expect(REG_BIST_STATUS, BIST_BUSY, 16'hFFFF, "BIST_STATUS while BIST runs");
    register_expect(REG_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY | STATUS_ENGINE_IDLE, "STATUS while BIST runs");
    wait_cycles(1500);
    register_write(REG_BIST_CONTROL, 16'h0001);
    note("bist: second start while BIST runs");
    wait_bist_done(start, second_cycles);
    if (second_cycles > first_cycles + 1500)
      fail($sformatf("BIST during traffic took %0d cycles against %0d from idle; the second start was not ignored", second_cycles, first_cycles));
    check_bist_result();
    wait_figure_ready("after BIST", 5000, waited);
    bench_events[EVENT_BIST_DONE] = 1'b1;
    check_events(16'h0000, "BIST during traffic");

    // Traffic after the interrupted job
    configure_swath(64, 0, 4096, 64);
    send_traffic(0, 64, 100);
    start_swath(0);
    finish_swath();
    check_events(16'h0000, "traffic after BIST during traffic");
    $display("FIGURE bist_cycles %0d", (first_cycles > second_cycles) ? first_cycles : second_cycles);
  endtask

  task automatic wait_bist_done(realtime start, output int cycles);
    longint deadline;
    deadline = cycle + 20000;
    while (bist_done !== 1'b1 && cycle < deadline) @(posedge core_clk);
    cycles = int'($ceil(($realtime - start) / period_ns));
    if (bist_done !== 1'b1) fail("bist_done did not rise within 20,000 cycles");
    else note($sformatf("bist: bist_done rose %0d cycles after the start", cycles));
    // The start is taken after the 24th edge, so the run cannot be shorter.
    if (bist_done === 1'b1 && cycles < BIST_RUN_CYCLES)
      fail($sformatf("bist_done rose %0d cycles after the 24th spi_sclk edge, fewer than the %0d of a run", cycles, BIST_RUN_CYCLES));
    if (bist_done === 1'b1 && cycles > BIST_LIMIT_CYCLES)
      fail($sformatf("bist_done rose %0d cycles after the 24th spi_sclk edge, more than %0d", cycles, BIST_LIMIT_CYCLES));
  endtask

  task automatic check_bist_result();
    wait_cycles(4);
    if (bist_fail !== 1'b0) fail("bist_fail high");
    register_expect(REG_BIST_STATUS, BIST_DONE, 16'hFFFF, "BIST_STATUS after BIST");
    register_expect(REG_BIST_FAIL_MAP, 16'h0000, 16'hFFFF, "BIST_FAIL_MAP after BIST");
  endtask

  task automatic measure_bist(output int cycles);
    realtime start;
    int waited;
    if (bist_done !== 1'b0) fail("bist_done high before the first BIST");
    register_write(REG_BIST_CONTROL, 16'h0001);
    start = spi_edge24_time;
    forget_job(0);
    wait_cycles(20);
    if (fig_ready !== 1'b0) fail("fig_ready high during BIST");
    register_expect(REG_BIST_STATUS, BIST_BUSY, 16'hFFFF, "BIST_STATUS while BIST runs");
    wait_bist_done(start, cycles);
    check_bist_result();
    wait_figure_ready("after BIST", 5000, waited);
    register_expect(REG_STATUS, STATUS_ENGINE_IDLE, 16'hFFFF, "STATUS after BIST");
    bench_events[EVENT_BIST_DONE] = 1'b1;
    check_events(16'h0000, "BIST from idle");
  endtask

  // Random trapezoids in columns, random stalls and line gaps
  task automatic run_random();
    int lines;
    int left;
    int width;
    int overlap;
    int swaths;
    int x_low;
    int x_high;
    int column_start;
    int column_end;
    int y;
    int per_line[int];
    int per_band[int];
    trapezoid_t groups[int][$];
    trapezoid_t shape;
    int group;
    int total;

    lines = random_range(150, 650);
    swaths = (lines < 350) ? 3 : 2;
    width = random_range(700, 2500);
    overlap = random_range(8, width / 4 > 200 ? 200 : width / 4);
    left = random_range(0, 2000);
    configure_swath(lines, left, width, overlap);
    figure_stall_percent = random_range(5, 40);
    random_extra_gap = random_range(0, 300);
    note($sformatf("random: seed %0d, %0d swaths of %0d lines, left %0d, width %0d, overlap %0d, stalls %0d%%",
                   seed, swaths, lines, left, width, overlap, figure_stall_percent));

    // Columns touch at their boundaries
    x_low = (left > 40) ? left - 40 : 0;
    x_high = model.window_right(swaths - 1) - 10;
    column_start = x_low;
    total = 0;
    while (column_start < x_high) begin
      column_end = column_start + random_range(3, 70);
      y = random_range(0, 30);
      while (y < lines) begin
        int height;
        int swath;
        height = random_range(1, 90);
        if (random_range(0, 99) < 60 && (!per_line.exists(y) || per_line[y] < 2 * group_width) &&
            (!per_band.exists(band_of(y)) || per_band[band_of(y)] < 480)) begin
          shape = random_shape(y, y + height - 1, column_start, column_end);
          swath = first_swath(shape, swaths);
          if (swath >= 0) begin
            shape.tag = swath & 3;
            groups[swath * 256 + band_of(y)].push_back(shape);
            per_line[y] = per_line.exists(y) ? per_line[y] + 1 : 1;
            per_band[band_of(y)] = per_band.exists(band_of(y)) ? per_band[band_of(y)] + 1 : 1;
            total++;
          end
        end
        y += height + random_range(0, 40);
      end
      column_start = column_end;
    end
    note($sformatf("random: %0d trapezoids", total));

    // Host sends every band in order, shuffled within the band
    foreach (groups[key]) begin
      for (int index = groups[key].size() - 1; index > 0; index--) begin
        int other;
        other = random_range(0, index);
        shape = groups[key][index];
        groups[key][index] = groups[key][other];
        groups[key][other] = shape;
      end
      foreach (groups[key][index]) send_trapezoid(groups[key][index]);
    end
    for (int swath = 0; swath < swaths; swath++) begin
      // Leave the binner about 20 cycles for each trapezoid and copy of band 0
      if (swath > 0) wait_cycles(20 * model.band_work(swath, 0));
      start_swath(swath);
      finish_swath();
    end
    figure_stall_percent = 0;
    check_events(16'h0000, "random job");
  endtask

  // The first swath whose window takes a trapezoid
  function automatic int first_swath(trapezoid_t shape, int swaths);
    int min_x;
    int max_x;
    min_x = left_pixel(shape, shape.y_first);
    if (left_pixel(shape, shape.y_last) < min_x) min_x = left_pixel(shape, shape.y_last);
    max_x = right_pixel(shape, shape.y_first);
    if (right_pixel(shape, shape.y_last) > max_x) max_x = right_pixel(shape, shape.y_last);
    for (int swath = 0; swath < swaths; swath++)
      if (max_x > model.window_left(swath) && min_x < model.window_right(swath)) return swath;
    return (max_x <= model.window_left(0)) ? 0 : -1;
  endfunction

  // A trapezoid that stays inside its column on every line
  function automatic trapezoid_t random_shape(int y_first, int y_last, int column_start, int column_end);
    int height;
    int left_start;
    int right_start;
    longint left_end;
    longint right_end;
    longint low;
    longint high;
    longint slope_left;
    longint slope_right;
    height = y_last - y_first;
    left_start = random_range(column_start, column_end);
    right_start = random_range(left_start, column_end);
    if (random_range(0, 9) == 0) right_start = left_start;
    low = longint'(column_start) <<< FRACTION_BITS;
    high = longint'(column_end) <<< FRACTION_BITS;
    slope_left = 0;
    slope_right = 0;
    if (height > 0 && random_range(0, 3) != 0) begin
      left_end = low + longint'(random_word() % 1000) * (high - low) / 1000;
      right_end = left_end + longint'(random_word() % 1000) * (high - left_end) / 1000;
      slope_left = (left_end - (longint'(left_start) <<< FRACTION_BITS)) / height;
      slope_right = (right_end - (longint'(right_start) <<< FRACTION_BITS)) / height;
      if (slope_left > 32767) slope_left = 32767;
      if (slope_left < -32768) slope_left = -32768;
      if (slope_right > 32767) slope_right = 32767;
      if (slope_right < -32768) slope_right = -32768;
      if (edge_fixed(left_start, int'(slope_left), 0, height) > edge_fixed(right_start, int'(slope_right), 0, height) ||
          edge_fixed(left_start, int'(slope_left), 0, height) < low ||
          edge_fixed(right_start, int'(slope_right), 0, height) > high) begin
        slope_left = 0;
        slope_right = 0;
      end
    end
    return make_trapezoid(0, y_first, y_last, left_start, right_start, int'(slope_left), int'(slope_right));
  endfunction

  // Host accesses in the cycle of the chip's own update
  task automatic run_same_cycle();
    longint length;
    longint take_edge;
    longint done_edge;
    longint sync_edge;
    logic [15:0] value;
    int waited;

    aim_calibrate("same_cycle");
    bist_run_length(length);

    // Reads as BUSY falls and one cycle later
    read_at_bist_end(REG_BIST_STATUS, 0, length, BIST_BUSY, "BIST_STATUS in the last BUSY cycle");
    read_at_bist_end(REG_BIST_STATUS, 1, length, BIST_DONE, "BIST_STATUS in the cycle after BUSY fell");
    read_at_bist_end(REG_STATUS, 0, length, STATUS_BIST_BUSY, "STATUS in the last BUSY cycle");
    read_at_bist_end(REG_STATUS, 1, length, STATUS_ENGINE_IDLE, "STATUS in the cycle after BUSY fell");

    // Clear FRAMING and BIST_DONE in the cycle that sets BIST_DONE
    // irq stays high only if FRAMING was not cleared before BIST_DONE was
    // set, and EVENTS keeps BIST_DONE only if the clear was not later, so
    // both together prove that the two met in one cycle.
    note("same_cycle: EVENTS write-1-to-clear in the cycle of the BIST_DONE event");
    wait_figure_ready("after BIST", 5000, waited);
    register_write(REG_EVENTS, EVENT_MASK);
    queue_word(16'h1234);
    wait_figure_sent(figure_queued, "framing word");
    wait_cycles(100);
    register_expect(REG_EVENTS, 16'h0001, 16'hFFFF, "EVENTS with FRAMING alone");
    register_write(REG_EVENT_ENABLE, 16'h0201);
    wait_cycles(8);
    if (irq !== 1'b1) fail("irq low with FRAMING set and enabled");
    take_edge = edge_number + 300;
    bist_start_at(take_edge, "BIST for the clear");
    done_edge = take_edge + length;
    irq_drop_edge = -1;
    irq_watch = 1;
    register_write_at(REG_EVENTS, 16'h0201, done_edge + 1);
    wait_done_edge(done_edge, "BIST for the clear");
    wait_past_edge(done_edge + 4);
    irq_watch = 0;
    if (irq_drop_edge >= 0)
      fail($sformatf("irq fell at edge %0d around a clear aimed at edge %0d, the cycle that sets BIST_DONE", irq_drop_edge, done_edge + 1));
    register_expect(REG_EVENTS, 16'h0200, 16'hFFFF, "EVENTS after a clear in the cycle that set BIST_DONE");
    note($sformatf("same_cycle: clear at edge %0d kept BIST_DONE and cleared FRAMING", done_edge + 1));
    check_bist_result();
    register_write(REG_EVENT_ENABLE, 16'h0000);
    register_write(REG_EVENTS, EVENT_MASK);
    bench_events = 0;
    model.events = 0;

    // LINE_NUMBER in the cycle of a line release and one cycle later
    // A line sync rising half a period after edge n passes the synchronizer
    // at edges n + 1 and n + 2, and the line is released at edge n + 3.
    wait_figure_ready("after BIST", 5000, waited);
    configure_swath(16, 0, 4096, 64);
    send_light_set(0, 16, 200);
    start_swath(0);
    print_lines(3);
    for (int offset = 0; offset < 2; offset++) begin
      realtime earliest;
      earliest = last_sync_time + line_gap(print_swath, next_line - 1) * period_ns;
      sync_edge = edge_number + 100;
      while (time_of_edge(sync_edge) < earliest) sync_edge++;
      spi_launch_at({1'b1, REG_LINE_NUMBER, 24'h000000}, 32, sync_edge + 3 + offset);
      wait_past_edge(sync_edge);
      issue_line_sync();
      begin
        logic [31:0] bits_in;
        spi_collect(bits_in);
        value = bits_in[15:0];
      end
      if (value !== 16'(next_line - 1 - (offset == 0 ? 1 : 0)))
        fail($sformatf("LINE_NUMBER read at edge %0d, %0d after the release of line %0d, gives %0d, expected %0d",
                       sync_edge + 3 + offset, offset, next_line - 1, value, next_line - 1 - (offset == 0 ? 1 : 0)));
      else note($sformatf("same_cycle: LINE_NUMBER read %0d cycles after the release of line %0d gives %0d",
                          offset, next_line - 1, value));
    end
    finish_swath();
    check_events(16'h0000, "same_cycle");
  endtask

  // Read a register in the last BUSY cycle (offset 0) or the cycle after it
  task automatic read_at_bist_end(logic [6:0] address, int offset, longint length, logic [15:0] expected, string what);
    longint take_edge;
    longint done_edge;
    logic [15:0] value;
    take_edge = edge_number + 300;
    bist_start_at(take_edge, what);
    done_edge = take_edge + length;
    register_read_at(address, done_edge + offset, value);
    wait_done_edge(done_edge, what);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h read at edge %0d gives 0x%04h, expected 0x%04h (bist_done rose at edge %0d)",
                     what, address, done_edge + offset, value, expected, done_rise_edge));
    else note($sformatf("same_cycle: %s reads 0x%04h", what, value));
    check_bist_result();
  endtask

  // BIST starts at the end of a run, and a run held by ENGINE_RESET
  task automatic run_bist_edges();
    longint length;
    longint take_edge;
    longint done_edge;
    longint release_edge;
    logic [15:0] value;
    logic [31:0] bits_in;
    int waited;

    aim_calibrate("bist_edges");
    bist_run_length(length);

    // A start taken in the last BUSY cycle is dropped
    note("bist_edges: BIST start taken in the last BUSY cycle");
    take_edge = edge_number + 300;
    bist_start_at(take_edge, "run before the start in the last BUSY cycle");
    done_edge = take_edge + length;
    done_fall_edge = -1;
    register_write_at(REG_BIST_CONTROL, 16'h0001, done_edge);
    if (done_rise_edge != done_edge)
      fail($sformatf("run before the start in the last BUSY cycle: bist_done rose at edge %0d, expected edge %0d", done_rise_edge, done_edge));
    wait_cycles(300);
    if (bist_done !== 1'b1 || done_fall_edge >= 0)
      fail($sformatf("a BIST start taken at edge %0d, the last BUSY cycle, began a run (bist_done fell at edge %0d)",
                     done_edge, done_fall_edge));
    register_expect(REG_BIST_STATUS, BIST_DONE, 16'hFFFF, "BIST_STATUS after a start in the last BUSY cycle");
    check_bist_result();

    // A start taken in the first cycle after BUSY fell begins a run
    // bist_done then stays high for exactly two cycles, which also proves
    // that the start was taken at the edge aimed at.
    note("bist_edges: BIST start taken in the first cycle after BUSY fell");
    take_edge = edge_number + 300;
    bist_start_at(take_edge, "run before the start after BUSY fell");
    done_edge = take_edge + length;
    done_fall_edge = -1;
    register_write_at(REG_BIST_CONTROL, 16'h0001, done_edge + 1);
    if (done_rise_edge != done_edge)
      fail($sformatf("run before the start after BUSY fell: bist_done rose at edge %0d, expected edge %0d", done_rise_edge, done_edge));
    if (done_fall_edge != done_edge + 2)
      fail($sformatf("a BIST start taken at edge %0d, the cycle after BUSY fell at edge %0d: bist_done fell at edge %0d, expected %0d",
                     done_edge + 1, done_edge, done_fall_edge, done_edge + 2));
    else note($sformatf("bist_edges: new run started, bist_done high from edge %0d to %0d", done_edge, done_fall_edge));
    forget_job(0);
    figure_flush();
    wait_done_edge(done_edge + 1 + length, "run started in the cycle after BUSY fell");
    check_bist_result();

    // BIST held after its march by ENGINE_RESET
    note("bist_edges: BIST held after its march by ENGINE_RESET");
    take_edge = edge_number + 300;
    bist_start_at(take_edge, "held run");
    figure_ready_must_be_low = 1;
    register_write_at(REG_CONTROL, CONTROL_ENGINE_RESET, take_edge + 1000);
    wait_past_edge(take_edge + length + 600);
    if (bist_done !== 1'b0) fail("bist_done high while ENGINE_RESET holds the run");
    register_expect(REG_BIST_STATUS, BIST_BUSY, 16'hFFFF, "BIST_STATUS while ENGINE_RESET holds the run");
    register_expect(REG_STATUS, STATUS_BIST_BUSY | STATUS_SWEEP_BUSY, 16'hFFFF, "STATUS while ENGINE_RESET holds the run");
    if (span_valid !== 1'b0) fail("span_valid high while ENGINE_RESET holds the run");

    // Release, with a figure word offered and a line sync arriving in the
    // first cycle after it
    // The sweep takes 512 cycles after the two-edge reset release, and the
    // run ends one cycle later, so bist_done must rise 515 edges after the
    // release.
    release_edge = edge_number + 300;
    done_edge = release_edge + 515;
    spi_launch_at({8'h00, 1'b0, REG_CONTROL, 16'h0000}, 24, release_edge);
    wait_past_edge(release_edge - 2);
    figure_watch_restart();
    send_trapezoid(make_trapezoid(0, 2, 6, 300, 340, 0, 0));
    issue_line_sync();
    spi_collect(bits_in);

    // Read BIST_STATUS in the first cycle after the held run ends
    // fig_ready may rise once the sweep is over, one cycle before that.
    spi_launch_at({1'b1, REG_BIST_STATUS, 24'h000000}, 32, done_edge + 1);
    wait_past_edge(done_edge - 2);
    figure_ready_must_be_low = 0;
    wait_done_edge(done_edge, "run released from ENGINE_RESET");
    spi_collect(bits_in);
    value = bits_in[15:0];
    if (value !== BIST_DONE)
      fail($sformatf("BIST_STATUS read at edge %0d, the cycle after the held run ended, gives 0x%04h", done_edge + 1, value));
    else note($sformatf("bist_edges: held run ended at edge %0d, 515 edges after the release", done_rise_edge));
    check_bist_result();
    figure_check_restart("after the held BIST");

    // Traffic after the held run
    configure_swath(16, 0, 4096, 64);
    send_light_set(0, 16, 400);
    start_swath(0);
    finish_swath();
    check_events(16'h0000, "bist_edges");
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    rst_n = 0;
    line_sync = 0;
    swath_sync = 0;
    spi_sclk = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
    scan_en = 0;
    test_mode = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("minimum_gap=%d", minimum_gap));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    void'(random_word());
    model = new();
    note($sformatf("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns));

    chip_reset("power-on reset");
    case (test_name)
      "workload": run_workload();
      "geometry": run_geometry();
      "walk_latency": check_walk_latency();
      "bands": run_bands();
      "replay_cut": run_replay_cut();
      "limits": run_limits();
      "spi": run_spi();
      "resets": run_resets();
      "span_reset": run_span_reset();
      "bist": run_bist();
      "random": run_random();
      "same_cycle": run_same_cycle();
      "bist_edges": run_bist_edges();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE line_latency_cycles %0d", latency_max);
    note($sformatf("%0d lines and %0d span words checked, worst latency %0d cycles on line %0d",
                   lines_checked, span_words, latency_max, latency_max_line));
    if (lines_checked == 0) fail("no line was checked");
    if (error_count > 0) begin
      $display("BENCH FAIL %s", first_error);
      $error("%s", first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
