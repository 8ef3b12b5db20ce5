module rsmp_axi_slave #(
  parameter int ADDRESS_BITS = 10,
  parameter int DATA_BITS = 12,
  parameter int READ_BITS = 12
) (
  input  logic cfg_clk,
  input  logic bus_rst_n,
  input  logic core_rst_bus_n,
  input  logic link_clear,
  input  logic scan_en,

  // axi4-lite
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] cfg_awaddr,
  input  logic cfg_awvalid,
  output logic cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0] cfg_wstrb,
  input  logic cfg_wvalid,
  output logic cfg_wready,
  output logic [1:0] cfg_bresp,
  output logic cfg_bvalid,
  input  logic cfg_bready,
  input  logic [11:0] cfg_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic cfg_arvalid,
  output logic cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0] cfg_rresp,
  output logic cfg_rvalid,
  input  logic cfg_rready,

  // request crossing
  output logic issue,
  output logic issue_write,
  output logic [ADDRESS_BITS-1:0] issue_address,
  output logic [DATA_BITS-1:0] issue_wdata,
  output logic [1:0] issue_wstrb,
  input  logic acknowledged,
  input  logic [READ_BITS-1:0] response_rdata,
  input  logic response_error
);

  logic link_open;
  logic idle;
  logic write_accept;
  logic read_accept;
  logic waiting;
  logic waiting_write;
  logic finish;
  logic finish_write;
  logic finish_error;
  logic slave_error;
  logic [READ_BITS-1:0] read_data;
  logic response_gated_clk;

  assign link_open = core_rst_bus_n && !link_clear;
  assign idle = !(write_accept || read_accept || waiting || cfg_bvalid || cfg_rvalid);

  // handshake
  assign cfg_awready = write_accept;
  assign cfg_wready = write_accept;
  assign cfg_arready = read_accept;

  assign issue = (write_accept || read_accept) && link_open;
  assign issue_write = write_accept;
  assign issue_address = write_accept ? cfg_awaddr[11:2] : cfg_araddr[11:2];
  assign issue_wdata = cfg_wdata[DATA_BITS-1:0];
  assign issue_wstrb = cfg_wstrb[1:0];

  // a transfer taken in the cycle in which the core reset becomes visible is
  // not passed on and ends with SLVERR, as one that was already waiting
  assign finish = ((write_accept || read_accept) && !link_open) || (waiting && (acknowledged || !link_open));
  assign finish_write = write_accept || (waiting && waiting_write);
  assign finish_error = !link_open || response_error;

  // transfer state
  always_ff @(posedge cfg_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      write_accept <= 1'b0;
      read_accept <= 1'b0;
      waiting <= 1'b0;
      waiting_write <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      write_accept <= idle && link_open && cfg_awvalid && cfg_wvalid;
      read_accept <= idle && link_open && cfg_arvalid && !(cfg_awvalid && cfg_wvalid);
      waiting <= issue || (waiting && !finish);
      if (write_accept || read_accept) begin
        waiting_write <= write_accept;
      end
      cfg_bvalid <= (finish && finish_write) || (cfg_bvalid && !cfg_bready);
      cfg_rvalid <= (finish && !finish_write) || (cfg_rvalid && !cfg_rready);
    end
  end

  // response
  rsmp_clock_gate u_response_gate (
    .clk         (cfg_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (response_gated_clk)
  );

  always_ff @(posedge response_gated_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      slave_error <= 1'b0;
      read_data <= '0;
    end else begin
      slave_error <= finish_error;
      read_data <= finish_error ? '0 : response_rdata;
    end
  end

  assign cfg_bresp = {slave_error, 1'b0};
  assign cfg_rresp = {slave_error, 1'b0};
  assign cfg_rdata = {{(32 - READ_BITS){1'b0}}, read_data};

endmodule
