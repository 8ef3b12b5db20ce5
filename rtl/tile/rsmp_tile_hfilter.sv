module rsmp_tile_hfilter
  import rsmp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic pop,
  input  logic [10:0] head,
  input  logic issue,
  input  logic [HTAPS-1:0][COEF_WIDTH-1:0] coefficients,

  output logic [9:0] pix_data,
  output logic pix_valid
);

  localparam int PRODUCT_WIDTH = 11 + COEF_WIDTH;
  localparam int TOTAL_WIDTH = PRODUCT_WIDTH + 3;

  // sample window, newest column in the last tap
  logic [HTAPS-1:0][10:0] window;
  logic window_clk;

  rsmp_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= {head, window[HTAPS-1:1]};
    end
  end

  // stage valids
  logic [5:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      pix_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:0], issue};
      pix_valid <= stage_valid[5];
    end
  end

  // coefficients of the issued phase
  logic [HTAPS-1:0][COEF_WIDTH-1:0] weights;
  logic weight_clk;

  rsmp_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weights <= '0;
    end else begin
      weights <= coefficients;
    end
  end

  // products
  logic [HTAPS-1:0][PRODUCT_WIDTH-1:0] products;
  logic product_clk;

  rsmp_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar t = 0; t < HTAPS; t++) begin : g_product
    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        products[t] <= '0;
      end else begin
        products[t] <= PRODUCT_WIDTH'(signed'(window[t]) * signed'(weights[t]));
      end
    end
  end

  // sum with the rounding constant
  logic signed [TOTAL_WIDTH-1:0] total;
  logic signed [TOTAL_WIDTH-1:0] total_sum;
  logic total_clk;

  always_comb begin
    total_sum = TOTAL_WIDTH'(128);
    for (int t = 0; t < HTAPS; t++) begin
      total_sum = total_sum + TOTAL_WIDTH'(signed'(products[t]));
    end
  end

  rsmp_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= total_sum;
    end
  end

  // shift and saturate
  logic signed [TOTAL_WIDTH-9:0] shifted;
  logic [9:0] pixel;
  logic pixel_clk;

  assign shifted = (TOTAL_WIDTH - 8)'(total >>> 8);

  rsmp_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel <= '0;
    end else begin
      pixel <= shifted < 0 ? 10'd0 : shifted > 1023 ? 10'd1023 : shifted[9:0];
    end
  end

  // two delay stages put the port register exactly 7 cycles after the issue
  logic [1:0][9:0] delayed;
  logic delay_clk;
  logic port_clk;

  rsmp_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (stage_valid[3] || stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed <= '0;
    end else begin
      delayed <= {delayed[0], pixel};
    end
  end

  // port register
  rsmp_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_data <= '0;
    end else begin
      pix_data <= delayed[1];
    end
  end

endmodule
