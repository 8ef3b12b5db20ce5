module rsmp_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      stage <= data_in;
      data_out <= stage;
    end
  end

endmodule
