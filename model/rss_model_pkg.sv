// Madaripuro-RSS reference model

package rss_model_pkg;

  // Formats
  localparam int FRACTION_BITS = 11;
  localparam int BAND_LINES = 512;
  localparam int MAX_PIXEL = 32767;
  localparam int LIVE_EDGE_LIMIT = 1024;
  localparam int BAND_EDGE_LIMIT = 1024;
  localparam int STITCH_ENTRIES = 256;
  localparam logic [3:0] START_CODE = 4'hA;
  localparam int SPAN_FIFO_RECORDS = 16;
  localparam int PORT_WORDS_PER_LINE = 1024;

  // Register addresses
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_EVENTS = 7'h03;
  localparam logic [6:0] REG_EVENT_ENABLE = 7'h04;
  localparam logic [6:0] REG_SWATH_LINES = 7'h05;
  localparam logic [6:0] REG_SWATH_LEFT = 7'h06;
  localparam logic [6:0] REG_SWATH_WIDTH = 7'h07;
  localparam logic [6:0] REG_OVERLAP_WIDTH = 7'h08;
  localparam logic [6:0] REG_LINE_NUMBER = 7'h09;
  localparam logic [6:0] REG_SWATH_NUMBER = 7'h0A;
  localparam logic [6:0] REG_BIST_CONTROL = 7'h0B;
  localparam logic [6:0] REG_BIST_STATUS = 7'h0C;
  localparam logic [6:0] REG_BIST_FAIL_MAP = 7'h0D;
  localparam logic [6:0] REG_GROUP_WIDTH = 7'h0E;
  localparam logic [6:0] REG_SCRATCH = 7'h0F;

  localparam logic [15:0] CHIP_ID = 16'h5253;
  localparam int DEFAULT_SWATH_LINES = 'h0200;
  localparam int DEFAULT_SWATH_LEFT = 'h0000;
  localparam int DEFAULT_SWATH_WIDTH = 'h1000;
  localparam int DEFAULT_OVERLAP_WIDTH = 'h0040;

  // CONTROL bits
  localparam logic [15:0] CONTROL_FIGURE_RESET = 16'h0001;
  localparam logic [15:0] CONTROL_ENGINE_RESET = 16'h0002;
  localparam logic [15:0] CONTROL_SPAN_RESET = 16'h0004;

  // STATUS bits
  localparam logic [15:0] STATUS_ENGINE_IDLE = 16'h0001;
  localparam logic [15:0] STATUS_SWATH_ACTIVE = 16'h0002;
  localparam logic [15:0] STATUS_SWEEP_BUSY = 16'h0004;
  localparam logic [15:0] STATUS_BIST_BUSY = 16'h0008;

  // BIST_STATUS bits
  localparam logic [15:0] BIST_DONE = 16'h0001;
  localparam logic [15:0] BIST_FAIL = 16'h0002;
  localparam logic [15:0] BIST_BUSY = 16'h0004;

  // BIST run length
  // Core cycles from the edge that takes the start to the rise of bist_done,
  // with ENGINE_RESET at 0: 5,120 of march, 512 of sweep and 12 between steps.
  localparam int BIST_RUN_CYCLES = 5644;
  localparam int BIST_LIMIT_CYCLES = 12000;

  // Event bits
  localparam int EVENT_FRAMING = 0;
  localparam int EVENT_LATE = 1;
  localparam int EVENT_LINE_LIMIT = 2;
  localparam int EVENT_BAND_FULL = 3;
  localparam int EVENT_STITCH_FULL = 4;
  localparam int EVENT_OUTSIDE = 5;
  localparam int EVENT_ACTIVE_OVERFLOW = 6;
  localparam int EVENT_UNDERRUN = 7;
  localparam int EVENT_SYNC_ERROR = 8;
  localparam int EVENT_BIST_DONE = 9;
  localparam int EVENT_SWATH_DONE = 10;
  localparam logic [15:0] EVENT_MASK = 16'h07FF;
  localparam int NO_EVENT = -1;

  typedef struct {
    int tag;
    int y_first;
    int y_last;
    int x_left;
    int x_right;
    int slope_left;
    int slope_right;
  } trapezoid_t;

  typedef struct {
    int start;
    int stop;
    bit overlap;
  } span_t;

  typedef struct {
    int swath;
    int band;
    bit replay;
    bit binned;
    bit copied;
    int rejection;
    bit copy_dropped;
  } decision_t;

  typedef struct {
    trapezoid_t shape;
    int made_in_swath;
  } stitch_entry_t;

  typedef struct {
    longint x;
    int slope;
    bit right;
    int owner;
  } edge_t;

  // Records of one line
  class line_result;
    span_t spans[$];
    bit overflow;
    int cut;
    int live_edges;
    int new_edges;
    int line;

    function new();
      overflow = 0;
      cut = -1;
      live_edges = 0;
      new_edges = 0;
      line = 0;
    endfunction
  endclass

  // Trapezoids binned into one swath
  class swath_store;
    trapezoid_t shapes[$];
    bit dropped[int];
    int next_line;

    function new();
      next_line = 0;
    endfunction
  endclass

  // Build a trapezoid
  function automatic trapezoid_t make_trapezoid(int tag, int y_first, int y_last,
                                                int x_left, int x_right,
                                                int slope_left, int slope_right);
    trapezoid_t shape;
    shape.tag = tag & 3;
    shape.y_first = y_first;
    shape.y_last = y_last;
    shape.x_left = x_left;
    shape.x_right = x_right;
    shape.slope_left = slope_left;
    shape.slope_right = slope_right;
    return shape;
  endfunction

  // Encode the seven figure words
  function automatic logic [15:0] trapezoid_word(trapezoid_t shape, int index);
    logic [15:0] word;
    case (index)
      0: word = {START_CODE, shape.tag[1:0], 10'h000};
      1: word = shape.y_first[15:0];
      2: word = shape.y_last[15:0];
      3: word = {1'b0, shape.x_left[14:0]};
      4: word = {1'b0, shape.x_right[14:0]};
      5: word = shape.slope_left[15:0];
      6: word = shape.slope_right[15:0];
      default: word = 16'h0000;
    endcase
    return word;
  endfunction

  // Edge position in fixed point
  function automatic longint edge_fixed(int x_start, int slope, int y_first, int y);
    longint slope_value;
    slope_value = longint'($signed(slope[15:0]));
    return (longint'(x_start) <<< FRACTION_BITS) + longint'(y) * slope_value - longint'(y_first) * slope_value;
  endfunction

  // Pixel of a fixed-point position
  function automatic int pixel_of(longint x);
    longint whole;
    whole = x >>> FRACTION_BITS;
    if (whole < 0) return 0;
    if (whole > longint'(MAX_PIXEL)) return MAX_PIXEL;
    return int'(whole);
  endfunction

  function automatic int left_pixel(trapezoid_t shape, int y);
    return pixel_of(edge_fixed(shape.x_left, shape.slope_left, shape.y_first, y));
  endfunction

  function automatic int right_pixel(trapezoid_t shape, int y);
    return pixel_of(edge_fixed(shape.x_right, shape.slope_right, shape.y_first, y));
  endfunction

  function automatic bit is_live(trapezoid_t shape, int y);
    return (y >= shape.y_first) && (y <= shape.y_last);
  endfunction

  function automatic int band_of(int y);
    return y / BAND_LINES;
  endfunction

  // Sort key: x, then slope, then a right edge before a left edge
  function automatic longint edge_key(edge_t one_edge);
    return ((one_edge.x + (longint'(1) <<< 40)) <<< 18) + ((longint'(one_edge.slope) + 64'sd32768) <<< 1) +
           longint'(!one_edge.right);
  endfunction

  // Reference model of one job
  class rss_model;
    int swath_lines;
    int swath_left;
    int swath_width;
    int overlap_width;
    int group_width;

    int fill_swath;
    int fill_band;
    logic [15:0] events;

    swath_store stores[int];
    int line_edges[longint];
    int band_edges[longint];
    stitch_entry_t stitch[$];
    decision_t decisions[$];
    line_result results[longint];

    function new();
      swath_lines = DEFAULT_SWATH_LINES;
      swath_left = DEFAULT_SWATH_LEFT;
      swath_width = DEFAULT_SWATH_WIDTH;
      overlap_width = DEFAULT_OVERLAP_WIDTH;
      group_width = 8;
      reset_job();
    endfunction

    // Clear everything a job holds
    function void reset_job();
      fill_swath = 0;
      fill_band = 0;
      events = 16'h0000;
      stores.delete();
      line_edges.delete();
      band_edges.delete();
      stitch.delete();
      decisions.delete();
      results.delete();
    endfunction

    function void configure(int lines, int left, int width, int overlap, int group);
      swath_lines = lines;
      swath_left = left;
      swath_width = width;
      overlap_width = overlap;
      group_width = group;
    endfunction

    function int window_left(int swath);
      return swath_left + swath * (swath_width - overlap_width);
    endfunction

    function int window_right(int swath);
      return window_left(swath) + swath_width;
    endfunction

    function int band_count();
      return (swath_lines + BAND_LINES - 1) / BAND_LINES;
    endfunction

    function int new_edge_limit();
      return 4 * group_width;
    endfunction

    function bit period_before(int swath_a, int band_a, int swath_b, int band_b);
      if (swath_a != swath_b) return swath_a < swath_b;
      return band_a < band_b;
    endfunction

    function void next_period(int swath, int band, output int next_swath, output int next_band);
      if (band + 1 < band_count()) begin
        next_swath = swath;
        next_band = band + 1;
      end else begin
        next_swath = swath + 1;
        next_band = 0;
      end
    endfunction

    function swath_store store_of(int swath);
      if (!stores.exists(swath)) stores[swath] = new();
      return stores[swath];
    endfunction

    // Move the filling band on, replaying the copies left for each band it closes
    function void advance_to(int swath, int band);
      int next_swath;
      int next_band;
      while (period_before(fill_swath, fill_band, swath, band)) begin
        replay_band();
        next_period(fill_swath, fill_band, next_swath, next_band);
        fill_swath = next_swath;
        fill_band = next_band;
      end
    endfunction

    // The filling state after a line of the printed swath has been walked
    function void advance_for_print(int swath, int y);
      int next_swath;
      int next_band;
      next_period(swath, band_of(y), next_swath, next_band);
      advance_to(next_swath, next_band);
    endfunction

    // Replay copies of the previous swath for the filling band
    // Host trapezoids of the band go ahead of the copies not yet replayed, so
    // the copies are checked only when the band closes or one of its lines
    // is computed.
    function void replay_band();
      stitch_entry_t entry;
      int index;
      decision_t decision;
      if (fill_swath == 0) return;
      index = 0;
      while (index < stitch.size()) begin
        entry = stitch[index];
        if (entry.made_in_swath == fill_swath - 1 && band_of(entry.shape.y_first) == fill_band) begin
          stitch.delete(index);
          decision = check(entry.shape, 1'b0, 1'b1);
        end else begin
          index++;
        end
      end
    endfunction

    // Host trapezoid, in stream order
    function decision_t add(trapezoid_t shape);
      int distance;
      int target_swath;
      int target_band;
      bit late;
      late = 0;
      distance = (shape.tag - (fill_swath % 4) + 4) % 4;
      target_band = band_of(shape.y_first);
      if (target_band >= band_count()) target_band = band_count() - 1;
      if (distance >= 2) begin
        late = 1;
      end else begin
        target_swath = fill_swath + distance;
        if (distance == 0 && band_of(shape.y_first) >= band_count()) target_band = fill_band;
        if (period_before(target_swath, target_band, fill_swath, fill_band)) late = 1;
        else advance_to(target_swath, target_band);
      end
      return check(shape, late, 1'b0);
    endfunction

    // Binning checks against the filling swath
    function decision_t check(trapezoid_t shape, bit late, bit replay);
      decision_t decision;
      int swath;
      int band;
      int min_x;
      int max_x;
      longint line_key;
      longint band_key;
      swath_store store;
      swath = fill_swath;
      band = band_of(shape.y_first);
      decision.swath = swath;
      decision.band = band;
      decision.replay = replay;
      decision.binned = 0;
      decision.copied = 0;
      decision.rejection = NO_EVENT;
      decision.copy_dropped = 0;

      // Malformed or left of the swath
      if (shape.y_last < shape.y_first || shape.x_left > shape.x_right || shape.y_first >= swath_lines) begin
        decision.rejection = EVENT_OUTSIDE;
        events[EVENT_OUTSIDE] = 1'b1;
        decisions.push_back(decision);
        return decision;
      end
      min_x = left_pixel(shape, shape.y_first);
      if (left_pixel(shape, shape.y_last) < min_x) min_x = left_pixel(shape, shape.y_last);
      max_x = right_pixel(shape, shape.y_first);
      if (right_pixel(shape, shape.y_last) > max_x) max_x = right_pixel(shape, shape.y_last);
      if (max_x <= window_left(swath)) begin
        decision.rejection = EVENT_OUTSIDE;
        events[EVENT_OUTSIDE] = 1'b1;
        decisions.push_back(decision);
        return decision;
      end

      // Bin into the bucket of the first line
      line_key = longint'(swath) * 65536 + longint'(shape.y_first);
      band_key = longint'(swath) * 256 + longint'(band);
      if (!line_edges.exists(line_key)) line_edges[line_key] = 0;
      if (!band_edges.exists(band_key)) band_edges[band_key] = 0;
      if (max_x > window_left(swath) && min_x < window_right(swath)) begin
        if (late) decision.rejection = EVENT_LATE;
        else if (line_edges[line_key] + 2 > new_edge_limit()) decision.rejection = EVENT_LINE_LIMIT;
        else if (band_edges[band_key] + 2 > BAND_EDGE_LIMIT) decision.rejection = EVENT_BAND_FULL;
        else begin
          decision.binned = 1;
          line_edges[line_key] += 2;
          band_edges[band_key] += 2;
          store = store_of(swath);
          store.shapes.push_back(shape);
        end
        if (decision.rejection != NO_EVENT) events[decision.rejection] = 1'b1;
      end

      // Copy for the next swath
      if (max_x > window_right(swath) - overlap_width) begin
        if (stitch.size() >= STITCH_ENTRIES) begin
          decision.copy_dropped = 1;
          events[EVENT_STITCH_FULL] = 1'b1;
        end else begin
          stitch_entry_t entry;
          entry.shape = shape;
          entry.made_in_swath = swath;
          stitch.push_back(entry);
          decision.copied = 1;
        end
      end
      decisions.push_back(decision);
      return decision;
    endfunction

    // Spans of one line, computed in line order for the overflow rule
    function line_result line(int swath, int y);
      longint key;
      swath_store store;
      key = longint'(swath) * 65536 + longint'(y);
      if (results.exists(key)) return results[key];
      if (swath == fill_swath && band_of(y) == fill_band) replay_band();
      store = store_of(swath);
      while (store.next_line <= y) begin
        results[longint'(swath) * 65536 + longint'(store.next_line)] = compute_line(swath, store, store.next_line);
        store.next_line++;
      end
      return results[key];
    endfunction

    function line_result compute_line(int swath, swath_store store, int y);
      line_result result;
      span_t pieces[$];
      span_t joined[$];
      span_t piece;
      edge_t edges[$];
      edge_t one_edge;
      int live;
      int cut;
      int start;
      int stop;
      int left_limit;
      int right_limit;
      result = new();
      result.line = y;

      // Count live edges
      live = 0;
      foreach (store.shapes[index]) begin
        if (is_live(store.shapes[index], y) && !store.dropped.exists(index)) live++;
        if (store.shapes[index].y_first == y) result.new_edges += 2;
      end
      result.live_edges = 2 * live;

      // Drop edges beyond the limit in x order
      if (2 * live > LIVE_EDGE_LIMIT) begin
        foreach (store.shapes[index]) begin
          if (is_live(store.shapes[index], y) && !store.dropped.exists(index)) begin
            one_edge.x = edge_fixed(store.shapes[index].x_left, store.shapes[index].slope_left,
                                    store.shapes[index].y_first, y);
            one_edge.slope = int'($signed(store.shapes[index].slope_left[15:0]));
            one_edge.right = 0;
            one_edge.owner = index;
            edges.push_back(one_edge);
            one_edge.x = edge_fixed(store.shapes[index].x_right, store.shapes[index].slope_right,
                                    store.shapes[index].y_first, y);
            one_edge.slope = int'($signed(store.shapes[index].slope_right[15:0]));
            one_edge.right = 1;
            edges.push_back(one_edge);
          end
        end
        edges.sort(item) with (edge_key(item));
        for (int rank = LIVE_EDGE_LIMIT; rank < edges.size(); rank++) store.dropped[edges[rank].owner] = 1;
        result.overflow = 1;
        events[EVENT_ACTIVE_OVERFLOW] = 1'b1;
      end

      // Undefined region right of the dropped trapezoids
      cut = -1;
      foreach (store.dropped[index]) begin
        if (is_live(store.shapes[index], y)) begin
          start = left_pixel(store.shapes[index], y);
          if (cut < 0 || start < cut) cut = start;
        end
      end
      result.cut = cut;

      // Pixel intervals of the kept trapezoids
      foreach (store.shapes[index]) begin
        if (is_live(store.shapes[index], y) && !store.dropped.exists(index)) begin
          piece.start = left_pixel(store.shapes[index], y);
          piece.stop = right_pixel(store.shapes[index], y);
          piece.overlap = 0;
          if (piece.start < piece.stop) pieces.push_back(piece);
        end
      end
      pieces.sort(item) with (item.start);

      // Join intervals that overlap or abut
      foreach (pieces[index]) begin
        if (joined.size() > 0 && pieces[index].start <= joined[$].stop) begin
          if (pieces[index].stop > joined[$].stop) joined[$].stop = pieces[index].stop;
        end else begin
          joined.push_back(pieces[index]);
        end
      end

      // Clip and tag
      left_limit = window_left(swath);
      right_limit = window_right(swath);
      if (right_limit > MAX_PIXEL + 1) right_limit = MAX_PIXEL + 1;
      foreach (joined[index]) begin
        piece = joined[index];
        if (piece.start < left_limit) piece.start = left_limit;
        if (piece.stop > right_limit) piece.stop = right_limit;
        if (piece.start < piece.stop && (cut < 0 || piece.stop <= cut)) begin
          piece.overlap = (piece.start < left_limit + overlap_width) ||
                          (piece.stop > window_right(swath) - overlap_width);
          result.spans.push_back(piece);
        end
      end
      return result;
    endfunction

    // Words expected on the span port for an exact line
    function void line_words(int swath, int y, ref logic [15:0] words[$]);
      line_result result;
      result = line(swath, y);
      words.delete();
      foreach (result.spans[index]) begin
        words.push_back({1'b0, result.spans[index].start[14:0]});
        words.push_back({result.spans[index].overlap, result.spans[index].stop[14:0]});
      end
      words.push_back({1'b1, y[14:0]});
      words.push_back({1'b0, result.overflow, 2'b00, result.spans.size() > 4095 ? 12'hFFF : 12'(result.spans.size())});
    endfunction

    // Trapezoids checked for a band, its copies still to be replayed included
    function int band_work(int swath, int band);
      int count;
      count = 0;
      foreach (decisions[index]) if (decisions[index].swath == swath && decisions[index].band == band) count++;
      foreach (stitch[index]) if (stitch[index].made_in_swath == swath - 1 && band_of(stitch[index].shape.y_first) == band) count++;
      return count;
    endfunction

    // Words expected for a line that sent only its first records
    function void prefix_words(int swath, int y, int sent, ref logic [15:0] words[$]);
      line_result result;
      int count;
      result = line(swath, y);
      count = result.spans.size();
      words.delete();
      for (int index = 0; index < sent && index < count; index++) begin
        words.push_back({1'b0, result.spans[index].start[14:0]});
        words.push_back({result.spans[index].overlap, result.spans[index].stop[14:0]});
      end
      words.push_back({1'b1, y[14:0]});
      words.push_back({sent < count, result.overflow, 2'b00, count > 4095 ? 12'hFFF : 12'(count)});
    endfunction

    function int binned_count(int swath);
      return store_of(swath).shapes.size();
    endfunction
  endclass

endpackage
