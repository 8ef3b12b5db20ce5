--- a/tb/rsmp_top_gates_tb.sv
+++ b/tb/rsmp_top_gates_tb.sv
@@ -215,12 +215,39 @@
       predict_edge(tile, tile_terms[tile]);
   end
 
+  // event counts with the roots closed
+  // A pulse sampled here is counted at the coming edge, which root_passed shows at the next strobe.
+  logic [1:0] frame_errors = '0;
+  logic status_clearing = 1'b0;
+  int closed_frame_errors [2] = '{0, 0};
+  int closed_clears = 0;
+
+  always @(posedge bench.strobe) begin
+    if (bench.armed && !bench.scan_en) begin
+      for (int stream = 0; stream < 2; stream++)
+        if (frame_errors[stream] && !root_passed[INTERP_ROOT])
+          closed_frame_errors[stream] += 1;
+      if (status_clearing && root_passed == '0)
+        closed_clears += 1;
+    end
+    frame_errors = {bench.dut.ofs_frame_error, bench.dut.ref_frame_error};
+    status_clearing = |bench.dut.u_regif.u_control_regs.status_clear;
+  end
+
   // a run that never compares an edge both ways checks nothing
   final begin
     $display("ROOT GATES %0d edges and %0d stops compared with the terms", gate_edges_checked,
              gate_stops_checked);
+    $display("ROOT GATES %0d reference and %0d offset frame errors with u_interp_root closed", closed_frame_errors[0],
+             closed_frame_errors[1]);
+    $display("ROOT GATES %0d STATUS clears with every root closed", closed_clears);
     if (gate_edges_checked == 0 || gate_stops_checked == 0)
       $display("ROOT GATES FAIL");
+
+    // the gating run holds the cases of the event counts with the roots closed
+    if (bench.test_name == "gating" && (closed_frame_errors[0] == 0 || closed_frame_errors[1] == 0
+                                        || closed_clears == 0))
+      $display("ROOT GATES FAIL: no event count case with the roots closed");
   end
 
 endmodule
--- a/tb/rsmp_top_tb.sv
+++ b/tb/rsmp_top_tb.sv
@@ -18,8 +18,10 @@
   localparam logic [11:0] STATUS = 12'h004;
   localparam logic [11:0] COEF_TILE = 12'h008;
   localparam logic [11:0] PARAMETERS = 12'h00C;
+  localparam logic [11:0] EVENT_COUNT = 12'h018;
   localparam logic [11:0] COEF_BASE = 12'h400;
   localparam logic [31:0] SWATH_LINES_RESET = 32'h3FF;
+  localparam int EVENT_LIMIT = 255;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -181,6 +183,29 @@
       fail({"no case data in ", file_name});
   endtask
 
+  // SPREAD_CLAMPED count of each swath, from the model, for the runs whose swaths clamp the spread
+  logic [63:0] event_word [MAX_EXPECTED + 1];
+
+  task automatic load_events();
+    string file_name;
+    bit clamping;
+    clamping = 1'b0;
+    for (int swath = 0; swath < swath_count; swath++)
+      clamping = clamping || swath_clamped(swath);
+    if (!clamping)
+      return;
+    file_name = {"tests/cases/", test_name, "_events.hex"};
+    for (int index = 0; index <= MAX_EXPECTED; index++)
+      event_word[index] = '0;
+    $readmemh(file_name, event_word);
+    if (int'(event_word[0]) != swath_count)
+      fail({"no event counts for every swath in ", file_name});
+  endtask
+
+  function automatic int spread_events(input int swath);
+    return swath_clamped(swath) ? int'(event_word[1 + swath][15:0]) : 0;
+  endfunction
+
   function automatic int swath_base(input int swath);
     return int'(case_word[1 + swath][31:0]);
   endfunction
@@ -316,6 +341,7 @@
     end
     expected_swath[expected_tail] = swath;
     expected_tail = expected_tail + 1;
+    count_events(0, spread_events(swath));
     for (int lane = 0; lane < LANES; lane++)
       lane_expected[lane] += longint'(swath_expected_lines(swath)) * STRIP_PIXELS;
   endtask
@@ -643,6 +669,8 @@
       fail($sformatf("write of %03h got no response", address));
     else if (response !== wanted)
       fail($sformatf("write of %03h answered %0d, expected %0d", address, response, wanted));
+    if (answered && response === OKAY && address[11:2] == STATUS[11:2] && strobes[0])
+      clear_events(data[2:0]);
   endtask
 
   task automatic read_register(input logic [11:0] address, output logic [31:0] data,
@@ -664,6 +692,27 @@
       fail($sformatf("register %03h reads %08h, expected %08h", address, data & mask, wanted & mask));
   endtask
 
+  // event counts that the stimulus raised since the last clear, by STATUS bit
+  int events [3] = '{0, 0, 0};
+
+  task automatic count_events(input int field, input int count);
+    events[field] = events[field] + count > EVENT_LIMIT ? EVENT_LIMIT : events[field] + count;
+  endtask
+
+  task automatic clear_events(input logic [2:0] fields);
+    for (int field = 0; field < 3; field++)
+      if (fields[field])
+        events[field] = 0;
+  endtask
+
+  function automatic logic [31:0] events_expected();
+    return {8'h0, 8'(events[2]), 8'(events[1]), 8'(events[0])};
+  endfunction
+
+  task automatic check_event_count();
+    check_register(EVENT_COUNT, 32'hFFFF_FFFF, events_expected());
+  endtask
+
   function automatic logic [11:0] coef_address(input int entry);
     return COEF_BASE + 12'(4 * entry);
   endfunction
@@ -699,6 +748,7 @@
       ref_swaths_started = ref_sof_taken;
       ofs_swaths_started = ofs_sof_taken;
       abandon_expected();
+      clear_events(3'b111);
     end
     if (interface_side) begin
       cfg_rst_n = 1'b0;
@@ -831,6 +881,8 @@
           return;
         if (beat == 0)
           ref_sof_taken = ref_sof_taken + 1;
+        if (beat == misplaced_ref_sof[swath])
+          count_events(1, 1);
         beat = beat + 1;
       end
     end
@@ -848,15 +900,21 @@
         return;
       if (index == 0)
         ofs_sof_taken = ofs_sof_taken + 1;
+      if (index == misplaced_ofs_sof[swath])
+        count_events(2, 1);
     end
   endtask
 
   task automatic extra_beats(input int reference, input int offsets);
     bit taken;
-    for (int index = 0; index < reference; index++)
+    for (int index = 0; index < reference; index++) begin
       ref_beat(bench_random(), 1'b0, core_epoch, taken);
-    for (int index = 0; index < offsets; index++)
+      count_events(1, int'(taken));
+    end
+    for (int index = 0; index < offsets; index++) begin
       ofs_word({bench_random(), bench_random()}, 1'b0, core_epoch, taken);
+      count_events(2, int'(taken));
+    end
   endtask
 
   // one sender per stream takes its swaths in order and starts the next in the cycle after the
@@ -975,6 +1033,7 @@
   task automatic finish_test();
     wait_output();
     wait_cycles(1200);
+    check_event_count();
     for (int lane = 0; lane < LANES; lane++) begin
       $display("lane %0d: %0d pixels, %0d compared with the model, %0d expected",
                lane, lane_count[lane], lane_checked[lane], lane_expected[lane]);
@@ -999,6 +1058,7 @@
       bench_state = xorshift(32'h2545F491 ^ seed);
     void'($value$plusargs("ofs_delay=%d", ofs_delay_cycles));
     load_cases();
+    load_events();
     run_test();
     finish_test();
   end
--- a/tb/rsmp_top_tests.svh
+++ b/tb/rsmp_top_tests.svh
@@ -77,8 +77,10 @@
     while (ofs_queue_head != ofs_queue_tail)
       @(negedge clk);
     step = "offset words outside a swath";
-    for (int index = 0; index < count; index++)
+    for (int index = 0; index < count; index++) begin
       ofs_word({bench_random(), bench_random()}, 1'b0, core_epoch, taken);
+      count_events(2, int'(taken));
+    end
   endtask
 
   // a spread of 2 at the full line rate. ref_ready may fall only where a line keeps the window base of
@@ -95,12 +97,24 @@
     spacing_limit = 0;
     line_waits_limit = -1;
     check_status(clamped_status(0, 0) | 3'b100);
+    check_event_count();
     write_register(STATUS, 32'h4);
     play(1, 1);
     wait_output();
     check_status(clamped_status(1, 1));
+    check_event_count();
+
+    // one count cleared at a time, the others kept
+    extra_beats(4, 1);
+    wait_cycles(40);
+    check_event_count();
+    write_register(STATUS, 32'h2);
+    check_event_count();
+    write_register(STATUS, 32'h4);
+    check_event_count();
     write_register(STATUS, 32'h1);
     check_status(3'b000);
+    check_event_count();
   endtask
 
   task automatic test_backpressure();
@@ -152,13 +166,91 @@
     write_register(12'h014, 32'hFFFF_FFFF, SLVERR);
   endtask
 
+  // every word below the coefficients, and EVENT_COUNT with one address bit above them changed
+  task automatic check_address_map();
+    logic [31:0] data;
+    logic [11:0] address;
+    for (int word = 0; word < 256 + 2; word++) begin
+      address = word < 256 ? 12'(4 * word) : EVENT_COUNT | (word == 256 ? 12'h800 : 12'hC00);
+      if (address inside {SWATH_LINES, STATUS, COEF_TILE, PARAMETERS, EVENT_COUNT})
+        continue;
+      read_register(address, data, SLVERR);
+      if (data !== 32'h0)
+        fail($sformatf("read of unmapped %03h returned %08h", address, data));
+    end
+    write_register(12'h010, 32'hFFFF_FFFF, SLVERR);
+    write_register(12'h01C, 32'hFFFF_FFFF, SLVERR);
+    check_register(EVENT_COUNT | 12'h3, 32'hFFFF_FFFF, events_expected());
+  endtask
+
+  // a STATUS write without cfg_wstrb[0] and writes of EVENT_COUNT change nothing
+  task automatic check_event_writes();
+    logic [31:0] swath_lines_value;
+    logic [31:0] coef_tile_value;
+    logic [31:0] status_value;
+    read_register(SWATH_LINES, swath_lines_value);
+    read_register(COEF_TILE, coef_tile_value);
+    read_register(STATUS, status_value);
+    write_register(STATUS, 32'h7, OKAY, 4'b1110);
+    write_register(EVENT_COUNT, 32'hFFFF_FFFF);
+    write_register(EVENT_COUNT, 32'h0, OKAY, 4'b0001);
+    check_event_count();
+    check_register(STATUS, 32'hFFFF_FFFF, status_value);
+    check_register(SWATH_LINES, 32'hFFFF_FFFF, swath_lines_value);
+    check_register(COEF_TILE, 32'hFFFF_FFFF, coef_tile_value);
+  endtask
+
+  // An event in the cycle of its clear must leave the count at 1 with the STATUS bit set. The bench cannot
+  // see that cycle, so the event is moved one clk cycle at a time across the clear: every outcome must be a
+  // cleared count or a count of 1 with its bit, and the first event kept is the one in the cycle of the clear.
+  task automatic clear_sweep(input int field);
+    logic [31:0] status_value;
+    logic [31:0] counts;
+    int first_kept;
+    bit kept;
+    first_kept = -1;
+    for (int delay = 0; delay < 24; delay++) begin
+      extra_beats(field == 1 ? 3 : 0, field == 2 ? 3 : 0);
+      wait_cycles(8);
+      cfg_sample();
+      @(negedge clk);
+      fork
+        write_register(STATUS, 32'(1 << field));
+        begin
+          wait_cycles(delay);
+          extra_beats(field == 1 ? 1 : 0, field == 2 ? 1 : 0);
+        end
+      join
+      wait_cycles(8);
+      read_register(STATUS, status_value);
+      read_register(EVENT_COUNT, counts);
+      kept = status_value[field];
+      if (counts !== ((events_expected() & ~(32'hFF << (8 * field))) | (32'(kept) << (8 * field))))
+        fail($sformatf("event %0d cycles into a clear of STATUS bit %0d left STATUS %03b and EVENT_COUNT %06h",
+                       delay, field, status_value[2:0], counts[23:0]));
+      if (kept && first_kept < 0)
+        first_kept = delay;
+      if (!kept && first_kept >= 0)
+        fail($sformatf("event %0d cycles into a clear of STATUS bit %0d was cleared, one at %0d was kept",
+                       delay, field, first_kept));
+      write_register(STATUS, 32'(1 << field));
+    end
+    $display("STATUS bit %0d: the first event kept by its clear came %0d cycles after the write began", field,
+             first_kept);
+    if (first_kept <= 0)
+      fail($sformatf("no event met the clear of STATUS bit %0d", field));
+    check_event_count();
+  endtask
+
   task automatic test_registers();
     start_up();
     check_register(SWATH_LINES, 32'hFFF, SWATH_LINES_RESET);
     check_register(COEF_TILE, 32'h3, 0);
     check_status(3'b000);
+    check_event_count();
     check_unmapped();
     check_register(SWATH_LINES, 32'hFFF, SWATH_LINES_RESET);
+    check_address_map();
 
     // sof inside a swath on both streams, SWATH_LINES written during it for the next one
     misplaced_ref_sof[0] = LINE_BEATS + 100;
@@ -175,15 +267,22 @@
       check_coefficients(0, tile, tile == 0);
     wait_output();
     check_status(3'b110);
+    check_event_count();
     write_register(STATUS, 32'h7);
     check_status(3'b000);
+    check_event_count();
 
     // beats after the end of a swath are dropped
     extra_beats(3, 2);
     wait_cycles(40);
     check_status(3'b110);
+    check_event_writes();
+    write_register(STATUS, 32'h2);
+    check_status(3'b100);
+    check_event_count();
     write_register(STATUS, 32'h6);
     check_status(3'b000);
+    check_event_count();
 
     // new table between swaths, with writes that must be refused or ignored
     load_coefficients(1);
@@ -200,6 +299,41 @@
       check_coefficients(1, tile, tile == 3);
     wait_output();
     check_status(clamped_status(0, 1));
+
+    // event counts saturate, and an event meets its clear
+    extra_beats(EVENT_LIMIT + 40, EVENT_LIMIT + 40);
+    wait_cycles(40);
+    check_event_count();
+    write_register(STATUS, 32'h6);
+    check_event_count();
+    clear_sweep(1);
+    clear_sweep(2);
+  endtask
+
+  // reads of EVENT_COUNT while the swaths run
+  task automatic watch_event_count();
+    logic [31:0] data;
+    logic [31:0] last;
+    int reads;
+    bit moved;
+    last = '0;
+    reads = 0;
+    moved = 1'b0;
+    while (!streams_idle() || !lanes_idle()) begin
+      read_register(EVENT_COUNT, data);
+      reads = reads + 1;
+      moved = moved || (data[7:0] != 8'h0 && data[7:0] != 8'(events[0]));
+      for (int field = 0; field < 3; field++)
+        if (data[8 * field +: 8] < last[8 * field +: 8] || data[8 * field +: 8] > 8'(events[field]))
+          fail($sformatf("EVENT_COUNT reads %06h during the swaths after %06h, %06h at their end", data[23:0],
+                         last[23:0], events_expected()));
+      if (data[31:24] !== 8'h0)
+        fail($sformatf("EVENT_COUNT reads %08h", data));
+      last = data;
+    end
+    $display("EVENT_COUNT read %0d times during the swaths, last %06h", reads, last);
+    if (events[0] > 1 && !moved)
+      fail("EVENT_COUNT read no SPREAD_CLAMPED count between 0 and its value at the end of the swaths");
   endtask
 
   task automatic test_random();
@@ -208,10 +342,13 @@
     ofs_stall_percent = 40;
     ready_percent = 70;
     play(0, swath_count - 1);
+    watch_event_count();
     wait_output();
     check_status(clamped_status(0, swath_count - 1));
+    check_event_count();
     write_register(STATUS, 32'h1);
     check_status(3'b000);
+    check_event_count();
   endtask
 
   task automatic test_idle();
@@ -270,6 +407,20 @@
     wait_output();
     check_status(clamped_status(0, 2));
 
+    // frame errors while the interpolator's root is closed, then clears and reads with every root closed
+    step = "event counts with the roots closed";
+    wait_cycles(100);
+    extra_beats(2, 0);
+    wait_cycles(100);
+    extra_beats(0, 3);
+    wait_cycles(100);
+    check_event_count();
+    write_register(STATUS, 32'h2);
+    check_event_count();
+    write_register(STATUS, 32'h4);
+    check_event_count();
+    check_status(clamped_status(0, 2));
+
     // shift edges reach every branch, then a reset clears what they loaded
     // Outputs are not checked while scan_en is high: with scan flops every register loads its chain neighbour,
     // so pix_valid and the AXI4-Lite responses carry shifted data until both resets.
@@ -508,12 +659,44 @@
     test_mode = 1'b0;
   endtask
 
+  // a reset alone in one cycle of an EVENT_COUNT read, then a read in the first cycle after it. The read ends
+  // before the reset (outcome 0), with SLVERR or cut by cfg_rst_n (1), or after rst_n when it was not yet taken (2)
+  task automatic event_count_reset_case(input bit core, input int delay, output int outcome);
+    logic [31:0] previous;
+    logic [31:0] data;
+    logic [1:0] response;
+    bit answered;
+    extra_beats(1 + delay % 3, 1 + delay % 2);
+    wait_cycles(8);
+    previous = events_expected();
+    fork
+      axi_read(EVENT_COUNT, data, response, answered);
+      begin
+        wait_cycles(delay);
+        pulse_resets(core, !core);
+      end
+    join
+    outcome = -1;
+    if (answered && response === OKAY && data === previous)
+      outcome = 0;
+    else if (core ? answered && response === SLVERR && data === 32'h0 : !answered)
+      outcome = 1;
+    else if (core && answered && response === OKAY && data === 32'h0)
+      outcome = 2;
+    if (outcome < 0)
+      fail($sformatf("read of EVENT_COUNT across %s (delay %0d) answered %0d with %08h, counts %08h before it",
+                     core ? "rst_n" : "cfg_rst_n", delay, response, data, previous));
+    check_event_count();
+  endtask
+
   task automatic test_reset_crossing();
     int iteration;
     longint started;
     int duration;
     int func_cycles;
     int test_cycles;
+    int outcome;
+    int outcomes [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
     start_up();
 
     // the sweep covers every clk cycle of one write and two more
@@ -547,6 +730,22 @@
       fail($sformatf("streams ready %0d cycles after a release in test mode, %0d in func", test_cycles,
                      func_cycles));
     check_register(SWATH_LINES, 32'hFFF, SWATH_LINES_RESET);
+
+    // each reset alone in every clk cycle of an EVENT_COUNT read and two more
+    started = cycle;
+    check_event_count();
+    duration = int'(cycle - started);
+    for (int core = 0; core < 2; core++)
+      for (int delay = 0; delay <= duration + 2; delay++) begin
+        event_count_reset_case(core == 1, delay, outcome);
+        if (outcome >= 0)
+          outcomes[core][outcome] += 1;
+      end
+    $display("EVENT_COUNT reads across cfg_rst_n: %0d ended before it, %0d cut", outcomes[0][0], outcomes[0][1]);
+    $display("EVENT_COUNT reads across rst_n: %0d ended before it, %0d with SLVERR, %0d after it", outcomes[1][0],
+             outcomes[1][1], outcomes[1][2]);
+    if (outcomes[0][0] == 0 || outcomes[0][1] == 0 || outcomes[1][0] == 0 || outcomes[1][1] == 0)
+      fail("the resets missed a phase of the EVENT_COUNT read");
   endtask
 
   task automatic run_test();
