module rsmp_request_crossing #(
  parameter int ADDRESS_BITS = 10,
  parameter int DATA_BITS = 12,
  parameter int READ_BITS = 12
) (
  input  logic link_clear,
  input  logic scan_en,

  // cfg_clk side
  input  logic cfg_clk,
  input  logic bus_rst_n,
  input  logic issue,
  input  logic issue_write,
  input  logic [ADDRESS_BITS-1:0] issue_address,
  input  logic [DATA_BITS-1:0] issue_wdata,
  input  logic [1:0] issue_wstrb,
  output logic acknowledged,
  output logic [READ_BITS-1:0] response_rdata,
  output logic response_error,

  // clk side
  input  logic clk,
  input  logic core_rst_n,
  input  logic bus_rst_core_n,
  output logic request_valid,
  output logic request_write,
  output logic [ADDRESS_BITS-1:0] request_address,
  output logic [DATA_BITS-1:0] request_wdata,
  output logic [1:0] request_wstrb,
  input  logic request_done,
  input  logic [READ_BITS-1:0] done_rdata,
  input  logic done_error
);

  logic request_toggle;
  logic request_gated_clk;
  logic toggle_seen;
  logic response_toggle;
  logic response_gated_clk;
  logic acknowledge_seen;

  // held request
  rsmp_clock_gate u_request_gate (
    .clk         (cfg_clk),
    .enable      (issue || link_clear),
    .test_enable (scan_en),
    .gated_clk   (request_gated_clk)
  );

  // clk samples these flops, which are cleared by link_clear and never by an
  // asynchronous reset
  always_ff @(posedge request_gated_clk) begin
    if (link_clear) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
      request_wstrb <= '0;
    end else begin
      request_toggle <= !request_toggle;
      request_write <= issue_write;
      request_address <= issue_address;
      request_wdata <= issue_wdata;
      request_wstrb <= issue_wstrb;
    end
  end

  // the toggle passes as many stages as the bus reset on its way to
  // request_valid. a toggle or held word disturbed by the edge of cfg_rst_n
  // then never arrives ahead of the reset that masks it
  rsmp_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (request_toggle),
    .data_out (toggle_seen)
  );

  assign request_valid = (toggle_seen != response_toggle) && bus_rst_core_n && !link_clear;

  // held response
  rsmp_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (request_done || link_clear),
    .test_enable (scan_en),
    .gated_clk   (response_gated_clk)
  );

  // sampled by cfg_clk, cleared like the request
  always_ff @(posedge response_gated_clk) begin
    if (link_clear) begin
      response_toggle <= 1'b0;
      response_rdata <= '0;
      response_error <= 1'b0;
    end else begin
      response_toggle <= toggle_seen;
      response_rdata <= done_rdata;
      response_error <= done_error;
    end
  end

  // acknowledge, two stages like the core reset
  rsmp_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk      (cfg_clk),
    .rst_n    (bus_rst_n),
    .data_in  (response_toggle),
    .data_out (acknowledge_seen)
  );

  assign acknowledged = acknowledge_seen == request_toggle;

endmodule
