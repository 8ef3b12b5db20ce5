module rsmp_feeder_lines (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       line_valid,
  output logic       line_ready,
  input  logic [3:0] line_dmin,
  input  logic [3:0] line_dmax,
  input  logic       line_last,

  output logic       item_valid,
  output logic [3:0] item_dmin,
  output logic [3:0] item_dmax,
  output logic       item_last,
  input  logic [3:0] item_credit,
  output logic       activity
);

  // every feeder queues the line it reads and the one after it
  localparam int SLOTS = 2;

  logic       take;
  logic [1:0] slots [4];
  logic [1:0] slots_next [4];
  logic [3:0] room;
  logic       slot_clk;

  assign take = line_valid & line_ready;

  assign item_valid = take;
  assign item_dmin = line_dmin;
  assign item_dmax = line_dmax;
  assign item_last = line_last;

  for (genvar lane = 0; lane < 4; lane++) begin : g_slots
    assign slots_next[lane] = slots[lane] - 2'(take) + 2'(item_credit[lane]);
    assign room[lane] = slots_next[lane] != 2'd0;
  end

  assign activity = take | (|item_credit);

  rsmp_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (activity),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_slot_count
    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slots[lane] <= 2'(SLOTS);
      end else begin
        slots[lane] <= slots_next[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_ready <= 1'b0;
    end else begin
      line_ready <= &room;
    end
  end

endmodule
