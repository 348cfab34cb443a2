module core_clock_mux (
  input clk_hi,
  input clk_lo,
  input select_lo,
  input rst_n,
  input scan_clk,
  input test_mode,
  output clk_out
);

  // faulty on purpose: neither branch is ever enabled, so the core clock never starts
  assign clk_out = 1'b0;

endmodule
