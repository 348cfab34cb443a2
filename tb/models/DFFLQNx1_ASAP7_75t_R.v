module DFFLQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D;
  input CLK;

  always @(negedge CLK) begin
    QN <= ~D;
  end

endmodule
