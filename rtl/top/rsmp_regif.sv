module rsmp_regif
  import rsmp_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic cfg_clk,
  input  logic bus_rst_n,
  input  logic bus_rst_core_n,
  input  logic core_rst_bus_n,
  input  logic link_clear,
  input  logic scan_en,

  // axi4-lite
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
  input  logic cfg_arvalid,
  output logic cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0] cfg_rresp,
  output logic cfg_rvalid,
  input  logic cfg_rready,

  // control and status
  output logic [11:0] swath_lines,
  input  logic spread_clamped,
  input  logic ref_frame_error,
  input  logic ofs_frame_error,

  // coefficient bus
  output logic coef_write,
  output logic [7:0] coef_address,
  output logic [COEF_WIDTH-1:0] coef_wdata,
  input  logic [TILES*COEF_WIDTH-1:0] coef_rdata,
  output logic coef_starting,
  output logic coef_reading
);

  localparam int ADDRESS_BITS = 10;
  localparam int DATA_BITS = 12;
  localparam int READ_BITS = 24;

  logic issue;
  logic issue_write;
  logic [ADDRESS_BITS-1:0] issue_address;
  logic [DATA_BITS-1:0] issue_wdata;
  logic [1:0] issue_wstrb;
  logic acknowledged;
  logic [READ_BITS-1:0] response_rdata;
  logic response_error;

  logic request_valid;
  logic request_write;
  logic [ADDRESS_BITS-1:0] request_address;
  logic [DATA_BITS-1:0] request_wdata;
  logic [1:0] request_wstrb;
  logic request_done;
  logic [READ_BITS-1:0] done_rdata;
  logic done_error;

  logic [1:0] coef_tile;
  logic coef_write_start;
  logic coef_read_start;
  logic coef_read_busy;
  logic coef_read_done;
  logic [COEF_WIDTH-1:0] coef_read_data;

  rsmp_axi_slave #(
    .ADDRESS_BITS (ADDRESS_BITS),
    .DATA_BITS    (DATA_BITS),
    .READ_BITS    (READ_BITS)
  ) u_axi_slave (
    .cfg_clk        (cfg_clk),
    .bus_rst_n      (bus_rst_n),
    .core_rst_bus_n (core_rst_bus_n),
    .link_clear     (link_clear),
    .scan_en        (scan_en),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_bresp      (cfg_bresp),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_araddr     (cfg_araddr),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .issue          (issue),
    .issue_write    (issue_write),
    .issue_address  (issue_address),
    .issue_wdata    (issue_wdata),
    .issue_wstrb    (issue_wstrb),
    .acknowledged   (acknowledged),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  rsmp_request_crossing #(
    .ADDRESS_BITS (ADDRESS_BITS),
    .DATA_BITS    (DATA_BITS),
    .READ_BITS    (READ_BITS)
  ) u_request_crossing (
    .link_clear      (link_clear),
    .scan_en         (scan_en),
    .cfg_clk         (cfg_clk),
    .bus_rst_n       (bus_rst_n),
    .issue           (issue),
    .issue_write     (issue_write),
    .issue_address   (issue_address),
    .issue_wdata     (issue_wdata),
    .issue_wstrb     (issue_wstrb),
    .acknowledged    (acknowledged),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .bus_rst_core_n  (bus_rst_core_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .request_done    (request_done),
    .done_rdata      (done_rdata),
    .done_error      (done_error)
  );

  rsmp_control_regs #(
    .ADDRESS_BITS (ADDRESS_BITS),
    .DATA_BITS    (DATA_BITS),
    .READ_BITS    (READ_BITS)
  ) u_control_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .request_wstrb    (request_wstrb),
    .request_done     (request_done),
    .done_rdata       (done_rdata),
    .done_error       (done_error),
    .spread_clamped   (spread_clamped),
    .ref_frame_error  (ref_frame_error),
    .ofs_frame_error  (ofs_frame_error),
    .swath_lines      (swath_lines),
    .coef_tile        (coef_tile),
    .coef_write_start (coef_write_start),
    .coef_read_start  (coef_read_start),
    .coef_read_busy   (coef_read_busy),
    .coef_read_done   (coef_read_done),
    .coef_read_data   (coef_read_data)
  );

  rsmp_coef_bus u_coef_bus (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write_start  (coef_write_start),
    .read_start   (coef_read_start),
    .read_hold    (request_valid),
    .entry        (request_address[7:0]),
    .wdata        (request_wdata[COEF_WIDTH-1:0]),
    .tile         (coef_tile),
    .read_busy    (coef_read_busy),
    .read_done    (coef_read_done),
    .read_data    (coef_read_data),
    .coef_write   (coef_write),
    .coef_address (coef_address),
    .coef_wdata   (coef_wdata),
    .coef_rdata   (coef_rdata)
  );

  assign coef_starting = coef_write_start | coef_read_start;
  assign coef_reading = coef_read_busy;

endmodule
