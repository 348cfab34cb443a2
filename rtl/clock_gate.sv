module clock_gate (
  input clk,
  input enable,
  input scan_en,
  output gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gclk)
  );

endmodule
