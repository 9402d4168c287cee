module dmc_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  // not glitch-free: select_scan is static, and all resets are asserted when it falls
  assign clk_out = select_scan ? clk_scan : clk_func;

endmodule
