module AO22x2_ASAP7_75t_R (Y, A1, A2, B1, B2);
  output Y;
  input A1, A2, B1, B2;

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
