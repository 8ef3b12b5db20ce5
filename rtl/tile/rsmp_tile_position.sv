module rsmp_tile_position
  import rsmp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic pix_ready,
  input  logic available,
  input  logic column_end,

  input  logic [1:0] position_ready,
  input  logic [1:0][19:0] dx_start,
  input  logic [1:0][OFFSET_WIDTH:0] dx_slope,
  input  logic [1:0][9:0] dx_distance,
  input  logic [1:0][3:0] dx_centres_left,
  input  logic [1:0][3:0] dx_index,
  output logic read_slot,
  output logic [3:0] read_index,
  input  logic [OFFSET_WIDTH-1:0] read_value,
  output logic [1:0] position_done,

  output logic pop,
  output logic issue,
  output logic [3:0] phase
);

  localparam int FRACTION_WIDTH = 20;
  localparam int SLOPE_WIDTH = OFFSET_WIDTH + 1;
  localparam int LAST_PIXEL = STRIP_PIXELS - 1;
  localparam int REFILL_POPS = HTAPS - 1;

  // issue and pop
  logic permission;
  logic slot;
  logic active;
  logic [2:0] refill;
  logic [1:0] pops;
  logic [8:0] pixel;
  logic [FRACTION_WIDTH-1:0] fraction;
  logic [OFFSET_WIDTH-1:0] centre;
  logic [SLOPE_WIDTH-1:0] slope;
  logic reload;
  logic issuing;
  logic line_end;
  logic load_next;
  logic load_slot;
  logic load;

  assign issuing = active && refill == 3'd0;
  assign issue = issuing && pops != 2'd2 && permission && (pops == 2'd0 || available);
  assign pop = available && (active && refill != 3'd0 || issuing && pops == 2'd2 || issuing && pops == 2'd1 && permission);

  assign line_end = issue && pixel == 9'(LAST_PIXEL);
  assign load_next = !active || pixel == 9'(LAST_PIXEL);
  assign load_slot = active ? !slot : slot;
  assign load = (!active || line_end) && position_ready[load_slot];
  assign read_slot = load_next ? load_slot : slot;

  // permission register
  logic column_taken;
  logic taken_next;
  logic last_next;
  logic hold;

  // the last pixel of a line waits for the line's last column by clearing the permission, so
  // the issue and pop terms of the position loop stay as they are
  assign taken_next = column_end || column_taken && !line_end;
  assign last_next = issue ? pixel == 9'(LAST_PIXEL - 1) : pixel == 9'(LAST_PIXEL);
  assign hold = last_next && !taken_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_taken <= 1'b0;
      permission <= 1'b0;
    end else begin
      column_taken <= taken_next;
      permission <= pix_ready && !hold;
    end
  end

  // the carry of the fraction sum is the pop count of the next pixel, which keeps the integer add off the loop
  logic [FRACTION_WIDTH-1:0] step;
  logic [FRACTION_WIDTH-1:0] sum;
  logic carry;
  logic walker_clk;

  assign step = {{(FRACTION_WIDTH - SLOPE_WIDTH){slope[SLOPE_WIDTH-1]}}, slope};
  assign {carry, sum} = {1'b0, fraction} + {1'b0, step};

  rsmp_tile_segment u_segment (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load_next     (load_next),
    .load          (load),
    .advance       (issue && !line_end),
    .load_slope    (dx_slope[load_slot]),
    .load_distance (dx_distance[load_slot]),
    .load_centres  (dx_centres_left[load_slot]),
    .load_index    (dx_index[load_slot]),
    .read_index    (read_index),
    .read_value    (read_value),
    .centre        (centre),
    .slope         (slope),
    .reload        (reload)
  );

  rsmp_clock_gate u_walker_gate (
    .clk         (clk),
    .enable      (pop || issue || load),
    .test_enable (scan_en),
    .gated_clk   (walker_clk)
  );

  always_ff @(posedge walker_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
      active <= 1'b0;
      refill <= '0;
      pops <= '0;
      pixel <= '0;
      fraction <= '0;
    end else begin
      if (line_end) begin
        slot <= !slot;
      end
      active <= load || active && !line_end;
      if (load) begin
        refill <= 3'(REFILL_POPS);
        pops <= 2'd1;
        pixel <= '0;
        fraction <= dx_start[load_slot];
      end else if (issue) begin
        pops <= {1'b0, !slope[SLOPE_WIDTH-1]} + {1'b0, carry};
        pixel <= pixel + 9'd1;
        fraction <= reload ? FRACTION_WIDTH'({centre, 6'd0}) : sum;
      end else if (refill != 3'd0) begin
        refill <= refill - 3'd1;
      end else begin
        pops <= 2'd1;
      end
    end
  end

  assign position_done = line_end ? 2'(1 << slot) : 2'b00;
  assign phase = fraction[FRACTION_WIDTH-1:FRACTION_WIDTH-4];

endmodule
