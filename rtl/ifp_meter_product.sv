module ifp_meter_product (
  input [15:0] multiplicand,
  input [15:0] multiplier,
  output [31:0] sum,
  output [31:0] carry
);

  // carry-save tree, six levels of 3:2 compressors, carries above bit 31 dropped
  logic [31:0] level0 [16];
  logic [31:0] level1 [11];
  logic [31:0] level2 [8];
  logic [31:0] level3 [6];
  logic [31:0] level4 [4];
  logic [31:0] level5 [3];

  // partial products
  for (genvar i = 0; i < 16; i++) begin : g_partial
    assign level0[i] = multiplier[i] ? ({16'b0, multiplicand} << i) : 32'b0;
  end

  for (genvar group = 0; group < 5; group++) begin : g_level1
    assign level1[2*group] = level0[3*group] ^ level0[3*group+1] ^ level0[3*group+2];
    assign level1[2*group+1] = {(level0[3*group][30:0] & level0[3*group+1][30:0])
                                | (level0[3*group][30:0] & level0[3*group+2][30:0])
                                | (level0[3*group+1][30:0] & level0[3*group+2][30:0]), 1'b0};
  end
  assign level1[10] = level0[15];

  for (genvar group = 0; group < 3; group++) begin : g_level2
    assign level2[2*group] = level1[3*group] ^ level1[3*group+1] ^ level1[3*group+2];
    assign level2[2*group+1] = {(level1[3*group][30:0] & level1[3*group+1][30:0])
                                | (level1[3*group][30:0] & level1[3*group+2][30:0])
                                | (level1[3*group+1][30:0] & level1[3*group+2][30:0]), 1'b0};
  end
  assign level2[6] = level1[9];
  assign level2[7] = level1[10];

  for (genvar group = 0; group < 2; group++) begin : g_level3
    assign level3[2*group] = level2[3*group] ^ level2[3*group+1] ^ level2[3*group+2];
    assign level3[2*group+1] = {(level2[3*group][30:0] & level2[3*group+1][30:0])
                                | (level2[3*group][30:0] & level2[3*group+2][30:0])
                                | (level2[3*group+1][30:0] & level2[3*group+2][30:0]), 1'b0};
  end
  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar group = 0; group < 2; group++) begin : g_level4
    assign level4[2*group] = level3[3*group] ^ level3[3*group+1] ^ level3[3*group+2];
    assign level4[2*group+1] = {(level3[3*group][30:0] & level3[3*group+1][30:0])
                                | (level3[3*group][30:0] & level3[3*group+2][30:0])
                                | (level3[3*group+1][30:0] & level3[3*group+2][30:0]), 1'b0};
  end

  assign level5[0] = level4[0] ^ level4[1] ^ level4[2];
  assign level5[1] = {(level4[0][30:0] & level4[1][30:0])
                      | (level4[0][30:0] & level4[2][30:0])
                      | (level4[1][30:0] & level4[2][30:0]), 1'b0};
  assign level5[2] = level4[3];

  // last level
  assign sum = level5[0] ^ level5[1] ^ level5[2];
  assign carry = {(level5[0][30:0] & level5[1][30:0])
                  | (level5[0][30:0] & level5[2][30:0])
                  | (level5[1][30:0] & level5[2][30:0]), 1'b0};

endmodule
