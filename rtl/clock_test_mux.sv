module clock_test_mux (
  input clk_func,
  input scan_clk,
  input test_mode,
  output clk_out
);

  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_n (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(scan_clk),
    .A2(test_mode),
    .B1(clk_func),
    .B2(test_mode_n),
    .Y(clk_out)
  );

endmodule
