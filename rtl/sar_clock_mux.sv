module sar_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // and-or form keeps the select static in shift mode, so neither input
  // glitches the output while scan_mode is held
  logic func_leg;
  logic test_leg;

  assign func_leg = clk_func & ~select_test;
  assign test_leg = clk_test & select_test;
  assign clk_out = func_leg | test_leg;

endmodule
