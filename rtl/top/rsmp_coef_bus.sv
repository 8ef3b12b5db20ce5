module rsmp_coef_bus
  import rsmp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // register side
  input  logic write_start,
  input  logic read_start,
  input  logic read_hold,
  input  logic [7:0] entry,
  input  logic [COEF_WIDTH-1:0] wdata,
  input  logic [1:0] tile,
  output logic read_busy,
  output logic read_done,
  output logic [COEF_WIDTH-1:0] read_data,

  // tiles
  output logic coef_write,
  output logic [7:0] coef_address,
  output logic [COEF_WIDTH-1:0] coef_wdata,
  input  logic [TILES*COEF_WIDTH-1:0] coef_rdata
);

  logic [1:0] read_count;
  logic capture;
  logic bus_gated_clk;
  logic [COEF_WIDTH-1:0] captured [TILES];

  // read sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_count <= '0;
    end else begin
      read_busy <= read_start || (read_busy && read_hold && !read_done);
      if (read_start) begin
        read_count <= '0;
      end else if (read_busy) begin
        read_count <= read_count + 2'd1;
      end
    end
  end

  // the address leaves on the start edge and the tile answers two cycles
  // after it reaches its port. the answer is registered here once more
  assign capture = read_busy && read_count == 2'd2;
  assign read_done = read_busy && read_count == 2'd3;

  // broadcast
  rsmp_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (write_start || read_start || coef_write),
    .test_enable (scan_en),
    .gated_clk   (bus_gated_clk)
  );

  always_ff @(posedge bus_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write <= 1'b0;
      coef_address <= '0;
      coef_wdata <= '0;
    end else begin
      coef_write <= write_start;
      if (write_start || read_start) begin
        coef_address <= entry;
      end
      if (write_start) begin
        coef_wdata <= wdata;
      end
    end
  end

  // read-back registers, one bank at each tile
  for (genvar i = 0; i < TILES; i++) begin : gen_capture
    logic capture_gated_clk;
    logic [COEF_WIDTH-1:0] tile_rdata;

    rsmp_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (capture_gated_clk)
    );

    always_ff @(posedge capture_gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        tile_rdata <= '0;
      end else begin
        tile_rdata <= coef_rdata[i*COEF_WIDTH +: COEF_WIDTH];
      end
    end

    assign captured[i] = tile_rdata;
  end

  assign read_data = captured[tile];

endmodule
