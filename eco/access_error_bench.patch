--- a/tb/rsmp_top_gates_tb.sv
+++ b/tb/rsmp_top_gates_tb.sv
@@ -234,6 +234,24 @@
     status_clearing = |bench.dut.u_regif.u_control_regs.status_clear;
   end
 
+  // The crossing's held response loads 0 at every clk edge with link_clear. A read term of ACCESS_ERROR added after
+  // that mask would load 1 there while a read of STATUS with the bit set is held.
+  logic response_clearing = 1'b0;
+  logic status_read_held = 1'b0;
+  int held_status_clears = 0;
+
+  always @(posedge bench.strobe) begin
+    if (response_clearing && !bench.scan_en) begin
+      if (bench.dut.u_regif.u_request_crossing.response_rdata != '0)
+        $display("BENCH FAIL at cycle %0d: held response %06h after an edge with link_clear", bench.cycle,
+                 bench.dut.u_regif.u_request_crossing.response_rdata);
+      held_status_clears += int'(status_read_held);
+    end
+    response_clearing = bench.dut.link_clear;
+    status_read_held = !bench.dut.u_regif.request_write && bench.dut.u_regif.request_address == 10'h001
+                       && bench.dut.u_regif.u_control_regs.status[3];
+  end
+
   // a run that never compares an edge both ways checks nothing
   final begin
     $display("ROOT GATES %0d edges and %0d stops compared with the terms", gate_edges_checked,
@@ -248,6 +266,10 @@
     if (bench.test_name == "gating" && (closed_frame_errors[0] == 0 || closed_frame_errors[1] == 0
                                         || closed_clears == 0))
       $display("ROOT GATES FAIL: no event count case with the roots closed");
+
+    $display("ROOT GATES %0d clears of a held STATUS read with ACCESS_ERROR set", held_status_clears);
+    if (bench.test_name == "reset_crossing" && held_status_clears == 0)
+      $display("ROOT GATES FAIL: no held STATUS read with ACCESS_ERROR set was cleared");
   end
 
 endmodule
--- a/tb/rsmp_top_tb.sv
+++ b/tb/rsmp_top_tb.sv
@@ -567,6 +567,17 @@
   // register interface
   longint axi_accept_cycle = 0;
   longint axi_response_cycle = 0;
+  longint write_taken_cycle = -1;
+  longint read_taken_cycle = -1;
+
+  always @(posedge strobe) begin
+    if (cfg_rise_next && cfg_rst_n) begin
+      if (cfg_awvalid && cfg_awready)
+        write_taken_cycle = cycle;
+      if (cfg_arvalid && cfg_arready)
+        read_taken_cycle = cycle;
+    end
+  end
 
   task automatic cfg_sample();
     do @(posedge strobe); while (!cfg_rise_next);
@@ -664,24 +675,35 @@
                                 input logic [1:0] wanted = OKAY, input logic [3:0] strobes = 4'hF);
     logic [1:0] response;
     bit answered;
+    int epoch;
+    epoch = core_epoch;
     axi_write(address, data, strobes, response, answered);
     if (!answered)
       fail($sformatf("write of %03h got no response", address));
     else if (response !== wanted)
       fail($sformatf("write of %03h answered %0d, expected %0d", address, response, wanted));
-    if (answered && response === OKAY && address[11:2] == STATUS[11:2] && strobes[0])
+    if (answered && response === OKAY && address[11:2] == STATUS[11:2] && strobes[0]) begin
       clear_events(data[2:0]);
+      if (data[3])
+        access_error = 1'b0;
+    end
+    if (answered && epoch == core_epoch && register_error(address, 1'b1, strobes))
+      access_error = 1'b1;
   endtask
 
   task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                                input logic [1:0] wanted = OKAY);
     logic [1:0] response;
     bit answered;
+    int epoch;
+    epoch = core_epoch;
     axi_read(address, data, response, answered);
     if (!answered)
       fail($sformatf("read of %03h got no response", address));
     else if (response !== wanted)
       fail($sformatf("read of %03h answered %0d, expected %0d", address, response, wanted));
+    if (answered && epoch == core_epoch && register_error(address, 1'b0, 4'hF))
+      access_error = 1'b1;
   endtask
 
   task automatic check_register(input logic [11:0] address, input logic [31:0] mask,
@@ -692,6 +714,20 @@
       fail($sformatf("register %03h reads %08h, expected %08h", address, data & mask, wanted & mask));
   endtask
 
+  // requests that the register file answers with SLVERR, which set ACCESS_ERROR
+  bit access_error = 1'b0;
+
+  function automatic bit register_error(input logic [11:0] address, input bit write, input logic [3:0] strobes);
+    if (address[11:10] == 2'b01)
+      return write && strobes[1:0] != 2'b11;
+    return !(address[11:2] inside {SWATH_LINES[11:2], STATUS[11:2], COEF_TILE[11:2], PARAMETERS[11:2],
+                                   EVENT_COUNT[11:2]});
+  endfunction
+
+  task automatic check_access_error();
+    check_register(STATUS, 32'h8, {28'h0, access_error, 3'h0});
+  endtask
+
   // event counts that the stimulus raised since the last clear, by STATUS bit
   int events [3] = '{0, 0, 0};
 
@@ -749,6 +785,7 @@
       ofs_swaths_started = ofs_sof_taken;
       abandon_expected();
       clear_events(3'b111);
+      access_error = 1'b0;
     end
     if (interface_side) begin
       cfg_rst_n = 1'b0;
@@ -1020,7 +1057,7 @@
   endtask
 
   task automatic check_status(input logic [2:0] wanted);
-    check_register(STATUS, 32'h7, {29'h0, wanted});
+    check_register(STATUS, 32'hFFFF_FFFF, {28'h0, access_error, wanted});
   endtask
 
   function automatic logic [2:0] clamped_status(input int first, input int last);
--- a/tb/rsmp_top_tests.svh
+++ b/tb/rsmp_top_tests.svh
@@ -248,6 +248,8 @@
     check_register(COEF_TILE, 32'h3, 0);
     check_status(3'b000);
     check_event_count();
+    check_access_errors();
+    access_error_order();
     check_unmapped();
     check_register(SWATH_LINES, 32'hFFF, SWATH_LINES_RESET);
     check_address_map();
@@ -310,6 +312,185 @@
     clear_sweep(2);
   endtask
 
+  // ACCESS_ERROR
+
+  // each kind of SLVERR from the register file sets the bit and requests answered with OKAY leave it, then a write
+  // of 1 to bit 3 clears it alone or with the other bits, and only with cfg_wstrb[0]
+  task automatic check_access_errors();
+    logic [31:0] data;
+    logic [11:0] addresses [4] = '{12'h010, 12'h014, COEF_BASE + 12'h01C, COEF_BASE + 12'h3FC};
+    bit writes [4] = '{1'b0, 1'b1, 1'b1, 1'b1};
+    logic [3:0] strobes [4] = '{4'hF, 4'hF, 4'b1101, 4'b0010};
+    step = "ACCESS_ERROR set and clear";
+    write_register(SWATH_LINES, 32'h0, OKAY, 4'b0000);
+    write_register(PARAMETERS, 32'hFFFF_FFFF);
+    write_register(EVENT_COUNT, 32'hFFFF_FFFF);
+    write_register(coef_address(100), 32'h155, OKAY, 4'b0011);
+    read_register(coef_address(5), data);
+    read_register(STATUS | 12'h3, data);
+    check_register(STATUS, 32'hFFFF_FFFF, 32'h0);
+    for (int kind = 0; kind < 4; kind++) begin
+      if (writes[kind])
+        write_register(addresses[kind], 32'hFFFF_FFFF, SLVERR, strobes[kind]);
+      else
+        read_register(addresses[kind], data, SLVERR);
+      check_register(STATUS, 32'hFFFF_FFFF, 32'h8);
+      write_register(STATUS, 32'h8);
+      check_register(STATUS, 32'hFFFF_FFFF, 32'h0);
+    end
+
+    extra_beats(1, 1);
+    wait_cycles(40);
+    read_register(12'h800, data, SLVERR);
+    check_register(STATUS, 32'hFFFF_FFFF, 32'hE);
+    write_register(STATUS, 32'hF, OKAY, 4'b1110);
+    check_register(STATUS, 32'hFFFF_FFFF, 32'hE);
+    write_register(STATUS, 32'h8);
+    check_register(STATUS, 32'hFFFF_FFFF, 32'h6);
+    read_register(12'h7FC | 12'h800, data, SLVERR);
+    write_register(STATUS, 32'h6);
+    check_register(STATUS, 32'hFFFF_FFFF, 32'h8);
+    extra_beats(1, 1);
+    wait_cycles(40);
+    write_register(STATUS, 32'hF);
+    check_status(3'b000);
+    check_event_count();
+  endtask
+
+  // A clear of bit 3 and a request that sets it never meet in one clk cycle, because the register file serves one
+  // request at a time and a write to STATUS is never answered with SLVERR. A clearing write and an unmapped read are
+  // offered up to 3 clk cycles apart, the write is taken first when both come together, and the bit ends set
+  // exactly when the write was taken first.
+  task automatic access_error_order();
+    logic [31:0] data;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    bit write_answered;
+    bit read_answered;
+    int orders [2] = '{0, 0};
+    step = "ACCESS_ERROR clear against a set";
+    for (int offset = -3; offset <= 3; offset++) begin
+      read_register(12'h010, data, SLVERR);
+      cfg_sample();
+      @(negedge clk);
+      fork
+        begin
+          wait_cycles(offset < 0 ? -offset : 0);
+          axi_write(STATUS, 32'h8, 4'hF, write_response, write_answered);
+        end
+        begin
+          wait_cycles(offset > 0 ? offset : 0);
+          axi_read(12'h3FC, data, read_response, read_answered);
+        end
+      join
+      if (!write_answered || write_response !== OKAY || !read_answered || read_response !== SLVERR || data !== 0)
+        fail($sformatf("STATUS clear and unmapped read %0d cycles apart answered %0d and %0d with %08h", offset,
+                       write_response, read_response, data));
+      access_error = write_taken_cycle < read_taken_cycle;
+      orders[access_error] += 1;
+      check_status(3'b000);
+    end
+    $display("ACCESS_ERROR clear and set offered together: %0d times the read taken first, %0d the write", orders[0],
+             orders[1]);
+    if (orders[0] == 0 || orders[1] == 0)
+      fail("a clear of ACCESS_ERROR and an unmapped read were not served in both orders");
+    write_register(STATUS, 32'h8);
+  endtask
+
+  function automatic logic [31:0] status_expected();
+    return {28'h0, access_error, events[2] != 0, events[1] != 0, events[0] != 0};
+  endfunction
+
+  // A reset alone in one cycle of a read of STATUS with ACCESS_ERROR set, then a read of STATUS in the first cycle
+  // after the reset ends. The read ends before the reset (outcome 0), with SLVERR or cut by cfg_rst_n (1), or after
+  // rst_n when it was not yet taken (2). rst_n clears the bit and cfg_rst_n alone leaves it.
+  task automatic status_reset_case(input bit core, input int delay, output int outcome);
+    logic [31:0] previous;
+    logic [31:0] data;
+    logic [31:0] first;
+    logic [1:0] response;
+    bit answered;
+    bit done;
+    bit first_read;
+    read_register(12'h010, data, SLVERR);
+    previous = status_expected();
+    done = 1'b0;
+    first_read = 1'b0;
+    fork
+      begin
+        axi_read(STATUS, data, response, answered);
+        done = 1'b1;
+      end
+      begin
+        wait_cycles(delay);
+        pulse_resets(core, !core);
+        if (done) begin
+          read_register(STATUS, first);
+          first_read = 1'b1;
+        end
+      end
+    join
+    if (!first_read)
+      read_register(STATUS, first);
+    outcome = -1;
+    if (answered && response === OKAY && data === previous)
+      outcome = 0;
+    else if (core ? answered && response === SLVERR && data === 32'h0 : !answered)
+      outcome = 1;
+    else if (core && answered && response === OKAY && data === 32'h0)
+      outcome = 2;
+    if (outcome < 0)
+      fail($sformatf("read of STATUS across %s (delay %0d) answered %0d with %08h, STATUS %08h before it",
+                     core ? "rst_n" : "cfg_rst_n", delay, response, data, previous));
+    if (first !== status_expected())
+      fail($sformatf("STATUS reads %08h after %s (delay %0d), expected %08h", first, core ? "rst_n" : "cfg_rst_n",
+                     delay, status_expected()));
+    check_register(PARAMETERS, 32'hFFFF_FFFF, case_htaps);
+  endtask
+
+  // An unmapped read across rst_n alone sets the bit only when the register file serves it after the reset. One
+  // that the bus interface ends with SLVERR while the core reset is seen is never passed on and sets nothing.
+  task automatic refused_case(input int delay, output bit refused);
+    logic [31:0] data;
+    logic [1:0] response;
+    bit answered;
+    write_register(STATUS, 32'h8);
+    fork
+      axi_read(12'h3FC, data, response, answered);
+      begin
+        wait_cycles(delay);
+        pulse_resets(1'b1, 1'b0);
+      end
+    join
+    if (!answered || response !== SLVERR || data !== 32'h0)
+      fail($sformatf("unmapped read across rst_n (delay %0d) answered %0d with %08h", delay, response, data));
+    refused = axi_response_cycle <= core_release_cycle && axi_accept_cycle >= core_reset_cycle;
+    access_error = axi_accept_cycle > core_release_cycle;
+    check_status(3'b000);
+  endtask
+
+  // An unmapped read across cfg_rst_n alone sets the bit exactly when the clk side takes its request, which it does
+  // when cfg_rst_n is still high at the clk edge that follows the handshake, as for a write.
+  task automatic cut_case(input int delay, output bit served);
+    logic [31:0] data;
+    logic [1:0] response;
+    bit answered;
+    write_register(STATUS, 32'h8);
+    axi_accept_cycle = -1;
+    fork
+      axi_read(12'h3FC, data, response, answered);
+      begin
+        wait_cycles(delay);
+        pulse_resets(1'b0, 1'b1);
+      end
+    join
+    if (answered && (response !== SLVERR || data !== 32'h0))
+      fail($sformatf("unmapped read across cfg_rst_n (delay %0d) answered %0d with %08h", delay, response, data));
+    served = axi_accept_cycle >= 0 && cfg_reset_cycle > axi_accept_cycle;
+    access_error = served;
+    check_register(STATUS, 32'hFFFF_FFFF, status_expected());
+  endtask
+
   // reads of EVENT_COUNT while the swaths run
   task automatic watch_event_count();
     logic [31:0] data;
@@ -493,6 +674,7 @@
     step = "first pixel";
     while (lane_count[0] == 0)
       @(negedge clk);
+    read_register(12'h010, data, SLVERR);
     write_done = 1'b0;
     read_done = 1'b0;
     accepted = axi_accept_cycle;
@@ -525,7 +707,7 @@
       fail("write cut by rst_n got no response");
     else if (write_response !== SLVERR && axi_response_cycle > core_reset_cycle + 2 * RESET_SYNC_CFG_CYCLES)
       fail($sformatf("write cut by rst_n answered %0d", write_response));
-    if (!read_answered || read_response !== OKAY || read_data[2:0] !== 3'b000)
+    if (!read_answered || read_response !== OKAY || read_data !== 32'h0)
       fail($sformatf("read held over rst_n answered %0d with %08h", read_response, read_data));
     check_register(COEF_TILE, 32'h3, 0);
     check_register(SWATH_LINES, 32'hFFF, SWATH_LINES_RESET);
@@ -534,6 +716,7 @@
     step = "first pixel after rst_n";
     while (lane_count[0] == 0)
       @(negedge clk);
+    read_register(12'h3FC, data, SLVERR);
     epoch = cfg_epoch;
     fork
       for (int entry = 0; entry < 96 && epoch == cfg_epoch; entry++) begin
@@ -546,6 +729,7 @@
         pulse_resets(1'b0, 1'b1);
       end
     join
+    check_access_error();
     check_register(SWATH_LINES, 32'hFFF, SWATH_LINES_RESET);
     wait_lines(swath_expected_lines(1));
 
@@ -697,6 +881,10 @@
     int test_cycles;
     int outcome;
     int outcomes [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
+    int refusals;
+    bit refused;
+    int served_reads;
+    bit served;
     start_up();
 
     // the sweep covers every clk cycle of one write and two more
@@ -746,6 +934,36 @@
              outcomes[1][1], outcomes[1][2]);
     if (outcomes[0][0] == 0 || outcomes[0][1] == 0 || outcomes[1][0] == 0 || outcomes[1][1] == 0)
       fail("the resets missed a phase of the EVENT_COUNT read");
+
+    // each reset alone in every clk cycle of a STATUS read with ACCESS_ERROR set, and rst_n across unmapped reads
+    outcomes = '{'{0, 0, 0}, '{0, 0, 0}};
+    for (int core = 0; core < 2; core++)
+      for (int delay = 0; delay <= duration + 2; delay++) begin
+        status_reset_case(core == 1, delay, outcome);
+        if (outcome >= 0)
+          outcomes[core][outcome] += 1;
+      end
+    $display("STATUS reads across cfg_rst_n: %0d ended before it, %0d cut", outcomes[0][0], outcomes[0][1]);
+    $display("STATUS reads across rst_n: %0d ended before it, %0d with SLVERR, %0d after it", outcomes[1][0],
+             outcomes[1][1], outcomes[1][2]);
+    if (outcomes[0][0] == 0 || outcomes[0][1] == 0 || outcomes[1][0] == 0 || outcomes[1][1] == 0)
+      fail("the resets missed a phase of the STATUS read");
+    refusals = 0;
+    for (int delay = 0; delay <= duration + 2; delay++) begin
+      refused_case(delay, refused);
+      refusals += int'(refused);
+    end
+    $display("unmapped reads refused in the core reset: %0d of %0d", refusals, duration + 3);
+    if (refusals == 0)
+      fail("no unmapped read was refused in the core reset");
+    served_reads = 0;
+    for (int delay = 0; delay <= duration + 2; delay++) begin
+      cut_case(delay, served);
+      served_reads += int'(served);
+    end
+    $display("unmapped reads across cfg_rst_n taken by the clk side: %0d of %0d", served_reads, duration + 3);
+    if (served_reads == 0 || served_reads == duration + 3)
+      fail("cfg_rst_n missed a phase of the unmapped read");
   endtask
 
   task automatic run_test();
