// read by the SystemVerilog front end in place of formal_clock.v, which replaces it
module formal_clock (
  output logic clk
);
endmodule
