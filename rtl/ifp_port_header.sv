module ifp_port_header #(
  parameter int SLOTS = 4,
  parameter int SPACING = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cfg_accept,
  input  logic [11:0]      pvid,
  input  logic             word_valid,
  input  logic [31:0]      word_data,
  input  logic             word_abort,
  input  logic             word_tagged,
  input  logic [4:0]       word_number,
  input  logic             frame_slotted,
  input  logic [2:0]       frame_slot,
  input  logic [SLOTS-1:0] slot_gen,
  output logic             sreq_valid,
  output logic [2:0]       sreq_slot,
  output logic             sreq_gen,
  output logic [47:0]      sreq_da,
  output logic [11:0]      sreq_vid,
  output logic [2:0]       sreq_pcp,
  output logic [17:0]      sreq_fdb_index,
  output logic [31:0]      sreq_sf_rows,
  output logic             header_refused,
  output logic             header_config,
  output logic [47:0]      header_sa,
  output logic [17:0]      header_sa_index
);

  // each hash bit is the parity of a fixed set of key bits, found by hashing unit
  // vectors with the package functions, and is built as a balanced tree because
  // the serial form maps to a chain of some 50 gates
  function automatic logic [539:0] index_masks(input logic [8:0] poly);
    logic [59:0] unit;
    logic [8:0]  index;
    index_masks = '0;
    for (int i = 0; i < 60; i++) begin
      unit = '0;
      unit[i] = 1'b1;
      index = ifp_pkg::fdb_index(unit, poly);
      for (int j = 0; j < 9; j++) begin
        index_masks[j * 60 + i] = index[j];
      end
    end
  endfunction

  function automatic logic [503:0] row_masks(input logic [7:0] poly);
    logic [62:0] unit;
    logic [7:0]  row;
    row_masks = '0;
    for (int i = 0; i < 63; i++) begin
      unit = '0;
      unit[i] = 1'b1;
      row = ifp_pkg::crc8(unit, poly);
      for (int j = 0; j < 8; j++) begin
        row_masks[j * 63 + i] = row[j];
      end
    end
  endfunction

  function automatic logic [8:0] index_of(input logic [59:0] key, input logic [539:0] masks);
    for (int j = 0; j < 9; j++) begin
      index_of[j] = ^(key & masks[j * 60 +: 60]);
    end
  endfunction

  function automatic logic [7:0] row_of(input logic [62:0] key, input logic [503:0] masks);
    for (int j = 0; j < 8; j++) begin
      row_of[j] = ^(key & masks[j * 63 +: 63]);
    end
  endfunction

  localparam logic [539:0] HALF0_MASKS = index_masks(ifp_pkg::FDB_POLY_HALF0);
  localparam logic [539:0] HALF1_MASKS = index_masks(ifp_pkg::FDB_POLY_HALF1);
  localparam logic [2015:0] ROW_MASKS = {
    row_masks(ifp_pkg::SF_POLY_BANK1_B),
    row_masks(ifp_pkg::SF_POLY_BANK1_A),
    row_masks(ifp_pkg::SF_POLY_BANK0_B),
    row_masks(ifp_pkg::SF_POLY_BANK0_A)
  };

  // header words 0 to 2
  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [47:0] da;
  logic [47:0] sa;

  for (genvar i = 0; i < 3; i++) begin : g_capture
    logic        capture_clock;
    logic [31:0] captured;

    clock_gate u_gate (
      .clk(clk),
      .enable(word_valid && word_number == 5'(i)),
      .scan_en(scan_en),
      .gclk(capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      captured <= word_data;
    end
  end

  assign word0 = g_capture[0].captured;
  assign word1 = g_capture[1].captured;
  assign word2 = g_capture[2].captured;
  assign da = {word0, word1[31:16]};
  assign sa = {word1[15:0], word2};

  // address terms are taken a cycle ahead, so only the vid and pcp terms are
  // left for the cycle of word 3
  logic [8:0]      da_index0;
  logic [8:0]      da_index1;
  logic [8:0]      sa_index0;
  logic [8:0]      sa_index1;
  logic [3:0][7:0] da_rows;

  always_ff @(posedge clk) begin
    da_index0 <= index_of({12'd0, da}, HALF0_MASKS);
    da_index1 <= index_of({12'd0, da}, HALF1_MASKS);
    sa_index0 <= index_of({12'd0, sa}, HALF0_MASKS);
    sa_index1 <= index_of({12'd0, sa}, HALF1_MASKS);
    for (int r = 0; r < 4; r++) begin
      da_rows[r] <= row_of({da, 15'd0}, ROW_MASKS[r * 504 +: 504]);
    end
  end

  // port vid terms
  logic [11:0]     pvid_used;
  logic [8:0]      pvid_index0;
  logic [8:0]      pvid_index1;
  logic [3:0][7:0] pvid_rows;

  always_ff @(posedge clk) begin
    pvid_used <= pvid;
    pvid_index0 <= index_of({pvid, 48'd0}, HALF0_MASKS);
    pvid_index1 <= index_of({pvid, 48'd0}, HALF1_MASKS);
    for (int r = 0; r < 4; r++) begin
      pvid_rows[r] <= row_of({48'd0, pvid, 3'd0}, ROW_MASKS[r * 504 +: 504]);
    end
  end

  // word 3: tag, keys and request
  logic            request;
  logic [11:0]     tag_vid;
  logic [2:0]      tag_pcp;
  logic [11:0]     vid;
  logic [2:0]      pcp;
  logic [8:0]      vid_index0;
  logic [8:0]      vid_index1;
  logic [3:0][7:0] vid_rows;
  logic            gen;

  assign request = word_valid && word_number == 5'd3 && !word_abort && frame_slotted;
  assign tag_vid = word_data[11:0];
  assign tag_pcp = word_data[15:13];
  assign vid = word_tagged ? tag_vid : pvid_used;
  assign pcp = word_tagged ? tag_pcp : 3'd0;

  always_comb begin
    vid_index0 = word_tagged ? index_of({tag_vid, 48'd0}, HALF0_MASKS) : pvid_index0;
    vid_index1 = word_tagged ? index_of({tag_vid, 48'd0}, HALF1_MASKS) : pvid_index1;
    for (int r = 0; r < 4; r++) begin
      vid_rows[r] = word_tagged ? row_of({48'd0, tag_vid, tag_pcp}, ROW_MASKS[r * 504 +: 504]) : pvid_rows[r];
    end
  end

  always_comb begin
    gen = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      if (frame_slot == 3'(k)) begin
        gen = slot_gen[k];
      end
    end
  end

  // request spacing, counted from the last request sent
  localparam int GAP_W = $clog2(SPACING + 1);

  logic [GAP_W-1:0] gap;
  logic             spaced;

  assign spaced = gap == GAP_W'(SPACING);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= GAP_W'(SPACING);
    end else if (request && spaced) begin
      gap <= GAP_W'(1);
    end else if (!spaced) begin
      gap <= gap + GAP_W'(1);
    end
  end

  // request register
  logic       request_clock;
  logic [8:0] vid_index0_held;
  logic [8:0] vid_index1_held;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(request),
    .scan_en(scan_en),
    .gclk(request_clock)
  );

  always_ff @(posedge clk) begin
    sreq_valid <= rst_n && request && spaced;
    header_refused <= rst_n && request && !spaced;
  end

  always_ff @(posedge request_clock) begin
    sreq_slot <= frame_slot;
    sreq_gen <= gen;
    sreq_da <= da;
    sreq_vid <= vid;
    sreq_pcp <= pcp;
    sreq_fdb_index <= {vid_index1 ^ da_index1, vid_index0 ^ da_index0};
    sreq_sf_rows <= vid_rows ^ da_rows;
    header_config <= cfg_accept && word_data[31:16] == ifp_pkg::CFG_ETHERTYPE;
    vid_index0_held <= vid_index0;
    vid_index1_held <= vid_index1;
  end

  // source key, completed in the cycle after the request
  assign header_sa = sa;
  assign header_sa_index = {sa_index1 ^ vid_index1_held, sa_index0 ^ vid_index0_held};

endmodule
