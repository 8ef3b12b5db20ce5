module rsmp_power_trace;

  timeunit 1ns;
  timeprecision 1ps;

  rsmp_top_tb bench ();

  string trace_file;
  realtime trace_from_ns;
  realtime trace_to_ns;

  // activity window
  initial begin
    if ($value$plusargs("trace_file=%s", trace_file)) begin
      if (!$value$plusargs("trace_from_ns=%f", trace_from_ns) || !$value$plusargs("trace_to_ns=%f", trace_to_ns))
        $fatal(1, "trace_from_ns and trace_to_ns must be given with trace_file");
      #(trace_from_ns);
      $dumpfile(trace_file);
      $dumpvars(0, bench.dut);
      $display("TRACE from %0d ns", longint'($realtime));
      #(trace_to_ns - trace_from_ns);
      $display("TRACE to %0d ns", longint'($realtime));
      $finish;
    end
  end

endmodule

// The Liberty view describes the clock gate by a statetable, which read_liberty cannot model, so it is written here.
// The latch is open while CLK is low, as in the cell.
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);

  output GCLK;
  input CLK;
  input GATE;
  input SCE;

  reg enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
