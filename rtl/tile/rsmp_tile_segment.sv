module rsmp_tile_segment
  import rsmp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic load_next,
  input  logic load,
  input  logic advance,
  input  logic [OFFSET_WIDTH:0] load_slope,
  input  logic [9:0] load_distance,
  input  logic [3:0] load_centres,
  input  logic [3:0] load_index,

  output logic [3:0] read_index,
  input  logic [OFFSET_WIDTH-1:0] read_value,

  output logic [OFFSET_WIDTH-1:0] centre,
  output logic [OFFSET_WIDTH:0] slope,
  output logic reload
);

  localparam int CENTRE_SPACING = 64;
  localparam int LAST_CENTRE = CENTRES_PER_TILE - 1;

  logic [9:0] distance;
  logic [3:0] centres_left;
  logic [3:0] next_index;
  logic segment_clk;

  // the next step lands on the held centre
  assign reload = distance == 10'd1 && centres_left != 4'd0;

  // the read port gives the next centre at a load and the one after it at a reload
  assign read_index = load_next ? load_index : next_index;

  rsmp_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (load || advance),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      centre <= '0;
      slope <= '0;
      distance <= '0;
      centres_left <= '0;
      next_index <= '0;
    end else if (load) begin
      centre <= read_value;
      slope <= load_slope;
      distance <= load_distance;
      centres_left <= load_centres;
      next_index <= load_index == 4'(LAST_CENTRE) ? load_index : load_index + 4'd1;
    end else if (reload) begin
      centre <= read_value;
      slope <= centres_left > 4'd1 ? {read_value[OFFSET_WIDTH-1], read_value} - {centre[OFFSET_WIDTH-1], centre} : '0;
      distance <= 10'(CENTRE_SPACING);
      centres_left <= centres_left - 4'd1;
      next_index <= next_index == 4'(LAST_CENTRE) ? next_index : next_index + 4'd1;
    end else begin
      distance <= distance - 10'd1;
    end
  end

endmodule
