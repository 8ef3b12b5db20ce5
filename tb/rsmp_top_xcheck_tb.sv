`timescale 1ns / 1ps

module rsmp_top_xcheck_tb;

  localparam realtime CLOCK_PERIOD = 8.6956;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [31:0] ref_data = '0;
  logic        ref_sof = 1'b0;
  logic        ref_valid = 1'b0;
  logic        ref_ready;
  logic [63:0] ofs_data = '0;
  logic        ofs_sof = 1'b0;
  logic        ofs_valid = 1'b0;
  logic        ofs_ready;
  logic [11:0] cfg_awaddr = '0;
  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b1;
  logic [11:0] cfg_araddr = '0;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b1;
  logic [39:0] pix_data;
  logic [3:0]  pix_valid;
  logic        pix_ready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  rsmp_top dut (.*);

  // cfg_clk rises with every second rising edge of clk
  always #(CLOCK_PERIOD / 2) clk = ~clk;
  always #(CLOCK_PERIOD) cfg_clk = ~cfg_clk;

  logic [12:0] control;

  assign control = {ref_ready, ofs_ready, cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, pix_valid, 2'b00};

  // root gate enables, which decide whether a branch's clock runs at all
  logic [11:0] root_enables;
  assign root_enables = {dut.tile_enable, dut.feeder_enable, dut.feed_enable, dut.offsets_enable,
                         dut.interp_enable, dut.lanes_enable};

  int unknown = 0;

  initial begin
    repeat (2 * RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      if ($isunknown(control) || $isunknown(scan_out) || $isunknown(root_enables)) begin
        if (unknown < 10)
          $display("unknown control output at %0t: ready/valid %b, scan_out %b, root enables %b", $realtime,
                   control, scan_out, root_enables);
        unknown++;
      end
    end
    if (unknown == 0)
      $display("PASS xcheck: no control output or root enable unknown in %0d cycles after reset", CHECK_CYCLES);
    else
      $display("FAIL xcheck: %0d cycles with an unknown control output or root enable after reset", unknown);
    $finish;
  end

endmodule
