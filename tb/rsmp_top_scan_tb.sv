`timescale 1ns / 1ps

module rsmp_top_scan_tb;

  localparam int CHAINS = 11;
  localparam real PERIOD_NS = 40.0;
  localparam int PATTERN_BITS = 256;
  localparam int REPORT_LIMIT = 8;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire ref_ready;
  wire ofs_ready;
  wire cfg_awready;
  wire cfg_wready;
  wire [1:0] cfg_bresp;
  wire cfg_bvalid;
  wire cfg_arready;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;
  wire cfg_rvalid;
  wire [39:0] pix_data;
  wire [3:0] pix_valid;

  rsmp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .ref_data(32'h0),
    .ref_sof(1'b0),
    .ref_valid(1'b0),
    .ref_ready(ref_ready),
    .ofs_data(64'h0),
    .ofs_sof(1'b0),
    .ofs_valid(1'b0),
    .ofs_ready(ofs_ready),
    .cfg_awaddr(12'h0),
    .cfg_awvalid(1'b0),
    .cfg_awready(cfg_awready),
    .cfg_wdata(32'h0),
    .cfg_wstrb(4'h0),
    .cfg_wvalid(1'b0),
    .cfg_wready(cfg_wready),
    .cfg_bresp(cfg_bresp),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(1'b0),
    .cfg_araddr(12'h0),
    .cfg_arvalid(1'b0),
    .cfg_arready(cfg_arready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(1'b0),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_ready(1'b0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // the pattern opens with 0011 twice, then a hash of chain and position
  function automatic logic pattern_bit(input int chain, input int position);
    logic [31:0] mixed;
    if (position < 8)
      return position[1];
    mixed = position * 32'h9E3779B1 + chain * 32'h85EBCA6B;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[0];
  endfunction

  int length [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int longest = 0;
  int failures = 0;

  // Every flop starts unknown and the reset is held off, so a chain shows X at scan_out until exactly its own
  // length of shifts has passed. A known value earlier means the chain is shorter than the netlist says.
  task automatic check_outputs(input int shifts);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shifts < length[chain]) begin
        if (scan_out[chain] !== 1'bx) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT)
            $display("chain %0d: %b after %0d shifts, before the chain length of %0d", chain, scan_out[chain],
                     shifts, length[chain]);
        end
      end else begin
        compared[chain]++;
        if (scan_out[chain] !== pattern_bit(chain, shifts - length[chain])) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT)
            $display("chain %0d: bit %0d of the pattern came out as %b, expected %b", chain,
                     shifts - length[chain], scan_out[chain], pattern_bit(chain, shifts - length[chain]));
        end
      end
    end
  endtask

  initial begin
    int given;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("chain %0d: no length given", chain);
        $display("SCAN FAIL");
        $finish;
      end
      length[chain] = given;
      mismatches[chain] = 0;
      compared[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // shift
    for (int shifts = 0; shifts < longest + PATTERN_BITS; shifts++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, shifts);
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      cfg_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      cfg_clk = 1'b0;
      check_outputs(shifts + 1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared after %0d shifts, %0d mismatches", chain, length[chain],
               compared[chain], length[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < PATTERN_BITS)
        failures++;
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
