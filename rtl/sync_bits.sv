module sync_bits #(
  parameter int WIDTH = 1
) (
  input clk,
  input [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  // both stages invert, so q has the polarity of d
  logic [WIDTH-1:0] first_stage_n;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    DFFHQNx1_ASAP7_75t_R u_first (
      .CLK(clk),
      .D(d[i]),
      .QN(first_stage_n[i])
    );

    DFFHQNx1_ASAP7_75t_R u_second (
      .CLK(clk),
      .D(first_stage_n[i]),
      .QN(q[i])
    );
  end

endmodule
