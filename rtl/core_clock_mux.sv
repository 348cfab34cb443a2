module core_clock_mux (
  input clk_hi,
  input clk_lo,
  input select_lo,
  input rst_n,
  input scan_clk,
  input test_mode,
  output clk_out
);

  logic select_hi_n;
  logic request_hi;
  logic request_lo;
  logic stage_hi_n;
  logic stage_lo_n;
  logic enable_hi;
  logic enable_lo;
  logic gated_hi;
  logic gated_lo;
  logic clk_func;
  logic test_mode_n;

  // requests, each held off until the other branch has stopped
  INVx1_ASAP7_75t_R u_select_hi_n (
    .A(select_lo),
    .Y(select_hi_n)
  );

  NOR2x1_ASAP7_75t_R u_request_hi (
    .A(select_lo),
    .B(enable_lo),
    .Y(request_hi)
  );

  NOR2x1_ASAP7_75t_R u_request_lo (
    .A(select_hi_n),
    .B(enable_hi),
    .Y(request_lo)
  );

  // enable synchronizers on falling edges
  // The flops have no reset because the handshake settles from any state within two
  // falling edges of the selected clock, and a stopped clock would hold the core reset off.
  DFFLQNx1_ASAP7_75t_R u_stage_hi (
    .CLK(clk_hi),
    .D(request_hi),
    .QN(stage_hi_n)
  );

  DFFLQNx1_ASAP7_75t_R u_enable_hi (
    .CLK(clk_hi),
    .D(stage_hi_n),
    .QN(enable_hi)
  );

  DFFLQNx1_ASAP7_75t_R u_stage_lo (
    .CLK(clk_lo),
    .D(request_lo),
    .QN(stage_lo_n)
  );

  DFFLQNx1_ASAP7_75t_R u_enable_lo (
    .CLK(clk_lo),
    .D(stage_lo_n),
    .QN(enable_lo)
  );

  // matched branches
  AND2x2_ASAP7_75t_R u_gate_hi (
    .A(clk_hi),
    .B(enable_hi),
    .Y(gated_hi)
  );

  AND2x2_ASAP7_75t_R u_gate_lo (
    .A(clk_lo),
    .B(enable_lo),
    .Y(gated_lo)
  );

  OR2x2_ASAP7_75t_R u_merge (
    .A(gated_hi),
    .B(gated_lo),
    .Y(clk_func)
  );

  // scan clock
  INVx1_ASAP7_75t_R u_test_mode_n (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_test_mux (
    .A1(scan_clk),
    .A2(test_mode),
    .B1(clk_func),
    .B2(test_mode_n),
    .Y(clk_out)
  );

  // branches never overlap
  // The check waits for a reset seen on the merged clock, because the enables start at
  // random and settle only while the clocks run.
  bit reset_seen;

  always @(posedge clk_out) begin
    reset_seen <= reset_seen || !rst_n;
  end

  always @* begin
    if (reset_seen && rst_n) begin
      assert (!(enable_hi && enable_lo));
    end
  end

endmodule
