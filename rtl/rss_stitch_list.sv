// Stitch list

module rss_stitch_list (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         memory_reset_n,
  input  logic         scan_enable,
  input  logic         append_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 29:0 of word B are always zero
  input  logic [127:0] append_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         append_full,
  output logic         replay_valid,
  output logic [127:0] replay_entry,
  input  logic         replay_pop,
  input  logic [6:0]   replay_band,
  input  logic [1:0]   replay_swath,
  output logic         replay_done,
  output logic         replay_drop,
  input  logic         bist_enable,
  input  logic         bist_access,
  input  logic         bist_write,
  input  logic [8:0]   bist_address,
  input  logic         bist_write_pattern,
  input  logic         bist_compare,
  input  logic         bist_expect_pattern,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam int ENTRIES = 256;

  logic [7:0]  head;
  logic [7:0]  tail;
  logic [8:0]  count;
  logic        append;
  logic        word_b_pending;
  logic [33:0] word_b;
  logic        word_b_clock;

  logic        memory_enable;
  logic        memory_write;
  logic [8:0]  memory_address;
  logic [63:0] memory_write_data;
  logic        memory_write_step;
  logic        write_data_clock;
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 29:0 of word B are read back but always zero
  logic [63:0] memory_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        port_free;
  logic        issue_read_a;
  logic        issue_read_b;
  logic        read_a_sent;
  logic        read_b_sent;
  logic [2:0]  read_a_pipe;
  logic [2:0]  read_b_pipe;
  logic        head_loaded;
  logic [63:0] head_word_a;
  logic [33:0] head_word_b;
  logic        head_a_clock;
  logic        head_b_clock;
  logic [1:0]  head_tag;
  logic [6:0]  head_band;
  logic [1:0]  head_distance;
  logic        head_current;
  logic        head_stale;
  logic        drop;
  logic        pop;

  assign append_full = count == 9'(ENTRIES);
  assign append      = append_valid && !append_full;

  // Write word A at once and word B in the next cycle; reads wait for both
  assign port_free    = !append && !word_b_pending;
  assign issue_read_a = port_free && count != 9'd0 && !head_loaded && !read_a_sent;
  assign issue_read_b = port_free && read_a_sent && !read_b_sent;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      memory_enable  <= 1'b0;
      memory_write   <= 1'b0;
      memory_address <= '0;
    end else if (append) begin
      memory_enable  <= 1'b1;
      memory_write   <= 1'b1;
      memory_address <= {tail, 1'b0};
    end else if (word_b_pending) begin
      memory_enable  <= 1'b1;
      memory_write   <= 1'b1;
      memory_address <= {tail, 1'b1};
    end else begin
      memory_enable  <= issue_read_a || issue_read_b;
      memory_write   <= 1'b0;
      memory_address <= {head, issue_read_b};
    end
  end

  // Load the write word only for the two writes of an append
  // Between appends the macro's data pins keep the last word B, which no
  // read or idle cycle takes in.
  assign memory_write_step = append || word_b_pending;

  rss_clock_gate u_write_data_clock_gate (
    .clock       (clock),
    .enable      (memory_write_step),
    .scan_enable (scan_enable),
    .gated_clock (write_data_clock)
  );

  always_ff @(posedge write_data_clock or negedge reset_n) begin
    if (!reset_n) begin
      memory_write_data <= '0;
    end else if (append) begin
      memory_write_data <= append_entry[127:64];
    end else begin
      memory_write_data <= {word_b, 30'd0};
    end
  end

  // Bank
  // The engine reset also gates each bank's enable as data, because the
  // requests that it clears change through clear-to-output arcs, which
  // are not timed.
  rss_sram_512x64 u_bank_0 (
    .clock               (clock),
    .reset_n             (memory_reset_n),
    .scan_enable         (scan_enable),
    .enable              (memory_enable && reset_n),
    .write               (memory_write),
    .address             (memory_address),
    .write_data          (memory_write_data),
    .read_data           (memory_read_data),
    .bist_enable         (bist_enable),
    .bist_access         (bist_access),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_write_pattern  (bist_write_pattern),
    .bist_compare        (bist_compare),
    .bist_expect_pattern (bist_expect_pattern),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail)
  );

  // Hold word B of an append
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_b_pending <= 1'b0;
    end else begin
      word_b_pending <= append;
    end
  end

  rss_clock_gate u_word_b_clock_gate (
    .clock       (clock),
    .enable      (append),
    .scan_enable (scan_enable),
    .gated_clock (word_b_clock)
  );

  always_ff @(posedge word_b_clock or negedge reset_n) begin
    if (!reset_n) begin
      word_b <= '0;
    end else begin
      word_b <= append_entry[63:30];
    end
  end

  // Fetch the head entry
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_a_sent <= 1'b0;
      read_b_sent <= 1'b0;
      read_a_pipe <= '0;
      read_b_pipe <= '0;
      head_loaded <= 1'b0;
    end else begin
      read_a_pipe <= {read_a_pipe[1:0], issue_read_a};
      read_b_pipe <= {read_b_pipe[1:0], issue_read_b};
      if (issue_read_a) begin
        read_a_sent <= 1'b1;
      end
      if (issue_read_b) begin
        read_b_sent <= 1'b1;
      end
      if (read_b_pipe[2]) begin
        head_loaded <= 1'b1;
        read_a_sent <= 1'b0;
        read_b_sent <= 1'b0;
      end
      if (pop) begin
        head_loaded <= 1'b0;
      end
    end
  end

  // Load each head word as its read data arrives
  rss_clock_gate u_head_a_clock_gate (
    .clock       (clock),
    .enable      (read_a_pipe[2]),
    .scan_enable (scan_enable),
    .gated_clock (head_a_clock)
  );

  always_ff @(posedge head_a_clock or negedge reset_n) begin
    if (!reset_n) begin
      head_word_a <= '0;
    end else begin
      head_word_a <= memory_read_data;
    end
  end

  rss_clock_gate u_head_b_clock_gate (
    .clock       (clock),
    .enable      (read_b_pipe[2]),
    .scan_enable (scan_enable),
    .gated_clock (head_b_clock)
  );

  always_ff @(posedge head_b_clock or negedge reset_n) begin
    if (!reset_n) begin
      head_word_b <= '0;
    end else begin
      head_word_b <= memory_read_data[63:30];
    end
  end

  // Offer the head entry when it belongs to the band being filled
  assign head_tag      = head_word_b[1:0];
  assign head_band     = head_word_a[63:57];
  assign head_distance = head_tag - replay_swath;
  assign head_current  = head_distance == 2'd0;

  // Drop an entry whose band no longer fills, so that neither a copy made out
  // of band order nor one left over from a replay cut short by a swap can
  // block the list. Each drop is reported, since the copy is lost.
  assign head_stale = head_loaded
                   && ((head_current && head_band < replay_band) || head_distance[1]);

  assign replay_valid = head_loaded && head_current && head_band == replay_band;
  assign replay_done  = count == 9'd0 || (head_loaded && !replay_valid && !head_stale);
  assign replay_entry = {head_word_a, head_word_b, 30'd0};

  assign drop        = head_stale;
  assign replay_drop = drop;
  assign pop  = (replay_pop && replay_valid) || drop;

  // Pointers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head <= head + 8'd1;
      end
      if (word_b_pending) begin
        tail <= tail + 8'd1;
      end
      if (append && !pop) begin
        count <= count + 9'd1;
      end else if (pop && !append) begin
        count <= count - 9'd1;
      end
    end
  end

endmodule
