  task automatic start_up();
    power_on();
    check_register(PARAMETERS, 32'hF, case_htaps);
  endtask

  task automatic test_swaths();
    start_up();
    play(0, swath_count - 1);
    wait_output();
    check_status(clamped_status(0, swath_count - 1));
  endtask

  // line_cycles is the largest distance between the ends of consecutive lines of a swath from its
  // third line on
  task automatic test_workload();
    spacing_limit = 512;
    line_waits_limit = 128;
    test_swaths();
    if (line_cycles_count == 0) begin
      fail("no steady-state line measured");
      return;
    end
    $display("line ends %0d to %0d cycles apart over %0d steady-state lines", line_cycles_min,
             line_cycles_max, line_cycles_count);
    $display("ref_ready low in %0d of %0d cycles with ref_valid high", ref_waits, ref_waits + ref_beats);
    $display("FIGURE line_cycles %0d", line_cycles_max);
    $display("FIGURE line_cycles_mean %0d", (2 * line_cycles_sum + line_cycles_count) / (2 * line_cycles_count));
    $display("FIGURE full_load_start_ns %0d", longint'(full_load_start_ns));
    $display("FIGURE full_load_end_ns %0d", longint'(full_load_end_ns));
  endtask

  // pix_ready patterns

  task automatic drive_ready(input bit level, input int count);
    for (int index = 0; index < count && ready_scripted; index++) begin
      @(negedge clk);
      pix_ready = level;
    end
  endtask

  task automatic ready_script();
    int round;
    int bursts [10] = '{2, 3, 4, 5, 7, 9, 12, 16, 40, 150};
    round = 0;
    while (ready_scripted) begin
      case (round % 5)
        0:
          for (int gap = 1; gap <= 24; gap++) begin
            drive_ready(1'b1, gap);
            drive_ready(1'b0, 1);
          end
        1:
          for (int index = 0; index < 10; index++) begin
            drive_ready(1'b0, bursts[index]);
            drive_ready(1'b1, 5 + index % 7);
          end
        2:
          for (int index = 0; index < 150; index++) begin
            drive_ready(1'b1, 1);
            drive_ready(1'b0, 1);
          end
        3: begin
          drive_ready(1'b0, round == 3 ? 3000 : 300);
          drive_ready(1'b1, 200);
        end
        default:
          for (int index = 0; index < 500; index++)
            drive_ready(chance(50), 1);
      endcase
      round = round + 1;
    end
  endtask

  // offset words after the end of a swath are dropped and must not hold its output back
  task automatic flood_offsets(input int count);
    bit taken;
    while (ofs_queue_head != ofs_queue_tail)
      @(negedge clk);
    step = "offset words outside a swath";
    for (int index = 0; index < count; index++) begin
      ofs_word({bench_random(), bench_random()}, 1'b0, core_epoch, taken);
      count_events(2, int'(taken));
    end
  endtask

  // a spread of 2 at the full line rate. ref_ready may fall only where a line keeps the window base of
  // the line before, while the feeders wait for the next window, and the next swath starts only after
  // the output so that the tiles end the first one on an odd line
  task automatic test_spread();
    start_up();
    spacing_limit = 514;
    line_waits_limit = 128;
    play(0, 0);
    wait_lines(2);
    flood_offsets(2500);
    wait_output();
    spacing_limit = 0;
    line_waits_limit = -1;
    check_status(clamped_status(0, 0) | 3'b100);
    check_event_count();
    write_register(STATUS, 32'h4);
    play(1, 1);
    wait_output();
    check_status(clamped_status(1, 1));
    check_event_count();

    // one count cleared at a time, the others kept
    extra_beats(4, 1);
    wait_cycles(40);
    check_event_count();
    write_register(STATUS, 32'h2);
    check_event_count();
    write_register(STATUS, 32'h4);
    check_event_count();
    write_register(STATUS, 32'h1);
    check_status(3'b000);
    check_event_count();
  endtask

  // line rate under light back-pressure
  task automatic check_line_rate(input int entry, input int period);
    longint least;
    longint most;
    int lines;
    int slowest;
    least = 0;
    most = 0;
    lines = 0;
    slowest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_spacing_count[entry][lane] == 0) begin
        fail($sformatf("swath %0d lane %0d: no steady-state line measured", expected_swath[entry], lane));
        continue;
      end
      if (lines == 0 || lane_spacing_min[entry][lane] < least)
        least = lane_spacing_min[entry][lane];
      if (lane_spacing_max[entry][lane] > most) begin
        most = lane_spacing_max[entry][lane];
        slowest = lane;
      end
      lines += lane_spacing_count[entry][lane];
    end
    $display("swath %0d, pix_ready low one cycle in %0d: lane line ends %0d to %0d cycles apart over %0d lines",
             expected_swath[entry], period, least, most, lines);
    if (most > LINE_BEATS)
      fail($sformatf("swath %0d, pix_ready low one cycle in %0d: lane %0d ended a line %0d cycles after its last",
                     expected_swath[entry], period, slowest, most));
  endtask

  // Swath 1 has zero offsets and pix_ready low in one cycle of every 32, swath 2 slopes of exactly 1/32 and
  // pix_ready low in one cycle of every 64. Both leave a lane more ready cycles than a strip line needs, so
  // every lane must keep the 512-cycle spacing of the input from the third line of a swath on.
  task automatic line_rates();
    int lines_before;
    lines_before = lines_min();
    ready_period = 32;

    // offsets of swath 1 ahead of its reference lines, then swath 2 back to back
    set_swath_lines(1);
    expect_swath(1);
    start_offsets(1);
    step = "offsets of swath 1";
    while (ofs_queue_head != ofs_queue_tail)
      @(negedge clk);
    start_reference(1);
    set_swath_lines(2);
    expect_swath(2);
    start_streams(2);

    wait_lines(lines_before + swath_expected_lines(1));
    ready_period = 64;
    wait_output();
    ready_period = 0;
    check_status(clamped_status(0, 2));
    check_line_rate(expected_tail - 2, 32);
    check_line_rate(expected_tail - 1, 64);
  endtask

  task automatic test_backpressure();
    start_up();
    play(0, 0);
    step = "first pixel";
    while (lane_count[0] == 0)
      @(negedge clk);
    ready_scripted = 1'b1;
    fork
      ready_script();
    join_none
    wait_output();
    ready_scripted = 1'b0;
    check_status(clamped_status(0, 0));
    line_rates();
  endtask

  // pix_ready held low lets the writer run two lines past the read rule. a throttled reference
  // stream then lets the reads catch up with the writes, so that some reads meet the write on
  // their column and take the write-through
  task automatic test_write_through();
    start_up();
    play(0, swath_count - 1);
    step = "first pixel";
    while (lane_count[0] == 0)
      @(negedge clk);
    for (int round = 0; round < 3; round++) begin
      ready_percent = 0;
      wait_cycles(2000);
      ready_percent = 100;
      ref_stall_percent = 25;
      wait_cycles(6000);
      ref_stall_percent = 0;
    end
    wait_output();
    check_status(clamped_status(0, swath_count - 1));
  endtask

  // register interface, swath framing and coefficient updates

  task automatic check_unmapped();
    logic [31:0] data;
    logic [11:0] addresses [3] = '{12'h010, 12'h3FC, 12'h800};
    for (int index = 0; index < 3; index++) begin
      read_register(addresses[index], data, SLVERR);
      if (data !== 32'h0)
        fail($sformatf("read of unmapped %03h returned %08h", addresses[index], data));
    end
    write_register(12'h014, 32'hFFFF_FFFF, SLVERR);
  endtask

  // every word below the coefficients, and EVENT_COUNT with one address bit above them changed
  task automatic check_address_map();
    logic [31:0] data;
    logic [11:0] address;
    for (int word = 0; word < 256 + 2; word++) begin
      address = word < 256 ? 12'(4 * word) : EVENT_COUNT | (word == 256 ? 12'h800 : 12'hC00);
      if (address inside {SWATH_LINES, STATUS, COEF_TILE, PARAMETERS, EVENT_COUNT})
        continue;
      read_register(address, data, SLVERR);
      if (data !== 32'h0)
        fail($sformatf("read of unmapped %03h returned %08h", address, data));
    end
    write_register(12'h010, 32'hFFFF_FFFF, SLVERR);
    write_register(12'h01C, 32'hFFFF_FFFF, SLVERR);
    check_register(EVENT_COUNT | 12'h3, 32'hFFFF_FFFF, events_expected());
  endtask

  // a STATUS write without cfg_wstrb[0] and writes of EVENT_COUNT change nothing
  task automatic check_event_writes();
    logic [31:0] swath_lines_value;
    logic [31:0] coef_tile_value;
    logic [31:0] status_value;
    read_register(SWATH_LINES, swath_lines_value);
    read_register(COEF_TILE, coef_tile_value);
    read_register(STATUS, status_value);
    write_register(STATUS, 32'h7, OKAY, 4'b1110);
    write_register(EVENT_COUNT, 32'hFFFF_FFFF);
    write_register(EVENT_COUNT, 32'h0, OKAY, 4'b0001);
    check_event_count();
    check_register(STATUS, 32'hFFFF_FFFF, status_value);
    check_register(SWATH_LINES, 32'hFFFF_FFFF, swath_lines_value);
    check_register(COEF_TILE, 32'hFFFF_FFFF, coef_tile_value);
  endtask

  // An event in the cycle of its clear must leave the count at 1 with the STATUS bit set. The bench cannot
  // see that cycle, so the event is moved one clk cycle at a time across the clear: every outcome must be a
  // cleared count or a count of 1 with its bit, and the first event kept is the one in the cycle of the clear.
  task automatic clear_sweep(input int field);
    logic [31:0] status_value;
    logic [31:0] counts;
    int first_kept;
    bit kept;
    first_kept = -1;
    for (int delay = 0; delay < 24; delay++) begin
      extra_beats(field == 1 ? 3 : 0, field == 2 ? 3 : 0);
      wait_cycles(8);
      cfg_sample();
      @(negedge clk);
      fork
        write_register(STATUS, 32'(1 << field));
        begin
          wait_cycles(delay);
          extra_beats(field == 1 ? 1 : 0, field == 2 ? 1 : 0);
        end
      join
      wait_cycles(8);
      read_register(STATUS, status_value);
      read_register(EVENT_COUNT, counts);
      kept = status_value[field];
      if (counts !== ((events_expected() & ~(32'hFF << (8 * field))) | (32'(kept) << (8 * field))))
        fail($sformatf("event %0d cycles into a clear of STATUS bit %0d left STATUS %03b and EVENT_COUNT %06h",
                       delay, field, status_value[2:0], counts[23:0]));
      if (kept && first_kept < 0)
        first_kept = delay;
      if (!kept && first_kept >= 0)
        fail($sformatf("event %0d cycles into a clear of STATUS bit %0d was cleared, one at %0d was kept",
                       delay, field, first_kept));
      write_register(STATUS, 32'(1 << field));
    end
    $display("STATUS bit %0d: the first event kept by its clear came %0d cycles after the write began", field,
             first_kept);
    if (first_kept <= 0)
      fail($sformatf("no event met the clear of STATUS bit %0d", field));
    check_event_count();
  endtask

  task automatic test_registers();
    start_up();
    check_register(SWATH_LINES, 32'hFFF, SWATH_LINES_RESET);
    check_register(COEF_TILE, 32'h3, 0);
    check_status(3'b000);
    check_event_count();
    check_unmapped();
    check_register(SWATH_LINES, 32'hFFF, SWATH_LINES_RESET);
    check_address_map();

    // sof inside a swath on both streams, SWATH_LINES written during it for the next one
    misplaced_ref_sof[0] = LINE_BEATS + 100;
    misplaced_ofs_sof[0] = 7;
    loaded_set = 0;
    play(0, 0);
    step = "sof of the first swath";
    while (ref_sof_taken != 1 || ofs_sof_taken != 1)
      @(negedge clk);
    write_register(SWATH_LINES, swath_lines(1) - 1);

    // read-back of the reset table of every tile during the swath
    for (int tile = 0; tile < 4; tile++)
      check_coefficients(0, tile, tile == 0);
    wait_output();
    check_status(3'b110);
    check_event_count();
    write_register(STATUS, 32'h7);
    check_status(3'b000);
    check_event_count();

    // beats after the end of a swath are dropped
    extra_beats(3, 2);
    wait_cycles(40);
    check_status(3'b110);
    check_event_writes();
    write_register(STATUS, 32'h2);
    check_status(3'b100);
    check_event_count();
    write_register(STATUS, 32'h6);
    check_status(3'b000);
    check_event_count();

    // new table between swaths, with writes that must be refused or ignored
    load_coefficients(1);
    loaded_set = 1;
    write_register(coef_address(0), 32'h155, SLVERR, 4'b0001);
    write_register(coef_address(7), 32'h2AA, SLVERR, 4'b0010);
    write_register(coef_address(9), 32'h0AA, SLVERR, 4'b1100);
    for (int entry = 96; entry < 256; entry += 53)
      if (!entry_held(entry))
        write_register(coef_address(entry), 32'h1FF);
    expect_swath(1);
    start_streams(1);
    for (int tile = 0; tile < 4; tile++)
      check_coefficients(1, tile, tile == 3);
    wait_output();
    check_status(clamped_status(0, 1));

    // event counts saturate, and an event meets its clear
    extra_beats(EVENT_LIMIT + 40, EVENT_LIMIT + 40);
    wait_cycles(40);
    check_event_count();
    write_register(STATUS, 32'h6);
    check_event_count();
    clear_sweep(1);
    clear_sweep(2);
  endtask

  // reads of EVENT_COUNT while the swaths run
  task automatic watch_event_count();
    logic [31:0] data;
    logic [31:0] last;
    int reads;
    bit moved;
    last = '0;
    reads = 0;
    moved = 1'b0;
    while (!streams_idle() || !lanes_idle()) begin
      read_register(EVENT_COUNT, data);
      reads = reads + 1;
      moved = moved || (data[7:0] != 8'h0 && data[7:0] != 8'(events[0]));
      for (int field = 0; field < 3; field++)
        if (data[8 * field +: 8] < last[8 * field +: 8] || data[8 * field +: 8] > 8'(events[field]))
          fail($sformatf("EVENT_COUNT reads %06h during the swaths after %06h, %06h at their end", data[23:0],
                         last[23:0], events_expected()));
      if (data[31:24] !== 8'h0)
        fail($sformatf("EVENT_COUNT reads %08h", data));
      last = data;
    end
    $display("EVENT_COUNT read %0d times during the swaths, last %06h", reads, last);
    if (events[0] > 1 && !moved)
      fail("EVENT_COUNT read no SPREAD_CLAMPED count between 0 and its value at the end of the swaths");
  endtask

  task automatic test_random();
    start_up();
    ref_stall_percent = 25;
    ofs_stall_percent = 40;
    ready_percent = 70;
    play(0, swath_count - 1);
    watch_event_count();
    wait_output();
    check_status(clamped_status(0, swath_count - 1));
    check_event_count();
    write_register(STATUS, 32'h1);
    check_status(3'b000);
    check_event_count();
  endtask

  task automatic test_idle();
    start_up();
    write_register(SWATH_LINES, 32'd15);
    write_register(coef_address(3), {22'h0, default_entry(3)} ^ 32'h3FF);
    wait_cycles(200);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    repeat (4000) begin
      @(negedge clk);
      last_progress = cycle;
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    check_status(3'b000);
  endtask

  // root clock gates
  // every branch stops in the gaps, where the design checks that all root gates close
  task automatic test_gating();
    longint first_pixels;
    start_up();
    step = "swath 0 with pauses in ref_valid and pix_ready";
    ref_pause_percent = 1;
    ready_percent = 50;
    play(0, 0);
    wait_output();
    ref_pause_percent = 0;
    ready_percent = 100;

    step = "swath 1, offsets before a gap";
    set_swath_lines(1);
    expect_swath(1);
    start_offsets(1);
    first_pixels = lane_count[0];
    while (ofs_queue_head != ofs_queue_tail)
      @(negedge clk);
    wait_cycles(2000);
    last_progress = cycle;
    start_reference(1);

    // a long stall in the second line, after the writer has stopped at the window
    while (lane_count[0] < first_pixels + STRIP_PIXELS + 100)
      @(negedge clk);
    ready_scripted = 1'b1;
    drive_ready(1'b0, 3000);
    ready_scripted = 1'b0;
    last_progress = cycle;

    step = "swath 2, offsets after its first lines";
    set_swath_lines(2);
    expect_swath(2);
    start_reference(2);
    wait_cycles(8000);
    last_progress = cycle;
    start_offsets(2);
    wait_output();
    check_status(clamped_status(0, 2));

    // frame errors while the interpolator's root is closed, then clears and reads with every root closed
    step = "event counts with the roots closed";
    wait_cycles(100);
    extra_beats(2, 0);
    wait_cycles(100);
    extra_beats(0, 3);
    wait_cycles(100);
    check_event_count();
    write_register(STATUS, 32'h2);
    check_event_count();
    write_register(STATUS, 32'h4);
    check_event_count();
    check_status(clamped_status(0, 2));

    // shift edges reach every branch, then a reset clears what they loaded
    // Outputs are not checked while scan_en is high: with scan flops every register loads its chain neighbour,
    // so pix_valid and the AXI4-Lite responses carry shifted data until both resets.
    step = "shift";
    wait_cycles(1000);
    armed = 1'b0;
    scan_en = 1'b1;
    wait_cycles(2);
    assert_resets(1'b1, 1'b1);
    @(negedge clk);
    scan_en = 1'b0;
    wait_cycles(RESET_CYCLES);
    release_resets();
    armed = 1'b1;
    wait_cycles(100);
  endtask

  // resets in mid-traffic

  task automatic random_inputs();
    @(negedge clk);
    ref_valid = bench_random() % 2 == 1;
    ref_data = bench_random();
    ref_sof = bench_random() % 8 == 0;
    ofs_valid = bench_random() % 2 == 1;
    ofs_data = {bench_random(), bench_random()};
    ofs_sof = bench_random() % 8 == 0;
    cfg_awvalid = bench_random() % 2 == 1;
    cfg_awaddr = 12'(bench_random());
    cfg_wvalid = bench_random() % 2 == 1;
    cfg_wdata = bench_random();
    cfg_wstrb = 4'(bench_random());
    cfg_bready = bench_random() % 2 == 1;
    cfg_arvalid = bench_random() % 2 == 1;
    cfg_araddr = 12'(bench_random());
    cfg_rready = bench_random() % 2 == 1;
  endtask

  task automatic test_reset_traffic();
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    bit write_answered;
    bit read_answered;
    bit write_done;
    bit read_done;
    longint accepted;
    int epoch;

    // random start, then both resets at their minimum length
    ready_percent = 50;
    repeat (64)
      random_inputs();
    @(negedge clk);
    ready_percent = 100;
    pulse_resets(1'b1, 1'b1);
    armed = 1'b1;
    last_progress = cycle;

    // access in the first cycle after both resets
    write_register(SWATH_LINES, swath_lines(0) - 1);
    check_register(SWATH_LINES, 32'hFFF, swath_lines(0) - 1);
    check_register(PARAMETERS, 32'hF, case_htaps);
    loaded_set = 0;
    expect_swath(0);
    start_streams(0);

    // rst_n alone once pixels leave, with a write in flight
    step = "first pixel";
    while (lane_count[0] == 0)
      @(negedge clk);
    write_done = 1'b0;
    read_done = 1'b0;
    accepted = axi_accept_cycle;
    fork
      begin
        axi_write(COEF_TILE, 32'h2, 4'hF, write_response, write_answered);
        write_done = 1'b1;
      end
    join_none
    while (axi_accept_cycle <= accepted)
      @(negedge clk);
    @(negedge clk);
    assert_resets(1'b1, 1'b0);
    wait_cycles(2 * RESET_SYNC_CFG_CYCLES + 2);
    fork
      begin
        axi_read(STATUS, read_data, read_response, read_answered);
        read_done = 1'b1;
      end
    join_none
    wait_cycles(RESET_CYCLES - 2 * RESET_SYNC_CFG_CYCLES - 2);
    release_resets();

    // a new swath with sof in the first cycle after rst_n, SWATH_LINES back at reset
    expect_swath(1);
    start_streams(1);
    while (!write_done || !read_done)
      @(negedge clk);
    if (!write_answered)
      fail("write cut by rst_n got no response");
    else if (write_response !== SLVERR && axi_response_cycle > core_reset_cycle + 2 * RESET_SYNC_CFG_CYCLES)
      fail($sformatf("write cut by rst_n answered %0d", write_response));
    if (!read_answered || read_response !== OKAY || read_data[2:0] !== 3'b000)
      fail($sformatf("read held over rst_n answered %0d with %08h", read_response, read_data));
    check_register(COEF_TILE, 32'h3, 0);
    check_register(SWATH_LINES, 32'hFFF, SWATH_LINES_RESET);

    // cfg_rst_n alone during a read-back while pixels leave, traffic goes on
    step = "first pixel after rst_n";
    while (lane_count[0] == 0)
      @(negedge clk);
    epoch = cfg_epoch;
    fork
      for (int entry = 0; entry < 96 && epoch == cfg_epoch; entry++) begin
        axi_read(coef_address(entry), data, read_response, read_answered);
        if (read_answered && data[9:0] !== default_entry(entry))
          fail($sformatf("COEF[%0d] reads %03h, expected %03h", entry, data[9:0], default_entry(entry)));
      end
      begin
        wait_cycles(37);
        pulse_resets(1'b0, 1'b1);
      end
    join
    check_register(SWATH_LINES, 32'hFFF, SWATH_LINES_RESET);
    wait_lines(swath_expected_lines(1));

    // rst_n alone again once the tiles hold the next lines, with an access in the first cycle after it
    wait_cycles(200);
    @(negedge clk);
    pulse_resets(1'b1, 1'b0);
    write_register(SWATH_LINES, 32'h5);
    check_register(SWATH_LINES, 32'hFFF, 32'h5);
    check_register(coef_address(38), 32'h3FF, {22'h0, default_entry(38)});
    check_status(3'b000);

    // a beat of each stream before the first swath after rst_n is dropped and sets its frame error
    extra_beats(2, 1);
    wait_cycles(8);
    check_status(3'b110);
    check_event_count();
    write_register(STATUS, 32'h6);
    clear_events(3'b110);
    check_status(3'b000);

    // a single-line swath, then another after a pause
    play(2, 2);
    wait_output();
    play(3, 3);
  endtask

  // resets in each cycle of a register write

  task automatic crossing_case(input bit core, input bit coefficient, input int delay, input int iteration);
    logic [11:0] address;
    logic [11:0] other;
    logic [31:0] mask;
    logic [31:0] other_mask;
    logic [31:0] reset_value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] other_value;
    logic [31:0] other_expected;
    logic [1:0] response;
    bit answered;
    longint accepted;
    longint responded;
    longint reset_cycle;

    address = coefficient ? coef_address(38) : SWATH_LINES;
    other = coefficient ? SWATH_LINES : coef_address(38);
    mask = coefficient ? 32'h3FF : 32'hFFF;
    other_mask = coefficient ? 32'hFFF : 32'h3FF;
    reset_value = coefficient ? {22'h0, default_entry(38)} : SWATH_LINES_RESET;
    old_value = (coefficient ? 32'h155 : 32'hA5A) ^ (iteration % 64);
    new_value = old_value ^ mask;

    write_register(address, old_value);
    read_register(other, other_expected);

    fork
      axi_write(address, new_value, 4'hF, response, answered);
      begin
        wait_cycles(delay);
        assert_resets(core, !core);
        wait_cycles(RESET_CYCLES);
        release_resets();
      end
    join
    accepted = axi_accept_cycle;
    responded = axi_response_cycle;
    reset_cycle = core ? core_reset_cycle : cfg_reset_cycle;
    wait_cycles(16);

    read_register(address, value);
    read_register(other, other_value);
    value = value & mask;
    if (core) begin
      other_expected = coefficient ? SWATH_LINES_RESET : {22'h0, default_entry(38)};
      if (accepted > core_release_cycle) begin
        if (!answered || response !== OKAY || value !== new_value)
          fail($sformatf("write after rst_n (delay %0d) answered %0d, register %03h reads %03h",
                         delay, response, address, value));
      end else begin
        if (value !== reset_value)
          fail($sformatf("write cut by rst_n (delay %0d) left register %03h at %03h, reset value %03h",
                         delay, address, value, reset_value));
        if (answered && response !== SLVERR
            && responded > core_reset_cycle + 2 * RESET_SYNC_CFG_CYCLES)
          fail($sformatf("write cut by rst_n (delay %0d) answered %0d", delay, response));
      end
    end else begin
      // the toggle and cfg_rst_n reach clk through synchronizers of the same depth, so the write is
      // applied when cfg_rst_n is still high at the clk edge that follows the handshake
      if (accepted >= 0 && reset_cycle > accepted) begin
        if (value !== new_value)
          fail($sformatf("write taken %0d cycles before cfg_rst_n (delay %0d) left register %03h at %03h",
                         reset_cycle - accepted, delay, address, value));
      end else if (value !== old_value) begin
        fail($sformatf("write cut by cfg_rst_n (delay %0d) changed register %03h from %03h to %03h",
                       delay, address, old_value, value));
      end
      if (answered && response === OKAY && value !== new_value)
        fail($sformatf("write answered OKAY across cfg_rst_n (delay %0d) but register %03h reads %03h",
                       delay, address, value));
    end
    if ((other_value & other_mask) !== (other_expected & other_mask))
      fail($sformatf("register %03h changed to %03h by a write of %03h across a reset (delay %0d)",
                     other, other_value & other_mask, address, delay));
  endtask

  // clk cycles from a release of both resets until both streams are ready
  task automatic stream_opening(input bit test, output int cycles);
    @(negedge clk);
    test_mode = test;
    pulse_resets(1'b1, 1'b1);
    cycles = 0;
    do begin
      @(posedge strobe);
      cycles = cycles + 1;
    end while (!(ref_ready && ofs_ready) && cycles < RESET_CYCLES);
    wait_cycles(8);
    test_mode = 1'b0;
  endtask

  // a reset alone in one cycle of an EVENT_COUNT read, then a read in the first cycle after it. The read ends
  // before the reset (outcome 0), with SLVERR or cut by cfg_rst_n (1), or after rst_n when it was not yet taken (2)
  task automatic event_count_reset_case(input bit core, input int delay, output int outcome);
    logic [31:0] previous;
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    extra_beats(1 + delay % 3, 1 + delay % 2);
    wait_cycles(8);
    previous = events_expected();
    fork
      axi_read(EVENT_COUNT, data, response, answered);
      begin
        wait_cycles(delay);
        pulse_resets(core, !core);
      end
    join
    outcome = -1;
    if (answered && response === OKAY && data === previous)
      outcome = 0;
    else if (core ? answered && response === SLVERR && data === 32'h0 : !answered)
      outcome = 1;
    else if (core && answered && response === OKAY && data === 32'h0)
      outcome = 2;
    if (outcome < 0)
      fail($sformatf("read of EVENT_COUNT across %s (delay %0d) answered %0d with %08h, counts %08h before it",
                     core ? "rst_n" : "cfg_rst_n", delay, response, data, previous));
    check_event_count();
  endtask

  task automatic test_reset_crossing();
    int iteration;
    longint started;
    int duration;
    int func_cycles;
    int test_cycles;
    int outcome;
    int outcomes [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
    start_up();

    // the sweep covers every clk cycle of one write and two more
    started = cycle;
    write_register(SWATH_LINES, 32'h155);
    duration = int'(cycle - started);
    $display("a register write takes %0d clk cycles", duration);
    iteration = 0;
    for (int core = 0; core < 2; core++)
      for (int coefficient = 0; coefficient < 2; coefficient++)
        for (int delay = 0; delay <= duration + 2; delay++) begin
          crossing_case(core == 1, coefficient == 1, delay, iteration);
          iteration = iteration + 1;
        end

    // both resets together at their minimum length restore every register
    write_register(COEF_TILE, 32'h3);
    write_register(SWATH_LINES, 32'h123);
    @(negedge clk);
    pulse_resets(1'b1, 1'b1);
    check_register(SWATH_LINES, 32'hFFF, SWATH_LINES_RESET);
    check_register(COEF_TILE, 32'h3, 0);
    check_register(coef_address(38), 32'h3FF, {22'h0, default_entry(38)});
    check_status(3'b000);

    // in test mode the reset synchronizers are bypassed, so the streams open two cycles sooner
    stream_opening(1'b0, func_cycles);
    stream_opening(1'b1, test_cycles);
    $display("streams ready %0d clk cycles after a release, %0d in test mode", func_cycles, test_cycles);
    if (test_cycles != func_cycles - 2)
      fail($sformatf("streams ready %0d cycles after a release in test mode, %0d in func", test_cycles,
                     func_cycles));
    check_register(SWATH_LINES, 32'hFFF, SWATH_LINES_RESET);

    // each reset alone in every clk cycle of an EVENT_COUNT read and two more
    started = cycle;
    check_event_count();
    duration = int'(cycle - started);
    for (int core = 0; core < 2; core++)
      for (int delay = 0; delay <= duration + 2; delay++) begin
        event_count_reset_case(core == 1, delay, outcome);
        if (outcome >= 0)
          outcomes[core][outcome] += 1;
      end
    $display("EVENT_COUNT reads across cfg_rst_n: %0d ended before it, %0d cut", outcomes[0][0], outcomes[0][1]);
    $display("EVENT_COUNT reads across rst_n: %0d ended before it, %0d with SLVERR, %0d after it", outcomes[1][0],
             outcomes[1][1], outcomes[1][2]);
    if (outcomes[0][0] == 0 || outcomes[0][1] == 0 || outcomes[1][0] == 0 || outcomes[1][1] == 0)
      fail("the resets missed a phase of the EVENT_COUNT read");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "offsets": test_swaths();
      "spread": test_spread();
      "backpressure": test_backpressure();
      "write_through": test_write_through();
      "registers": test_registers();
      "random": test_random();
      "idle": test_idle();
      "reset_traffic": test_reset_traffic();
      "reset_crossing": test_reset_crossing();
      "gating": test_gating();
      default: fail({"unknown test ", test_name});
    endcase
  endtask
