module rsmp_top
  import rsmp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,

  // reference stream
  input  logic [31:0] ref_data,
  input  logic ref_sof,
  input  logic ref_valid,
  output logic ref_ready,

  // offset stream
  input  logic [63:0] ofs_data,
  input  logic ofs_sof,
  input  logic ofs_valid,
  output logic ofs_ready,

  // register interface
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

  // pixel stream
  output logic [39:0] pix_data,
  output logic [3:0] pix_valid,
  input  logic pix_ready,

  // test
  input  logic test_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0] scan_out
);

  logic core_rst_n;
  logic bus_rst_n;
  logic bus_rst_core_n;
  logic core_rst_bus_n;
  logic link_clear;

  logic [11:0] swath_lines;
  logic spread_clamped;
  logic ref_frame_error;
  logic ofs_frame_error;

  logic line_valid;
  logic line_ready;
  logic [3:0] line_dmin;
  logic [3:0] line_dmax;
  logic line_first;
  logic line_last;

  logic [TILES*64-1:0] col_data;
  logic [TILES-1:0] col_valid;
  logic [TILES-1:0] col_credit;
  logic [TILES*PRM_WIDTH-1:0] prm_data;
  logic [TILES-1:0] prm_valid;
  logic [TILES-1:0] prm_ready;

  logic coef_write;
  logic [7:0] coef_address;
  logic [COEF_WIDTH-1:0] coef_wdata;
  logic [TILES*COEF_WIDTH-1:0] coef_rdata;

  logic [TILES*10-1:0] tile_pix_data;
  logic [TILES-1:0] tile_pix_valid;
  logic [TILES-1:0] tile_pix_ready;

  logic [4:0] feed_activity;
  logic [TILES-1:0] feeder_activity;
  logic [TILES-1:0] column_activity;
  logic offsets_activity;
  logic interp_activity;
  logic [TILES-1:0] prm_offer;
  logic line_offer;
  logic coef_starting;
  logic coef_reading;
  logic [TILES-1:0] lane_busy;

  // top chains 0 to 2 are stitched by the scan insertion
  assign scan_out[2:0] = 3'b000;

  // root clock gates
  localparam int TILE_HANG_OVER = 12;
  localparam int BRANCH_HANG_OVER = 4;

  logic [TILES-1:0] tile_enable;
  logic [TILES-1:0] tile_clk;
  logic [TILES-1:0] feeder_enable;
  logic [TILES-1:0] feeder_clk;
  logic feed_enable;
  logic feed_clk;
  logic offsets_enable;
  logic offsets_clk;
  logic interp_enable;
  logic interp_clk;
  logic lanes_enable;
  logic lanes_clk;
  logic [3:0] tile_activity [TILES];
  logic [TILES-1:0] prm_waiting;
  logic handover_activity;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile_root
    // a word held for a stopped tile is not a term, because the tile raises prm_ready only while it runs.
    // The terms by region: the feeder, the interpolator's parameter port, the register interface and the lane
    assign tile_activity[tile][0] = column_activity[tile];
    assign tile_activity[tile][1] = (prm_offer[tile] | prm_valid[tile]) & prm_ready[tile];
    assign tile_activity[tile][2] = coef_starting | coef_write | coef_reading;
    assign tile_activity[tile][3] = lane_busy[tile] | ~tile_pix_ready[tile];

    rsmp_clock_root #(
      .HANG_OVER (TILE_HANG_OVER),
      .TERMS     (4)
    ) u_root (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .activity  (tile_activity[tile]),
      .enable    (tile_enable[tile]),
      .gated_clk (tile_clk[tile])
    );

    assign prm_waiting[tile] = prm_valid[tile] & (prm_ready[tile] | tile_enable[tile]);
  end

  for (genvar feeder = 0; feeder < TILES; feeder++) begin : g_feeder_root
    rsmp_clock_root #(
      .HANG_OVER (BRANCH_HANG_OVER)
    ) u_root (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .activity  (feeder_activity[feeder]),
      .enable    (feeder_enable[feeder]),
      .gated_clk (feeder_clk[feeder])
    );
  end

  rsmp_clock_root #(
    .HANG_OVER (BRANCH_HANG_OVER),
    .TERMS     (5)
  ) u_feed_root (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .activity  (feed_activity),
    .enable    (feed_enable),
    .gated_clk (feed_clk)
  );

  // the interpolator and the store see a handshake completed by a running tile or feed branch
  assign handover_activity = (|prm_waiting) | (line_valid & (line_ready | feed_enable));

  rsmp_clock_root #(
    .HANG_OVER (BRANCH_HANG_OVER),
    .TERMS     (2)
  ) u_offsets_root (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .activity  ({handover_activity, offsets_activity}),
    .enable    (offsets_enable),
    .gated_clk (offsets_clk)
  );

  rsmp_clock_root #(
    .HANG_OVER (BRANCH_HANG_OVER),
    .TERMS     (2)
  ) u_interp_root (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .activity  ({handover_activity, interp_activity}),
    .enable    (interp_enable),
    .gated_clk (interp_clk)
  );

  // the lanes root's terms: the tile roots at the gate cluster, then each lane
  rsmp_clock_root #(
    .HANG_OVER (BRANCH_HANG_OVER),
    .TERMS     (1 + TILES)
  ) u_lanes_root (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .activity  ({lane_busy, |tile_enable}),
    .enable    (lanes_enable),
    .gated_clk (lanes_clk)
  );

  rsmp_reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .bus_rst_n      (bus_rst_n),
    .bus_rst_core_n (bus_rst_core_n),
    .core_rst_bus_n (core_rst_bus_n),
    .link_clear     (link_clear)
  );

  rsmp_regif u_regif (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .cfg_clk         (cfg_clk),
    .bus_rst_n       (bus_rst_n),
    .bus_rst_core_n  (bus_rst_core_n),
    .core_rst_bus_n  (core_rst_bus_n),
    .link_clear      (link_clear),
    .scan_en         (scan_en),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_bresp       (cfg_bresp),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_araddr      (cfg_araddr),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready),
    .swath_lines     (swath_lines),
    .spread_clamped  (spread_clamped),
    .ref_frame_error (ref_frame_error),
    .ofs_frame_error (ofs_frame_error),
    .coef_write      (coef_write),
    .coef_address    (coef_address),
    .coef_wdata      (coef_wdata),
    .coef_rdata      (coef_rdata),
    .coef_starting   (coef_starting),
    .coef_reading    (coef_reading)
  );

  rsmp_feed u_feed (
    .clk             (clk),
    .feed_clk        (feed_clk),
    .feeder_clk      (feeder_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ref_data        (ref_data),
    .ref_sof         (ref_sof),
    .ref_valid       (ref_valid),
    .ref_ready       (ref_ready),
    .swath_lines     (swath_lines),
    .line_valid      (line_valid),
    .line_offer      (line_offer),
    .line_ready      (line_ready),
    .line_dmin       (line_dmin),
    .line_dmax       (line_dmax),
    .line_first      (line_first),
    .line_last       (line_last),
    .col_data        (col_data),
    .col_valid       (col_valid),
    .col_credit      (col_credit),
    .ref_frame_error (ref_frame_error),
    .feed_activity   (feed_activity),
    .feeder_activity (feeder_activity),
    .column_activity (column_activity)
  );

  rsmp_offsets u_offsets (
    .clk              (clk),
    .offsets_clk      (offsets_clk),
    .interp_clk       (interp_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .ofs_data         (ofs_data),
    .ofs_sof          (ofs_sof),
    .ofs_valid        (ofs_valid),
    .ofs_ready        (ofs_ready),
    .swath_lines      (swath_lines),
    .prm_data         (prm_data),
    .prm_valid        (prm_valid),
    .prm_ready        (prm_ready),
    .line_valid       (line_valid),
    .line_ready       (line_ready),
    .line_dmin        (line_dmin),
    .line_dmax        (line_dmax),
    .line_first       (line_first),
    .line_last        (line_last),
    .ofs_frame_error  (ofs_frame_error),
    .spread_clamped   (spread_clamped),
    .prm_offer        (prm_offer),
    .line_offer       (line_offer),
    .offsets_activity (offsets_activity),
    .interp_activity  (interp_activity)
  );

  rsmp_pixel_out u_pixel_out (
    .clk            (lanes_clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .tile_pix_data  (tile_pix_data),
    .tile_pix_valid (tile_pix_valid),
    .tile_pix_ready (tile_pix_ready),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .lane_busy      (lane_busy)
  );

  // tiles synchronize the port reset themselves
  rsmp_tile u_tile0 (
    .clk          (tile_clk[0]),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4:3]),
    .scan_out     (scan_out[4:3]),
    .col_data     (col_data[63:0]),
    .col_valid    (col_valid[0]),
    .col_credit   (col_credit[0]),
    .prm_data     (prm_data[35:0]),
    .prm_valid    (prm_valid[0]),
    .prm_ready    (prm_ready[0]),
    .coef_write   (coef_write),
    .coef_address (coef_address),
    .coef_wdata   (coef_wdata),
    .coef_rdata   (coef_rdata[9:0]),
    .pix_data     (tile_pix_data[9:0]),
    .pix_valid    (tile_pix_valid[0]),
    .pix_ready    (tile_pix_ready[0])
  );

  rsmp_tile u_tile1 (
    .clk          (tile_clk[1]),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6:5]),
    .scan_out     (scan_out[6:5]),
    .col_data     (col_data[127:64]),
    .col_valid    (col_valid[1]),
    .col_credit   (col_credit[1]),
    .prm_data     (prm_data[71:36]),
    .prm_valid    (prm_valid[1]),
    .prm_ready    (prm_ready[1]),
    .coef_write   (coef_write),
    .coef_address (coef_address),
    .coef_wdata   (coef_wdata),
    .coef_rdata   (coef_rdata[19:10]),
    .pix_data     (tile_pix_data[19:10]),
    .pix_valid    (tile_pix_valid[1]),
    .pix_ready    (tile_pix_ready[1])
  );

  rsmp_tile u_tile2 (
    .clk          (tile_clk[2]),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[8:7]),
    .scan_out     (scan_out[8:7]),
    .col_data     (col_data[191:128]),
    .col_valid    (col_valid[2]),
    .col_credit   (col_credit[2]),
    .prm_data     (prm_data[107:72]),
    .prm_valid    (prm_valid[2]),
    .prm_ready    (prm_ready[2]),
    .coef_write   (coef_write),
    .coef_address (coef_address),
    .coef_wdata   (coef_wdata),
    .coef_rdata   (coef_rdata[29:20]),
    .pix_data     (tile_pix_data[29:20]),
    .pix_valid    (tile_pix_valid[2]),
    .pix_ready    (tile_pix_ready[2])
  );

  rsmp_tile u_tile3 (
    .clk          (tile_clk[3]),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[10:9]),
    .scan_out     (scan_out[10:9]),
    .col_data     (col_data[255:192]),
    .col_valid    (col_valid[3]),
    .col_credit   (col_credit[3]),
    .prm_data     (prm_data[143:108]),
    .prm_valid    (prm_valid[3]),
    .prm_ready    (prm_ready[3]),
    .coef_write   (coef_write),
    .coef_address (coef_address),
    .coef_wdata   (coef_wdata),
    .coef_rdata   (coef_rdata[39:30]),
    .pix_data     (tile_pix_data[39:30]),
    .pix_valid    (tile_pix_valid[3]),
    .pix_ready    (tile_pix_ready[3])
  );

  // root gate checks
  localparam int QUIET_CYCLES = 512;

  logic [4:0] released_cycles;
  logic [9:0] quiet_cycles;
  logic port_activity;

  assign port_activity = (ref_valid & ref_ready) | (ofs_valid & ofs_ready) | (|pix_valid)
                       | cfg_awvalid | cfg_wvalid | cfg_bvalid | cfg_arvalid | cfg_rvalid;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      released_cycles <= '0;
      quiet_cycles <= '0;
    end else begin
      if (released_cycles != 5'd31) begin
        released_cycles <= released_cycles + 1'b1;
      end
      if (port_activity) begin
        quiet_cycles <= '0;
      end else if (quiet_cycles != 10'd1023) begin
        quiet_cycles <= quiet_cycles + 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (core_rst_n && !scan_en) begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (col_valid[tile] || (prm_valid[tile] && prm_ready[tile]) || coef_write || coef_reading) begin
          assert (tile_enable[tile]);
        end
        if (col_credit[tile]) begin
          assert (feeder_enable[tile]);
        end
        if (released_cycles < 5'(TILE_HANG_OVER)) begin
          assert (tile_enable[tile]);
        end
        if (released_cycles < 5'(BRANCH_HANG_OVER)) begin
          assert (feeder_enable[tile]);
        end
      end
      if (released_cycles < 5'(BRANCH_HANG_OVER)) begin
        assert (feed_enable && offsets_enable && interp_enable && lanes_enable);
      end
      if (quiet_cycles >= 10'(QUIET_CYCLES)) begin
        assert (tile_enable == '0 && feeder_enable == '0);
        assert (!feed_enable && !offsets_enable && !interp_enable && !lanes_enable);
      end
    end
  end

  always @(posedge clk) begin
    if (quiet_cycles == 10'(QUIET_CYCLES)) begin
      cover (!feed_enable && !offsets_enable && !interp_enable && !lanes_enable);
    end
  end

endmodule
