module rsmp_tile_vfilter
  import rsmp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic valid,
  input  logic [63:0] data,
  input  logic [1:0] line_offset,
  input  logic [VTAPS-1:0][COEF_WIDTH-1:0] coefficients,

  output logic push,
  output logic [10:0] value
);

  localparam int PRODUCT_WIDTH = 8 + COEF_WIDTH;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 3;

  // tap select
  logic [7:0][7:0] lines;
  logic [VTAPS-1:0][7:0] taps;

  assign lines = data;

  for (genvar t = 0; t < VTAPS; t++) begin : g_tap
    assign taps[t] = lines[3'(line_offset) + 3'(t)];
  end

  // samples and coefficients
  logic [VTAPS-1:0][7:0] samples;
  logic [VTAPS-1:0][COEF_WIDTH-1:0] weights;
  logic sample_valid;
  logic sample_clk;

  rsmp_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= '0;
      weights <= '0;
    end else begin
      samples <= taps;
      weights <= coefficients;
    end
  end

  // products
  logic [VTAPS-1:0][PRODUCT_WIDTH-1:0] products;
  logic product_valid;
  logic product_clk;

  rsmp_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar t = 0; t < VTAPS; t++) begin : g_product
    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        products[t] <= '0;
      end else begin
        products[t] <= PRODUCT_WIDTH'(signed'({1'b0, samples[t]}) * signed'(weights[t]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      sample_valid <= valid;
      product_valid <= sample_valid;
    end
  end

  // sum, round and saturate, registered by the fifo entry
  logic signed [SUM_WIDTH-1:0] sum;
  logic signed [SUM_WIDTH-7:0] rounded;

  always_comb begin
    sum = SUM_WIDTH'(32);
    for (int t = 0; t < VTAPS; t++) begin
      sum = sum + SUM_WIDTH'(signed'(products[t]));
    end
  end

  assign rounded = (SUM_WIDTH - 6)'(sum >>> 6);
  assign value = rounded > 1023 ? 11'sd1023 : rounded < -1024 ? -11'sd1024 : rounded[10:0];
  assign push = product_valid;

endmodule
