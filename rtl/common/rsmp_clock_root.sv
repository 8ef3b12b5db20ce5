module rsmp_clock_root #(
  parameter int HANG_OVER = 4,
  // one term register for each region whose activity the branch sees
  parameter int TERMS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [TERMS-1:0] activity,
  output logic             enable,
  output logic             gated_clk
);

  localparam int COUNT_WIDTH = $clog2(HANG_OVER + 1);

  logic [TERMS-1:0]       term;
  logic                   seen;
  logic [COUNT_WIDTH-1:0] count;
  logic                   counting;

  // Each region's activity is registered in its own term register, and the gate sees the OR of those registers
  // and of the hang-over counter. The counter is loaded from the term registers, a cycle after the activity, so
  // the enable is the same in every cycle as that of one enable register loaded with the OR of every term and
  // of a counter loaded from the terms: a term that is high in the cycle before edge k opens edges k + 1 to
  // k + HANG_OVER + 1. The term registers reset to 1 and the counter to HANG_OVER, which is the state that
  // single register and its counter would hold.
  assign seen = |term;
  assign counting = count != '0;
  assign enable = seen | counting;

  // terms and hang-over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term <= '1;
      count <= COUNT_WIDTH'(HANG_OVER);
    end else begin
      term <= activity;
      if (seen) begin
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
