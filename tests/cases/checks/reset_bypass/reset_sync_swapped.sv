// faulty on purpose: the bypass selects the synchronized reset in test mode
module reset_sync (
  input clk,
  input rst_n_in,
  input test_mode,
  output rst_n
);

  logic first_stage_n;
  logic second_stage;
  logic synced_rst_n;
  logic test_mode_n;

  // asynchronous assertion, released through two flops
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b0),
    .SETN(rst_n_in),
    .RESETN(1'b1),
    .QN(first_stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_stage_n),
    .SETN(1'b1),
    .RESETN(rst_n_in),
    .QN(second_stage)
  );

  // no reset here, so the domain reset leaves a flop in both directions
  DFFHQNx1_ASAP7_75t_R u_output (
    .CLK(clk),
    .D(second_stage),
    .QN(synced_rst_n)
  );

  // test bypass
  INVx1_ASAP7_75t_R u_test_mode_n (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(synced_rst_n),
    .A2(test_mode),
    .B1(rst_n_in),
    .B2(test_mode_n),
    .Y(rst_n)
  );

endmodule
