module rsmp_lane_pipe #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 beat_valid_in,
  input  logic [8*LANES-1:0]   beat_data_in,
  output logic                 beat_valid_out,
  output logic [8*LANES-1:0]   beat_data_out,

  input  logic                 item_valid_in,
  input  logic [3:0]           item_dmin_in,
  input  logic [3:0]           item_dmax_in,
  input  logic                 item_last_in,
  output logic                 item_valid_out,
  output logic [3:0]           item_dmin_out,
  output logic [3:0]           item_dmax_out,
  output logic                 item_last_out,

  input  logic [LANES-1:0]     beat_credit_in,
  output logic [LANES-1:0]     beat_credit_out,
  input  logic [LANES-1:0]     item_credit_in,
  output logic [LANES-1:0]     item_credit_out,

  output logic                 activity
);

  logic beat_clk;
  logic item_clk;
  logic control_clk;

  // beat
  rsmp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid_in),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data_out <= '0;
    end else begin
      beat_data_out <= beat_data_in;
    end
  end

  // line item
  rsmp_clock_gate u_item_gate (
    .clk         (clk),
    .enable      (item_valid_in),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  always_ff @(posedge item_clk or negedge rst_n) begin
    if (!rst_n) begin
      item_dmin_out <= '0;
      item_dmax_out <= '0;
      item_last_out <= 1'b0;
    end else begin
      item_dmin_out <= item_dmin_in;
      item_dmax_out <= item_dmax_in;
      item_last_out <= item_last_in;
    end
  end

  // valids east, credits west
  assign activity = beat_valid_in | beat_valid_out | item_valid_in | item_valid_out
                        | (|beat_credit_in) | (|beat_credit_out)
                        | (|item_credit_in) | (|item_credit_out);

  rsmp_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (activity),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_out <= 1'b0;
      item_valid_out <= 1'b0;
      beat_credit_out <= '0;
      item_credit_out <= '0;
    end else begin
      beat_valid_out <= beat_valid_in;
      item_valid_out <= item_valid_in;
      beat_credit_out <= beat_credit_in;
      item_credit_out <= item_credit_in;
    end
  end

endmodule
