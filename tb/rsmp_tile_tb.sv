`timescale 1ns / 1ps

module rsmp_tile_tb;

  import rsmp_pkg::*;

  localparam int ISSUE_LATENCY = 7;
  localparam int LAST_COLUMN_HOLD = 2;
  localparam int LATENCY_LIMIT = 11;
  localparam int CREDITS = COLUMN_ENTRIES;
  localparam int PARAM_WORDS = CENTRES_PER_TILE + 1;
  localparam int RESET_CYCLES = 16;
  localparam int SLOPE_LIMIT = 1 << 15;

  localparam int IMAGE_LINES = 32;
  localparam int IMAGE_ROW_WORDS = STRIP_COLUMNS / 4;
  localparam int CASE_WORDS = 16384;
  localparam int WORD_STRIP = 0;
  localparam int WORD_BASE = 1;
  localparam int WORD_STALLS = 2;
  localparam int WORD_HOLDS = 3;
  localparam int WORD_SLOPE = 4;
  localparam int WORD_PARAMS = 5;
  localparam int WORD_PIXELS = WORD_PARAMS + PARAM_WORDS;
  localparam int LINE_WORDS = WORD_PIXELS + STRIP_PIXELS;
  localparam int MAX_LINES = 16;
  localparam logic [35:0] END_MARK = 36'hE0D;

  localparam int PATTERN_CYCLES = 16384;
  localparam int STUCK_CYCLES = 5000;
  localparam int RUN_CYCLES = 300000;
  localparam int REPORT_LIMIT = 12;

  typedef enum int {READY_ALWAYS, READY_PATTERN, READY_DROPS} ready_mode_t;

  // clock and reset

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  real period_ns = 8.6956;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // tile

  logic [63:0] col_data = '0;
  logic col_valid = 1'b0;
  logic col_credit;
  logic [PRM_WIDTH-1:0] prm_data = '0;
  logic prm_valid = 1'b0;
  logic prm_ready;
  logic coef_write = 1'b0;
  logic [7:0] coef_address = '0;
  logic [9:0] coef_wdata = '0;
  logic [9:0] coef_rdata;
  logic [9:0] pix_data;
  logic pix_valid;
  logic pix_ready = 1'b0;
  logic test_mode = 1'b0;
  logic [1:0] scan_out;

  logic tile_clk;
  logic clock_on = 1'b1;

  assign tile_clk = clk & clock_on;

  rsmp_tile dut (
    .clk          (tile_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out),
    .col_data     (col_data),
    .col_valid    (col_valid),
    .col_credit   (col_credit),
    .prm_data     (prm_data),
    .prm_valid    (prm_valid),
    .prm_ready    (prm_ready),
    .coef_write   (coef_write),
    .coef_address (coef_address),
    .coef_wdata   (coef_wdata),
    .coef_rdata   (coef_rdata),
    .pix_data     (pix_data),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready)
  );

  // run settings

  string test_name = "workload";
  string case_name = "tile_strips";
  int seed = 1;
  ready_mode_t ready_mode = READY_ALWAYS;
  bit feed_gaps = 1'b0;
  bit param_gaps = 1'b0;
  bit param_late = 1'b0;
  bit check_rate = 1'b0;
  bit background_reads = 1'b0;
  bit clock_stops = 1'b0;

  bit judge_outputs = 1'b0;
  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("error at cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // case data

  logic [35:0] case_words [CASE_WORDS];
  logic [31:0] image_words [IMAGE_LINES * IMAGE_ROW_WORDS];
  int case_htaps = 0;
  int write_count = 0;
  int line_count = 0;
  int line_origin = 0;

  function automatic logic [35:0] line_word(int line, int index);
    return case_words[line_origin + line * LINE_WORDS + index];
  endfunction

  function automatic logic [63:0] column_word(int line, int column);
    logic [63:0] word;
    logic [31:0] packed_pixels;
    int row;
    for (int m = 0; m < 8; m++) begin
      row = (int'(line_word(line, WORD_BASE)) + m) % IMAGE_LINES;
      packed_pixels = image_words[row * IMAGE_ROW_WORDS + column / 4];
      word[8 * m +: 8] = packed_pixels[8 * (column % 4) +: 8];
    end
    return word;
  endfunction

  function automatic int line_stalls(int line);
    return int'(line_word(line, WORD_STALLS));
  endfunction

  function automatic int line_holds(int line);
    return int'(line_word(line, WORD_HOLDS));
  endfunction

  function automatic int line_slope(int line);
    return int'(line_word(line, WORD_SLOPE));
  endfunction

  function automatic int line_first_column(int line);
    return int'(line_word(line, WORD_PARAMS + CENTRES_PER_TILE)[22:14]);
  endfunction

  function automatic int line_last_column(int line);
    return int'(line_word(line, WORD_PARAMS + CENTRES_PER_TILE)[31:23]);
  endfunction

  // coefficient map

  logic [9:0] coef_expected [256];

  function automatic bit coef_held(int address);
    if (address < VTAPS * PHASES)
      return 1'b1;
    return HTAPS != VTAPS && address >= 128 && address < 128 + HTAPS * PHASES;
  endfunction

  function automatic logic [9:0] coef_reset_value(int address);
    int taps;
    int entry;
    int phase;
    int tap;
    if (!coef_held(address))
      return '0;
    taps = address < 128 ? VTAPS : HTAPS;
    entry = address < 128 ? address : address - 128;
    phase = entry / taps;
    tap = entry % taps;
    if (tap == taps / 2 - 1)
      return 10'(256 - 16 * phase);
    if (tap == taps / 2)
      return 10'(16 * phase);
    return '0;
  endfunction

  // parameter bus

  bit param_enable = 1'b0;
  int param_index = 0;
  int headers_taken = 0;
  int param_pause = 0;
  int param_released = 0;
  logic [31:0] param_random = 32'h1;

  // in late mode the words of a line are held back until the feeder is this many columns
  // from the end of the previous line. pairs of lines alternate between a header up to 11
  // cycles after the last column and one up to 11 cycles before it, so that both walkers
  // meet a new header in each cycle around their line ends.
  function automatic int late_columns(int line);
    if ((line / 2 + seed) % 2 == 0)
      return 12 + (line + seed) % 12;
    return (line + seed) % 12;
  endfunction

  wire header_now = prm_valid && prm_ready && param_index % PARAM_WORDS == PARAM_WORDS - 1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prm_valid <= 1'b0;
      prm_data <= '0;
      param_index <= 0;
      headers_taken <= 0;
      param_pause <= 0;
    end else begin
      int index;
      int pause;
      logic [31:0] random;
      index = param_index;
      pause = param_pause;
      random = next_random(param_random);
      param_random <= random;
      if (prm_valid && prm_ready) begin
        index++;
        if (index % PARAM_WORDS == 0)
          headers_taken <= index / PARAM_WORDS;
      end
      param_index <= index;

      if (param_gaps && pause == 0 && random[9:0] < 3)
        pause = int'(random[31:24]);
      if (pause > 0)
        pause--;
      param_pause <= pause;

      if (prm_valid && !prm_ready) begin
        prm_valid <= 1'b1;
      end else if (param_enable && index < PARAM_WORDS * line_count && pause == 0
                   && (!param_late || index / PARAM_WORDS <= param_released)) begin
        prm_valid <= 1'b1;
        prm_data <= line_word(index / PARAM_WORDS, WORD_PARAMS + index % PARAM_WORDS)[PRM_WIDTH-1:0];
      end else begin
        prm_valid <= 1'b0;
      end
    end
  end

  // column bus

  bit feed_enable = 1'b0;
  int feed_line = 0;
  int feed_column = 0;
  int credits = CREDITS;
  int feed_pause = 0;
  int column_zero_cycle [MAX_LINES];
  int column_last_cycle [MAX_LINES];
  int fewest_credits [MAX_LINES] = '{default: CREDITS};
  int window_column_cycle [MAX_LINES];
  logic [31:0] feed_random = 32'h1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_data <= '0;
      feed_line <= 0;
      feed_column <= 0;
      credits <= CREDITS;
      feed_pause <= 0;
      param_released <= 0;
      column_last_cycle <= '{default: RUN_CYCLES};
    end else begin
      int available;
      int pause;
      bit send;
      logic [31:0] random;
      random = next_random(feed_random);
      feed_random <= random;
      available = credits + int'(col_credit && judge_outputs);
      if (available > CREDITS)
        fail("col_credit returned a credit that was never used");

      // late headers need an undisturbed bus around line ends to keep their timing
      pause = feed_pause;
      if (feed_gaps && pause == 0 && (!param_late || feed_column >= HTAPS
          && feed_column < STRIP_COLUMNS - 48)) begin
        if (random[15:0] < 200)
          pause = 20 + int'(random[28:20]);
        else if (random[19:16] < 4)
          pause = 1;
      end

      send = feed_enable && pause == 0 && available > 0 && feed_line < line_count
          && feed_line < headers_taken + int'(header_now);
      if (pause > 0)
        pause--;

      col_valid <= send;
      if (send) begin
        col_data <= column_word(feed_line, feed_column);
        available--;
        if (feed_column == 0)
          column_zero_cycle[feed_line] <= cycle + 1;
        if (feed_column == STRIP_COLUMNS - 1)
          column_last_cycle[feed_line] <= cycle + 1;
        if (feed_column == line_first_column(feed_line) + HTAPS - 1)
          window_column_cycle[feed_line] <= cycle + 1;
        if (feed_column == STRIP_COLUMNS - 1 - late_columns(feed_line + 1))
          param_released <= feed_line + 1;
        if (feed_column == STRIP_COLUMNS - 1) begin
          feed_column <= 0;
          feed_line <= feed_line + 1;
        end else begin
          feed_column <= feed_column + 1;
        end

        // hold the bus before a line and after the last column that a line reads, so that
        // the two ends of the tile work on different lines while parameters arrive
        if (feed_gaps && !param_late && random[31] && (feed_column == STRIP_COLUMNS - 1
            || feed_column == line_last_column(feed_line)))
          pause = 40 + int'(random[30:23]);
      end
      feed_pause <= pause;
      credits <= available;
      if (send && available < fewest_credits[feed_line])
        fewest_credits[feed_line] <= available;
    end
  end

  // output lane permission

  bit ready_enable = 1'b0;
  bit ready_pattern [PATTERN_CYCLES];
  int traffic_cycle = 0;
  int drop_cycle = -1;
  int drops_measured = 0;
  int latency_measured = -1;
  bit drop_pending = 1'b0;
  logic [31:0] ready_random = 32'h1;

  int pixel_line = 0;
  int pixel_index = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
      traffic_cycle <= 0;
      drop_pending <= 1'b0;
    end else begin
      bit permit;
      logic [31:0] random;
      random = next_random(ready_random);
      ready_random <= random;
      permit = 1'b1;
      if (ready_enable)
        traffic_cycle <= traffic_cycle + 1;

      case (ready_mode)
        READY_PATTERN: begin
          if (traffic_cycle < PATTERN_CYCLES)
            permit = ready_pattern[traffic_cycle];
        end
        READY_DROPS: begin
          // single drops well inside a line, spaced beyond the latency limit
          if (ready_enable && !drop_pending && pixel_index > 40 && pixel_index < STRIP_PIXELS - 60
              && cycle > drop_cycle + 2 * LATENCY_LIMIT + 8 && random[2:0] == 0) begin
            permit = 1'b0;
            drop_cycle <= cycle + 1;
            drop_pending <= 1'b1;
          end
        end
        default: ;
      endcase
      pix_ready <= ready_enable && permit;

      if (drop_pending && cycle > drop_cycle && !pix_valid) begin
        drop_pending <= 1'b0;
        drops_measured <= drops_measured + 1;
        if (latency_measured < 0)
          latency_measured <= cycle - drop_cycle - 1;
        else if (cycle - drop_cycle - 1 != latency_measured)
          fail($sformatf("latency %0d after the drop in cycle %0d, earlier drops gave %0d",
                         cycle - drop_cycle - 1, drop_cycle, latency_measured));
      end else if (drop_pending && cycle > drop_cycle + LATENCY_LIMIT + 4) begin
        drop_pending <= 1'b0;
        fail($sformatf("no gap in pix_valid after the drop of pix_ready in cycle %0d", drop_cycle));
      end
    end
  end

  task automatic build_ready_pattern(bit random_only);
    int position;
    logic [31:0] random;
    random = 32'h9E3779B9 ^ seed;
    position = 0;
    for (int i = 0; i < PATTERN_CYCLES; i++)
      ready_pattern[i] = 1'b1;
    while (position < PATTERN_CYCLES - 4096) begin
      if (!random_only) begin
        for (int gap = 1; gap <= 24; gap++) begin
          for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
            ready_pattern[position] = 1'b0;
            position += 1 + gap;
          end
        end
        for (int length = 2; length <= 16; length++) begin
          for (int i = 0; i < length; i++)
            ready_pattern[position + i] = 1'b0;
          random = next_random(random);
          position += length + 1 + int'(random[4:0]);
        end
        for (int length = 20; length <= 140; length += 40) begin
          for (int i = 0; i < length; i++)
            ready_pattern[position + i] = 1'b0;
          position += length + 30;
        end
      end
      for (int i = 0; i < 800; i++) begin
        random = next_random(random);
        ready_pattern[position + i] = random[7:0] > 60;
      end
      position += 800;
      random = next_random(random);
      position += 100 + int'(random[7:0]);
    end
  endtask

  // pixel checker

  logic [63:0] ready_history = '0;
  int line_start [MAX_LINES];
  int line_before_end [MAX_LINES];
  int line_end [MAX_LINES];
  int last_pixel_cycle = 0;
  int pixels_received = 0;
  int pixel_errors = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_history <= '0;
      pixel_line <= 0;
      pixel_index <= 0;
    end else begin
      ready_history <= {ready_history[62:0], pix_ready};
      if (pix_valid && judge_outputs) begin
        logic [9:0] expected;
        last_pixel_cycle <= cycle;
        pixels_received <= pixels_received + 1;
        if (!ready_history[ISSUE_LATENCY])
          fail($sformatf("pixel %0d of line %0d arrived without permission %0d cycles earlier",
                         pixel_index, pixel_line, ISSUE_LATENCY + 1));
        if (pixel_line >= line_count) begin
          fail($sformatf("pixel beyond the %0d lines of the case", line_count));
        end else begin
          expected = line_word(pixel_line, WORD_PIXELS + pixel_index)[9:0];
          if (pix_data !== expected) begin
            pixel_errors <= pixel_errors + 1;
            fail($sformatf("line %0d (strip %0d) pixel %0d is %03x, model %03x", pixel_line,
                           int'(line_word(pixel_line, WORD_STRIP)), pixel_index, pix_data, expected));
          end
          if (pixel_index == 0)
            line_start[pixel_line] <= cycle;
          if (pixel_index == STRIP_PIXELS - 2)
            line_before_end[pixel_line] <= cycle;

          // the last pixel is issued only after the line's column 511 is in the port register
          if (pixel_index == STRIP_PIXELS - 1
              && cycle < column_last_cycle[pixel_line] + LAST_COLUMN_HOLD + ISSUE_LATENCY)
            fail($sformatf("last pixel of line %0d left before its column %0d had been taken",
                           pixel_line, STRIP_COLUMNS - 1));
          if (pixel_index == STRIP_PIXELS - 1) begin
            line_end[pixel_line] <= cycle;
            pixel_index <= 0;
            pixel_line <= pixel_line + 1;
          end else begin
            pixel_index <= pixel_index + 1;
          end
        end
      end
    end
  end

  // outputs while in reset

  int release_cycles = 0;

  always @(posedge clk) begin
    if (judge_outputs && (!rst_n || release_cycles < 2 && !test_mode)) begin
      if (pix_valid || col_credit || prm_ready)
        fail($sformatf("tile active in reset or in the two cycles after it: pix_valid %b, col_credit %b, prm_ready %b",
                       pix_valid, col_credit, prm_ready));
    end
    release_cycles <= rst_n ? release_cycles + 1 : 0;
  end

  // clock stops
  // the clock stops only where the interface allows it, for a random number of cycles, and
  // changes while clk is low so that tile_clk has no short pulse
  localparam int CLOCK_HANG_OVER = 12;

  int clock_hang = CLOCK_HANG_OVER;
  int clock_stop = 0;
  int clock_stopped_cycles = 0;
  logic [31:0] clock_random = 32'h0C10C4;

  always @(negedge clk) begin
    bit needed;
    logic [31:0] random;
    random = next_random(clock_random);
    clock_random <= random;
    needed = col_valid || prm_valid && prm_ready || coef_write || coef_reading || credits != CREDITS
          || !pix_ready || !rst_n;
    if (needed) begin
      clock_hang = CLOCK_HANG_OVER;
      clock_stop = 0;
    end else if (clock_hang > 0) begin
      clock_hang--;
    end else if (clock_stops && clock_stop == 0 && random[3:0] == 4'd0) begin
      clock_stop = 1 + int'(random[11:4]);
    end
    if (clock_stop > 0)
      clock_stop--;
    clock_on = needed || clock_hang > 0 || clock_stop == 0;
    if (!clock_on)
      clock_stopped_cycles++;
  end

  // coefficient read-back

  bit coef_reading = 1'b0;
  logic [1:0] read_pipe = '0;
  logic [7:0] read_address [2];
  int reads_checked = 0;

  always @(posedge clk) begin
    if (rst_n && read_pipe[1]) begin
      reads_checked <= reads_checked + 1;
      if (coef_rdata !== coef_expected[read_address[1]])
        fail($sformatf("coefficient entry %0d reads %03x, expected %03x", read_address[1],
                       coef_rdata, coef_expected[read_address[1]]));
    end
    read_pipe <= {read_pipe[0], coef_reading && !coef_write && rst_n};
    read_address[1] <= read_address[0];
    read_address[0] <= coef_address;
  end

  task automatic coef_reset_expected();
    for (int a = 0; a < 256; a++)
      coef_expected[a] = coef_reset_value(a);
  endtask

  task automatic coef_write_entry(int address, logic [9:0] value);
    coef_write = 1'b1;
    coef_address = 8'(address);
    coef_wdata = value;
    if (coef_held(address))
      coef_expected[address] = value;
    @(negedge clk);
    coef_write = 1'b0;
  endtask

  task automatic coef_settle();
    coef_write = 1'b0;
    coef_reading = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic coef_read_all();
    for (int a = 0; a < 256; a++) begin
      coef_address = 8'(a);
      coef_reading = 1'b1;
      @(negedge clk);
    end
    coef_settle();
  endtask

  task automatic load_case_table();
    for (int i = 0; i < write_count; i++) begin
      logic [35:0] word;
      word = case_words[3 + i];
      coef_write_entry(int'(word[17:10]), word[9:0]);
    end
    coef_settle();
  endtask

  task automatic coefficient_checks();
    logic [31:0] random;
    random = 32'h2545F491 ^ seed;

    coef_read_all();

    for (int a = 0; a < 256; a++) begin
      random = next_random(random);
      coef_write_entry(a, random[9:0]);
    end
    coef_settle();
    coef_read_all();

    for (int a = 255; a >= 0; a--) begin
      coef_write_entry(a, ~coef_expected[a]);
    end
    coef_settle();
    coef_read_all();

    for (int a = 0; a < 256; a += 3) begin
      random = next_random(random);
      coef_write_entry(a, random[9:0]);
      coef_settle();
      coef_address = 8'(a);
      coef_reading = 1'b1;
      @(negedge clk);
      coef_address = 8'(a + 1);
      @(negedge clk);
    end
    coef_settle();
  endtask

  bit reads_running = 1'b0;

  task automatic read_in_background();
    int address;
    address = 0;
    reads_running = 1'b1;
    while (background_reads) begin
      coef_address = 8'(address);
      coef_reading = 1'b1;
      address = (address + 7) % 256;
      @(negedge clk);
    end
    coef_reading = 1'b0;
    reads_running = 1'b0;
  endtask

  // watchdog

  int progress_cycle = 0;
  bit traffic_on = 1'b0;

  always @(posedge clk) begin
    if (pix_valid || !traffic_on)
      progress_cycle <= cycle;
    if (traffic_on && cycle - progress_cycle > STUCK_CYCLES) begin
      $display("BENCH FAIL: no pixel for %0d cycles at line %0d pixel %0d, columns sent to line %0d column %0d, %0d credits, %0d parameter words taken",
               STUCK_CYCLES, pixel_line, pixel_index, feed_line, feed_column, credits, param_index);
      $finish;
    end
    if (cycle > RUN_CYCLES) begin
      $display("BENCH FAIL: run longer than %0d cycles", RUN_CYCLES);
      $finish;
    end
  end

  // sequence

  task automatic apply_reset(int cycles);
    @(negedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    judge_outputs = 1'b1;
    repeat (cycles) @(negedge clk);
    #(period_ns * 0.41);
    rst_n = 1'b1;
  endtask

  task automatic start_traffic();
    param_enable = 1'b1;
    ready_enable = 1'b1;
    feed_enable = 1'b1;
    traffic_on = 1'b1;
  endtask

  task automatic stop_traffic();
    param_enable = 1'b0;
    ready_enable = 1'b0;
    feed_enable = 1'b0;
    traffic_on = 1'b0;
  endtask

  task automatic wait_for_pixels(int line, int index);
    while (pixel_line < line || (pixel_line == line && pixel_index < index))
      @(negedge clk);
  endtask

  task automatic restart_after_reset(bit test = 1'b0);
    stop_traffic();
    test_mode = test;
    apply_reset(RESET_CYCLES);
    coef_reset_expected();

    // in test mode the reset synchronizer is bypassed, so the tile leaves reset at the first edge
    if (test) begin
      @(negedge clk);
      if (prm_ready !== 1'b1)
        fail("prm_ready low one cycle after a release in test mode");
      repeat (2) @(negedge clk);
      test_mode = 1'b0;
    end

    // parameters are offered in the first cycle after the release. the coefficient bus
    // has no handshake, so it waits until the tile's synchronizer has released.
    param_enable = 1'b1;
    repeat (4) @(negedge clk);
    coef_read_all();
    load_case_table();
    start_traffic();
  endtask

  // a line that is never starved is issued in 480 + stalls cycles, except that its last pixel
  // waits for column 511, and the next one starts HTAPS cycles later or a fixed time after
  // the last column of its first window arrives.
  // a line's column bus time runs to the next line's first column, or past its own last
  // column for the last line of a case.
  task automatic check_line_rate();
    int window_latency;
    int span;
    int start_limit;
    int end_limit;
    int bus_cycles;
    int worst_span;
    int worst_bus;
    int worst_line;

    window_latency = line_start[0] - window_column_cycle[0];
    worst_span = 0;
    worst_bus = 0;
    worst_line = -1;
    for (int line = 0; line < line_count; line++) begin
      span = line_before_end[line] - line_start[line] + 2;
      if (span - line_stalls(line) > worst_span)
        worst_span = span - line_stalls(line);
      if (span > STRIP_PIXELS + line_stalls(line))
        fail($sformatf("line %0d issued in %0d cycles with %0d double advances", line, span,
                       line_stalls(line)));

      end_limit = column_last_cycle[line] + LAST_COLUMN_HOLD + ISSUE_LATENCY;
      if (line_before_end[line] + 2 > end_limit)
        end_limit = line_before_end[line] + 2;
      if (line_end[line] > end_limit)
        fail($sformatf("last pixel of line %0d held %0d cycles too long", line, line_end[line] - end_limit));

      if (line > 0) begin
        start_limit = line_end[line - 1] + HTAPS;
        if (window_column_cycle[line] + window_latency > start_limit)
          start_limit = window_column_cycle[line] + window_latency;
        if (line_start[line] > start_limit)
          fail($sformatf("line %0d started %0d cycles late", line, line_start[line] - start_limit));
      end

      if (line < line_count - 1)
        bus_cycles = column_zero_cycle[line + 1] - column_zero_cycle[line];
      else
        bus_cycles = column_last_cycle[line] + 1 - column_zero_cycle[line];
      $display("line %0d: strip %0d, slope %0d/2^20, %0d double and %0d zero advances, issued in %0d cycles, columns in %0d cycles, fewest credits %0d, last pixel %0d cycles after column %0d",
               line, int'(line_word(line, WORD_STRIP)), line_slope(line), line_stalls(line),
               line_holds(line), span, bus_cycles, fewest_credits[line],
               line_end[line] - column_last_cycle[line], STRIP_COLUMNS - 1);

      if (line_slope(line) <= SLOPE_LIMIT) begin
        if (bus_cycles > worst_bus) begin
          worst_bus = bus_cycles;
          worst_line = line;
        end
        if (bus_cycles > STRIP_COLUMNS)
          fail($sformatf("the columns of line %0d (slope %0d/2^20, %0d zero advances) took %0d cycles",
                         line, line_slope(line), line_holds(line), bus_cycles));
      end
    end

    $display("window column to first pixel %0d cycles, worst issue span %0d cycles plus stalls",
             window_latency, worst_span);
    if (worst_line >= 0) begin
      $display("worst column bus time within the slope limit is line %0d", worst_line);
      $display("FIGURE line_cycles %0d", worst_bus);
    end
  endtask

  task automatic finish_run();
    wait_for_pixels(line_count, 0);
    repeat (100) @(negedge clk);
    background_reads = 1'b0;
    wait (!reads_running);
    traffic_on = 1'b0;

    if (credits != CREDITS)
      fail($sformatf("%0d of %0d credits returned after the last line", credits, CREDITS));
    if (param_index != PARAM_WORDS * line_count)
      fail($sformatf("%0d of %0d parameter words taken", param_index, PARAM_WORDS * line_count));
    if (check_rate)
      check_line_rate();
    if (clock_stops) begin
      $display("clk stopped in %0d cycles", clock_stopped_cycles);
      if (clock_stopped_cycles < 1000)
        fail($sformatf("clk stopped in only %0d cycles", clock_stopped_cycles));
    end

    $display("%0d pixels in %0d lines, %0d wrong, %0d coefficient reads checked", pixels_received,
             line_count, pixel_errors, reads_checked);
    $display("FIGURE cycles %0d", last_pixel_cycle - column_zero_cycle[0]);
    if (ready_mode == READY_DROPS) begin
      if (drops_measured < 10)
        fail($sformatf("only %0d permission drops measured", drops_measured));
      if (latency_measured != ISSUE_LATENCY)
        fail($sformatf("issue to pix_valid latency is %0d cycles, interface gives %0d",
                       latency_measured, ISSUE_LATENCY));
      if (latency_measured > LATENCY_LIMIT)
        fail($sformatf("latency %0d exceeds the comparator limit %0d", latency_measured,
                       LATENCY_LIMIT));
      $display("%0d permission drops measured", drops_measured);
      $display("FIGURE latency %0d", latency_measured);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    string path;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    param_random = 32'h1234567 ^ seed;
    feed_random = 32'h89ABCDE ^ (seed << 3);
    ready_random = 32'h5EED5EED ^ (seed << 7);

    path = {"tests/cases/", case_name, ".hex"};
    $readmemh(path, case_words);
    $readmemh("tests/cases/tile_image.hex", image_words);
    case_htaps = int'(case_words[0]);
    write_count = int'(case_words[1]);
    line_count = int'(case_words[2]);
    line_origin = 3 + write_count;
    $display("run %s, case %s, seed %0d, %0d lines, HTAPS %0d", test_name, case_name, seed,
             line_count, HTAPS);
    if (case_htaps != HTAPS || line_count < 1 || line_count > MAX_LINES
        || case_words[line_origin + line_count * LINE_WORDS] != END_MARK) begin
      $display("BENCH FAIL: %s does not hold a case for HTAPS %0d", path, HTAPS);
      $finish;
    end

    case (test_name)
      "workload", "exact": check_rate = 1'b1;
      "coefficients": background_reads = 1'b1;
      "ready": ready_mode = READY_PATTERN;
      "starve": begin
        feed_gaps = 1'b1;
        param_late = 1'b1;
      end
      "latency": ready_mode = READY_DROPS;
      "reset": ;
      "stops": begin
        feed_gaps = 1'b1;
        param_gaps = 1'b1;
        clock_stops = 1'b1;
      end
      "random": begin
        ready_mode = READY_PATTERN;
        feed_gaps = 1'b1;
        param_gaps = 1'b1;
        background_reads = 1'b1;
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    if (ready_mode == READY_PATTERN)
      build_ready_pattern(test_name == "random");

    // the first pulse only settles the tile's reset synchronizer. its output can start low
    // in simulation, and without a falling edge there the flops behind closed clock gates
    // would keep their initial state through the whole reset.
    #(period_ns * 0.25);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    apply_reset(RESET_CYCLES + 2);
    repeat (4) @(negedge clk);
    coef_reset_expected();

    if (test_name == "coefficients")
      coefficient_checks();
    load_case_table();
    coef_read_all();

    if (background_reads)
      fork
        read_in_background();
      join_none
    start_traffic();

    if (test_name == "reset") begin
      wait_for_pixels(2, 250);
      restart_after_reset();

      wait_for_pixels(line_count / 2, STRIP_PIXELS - 3);
      restart_after_reset(1'b1);

      while (param_index != 3 * PARAM_WORDS + 5)
        @(negedge clk);
      restart_after_reset();
    end

    finish_run();
  end

endmodule
