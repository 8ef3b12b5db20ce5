module rsmp_offsets
  import rsmp_pkg::TILES, rsmp_pkg::PRM_WIDTH;
(
  input  logic                       clk,
  input  logic                       offsets_clk,
  input  logic                       interp_clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [63:0]                ofs_data,
  input  logic                       ofs_sof,
  input  logic                       ofs_valid,
  output logic                       ofs_ready,
  input  logic [11:0]                swath_lines,
  output logic [TILES*PRM_WIDTH-1:0] prm_data,
  output logic [TILES-1:0]           prm_valid,
  input  logic [TILES-1:0]           prm_ready,
  output logic                       line_valid,
  input  logic                       line_ready,
  output logic [3:0]                 line_dmin,
  output logic [3:0]                 line_dmax,
  output logic                       line_first,
  output logic                       line_last,
  output logic                       ofs_frame_error,
  output logic                       spread_clamped,
  output logic [TILES-1:0]           prm_offer,
  output logic                       line_offer,
  output logic                       offsets_activity,
  output logic                       interp_activity
);

  logic        write_valid;
  logic [5:0]  write_address;
  logic [47:0] write_data;
  logic        row_done;
  logic [11:0] row_lines;
  logic        read_request;
  logic [5:0]  read_address;
  logic        read_grant;
  logic [47:0] read_data;
  logic [1:0]  release_rows;
  logic [1:0]  rows_held;
  logic [1:0]  rows_held_next;
  logic [35:0] slot_lines;
  logic        intake_activity;
  logic        store_activity;
  logic        sequence_activity;

  rsmp_ofs_intake u_intake (
    .clk             (clk),
    .branch_clk      (offsets_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ofs_data        (ofs_data),
    .ofs_sof         (ofs_sof),
    .ofs_valid       (ofs_valid),
    .ofs_ready       (ofs_ready),
    .swath_lines     (swath_lines),
    .rows_held_next  (rows_held_next),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .row_done        (row_done),
    .row_lines       (row_lines),
    .ofs_frame_error (ofs_frame_error),
    .activity        (intake_activity)
  );

  rsmp_offset_store u_store (
    .clk            (offsets_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .row_done       (row_done),
    .row_lines      (row_lines),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_grant     (read_grant),
    .read_data      (read_data),
    .release_rows   (release_rows),
    .rows_held      (rows_held),
    .rows_held_next (rows_held_next),
    .slot_lines     (slot_lines),
    .activity       (store_activity)
  );

  rsmp_interp u_interp (
    .clk            (interp_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rows_held      (rows_held),
    .slot_lines     (slot_lines),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_grant     (read_grant),
    .read_data      (read_data),
    .release_rows   (release_rows),
    .prm_data       (prm_data),
    .prm_valid      (prm_valid),
    .prm_ready      (prm_ready),
    .line_valid     (line_valid),
    .line_ready     (line_ready),
    .line_dmin      (line_dmin),
    .line_dmax      (line_dmax),
    .line_first     (line_first),
    .line_last      (line_last),
    .spread_clamped (spread_clamped),
    .prm_offer      (prm_offer),
    .line_offer     (line_offer),
    .activity       (sequence_activity)
  );

  // root terms
  // the store grants reads in the cycle of the request, so it runs whenever the interpolator does
  assign interp_activity = sequence_activity | (rows_held_next != rows_held);
  assign offsets_activity = intake_activity | store_activity | interp_activity;

endmodule
