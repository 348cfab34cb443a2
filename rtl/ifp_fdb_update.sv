module ifp_fdb_update (
  input  logic             learn,
  input  logic             configure,
  input  logic             age,
  input  logic [50:0]      tag,
  input  logic [3:0]       port,
  input  logic             is_static,
  input  logic             insert,
  input  logic [3:0]       match,
  input  logic [3:0][58:0] entry,
  output logic [3:0][58:0] updated
);

  logic [3:0] valid;
  logic [3:0] fixed;
  logic [3:0] occupied;
  logic [1:0] count_half0;
  logic [1:0] count_half1;
  logic [3:0] free_slot;
  logic [3:0] replace_slot;
  logic [3:0] slot;
  logic [58:0] fresh;

  for (genvar i = 0; i < 4; i++) begin : g_state
    assign valid[i] = entry[i][3];
    assign fixed[i] = entry[i][2];
    assign occupied[i] = valid[i] && !(configure && match[i]);
  end

  // emptier half, tie to half 0, then the lowest free way
  assign count_half0 = 2'(occupied[0]) + 2'(occupied[1]);
  assign count_half1 = 2'(occupied[2]) + 2'(occupied[3]);
  assign free_slot = (count_half1 < count_half0) ? {occupied[2], !occupied[2], 2'b00}
                   : (count_half0 != 2'd2) ? {2'b00, occupied[0], !occupied[0]}
                   : 4'b0000;

  // configuration with all four entries taken replaces the first non-static one
  assign replace_slot = {fixed[2:0] == 3'b111 && !fixed[3], fixed[1:0] == 2'b11 && !fixed[2], fixed[0] && !fixed[1], !fixed[0]};
  assign slot = (free_slot == 4'b0 && configure) ? replace_slot : free_slot;

  assign fresh = {tag, port, 1'b1, configure && is_static, 2'b00};

  // one action per entry
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic fill;
    logic refresh;
    logic erase;
    logic older;

    assign fill = (learn && match == 4'b0 && slot[i]) || (configure && insert && slot[i]);
    assign refresh = learn && match[i] && !fixed[i];
    assign erase = (configure && match[i] && !fill) || (age && valid[i] && !fixed[i] && entry[i][1:0] == 2'd3);
    assign older = age && valid[i] && !fixed[i];

    assign updated[i] = fill ? fresh
                      : erase ? 59'd0
                      : refresh ? {entry[i][58:8], port, 4'b1000}
                      : older ? {entry[i][58:2], entry[i][1:0] + 2'd1}
                      : entry[i];
  end

endmodule
