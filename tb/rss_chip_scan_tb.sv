// Scan shift testbench

`timescale 1ns / 1ps

module rss_chip_scan_tb;

  localparam int chain_count = 8;
  localparam realtime period = 40.0;
  localparam realtime drive_delay = 10.0;
  localparam realtime strobe_delay = 35.0;
  localparam int pattern_margin = 16;
  localparam int minimum_compared = 64;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [15:0] fig_data = '0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;

  wire         fig_ready;
  wire  [15:0] span_data;
  wire         span_valid;
  wire         span_clk;
  wire         spi_miso;
  wire         irq;
  wire         bist_done;
  wire         bist_fail;

  rss_chip dut (
    .fig_data   (fig_data),
    .fig_valid  (1'b0),
    .fig_clk    (1'b0),
    .fig_ready  (fig_ready),
    .span_data  (span_data),
    .span_valid (span_valid),
    .span_clk   (span_clk),
    .line_sync  (1'b0),
    .swath_sync (1'b0),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .irq        (irq),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .core_clk   (core_clk),
    .rst_n      (rst_n)
  );

  always #(period / 2) core_clk = ~core_clk;

  int flops [chain_count];
  int cycles [chain_count];
  int inverted [chain_count];
  int longest_cycles;
  int errors = 0;

  // Scan-in and scan-out of every tester cycle
  logic [7:0] driven [$];
  logic [7:0] observed [$];

  // Run one tester cycle
  // Scan-in and scan_en change 10 ns after the rising edge, inside the
  // tester's input window of 8 to 12 ns, and scan-out is strobed 5 ns
  // before the next edge, as the shift constraints assume.
  task automatic tester_cycle(logic [7:0] scan_in, logic shift);
    @(posedge core_clk);
    #(drive_delay);
    fig_data[7:0] = scan_in;
    scan_en = shift;
    driven.push_back(scan_in);
    #(strobe_delay - drive_delay);
    observed.push_back(span_data[7:0]);
  endtask

  // Read the chain lengths
  task automatic read_lengths();
    int shortest;
    int longest;
    foreach (flops[chain]) begin
      int flop_count;
      int cycle_count;
      int inversion;
      if (!$value$plusargs($sformatf("scan_flops_%0d=%%d", chain), flop_count)
          || !$value$plusargs($sformatf("scan_cycles_%0d=%%d", chain), cycle_count)
          || !$value$plusargs($sformatf("scan_inverted_%0d=%%d", chain), inversion)) begin
        $fatal(1, "scan: no length given for chain %0d", chain);
      end
      flops[chain] = flop_count;
      cycles[chain] = cycle_count;
      inverted[chain] = inversion;
      $display("scan: chain %0d has %0d flops, %0d shift cycles%s", chain, flops[chain], cycles[chain],
               inverted[chain] ? ", inverted" : "");
    end
    shortest = flops[0];
    longest = flops[0];
    longest_cycles = 0;
    foreach (flops[chain]) begin
      shortest = flops[chain] < shortest ? flops[chain] : shortest;
      longest = flops[chain] > longest ? flops[chain] : longest;
      longest_cycles = cycles[chain] > longest_cycles ? cycles[chain] : longest_cycles;
    end
    if (shortest == 0 || real'(longest) / shortest - 1.0 > 0.05) begin
      errors++;
      $error("scan: chains of %0d to %0d flops differ by more than 5%%", shortest, longest);
    end else begin
      $display("scan: chains of %0d to %0d flops, within 5%%", shortest, longest);
    end
  endtask

  // Read one chain's bit of a cycle
  function automatic logic scan_out(int cycle, int chain);
    logic [7:0] word = observed[cycle];
    return word[chain];
  endfunction

  function automatic logic scan_in(int cycle, int chain);
    logic [7:0] word = driven[cycle];
    return word[chain] ^ inverted[chain][0];
  endfunction

  // Find the first bit that did not come out as driven
  // Bits driven from cycle first on were shifted without a break up to cycle
  // last. Each must reappear exactly delay cycles later. Returns -1 when all
  // of them did.
  function automatic int first_mismatch(int chain, int first, int last, int delay);
    for (int cycle = first + delay; cycle <= last; cycle++) begin
      if (scan_out(cycle, chain) !== scan_in(cycle - delay, chain)) begin
        return cycle;
      end
    end
    return -1;
  endfunction

  // Check every chain over one run of shift cycles
  task automatic check_stream(string name, int first, int last);
    foreach (cycles[chain]) begin
      int delay = cycles[chain];
      int mismatch;
      int seen = -1;
      if (last - first - delay + 1 < minimum_compared) begin
        $fatal(1, "scan: %s is too short to check chain %0d", name, chain);
      end
      mismatch = first_mismatch(chain, first, last, delay);
      if (mismatch < 0) begin
        $display("scan: %s chain %0d: %0d bits out after %0d cycles, as expected", name, chain,
                 last - first - delay + 1, delay);
        continue;
      end
      errors++;

      // Look for the stream at another delay to say what went wrong
      for (int other = 1; other <= last - first + 1 - minimum_compared; other++) begin
        if (other != delay && first_mismatch(chain, first, last, other) < 0) begin
          seen = other;
          break;
        end
      end
      if (seen > 0) begin
        $error("scan: %s chain %0d: the stream comes out on span_data[%0d] after %0d cycles, expected %0d",
               name, chain, chain, seen, delay);
      end else begin
        $error("scan: %s chain %0d: the stream does not come out on span_data[%0d], cycle %0d gave %b where bit %0d of the stream (%b) was expected",
               name, chain, chain, mismatch, scan_out(mismatch, chain), mismatch - delay - first,
               scan_in(mismatch - delay, chain));
      end
    end
  endtask

  initial begin
    int seed;
    int flush_first;
    int flush_last;
    int pattern_cycles;
    int random_cycles;
    int capture_cycle;
    int unload_first;
    int unload_last;
    int unknown_bits;
    int captured_bits;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    $display("scan: test_mode 1, scan_en 1, rst_n released, core_clk %0.0f ns, seed %0d", period, seed);
    void'($urandom(seed));
    read_lengths();

    // Flush with 0011, then a random stream
    pattern_cycles = longest_cycles + pattern_margin;
    random_cycles = 2 * longest_cycles;
    flush_first = driven.size();
    for (int cycle = 0; cycle < pattern_cycles + random_cycles; cycle++) begin
      if (cycle < pattern_cycles) begin
        tester_cycle(cycle % 4 < 2 ? 8'h00 : 8'hff, 1'b1);
      end else begin
        tester_cycle(8'($urandom), 1'b1);
      end
      if ((cycle + 1) % 1024 == 0) begin
        $display("scan: flush cycle %0d of %0d", cycle + 1, pattern_cycles + random_cycles);
      end
    end
    flush_last = driven.size() - 1;
    check_stream("flush", flush_first, flush_last);

    // Capture once with scan_en low
    // The random stream now fills every chain. The captured values are not
    // predicted, only the chains' continuity after the capture is checked.
    $display("scan: capture cycle with scan_en low");
    capture_cycle = driven.size();
    tester_cycle(8'h00, 1'b0);

    // Unload the capture behind a new stream
    unload_first = driven.size();
    for (int cycle = 0; cycle < 2 * longest_cycles; cycle++) begin
      tester_cycle(8'($urandom), 1'b1);
      if ((cycle + 1) % 1024 == 0) begin
        $display("scan: unload cycle %0d of %0d", cycle + 1, 2 * longest_cycles);
      end
    end
    unload_last = driven.size() - 1;
    unknown_bits = 0;
    captured_bits = 0;
    foreach (cycles[chain]) begin
      for (int cycle = unload_first; cycle < unload_first + cycles[chain]; cycle++) begin
        unknown_bits += $isunknown(scan_out(cycle, chain));
        captured_bits++;
      end
    end
    $display("scan: capture in cycle %0d unloaded, %0d of %0d captured bits unknown", capture_cycle, unknown_bits,
             captured_bits);
    check_stream("after capture", unload_first, unload_last);

    if (errors > 0) begin
      $fatal(1, "scan: FAIL, %0d checks failed", errors);
    end
    $display("scan: PASS, 8 chains over %0d shift cycles", driven.size() - 1);
    $finish;
  end

endmodule
