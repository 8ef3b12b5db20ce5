module rsmp_clock_root #(
  parameter int HANG_OVER = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic activity,
  output logic enable,
  output logic gated_clk
);

  localparam int COUNT_WIDTH = $clog2(HANG_OVER + 1);

  logic [COUNT_WIDTH-1:0] count;
  logic                   counting;

  assign counting = count != '0;

  // enable and hang-over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
      count <= COUNT_WIDTH'(HANG_OVER);
    end else begin
      enable <= activity | counting;
      if (activity) begin
        count <= COUNT_WIDTH'(HANG_OVER);
      end else if (counting) begin
        count <= count - 1'b1;
      end
    end
  end

  rsmp_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // open in shift
  always @(posedge clk) begin
    if (scan_en) begin
      assert (gated_clk);
    end
  end

endmodule
