module rsmp_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int LINE_BEATS = 512;
  localparam int STRIP_PIXELS = 480;
  localparam int CASE_WORDS = 1 << 16;
  localparam int MAX_EXPECTED = 64;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_SYNC_CFG_CYCLES = 3;
  localparam int MAX_FAILURES = 20;
  localparam longint WATCHDOG_CYCLES = 40000;
  localparam longint MAX_CYCLES = 1000000;

  localparam logic [11:0] SWATH_LINES = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] COEF_TILE = 12'h008;
  localparam logic [11:0] PARAMETERS = 12'h00C;
  localparam logic [11:0] EVENT_COUNT = 12'h018;
  localparam logic [11:0] COEF_BASE = 12'h400;
  localparam logic [31:0] SWATH_LINES_RESET = 32'h3FF;
  localparam int EVENT_LIMIT = 255;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic [31:0] ref_data = '0;
  logic ref_sof = 1'b0;
  logic ref_valid = 1'b0;
  logic ref_ready;
  logic [63:0] ofs_data = '0;
  logic ofs_sof = 1'b0;
  logic ofs_valid = 1'b0;
  logic ofs_ready;
  logic [11:0] cfg_awaddr = '0;
  logic cfg_awvalid = 1'b0;
  logic cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  logic cfg_wvalid = 1'b0;
  logic cfg_wready;
  logic [1:0] cfg_bresp;
  logic cfg_bvalid;
  logic cfg_bready = 1'b0;
  logic [11:0] cfg_araddr = '0;
  logic cfg_arvalid = 1'b0;
  logic cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_rvalid;
  logic cfg_rready = 1'b0;
  logic [39:0] pix_data;
  logic [3:0] pix_valid;
  logic pix_ready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  rsmp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .ref_data(ref_data),
    .ref_sof(ref_sof),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ofs_data(ofs_data),
    .ofs_sof(ofs_sof),
    .ofs_valid(ofs_valid),
    .ofs_ready(ofs_ready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_bresp(cfg_bresp),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_araddr(cfg_araddr),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // inputs change at the falling edge of clk and outputs are sampled at strobe, 1 ps before the
  // rising edge, so the bench never races the design and sees combinational ready paths settled
  real period_ns = 8.6956;
  logic strobe = 1'b0;
  logic cfg_rise_next = 1'b1;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0 - 0.001);
      strobe = 1'b1;
      #0.001;
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      cfg_rise_next = !cfg_clk;
      cycle = cycle + 1;
      #(period_ns / 2.0);
      clk = 1'b0;
      strobe = 1'b0;
    end
  end

  // bench state
  string test_name = "workload";
  int failures = 0;
  bit armed = 1'b0;
  int core_epoch = 0;
  int cfg_epoch = 0;
  longint core_reset_cycle = -1;
  longint cfg_reset_cycle = -1;
  longint core_release_cycle = -1;
  longint last_progress = 0;
  logic [31:0] bench_state = 32'h2545F491;

  task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= MAX_FAILURES)
      $display("BENCH FAIL at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (failures == MAX_FAILURES) begin
      $display("BENCH FAIL %0d failures, stopping", failures);
      $finish;
    end
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int unsigned bench_random();
    bench_state = xorshift(bench_state);
    return bench_state;
  endfunction

  function automatic bit chance(input int percent);
    return (bench_random() % 100) < percent;
  endfunction

  // case file
  logic [63:0] case_word [CASE_WORDS];
  int swath_count = 0;
  int case_htaps = 0;

  task automatic load_cases();
    string file_name;
    file_name = {"tests/cases/", test_name, ".hex"};
    for (int index = 0; index < CASE_WORDS; index++)
      case_word[index] = '0;
    $readmemh(file_name, case_word);
    swath_count = int'(case_word[0][7:0]);
    case_htaps = int'(case_word[0][23:16]);
    if (case_htaps == 0)
      fail({"no case data in ", file_name});
  endtask

  // SPREAD_CLAMPED count of each swath, from the model, for the runs whose swaths clamp the spread
  logic [63:0] event_word [MAX_EXPECTED + 1];

  task automatic load_events();
    string file_name;
    bit clamping;
    clamping = 1'b0;
    for (int swath = 0; swath < swath_count; swath++)
      clamping = clamping || swath_clamped(swath);
    if (!clamping)
      return;
    file_name = {"tests/cases/", test_name, "_events.hex"};
    for (int index = 0; index <= MAX_EXPECTED; index++)
      event_word[index] = '0;
    $readmemh(file_name, event_word);
    if (int'(event_word[0]) != swath_count)
      fail({"no event counts for every swath in ", file_name});
  endtask

  function automatic int spread_events(input int swath);
    return swath_clamped(swath) ? int'(event_word[1 + swath][15:0]) : 0;
  endfunction

  function automatic int swath_base(input int swath);
    return int'(case_word[1 + swath][31:0]);
  endfunction

  function automatic int swath_lines(input int swath);
    return int'(case_word[swath_base(swath)][11:0]) + 1;
  endfunction

  function automatic int swath_kind(input int swath);
    return int'(case_word[swath_base(swath)][15:12]);
  endfunction

  function automatic int swath_expected_lines(input int swath);
    return int'(case_word[swath_base(swath)][31:16]);
  endfunction

  function automatic logic [31:0] swath_seed(input int swath);
    return case_word[swath_base(swath)][63:32];
  endfunction

  function automatic int swath_offset_words(input int swath);
    return int'(case_word[swath_base(swath) + 1][15:0]);
  endfunction

  function automatic int swath_set(input int swath);
    return int'(case_word[swath_base(swath) + 1][23:16]);
  endfunction

  function automatic bit swath_clamped(input int swath);
    return case_word[swath_base(swath) + 1][24];
  endfunction

  function automatic logic [63:0] offset_word(input int swath, input int index);
    return case_word[swath_base(swath) + 2 + index];
  endfunction

  function automatic logic [9:0] expected_pixel(input int swath, input int line, input int lane,
                                                input int index);
    int address;
    address = swath_base(swath) + 2 + swath_offset_words(swath) + (4 * line + lane) * 80 + index / 6;
    return case_word[address][10 * (index % 6) +: 10];
  endfunction

  function automatic logic [9:0] set_entry(input int set, input int entry);
    return case_word[int'(case_word[1 + swath_count + set][31:0]) + entry][9:0];
  endfunction

  // reset table, vertical entries
  function automatic logic [9:0] default_entry(input int entry);
    int phase;
    phase = entry / 6;
    case (entry % 6)
      2: return 10'(256 - 16 * phase);
      3: return 10'(16 * phase);
      default: return 10'h0;
    endcase
  endfunction

  function automatic bit entry_held(input int entry);
    if (entry < 96)
      return 1'b1;
    if (case_htaps != 6 && entry >= 128 && entry < 128 + 16 * case_htaps)
      return 1'b1;
    return 1'b0;
  endfunction

  // reference image, generated the same way by make_cases.py
  function automatic logic [31:0] reference_beat(input int kind, input logic [31:0] state,
                                                 input int line, input int column);
    logic [31:0] beat;
    logic [7:0] noise;
    bit wire_pixel;
    for (int strip = 0; strip < LANES; strip++) begin
      noise = state[8 * strip +: 8];
      wire_pixel = (((STRIP_PIXELS * strip + column) % 24) < 10) != ((line % 20) < 6);
      case (kind)
        0: beat[8 * strip +: 8] = noise;
        2: beat[8 * strip +: 8] = noise[0] ? 8'd255 : 8'd0;
        default: beat[8 * strip +: 8] = 8'(int'(wire_pixel ? 200 : 40) + int'(noise[3:0]) - 8);
      endcase
    end
    return beat;
  endfunction

  // expected output
  int expected_swath [MAX_EXPECTED];
  int expected_tail = 0;
  int lane_head [LANES];
  int lane_line [LANES];
  int lane_pixel [LANES];
  int lines_done [LANES];
  longint lane_checked [LANES];
  longint lane_count [LANES];
  longint lane_expected [LANES];
  bit held_valid [LANES];
  logic [9:0] held_data [LANES];
  int finished_lanes [1024];
  longint last_line_end = -1;
  int last_line_expected = -1;
  int last_line_index = -1;
  longint line_cycles_max = 0;
  longint line_cycles_min = 0;
  longint line_cycles_sum = 0;
  longint line_cycles_count = 0;
  int spacing_limit = 0;
  int line_waits_limit = -1;
  longint lane_line_end [LANES];
  int lane_end_entry [LANES];
  longint lane_spacing_max [MAX_EXPECTED][LANES];
  longint lane_spacing_min [MAX_EXPECTED][LANES];
  int lane_spacing_count [MAX_EXPECTED][LANES];
  longint ref_beats = 0;
  longint ref_waits = 0;
  longint line_end_waits = 0;
  realtime full_load_start_ns = 0.0;
  realtime full_load_end_ns = 0.0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_head[lane] = 0;
      lane_line[lane] = 0;
      lane_pixel[lane] = 0;
      lines_done[lane] = 0;
      lane_checked[lane] = 0;
      lane_count[lane] = 0;
      lane_expected[lane] = 0;
      held_valid[lane] = 1'b0;
      held_data[lane] = '0;
      lane_line_end[lane] = -1;
      lane_end_entry[lane] = -1;
      for (int entry = 0; entry < MAX_EXPECTED; entry++) begin
        lane_spacing_max[entry][lane] = 0;
        lane_spacing_min[entry][lane] = 0;
        lane_spacing_count[entry][lane] = 0;
      end
    end
    for (int index = 0; index < 1024; index++)
      finished_lanes[index] = 0;
  end

  task automatic expect_swath(input int swath);
    if (expected_tail >= MAX_EXPECTED) begin
      fail("too many swaths expected");
      return;
    end
    expected_swath[expected_tail] = swath;
    expected_tail = expected_tail + 1;
    count_events(0, spread_events(swath));
    for (int lane = 0; lane < LANES; lane++)
      lane_expected[lane] += longint'(swath_expected_lines(swath)) * STRIP_PIXELS;
  endtask

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_head[lane] != expected_tail)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int lines_min();
    int least;
    least = lines_done[0];
    for (int lane = 1; lane < LANES; lane++)
      if (lines_done[lane] < least)
        least = lines_done[lane];
    return least;
  endfunction

  // drop every expectation of the swaths cut by rst_n
  task automatic abandon_expected();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_head[lane] != expected_tail)
        lane_expected[lane] -= longint'(swath_expected_lines(expected_swath[lane_head[lane]]))
                               * STRIP_PIXELS - lane_checked_in_swath(lane);
      for (int entry = lane_head[lane] + 1; entry < expected_tail; entry++)
        lane_expected[lane] -= longint'(swath_expected_lines(expected_swath[entry])) * STRIP_PIXELS;
      lane_head[lane] = expected_tail;
      lane_line[lane] = 0;
      lane_pixel[lane] = 0;
      lines_done[lane] = 0;
      held_valid[lane] = 1'b0;
      lane_end_entry[lane] = -1;
    end
    for (int index = 0; index < 1024; index++)
      finished_lanes[index] = 0;
    last_line_end = -1;
  endtask

  function automatic longint lane_checked_in_swath(input int lane);
    int swath;
    int compared;
    swath = expected_swath[lane_head[lane]];
    compared = lane_line[lane] < swath_expected_lines(swath)
               ? lane_line[lane] * STRIP_PIXELS + lane_pixel[lane]
               : swath_expected_lines(swath) * STRIP_PIXELS;
    return longint'(compared);
  endfunction

  task automatic record_spacing(input int entry, input int lane, input longint spacing);
    if (lane_spacing_count[entry][lane] == 0 || spacing < lane_spacing_min[entry][lane])
      lane_spacing_min[entry][lane] = spacing;
    if (spacing > lane_spacing_max[entry][lane])
      lane_spacing_max[entry][lane] = spacing;
    lane_spacing_count[entry][lane] += 1;
  endtask

  task automatic take_pixel(input int lane, input logic [9:0] pixel);
    int swath;
    int line;
    int finished;
    logic [9:0] expected;
    lane_count[lane] += 1;
    if (lane_head[lane] == expected_tail) begin
      fail($sformatf("lane %0d: pixel %03h with no swath expected", lane, pixel));
      return;
    end
    swath = expected_swath[lane_head[lane]];
    line = lane_line[lane];
    if (line < swath_expected_lines(swath)) begin
      expected = expected_pixel(swath, line, lane, lane_pixel[lane]);
      lane_checked[lane] += 1;
      if (pixel !== expected)
        fail($sformatf("lane %0d swath %0d line %0d pixel %0d: got %03h, model %03h",
                       lane, swath, line, lane_pixel[lane], pixel, expected));
    end
    lane_pixel[lane] = lane_pixel[lane] + 1;
    if (lane_pixel[lane] == STRIP_PIXELS) begin
      lane_pixel[lane] = 0;

      // each lane's own line ends, from the third line of a swath on
      if (lane_end_entry[lane] == lane_head[lane] && line >= 2)
        record_spacing(lane_head[lane], lane, cycle - lane_line_end[lane]);
      lane_line_end[lane] = cycle;
      lane_end_entry[lane] = lane_head[lane];

      finished = lines_done[lane] % 1024;
      lines_done[lane] = lines_done[lane] + 1;
      finished_lanes[finished] = finished_lanes[finished] + 1;
      if (finished_lanes[finished] == LANES) begin
        finished_lanes[finished] = 0;
        if (last_line_end >= 0 && last_line_expected == lane_head[lane]
            && last_line_index == line - 1 && line >= 2) begin
          if (spacing_limit > 0 && cycle - last_line_end > spacing_limit)
            fail($sformatf("swath %0d line %0d ended %0d cycles after the line before it", swath, line,
                           cycle - last_line_end));
          if (line_waits_limit >= 0 && ref_waits - line_end_waits > line_waits_limit)
            fail($sformatf("ref_ready low in %0d cycles before swath %0d line %0d ended", ref_waits - line_end_waits,
                           swath, line));
          line_cycles_count = line_cycles_count + 1;
          line_cycles_sum += cycle - last_line_end;
          if (cycle - last_line_end > line_cycles_max)
            line_cycles_max = cycle - last_line_end;
          if (line_cycles_min == 0 || cycle - last_line_end < line_cycles_min)
            line_cycles_min = cycle - last_line_end;
        end
        last_line_end = cycle;
        line_end_waits = ref_waits;
        last_line_expected = lane_head[lane];
        last_line_index = line;

        // power window: the steady lines of the first swath
        if (lane_head[lane] == 0 && line == 1)
          full_load_start_ns = $realtime;
        if (lane_head[lane] == 0 && line == swath_lines(swath) - 1)
          full_load_end_ns = $realtime;
      end
      lane_line[lane] = line + 1;
      if (lane_line[lane] == swath_lines(swath)) begin
        lane_line[lane] = 0;
        lane_head[lane] = lane_head[lane] + 1;
      end
    end
  endtask

  // output monitor
  bit apart_reported = 1'b0;

  always @(posedge strobe) begin
    if (armed && rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (held_valid[lane] && (!pix_valid[lane] || pix_data[10 * lane +: 10] !== held_data[lane]))
          fail($sformatf("lane %0d: pixel %03h withdrawn before pix_ready", lane, held_data[lane]));
        held_valid[lane] = pix_valid[lane] && !pix_ready;
        held_data[lane] = pix_data[10 * lane +: 10];
        if (pix_valid[lane] && pix_ready) begin
          take_pixel(lane, pix_data[10 * lane +: 10]);
          last_progress = cycle;
        end
      end
      if (!apart_reported && (lines_min() + 1 < lines_done[0] || lines_min() + 1 < lines_done[1]
                              || lines_min() + 1 < lines_done[2] || lines_min() + 1 < lines_done[3])) begin
        apart_reported = 1'b1;
        fail($sformatf("lanes more than one line apart: %0d %0d %0d %0d lines done",
                       lines_done[0], lines_done[1], lines_done[2], lines_done[3]));
      end
    end
  end

  // reset monitor
  int core_reset_cfg_cycles = 0;

  always @(posedge strobe) begin
    if (armed && !rst_n) begin
      if (pix_valid !== 4'b0000)
        fail("pix_valid asserted while rst_n is low");
      if (ref_ready !== 1'b0 || ofs_ready !== 1'b0)
        fail("ref_ready or ofs_ready high while rst_n is low");
    end
    if (armed && !cfg_rst_n && cfg_rise_next) begin
      if (cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_arready !== 1'b0)
        fail("AXI ready high while cfg_rst_n is low");
      if (cfg_bvalid !== 1'b0 || cfg_rvalid !== 1'b0)
        fail("AXI response valid while cfg_rst_n is low");
    end
    if (cfg_rise_next)
      core_reset_cfg_cycles = rst_n ? 0 : core_reset_cfg_cycles + 1;
    if (armed && cfg_rst_n && cfg_rise_next && core_reset_cfg_cycles > RESET_SYNC_CFG_CYCLES) begin
      if ((cfg_awvalid && cfg_awready) || (cfg_wvalid && cfg_wready) || (cfg_arvalid && cfg_arready))
        fail("AXI transfer accepted while rst_n is low");
      if ((cfg_bvalid && cfg_bready && cfg_bresp !== SLVERR) || (cfg_rvalid && cfg_rready && cfg_rresp !== SLVERR))
        fail("AXI transfer ended without SLVERR while rst_n is low");
    end
  end

  // between responses the read data and both response codes keep those of the last transfer,
  // and cfg_rst_n clears them
  logic [31:0] last_rdata = '0;
  logic [1:0] last_response = OKAY;

  always @(posedge strobe) begin
    if (cfg_rise_next) begin
      if (!cfg_rst_n) begin
        last_rdata = '0;
        last_response = OKAY;
      end else if (cfg_rvalid) begin
        last_rdata = cfg_rdata;
        last_response = cfg_rresp;
      end else if (cfg_bvalid) begin
        last_rdata = '0;
        last_response = cfg_bresp;
      end else if (armed && (cfg_rdata !== last_rdata || cfg_rresp !== last_response
                             || cfg_bresp !== last_response)) begin
        fail($sformatf("between responses cfg_rdata %08h, rresp %0d, bresp %0d, last response %08h, %0d",
                       cfg_rdata, cfg_rresp, cfg_bresp, last_rdata, last_response));
        last_rdata = cfg_rdata;
        last_response = cfg_rresp;
      end
    end
  end

  // reference stream stalls
  always @(posedge strobe) begin
    if (armed && rst_n && ref_valid) begin
      if (ref_ready)
        ref_beats += 1;
      else
        ref_waits += 1;
    end
  end

  // watchdog
  string step = "start";

  always @(posedge strobe) begin
    if (cycle - last_progress > WATCHDOG_CYCLES || cycle > MAX_CYCLES) begin
      $display("watchdog: ref valid %b ready %b, ofs valid %b ready %b, pix valid %b ready %b",
               ref_valid, ref_ready, ofs_valid, ofs_ready, pix_valid, pix_ready);
      $display("watchdog: aw %b%b w %b%b b %b%b ar %b%b r %b%b, lines done %0d %0d %0d %0d",
               cfg_awvalid, cfg_awready, cfg_wvalid, cfg_wready, cfg_bvalid, cfg_bready,
               cfg_arvalid, cfg_arready, cfg_rvalid, cfg_rready,
               lines_done[0], lines_done[1], lines_done[2], lines_done[3]);
      $display("BENCH FAIL watchdog at cycle %0d during %s, last progress at cycle %0d",
               cycle, step, last_progress);
      $finish;
    end
  end

  // pix_ready
  // with ready_period set it is low in one cycle of every ready_period
  int ready_percent = 100;
  int ready_period = 0;
  bit ready_scripted = 1'b0;

  always @(negedge clk) begin
    if (!ready_scripted && ready_period > 0)
      pix_ready = cycle % ready_period != 0;
    else if (!ready_scripted)
      pix_ready = ready_percent >= 100 || chance(ready_percent);
  end

  // register interface
  longint axi_accept_cycle = 0;
  longint axi_response_cycle = 0;

  task automatic cfg_sample();
    do @(posedge strobe); while (!cfg_rise_next);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, output bit answered);
    int epoch;
    bit address_done;
    bit data_done;
    epoch = cfg_epoch;
    answered = 1'b0;
    response = 2'b11;
    axi_accept_cycle = -1;
    address_done = 1'b0;
    data_done = 1'b0;
    if (!cfg_rst_n)
      return;
    cfg_awaddr = address;
    cfg_awvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = strobes;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b1;
    while (!(address_done && data_done)) begin
      cfg_sample();
      if (epoch != cfg_epoch)
        return;
      if (cfg_awvalid && cfg_awready)
        address_done = 1'b1;
      if (cfg_wvalid && cfg_wready)
        data_done = 1'b1;
      if (address_done && data_done)
        axi_accept_cycle = cycle + 1;
      @(negedge clk);
      if (epoch != cfg_epoch)
        return;
      if (address_done)
        cfg_awvalid = 1'b0;
      if (data_done)
        cfg_wvalid = 1'b0;
    end
    do begin
      cfg_sample();
      if (epoch != cfg_epoch)
        return;
    end while (!cfg_bvalid);
    response = cfg_bresp;
    answered = 1'b1;
    axi_response_cycle = cycle + 1;
    last_progress = cycle;
    @(negedge clk);
    if (epoch == cfg_epoch)
      cfg_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit answered);
    int epoch;
    epoch = cfg_epoch;
    answered = 1'b0;
    response = 2'b11;
    data = '0;
    if (!cfg_rst_n)
      return;
    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    cfg_rready = 1'b1;
    do begin
      cfg_sample();
      if (epoch != cfg_epoch)
        return;
    end while (!cfg_arready);
    axi_accept_cycle = cycle + 1;
    @(negedge clk);
    if (epoch != cfg_epoch)
      return;
    cfg_arvalid = 1'b0;
    do begin
      cfg_sample();
      if (epoch != cfg_epoch)
        return;
    end while (!cfg_rvalid);
    data = cfg_rdata;
    response = cfg_rresp;
    answered = 1'b1;
    axi_response_cycle = cycle + 1;
    last_progress = cycle;
    @(negedge clk);
    if (epoch == cfg_epoch)
      cfg_rready = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] wanted = OKAY, input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    bit answered;
    axi_write(address, data, strobes, response, answered);
    if (!answered)
      fail($sformatf("write of %03h got no response", address));
    else if (response !== wanted)
      fail($sformatf("write of %03h answered %0d, expected %0d", address, response, wanted));
    if (answered && response === OKAY && address[11:2] == STATUS[11:2] && strobes[0])
      clear_events(data[2:0]);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] wanted = OKAY);
    logic [1:0] response;
    bit answered;
    axi_read(address, data, response, answered);
    if (!answered)
      fail($sformatf("read of %03h got no response", address));
    else if (response !== wanted)
      fail($sformatf("read of %03h answered %0d, expected %0d", address, response, wanted));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] mask,
                                input logic [31:0] wanted);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (wanted & mask))
      fail($sformatf("register %03h reads %08h, expected %08h", address, data & mask, wanted & mask));
  endtask

  // event counts that the stimulus raised since the last clear, by STATUS bit
  int events [3] = '{0, 0, 0};

  task automatic count_events(input int field, input int count);
    events[field] = events[field] + count > EVENT_LIMIT ? EVENT_LIMIT : events[field] + count;
  endtask

  task automatic clear_events(input logic [2:0] fields);
    for (int field = 0; field < 3; field++)
      if (fields[field])
        events[field] = 0;
  endtask

  function automatic logic [31:0] events_expected();
    return {8'h0, 8'(events[2]), 8'(events[1]), 8'(events[0])};
  endfunction

  task automatic check_event_count();
    check_register(EVENT_COUNT, 32'hFFFF_FFFF, events_expected());
  endtask

  function automatic logic [11:0] coef_address(input int entry);
    return COEF_BASE + 12'(4 * entry);
  endfunction

  task automatic load_coefficients(input int set);
    step = $sformatf("coefficient set %0d", set);
    for (int entry = 0; entry < 256; entry++)
      if (entry_held(entry))
        write_register(coef_address(entry), {22'h0, set_entry(set, entry)}, OKAY,
                       entry % 3 == 0 ? 4'b0011 : 4'b1111);
  endtask

  task automatic check_coefficients(input int set, input int tile, input bit every_entry);
    write_register(COEF_TILE, tile);
    check_register(COEF_TILE, 32'h3, tile);
    for (int entry = 0; entry < 256; entry++)
      if (entry_held(entry))
        check_register(coef_address(entry), 32'h3FF, {22'h0, set_entry(set, entry)});
      else if (every_entry)
        check_register(coef_address(entry), 32'h3FF, 0);
  endtask

  // resets, asserted and released at a falling edge of clk
  task automatic assert_resets(input bit core, input bit interface_side);
    if (core) begin
      rst_n = 1'b0;
      core_epoch = core_epoch + 1;
      core_reset_cycle = cycle;
      ref_valid = 1'b0;
      ref_sof = 1'b0;
      ofs_valid = 1'b0;
      ofs_sof = 1'b0;
      ref_swaths_started = ref_sof_taken;
      ofs_swaths_started = ofs_sof_taken;
      abandon_expected();
      clear_events(3'b111);
    end
    if (interface_side) begin
      cfg_rst_n = 1'b0;
      cfg_epoch = cfg_epoch + 1;
      cfg_reset_cycle = cycle;
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      cfg_bready = 1'b0;
      cfg_arvalid = 1'b0;
      cfg_rready = 1'b0;
    end
  endtask

  task automatic release_resets();
    if (!rst_n)
      core_release_cycle = cycle;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_resets(input bit core, input bit interface_side, input int length = RESET_CYCLES);
    assert_resets(core, interface_side);
    repeat (length) @(negedge clk);
    release_resets();
  endtask

  // both resets stay released for the first cycles so that every reset synchronizer output rises,
  // because from a 2-state start at 0 the first reset would reach flops behind closed clock gates
  // without an edge and leave them unreset
  task automatic power_on();
    wait_cycles(RESET_CYCLES);
    pulse_resets(1'b1, 1'b1);
    armed = 1'b1;
    last_progress = cycle;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // input streams
  int ref_stall_percent = 0;
  int ref_pause_percent = 0;
  int ofs_stall_percent = 0;
  int ofs_delay_cycles = 0;
  int misplaced_ref_sof [MAX_EXPECTED];
  int misplaced_ofs_sof [MAX_EXPECTED];
  int ref_sof_taken = 0;
  int ofs_sof_taken = 0;
  int ref_swaths_started = 0;
  int ofs_swaths_started = 0;

  initial begin
    for (int index = 0; index < MAX_EXPECTED; index++) begin
      misplaced_ref_sof[index] = -1;
      misplaced_ofs_sof[index] = -1;
    end
  end

  // one beat, held from a falling edge until it is taken or rst_n cuts it
  task automatic ref_beat(input logic [31:0] data, input logic sof, input int epoch, output bit taken);
    taken = 1'b0;
    if (ref_pause_percent > 0 && chance(ref_pause_percent)) begin
      ref_valid = 1'b0;
      repeat (2 + bench_random() % 39)
        @(negedge clk);
      if (epoch != core_epoch)
        return;
    end
    while (ref_stall_percent > 0 && chance(ref_stall_percent)) begin
      ref_valid = 1'b0;
      @(negedge clk);
      if (epoch != core_epoch)
        return;
    end
    ref_valid = 1'b1;
    ref_data = data;
    ref_sof = sof;
    while (!taken) begin
      @(posedge strobe);
      taken = ref_ready;
      @(negedge clk);
      if (epoch != core_epoch) begin
        taken = 1'b0;
        return;
      end
    end
    last_progress = cycle;
    ref_valid = 1'b0;
    ref_sof = 1'b0;
  endtask

  task automatic ofs_word(input logic [63:0] data, input logic sof, input int epoch, output bit taken);
    taken = 1'b0;
    while (ofs_stall_percent > 0 && chance(ofs_stall_percent)) begin
      ofs_valid = 1'b0;
      @(negedge clk);
      if (epoch != core_epoch)
        return;
    end
    ofs_valid = 1'b1;
    ofs_data = data;
    ofs_sof = sof;
    while (!taken) begin
      @(posedge strobe);
      taken = ofs_ready;
      @(negedge clk);
      if (epoch != core_epoch) begin
        taken = 1'b0;
        return;
      end
    end
    last_progress = cycle;
    ofs_valid = 1'b0;
    ofs_sof = 1'b0;
  endtask

  task automatic send_reference(input int swath, input int epoch);
    logic [31:0] state;
    bit taken;
    int beat;
    state = swath_seed(swath);
    beat = 0;
    for (int line = 0; line < swath_lines(swath) + 32; line++) begin
      for (int column = 0; column < LINE_BEATS; column++) begin
        state = xorshift(state);
        ref_beat(reference_beat(swath_kind(swath), state, line, column),
                 beat == 0 || beat == misplaced_ref_sof[swath], epoch, taken);
        if (!taken)
          return;
        if (beat == 0)
          ref_sof_taken = ref_sof_taken + 1;
        if (beat == misplaced_ref_sof[swath])
          count_events(1, 1);
        beat = beat + 1;
      end
    end
  endtask

  task automatic send_offsets(input int swath, input int epoch);
    bit taken;
    repeat (ofs_delay_cycles)
      @(negedge clk);
    if (epoch != core_epoch)
      return;
    for (int index = 0; index < swath_offset_words(swath); index++) begin
      ofs_word(offset_word(swath, index), index == 0 || index == misplaced_ofs_sof[swath], epoch, taken);
      if (!taken)
        return;
      if (index == 0)
        ofs_sof_taken = ofs_sof_taken + 1;
      if (index == misplaced_ofs_sof[swath])
        count_events(2, 1);
    end
  endtask

  task automatic extra_beats(input int reference, input int offsets);
    bit taken;
    for (int index = 0; index < reference; index++) begin
      ref_beat(bench_random(), 1'b0, core_epoch, taken);
      count_events(1, int'(taken));
    end
    for (int index = 0; index < offsets; index++) begin
      ofs_word({bench_random(), bench_random()}, 1'b0, core_epoch, taken);
      count_events(2, int'(taken));
    end
  endtask

  // one sender per stream takes its swaths in order and starts the next in the cycle after the
  // last beat, to keep a sustained stream free of bubbles
  int ref_queue [MAX_EXPECTED];
  int ref_queue_epoch [MAX_EXPECTED];
  int ref_queue_head = 0;
  int ref_queue_tail = 0;
  int ofs_queue [MAX_EXPECTED];
  int ofs_queue_epoch [MAX_EXPECTED];
  int ofs_queue_head = 0;
  int ofs_queue_tail = 0;

  initial begin
    forever begin
      @(negedge clk);
      while (ref_queue_head != ref_queue_tail) begin
        if (ref_queue_epoch[ref_queue_head] == core_epoch)
          send_reference(ref_queue[ref_queue_head], ref_queue_epoch[ref_queue_head]);
        ref_queue_head = ref_queue_head + 1;
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      while (ofs_queue_head != ofs_queue_tail) begin
        if (ofs_queue_epoch[ofs_queue_head] == core_epoch)
          send_offsets(ofs_queue[ofs_queue_head], ofs_queue_epoch[ofs_queue_head]);
        ofs_queue_head = ofs_queue_head + 1;
      end
    end
  end

  task automatic start_streams(input int swath);
    if (ref_queue_tail >= MAX_EXPECTED) begin
      fail("too many swaths sent");
      return;
    end
    ref_swaths_started = ref_swaths_started + 1;
    ofs_swaths_started = ofs_swaths_started + 1;
    ref_queue[ref_queue_tail] = swath;
    ref_queue_epoch[ref_queue_tail] = core_epoch;
    ref_queue_tail = ref_queue_tail + 1;
    ofs_queue[ofs_queue_tail] = swath;
    ofs_queue_epoch[ofs_queue_tail] = core_epoch;
    ofs_queue_tail = ofs_queue_tail + 1;
  endtask

  task automatic start_reference(input int swath);
    ref_swaths_started = ref_swaths_started + 1;
    ref_queue[ref_queue_tail] = swath;
    ref_queue_epoch[ref_queue_tail] = core_epoch;
    ref_queue_tail = ref_queue_tail + 1;
  endtask

  task automatic start_offsets(input int swath);
    ofs_swaths_started = ofs_swaths_started + 1;
    ofs_queue[ofs_queue_tail] = swath;
    ofs_queue_epoch[ofs_queue_tail] = core_epoch;
    ofs_queue_tail = ofs_queue_tail + 1;
  endtask

  function automatic bit streams_idle();
    return ref_queue_head == ref_queue_tail && ofs_queue_head == ofs_queue_tail;
  endfunction

  task automatic set_swath_lines(input int swath);
    step = $sformatf("SWATH_LINES for swath %0d", swath);
    while (ref_sof_taken != ref_swaths_started || ofs_sof_taken != ofs_swaths_started)
      @(negedge clk);
    write_register(SWATH_LINES, swath_lines(swath) - 1);
    check_register(SWATH_LINES, 32'hFFF, swath_lines(swath) - 1);
  endtask

  // swaths first to last, back to back where they share a coefficient set
  int loaded_set = -1;

  task automatic play(input int first, input int last);
    for (int swath = first; swath <= last; swath++) begin
      if (swath_set(swath) != loaded_set) begin
        wait_output();
        load_coefficients(swath_set(swath));
        loaded_set = swath_set(swath);
      end
      set_swath_lines(swath);
      expect_swath(swath);
      start_streams(swath);
    end
  endtask

  task automatic wait_output();
    step = "output of every swath sent";
    while (!streams_idle() || !lanes_idle())
      @(negedge clk);
  endtask

  task automatic wait_lines(input int count);
    step = $sformatf("output line %0d", count);
    while (lines_min() < count)
      @(negedge clk);
  endtask

  task automatic check_status(input logic [2:0] wanted);
    check_register(STATUS, 32'h7, {29'h0, wanted});
  endtask

  function automatic logic [2:0] clamped_status(input int first, input int last);
    for (int swath = first; swath <= last; swath++)
      if (swath_clamped(swath))
        return 3'b001;
    return 3'b000;
  endfunction

  task automatic finish_test();
    wait_output();
    wait_cycles(1200);
    check_event_count();
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d pixels, %0d compared with the model, %0d expected",
               lane, lane_count[lane], lane_checked[lane], lane_expected[lane]);
      if (lane_checked[lane] != lane_expected[lane])
        fail($sformatf("lane %0d compared %0d pixels, expected %0d", lane, lane_checked[lane],
                       lane_expected[lane]));
    end
    $display("%s: %0d cycles, %0d failures", test_name, cycle, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

`include "rsmp_top_tests.svh"

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      bench_state = xorshift(32'h2545F491 ^ seed);
    void'($value$plusargs("ofs_delay=%d", ofs_delay_cycles));
    load_cases();
    load_events();
    run_test();
    finish_test();
  end

endmodule
