module rsmp_tile_column
  import rsmp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [63:0] col_data,
  input  logic col_valid,

  input  logic [1:0] column_ready,
  input  logic [1:0][3:0] dmin,
  input  logic [1:0][8:0] first_column,
  input  logic [1:0][8:0] last_column,
  input  logic [1:0][OFFSET_WIDTH+5:0] dy_start,
  input  logic [1:0][OFFSET_WIDTH:0] dy_slope,
  input  logic [1:0][9:0] dy_distance,
  input  logic [1:0][3:0] dy_centres_left,
  input  logic [1:0][3:0] dy_index,
  output logic read_slot,
  output logic [3:0] read_index,
  input  logic [OFFSET_WIDTH-1:0] read_value,
  output logic [1:0] column_done,

  output logic column_valid,
  output logic [63:0] column_data,
  output logic [1:0] line_offset,
  output logic [3:0] phase,
  output logic drop
);

  localparam int DY_WIDTH = OFFSET_WIDTH + 6;
  localparam int SLOPE_WIDTH = OFFSET_WIDTH + 1;
  localparam int LAST_COLUMN = STRIP_COLUMNS - 1;
  localparam int MAX_LINE_OFFSET = 8 - VTAPS;

  // port registers
  logic present;
  logic data_clk;

  rsmp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (col_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_data <= '0;
    end else begin
      column_data <= col_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present <= 1'b0;
    end else begin
      present <= col_valid;
    end
  end

  // dy walker, stepped on the columns that the line keeps
  logic slot;
  logic loaded;
  logic [8:0] column;
  logic [DY_WIDTH-1:0] offset;
  logic [OFFSET_WIDTH-1:0] centre;
  logic [SLOPE_WIDTH-1:0] slope;
  logic reload;
  logic keep;
  logic line_end;
  logic load_next;
  logic load_slot;
  logic load;
  logic advance;
  logic walker_clk;

  assign keep = column >= first_column[slot] && column <= last_column[slot];
  assign line_end = present && column == 9'(LAST_COLUMN);
  assign load_next = !loaded || column == 9'(LAST_COLUMN);
  assign load_slot = loaded ? !slot : slot;
  assign load = (!loaded || line_end) && column_ready[load_slot];
  assign advance = present && keep && !line_end;
  assign read_slot = load_next ? load_slot : slot;

  rsmp_tile_segment u_segment (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load_next     (load_next),
    .load          (load),
    .advance       (advance),
    .load_slope    (dy_slope[load_slot]),
    .load_distance (dy_distance[load_slot]),
    .load_centres  (dy_centres_left[load_slot]),
    .load_index    (dy_index[load_slot]),
    .read_index    (read_index),
    .read_value    (read_value),
    .centre        (centre),
    .slope         (slope),
    .reload        (reload)
  );

  rsmp_clock_gate u_walker_gate (
    .clk         (clk),
    .enable      (present || load),
    .test_enable (scan_en),
    .gated_clk   (walker_clk)
  );

  always_ff @(posedge walker_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
      loaded <= 1'b0;
      column <= '0;
      offset <= '0;
    end else begin
      if (line_end) begin
        slot <= !slot;
        column <= '0;
      end else if (present) begin
        column <= column + 9'd1;
      end
      loaded <= load || loaded && !line_end;
      if (load) begin
        offset <= dy_start[load_slot];
      end else if (advance && reload) begin
        offset <= {centre, 6'd0};
      end else if (advance) begin
        offset <= offset + {{(DY_WIDTH - SLOPE_WIDTH){slope[SLOPE_WIDTH-1]}}, slope};
      end
    end
  end

  assign column_done = line_end ? 2'(1 << slot) : 2'b00;

  // line offset, phase and drop of the column on the port register
  logic signed [4:0] floor_difference;

  assign floor_difference = 5'(signed'(offset[DY_WIDTH-1:DY_WIDTH-4])) - 5'(signed'(dmin[slot]));
  assign line_offset = floor_difference < 0 ? 2'd0 : floor_difference > 5'(MAX_LINE_OFFSET) ? 2'(MAX_LINE_OFFSET) : floor_difference[1:0];
  assign phase = offset[DY_WIDTH-5:DY_WIDTH-8];

  assign column_valid = present && keep;
  assign drop = present && !keep;

endmodule
