module rsmp_tile
  import rsmp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // the chains are stitched by the flow
  input  logic [1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0] scan_out,

  input  logic [63:0] col_data,
  input  logic col_valid,
  output logic col_credit,

  input  logic [PRM_WIDTH-1:0] prm_data,
  input  logic prm_valid,
  output logic prm_ready,

  input  logic coef_write,
  input  logic [7:0] coef_address,
  input  logic [COEF_WIDTH-1:0] coef_wdata,
  output logic [COEF_WIDTH-1:0] coef_rdata,

  output logic [9:0] pix_data,
  output logic pix_valid,
  input  logic pix_ready
);

  assign scan_out = '0;

  logic rst_sync_n;

  rsmp_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // line parameters
  logic [1:0] column_ready;
  logic [1:0][3:0] dmin;
  logic [1:0][8:0] first_column;
  logic [1:0][8:0] last_column;
  logic [1:0][OFFSET_WIDTH+5:0] dy_start;
  logic [1:0][OFFSET_WIDTH:0] dy_slope;
  logic [1:0][9:0] dy_distance;
  logic [1:0][3:0] dy_centres_left;
  logic [1:0][3:0] dy_index;
  logic column_read_slot;
  logic [3:0] column_read_index;
  logic [OFFSET_WIDTH-1:0] column_read_value;
  logic [1:0] column_done;
  logic [1:0] position_ready;
  logic [1:0][19:0] dx_start;
  logic [1:0][OFFSET_WIDTH:0] dx_slope;
  logic [1:0][9:0] dx_distance;
  logic [1:0][3:0] dx_centres_left;
  logic [1:0][3:0] dx_index;
  logic position_read_slot;
  logic [3:0] position_read_index;
  logic [OFFSET_WIDTH-1:0] position_read_value;
  logic [1:0] position_done;

  rsmp_tile_params u_params (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .scan_en             (scan_en),
    .prm_data            (prm_data),
    .prm_valid           (prm_valid),
    .prm_ready           (prm_ready),
    .column_done         (column_done),
    .position_done       (position_done),
    .column_ready        (column_ready),
    .dmin                (dmin),
    .first_column        (first_column),
    .last_column         (last_column),
    .dy_start            (dy_start),
    .dy_slope            (dy_slope),
    .dy_distance         (dy_distance),
    .dy_centres_left     (dy_centres_left),
    .dy_index            (dy_index),
    .column_read_slot    (column_read_slot),
    .column_read_index   (column_read_index),
    .column_read_value   (column_read_value),
    .position_ready      (position_ready),
    .dx_start            (dx_start),
    .dx_slope            (dx_slope),
    .dx_distance         (dx_distance),
    .dx_centres_left     (dx_centres_left),
    .dx_index            (dx_index),
    .position_read_slot  (position_read_slot),
    .position_read_index (position_read_index),
    .position_read_value (position_read_value)
  );

  // column input
  logic column_valid;
  logic [63:0] column_data;
  logic [1:0] line_offset;
  logic [3:0] vertical_phase;
  logic drop;

  rsmp_tile_column u_column (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .col_data        (col_data),
    .col_valid       (col_valid),
    .column_ready    (column_ready),
    .dmin            (dmin),
    .first_column    (first_column),
    .last_column     (last_column),
    .dy_start        (dy_start),
    .dy_slope        (dy_slope),
    .dy_distance     (dy_distance),
    .dy_centres_left (dy_centres_left),
    .dy_index        (dy_index),
    .read_slot       (column_read_slot),
    .read_index      (column_read_index),
    .read_value      (column_read_value),
    .column_done     (column_done),
    .column_valid    (column_valid),
    .column_data     (column_data),
    .line_offset     (line_offset),
    .phase           (vertical_phase),
    .drop            (drop)
  );

  // vertical filter
  logic [VTAPS-1:0][COEF_WIDTH-1:0] vertical_row;
  logic push;
  logic [10:0] push_value;

  rsmp_tile_vfilter u_vfilter (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .valid        (column_valid),
    .data         (column_data),
    .line_offset  (line_offset),
    .coefficients (vertical_row),
    .push         (push),
    .value        (push_value)
  );

  // column fifo
  logic pop;
  logic [10:0] head;
  logic available;

  rsmp_tile_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_value (push_value),
    .pop        (pop),
    .drop       (drop),
    .head       (head),
    .available  (available),
    .col_credit (col_credit)
  );

  // position accumulator
  logic issue;
  logic [3:0] horizontal_phase;
  logic column_end;

  assign column_end = |column_done;

  rsmp_tile_position u_position (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .pix_ready       (pix_ready),
    .available       (available),
    .column_end      (column_end),
    .position_ready  (position_ready),
    .dx_start        (dx_start),
    .dx_slope        (dx_slope),
    .dx_distance     (dx_distance),
    .dx_centres_left (dx_centres_left),
    .dx_index        (dx_index),
    .read_slot       (position_read_slot),
    .read_index      (position_read_index),
    .read_value      (position_read_value),
    .position_done   (position_done),
    .pop             (pop),
    .issue           (issue),
    .phase           (horizontal_phase)
  );

  // horizontal filter
  logic [HTAPS-1:0][COEF_WIDTH-1:0] horizontal_row;

  rsmp_tile_hfilter u_hfilter (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .pop          (pop),
    .head         (head),
    .issue        (issue),
    .coefficients (horizontal_row),
    .pix_data     (pix_data),
    .pix_valid    (pix_valid)
  );

  // coefficient table
  rsmp_tile_coef u_coef (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .coef_write       (coef_write),
    .coef_address     (coef_address),
    .coef_wdata       (coef_wdata),
    .coef_rdata       (coef_rdata),
    .vertical_phase   (vertical_phase),
    .vertical_row     (vertical_row),
    .horizontal_phase (horizontal_phase),
    .horizontal_row   (horizontal_row)
  );

endmodule
