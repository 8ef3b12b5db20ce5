module rsmp_pixel_out (
  input  logic        clk,
  input  logic        rst_n,
  // the lanes hold no state that test mode has to override
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_en,

  input  logic [39:0] tile_pix_data,
  input  logic [3:0]  tile_pix_valid,
  output logic [3:0]  tile_pix_ready,

  output logic [39:0] pix_data,
  output logic [3:0]  pix_valid,
  input  logic        pix_ready,

  output logic [3:0]  lane_busy
);

  rsmp_lane_out u_lane0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .tile_data  (tile_pix_data[9:0]),
    .tile_valid (tile_pix_valid[0]),
    .tile_ready (tile_pix_ready[0]),
    .pix_data   (pix_data[9:0]),
    .pix_valid  (pix_valid[0]),
    .pix_ready  (pix_ready),
    .busy       (lane_busy[0])
  );

  rsmp_lane_out u_lane1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .tile_data  (tile_pix_data[19:10]),
    .tile_valid (tile_pix_valid[1]),
    .tile_ready (tile_pix_ready[1]),
    .pix_data   (pix_data[19:10]),
    .pix_valid  (pix_valid[1]),
    .pix_ready  (pix_ready),
    .busy       (lane_busy[1])
  );

  rsmp_lane_out u_lane2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .tile_data  (tile_pix_data[29:20]),
    .tile_valid (tile_pix_valid[2]),
    .tile_ready (tile_pix_ready[2]),
    .pix_data   (pix_data[29:20]),
    .pix_valid  (pix_valid[2]),
    .pix_ready  (pix_ready),
    .busy       (lane_busy[2])
  );

  rsmp_lane_out u_lane3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .tile_data  (tile_pix_data[39:30]),
    .tile_valid (tile_pix_valid[3]),
    .tile_ready (tile_pix_ready[3]),
    .pix_data   (pix_data[39:30]),
    .pix_valid  (pix_valid[3]),
    .pix_ready  (pix_ready),
    .busy       (lane_busy[3])
  );

endmodule
