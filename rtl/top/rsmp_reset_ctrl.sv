module rsmp_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic test_mode,
  // each local reset is also data for the other domain's synchronizer
  /* verilator lint_off SYNCASYNCNET */
  output logic core_rst_n,
  output logic bus_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic bus_rst_core_n,
  output logic core_rst_bus_n,
  output logic link_clear
);

  logic bus_rst_retimed_n;

  // local release
  rsmp_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  rsmp_reset_sync u_bus_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (bus_rst_n)
  );

  // bus reset seen on clk
  rsmp_sync #(
    .RESET_VALUE (1'b0)
  ) u_bus_to_core (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (bus_rst_n),
    .data_out (bus_rst_core_n)
  );

  // the next two synchronizers and link_clear take no asynchronous reset.
  // link_clear clears flops that both domains sample and must change only on
  // a cfg_clk edge, never on the edge of a reset
  rsmp_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_to_bus (
    .clk      (cfg_clk),
    .rst_n    (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_rst_bus_n)
  );

  rsmp_sync #(
    .RESET_VALUE (1'b0)
  ) u_bus_retime (
    .clk      (cfg_clk),
    .rst_n    (1'b1),
    .data_in  (bus_rst_n),
    .data_out (bus_rst_retimed_n)
  );

  always_ff @(posedge cfg_clk) begin
    link_clear <= !(core_rst_bus_n && bus_rst_retimed_n);
  end

endmodule
