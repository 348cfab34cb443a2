package ifp_pkg;

  // frame and key widths
  localparam int MAC_W = 48;
  localparam int VID_W = 12;
  localparam int LEN_W = 14;
  localparam int FDB_KEY_W = 60;
  localparam int FDB_UPPER_W = 51;
  localparam int FDB_INDEX_W = 9;
  localparam int SF_KEY_W = 63;
  localparam int SF_ROW_W = 8;
  localparam int SLOT_W = 3;
  localparam int PORT_W = 4;
  localparam int VECTOR_W = 16;
  localparam int DESC_W = 33;
  localparam int STATUS_W = 5;

  // local experimental EtherType of configuration frames
  localparam logic [15:0] CFG_ETHERTYPE = 16'h88B5;
  localparam logic [15:0] CTAG_TPID = 16'h8100;
  localparam int MIN_FRAME_BYTES = 64;

  // drop reasons in the descriptor
  localparam logic [2:0] REASON_NONE = 3'd0;
  localparam logic [2:0] REASON_DISABLED = 3'd1;
  localparam logic [2:0] REASON_NO_SLOT = 3'd2;
  localparam logic [2:0] REASON_VLAN = 3'd3;
  localparam logic [2:0] REASON_GATE = 3'd4;
  localparam logic [2:0] REASON_NO_DEST = 3'd5;
  localparam logic [2:0] REASON_CONFIG = 3'd6;
  localparam logic [2:0] REASON_LATE = 3'd7;

  // meter colours
  localparam logic [1:0] COLOUR_GREEN = 2'd0;
  localparam logic [1:0] COLOUR_YELLOW = 2'd1;
  localparam logic [1:0] COLOUR_RED = 2'd2;

  // configuration tables
  localparam logic [3:0] TABLE_FDB = 4'd0;
  localparam logic [3:0] TABLE_SF = 4'd1;
  localparam logic [3:0] TABLE_METER_PARAM = 4'd2;
  localparam logic [3:0] TABLE_METER_STATE = 4'd3;
  localparam logic [3:0] TABLE_VLAN = 4'd4;
  localparam logic [3:0] TABLE_GCL = 4'd5;
  localparam logic [3:0] TABLE_PORT_REG = 4'd6;
  localparam logic [3:0] TABLE_GLOBAL = 4'd7;
  localparam logic [3:0] TABLE_CLEAR = 4'd8;

  // global register addresses
  localparam logic [15:0] GLOBAL_CONTROL = 16'h0000;
  localparam logic [15:0] GLOBAL_AGING_STEP = 16'h0001;
  localparam logic [15:0] GLOBAL_GATE_CONTROL = 16'h0008;
  localparam logic [15:0] GLOBAL_GATE_BASE = 16'h0010;

  // hash polynomials, low bits below the leading term
  localparam logic [8:0] FDB_POLY_HALF0 = 9'h011;
  localparam logic [8:0] FDB_POLY_HALF1 = 9'h161;
  localparam logic [7:0] SF_POLY_BANK0_A = 8'h07;
  localparam logic [7:0] SF_POLY_BANK0_B = 8'h1D;
  localparam logic [7:0] SF_POLY_BANK1_A = 8'h2F;
  localparam logic [7:0] SF_POLY_BANK1_B = 8'h9B;

  // crc over the key's upper bits, first bit is the most significant, zero start, no final xor
  function automatic logic [8:0] crc9(input logic [FDB_UPPER_W-1:0] data, input logic [8:0] poly);
    logic [8:0] state;
    logic feedback;
    state = '0;
    for (int i = FDB_UPPER_W - 1; i >= 0; i--) begin
      feedback = state[8] ^ data[i];
      state = {state[7:0], 1'b0};
      if (feedback) begin
        state = state ^ poly;
      end
    end
    return state;
  endfunction

  function automatic logic [7:0] crc8(input logic [SF_KEY_W-1:0] data, input logic [7:0] poly);
    logic [7:0] state;
    logic feedback;
    state = '0;
    for (int i = SF_KEY_W - 1; i >= 0; i--) begin
      feedback = state[7] ^ data[i];
      state = {state[6:0], 1'b0};
      if (feedback) begin
        state = state ^ poly;
      end
    end
    return state;
  endfunction

  // fdb index of one half: low key bits xor a crc of the upper ones
  function automatic logic [8:0] fdb_index(input logic [FDB_KEY_W-1:0] key, input logic [8:0] poly);
    return key[8:0] ^ crc9(key[FDB_KEY_W-1:9], poly);
  endfunction

endpackage
