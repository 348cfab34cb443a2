`timescale 1ns / 1ps

module ifp_port_slots_tb;

  localparam int MAX_FRAMES = 256;
  localparam int MAX_BYTES = 256;
  localparam int SLOTS = 6;
  localparam int RESPONSE_DELAY = 12;
  localparam int STALE_DELAY = 6;
  localparam int SCHEDULE = 64;
  localparam logic [15:0] IP_TYPE = 16'h0800;
  localparam logic [15:0] FORWARD_VECTOR = 16'h0002;
  localparam logic [2:0] FORWARD_PRIORITY = 3'd5;
  localparam logic [2:0] STALE_REASON = 3'd4;
  localparam logic [19:0] SHORT_DESC = {3'd0, 1'b1, 16'h0000};
  localparam logic [19:0] FORWARD_DESC = {3'd0, 1'b0, FORWARD_VECTOR};

  // pins
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic [63:0] rx_data = '0;
  logic rx_valid = 1'b0;
  logic rx_sop = 1'b0;
  logic rx_eop = 1'b0;
  logic rx_err = 1'b0;
  logic [2:0] rx_empty = '0;
  logic srsp_valid = 1'b0;
  logic [2:0] srsp_slot = '0;
  logic srsp_gen = 1'b0;
  logic srsp_drop = 1'b0;
  logic [2:0] srsp_reason = '0;
  logic [15:0] srsp_vector = '0;
  logic preg_valid = 1'b0;
  logic preg_addr = 1'b0;
  logic [11:0] preg_data = '0;
  wire [31:0] tx_data;
  wire tx_valid;
  wire tx_sop;
  wire tx_eop;
  wire [1:0] tx_empty;
  wire [32:0] tx_desc;
  wire [4:0] tx_status;
  wire [3:0] scan_out;
  wire sreq_valid;
  wire [2:0] sreq_slot;
  wire sreq_gen;
  wire [47:0] sreq_da;
  wire [11:0] sreq_vid;
  wire [2:0] sreq_pcp;
  wire [17:0] sreq_fdb_index;
  wire [31:0] sreq_sf_rows;
  wire ereq_valid;
  wire [2:0] ereq_slot;
  wire ereq_gen;
  wire ereq_learn;
  wire [47:0] ereq_sa;
  wire [11:0] ereq_vid;
  wire [17:0] ereq_fdb_index;
  wire ereq_meter_hit;
  wire [7:0] ereq_meter;
  wire [13:0] ereq_length;
  wire cfgw_valid;
  wire [31:0] cfgw_data;
  wire cfgw_end;
  wire cfgw_ok;

  ifp_port dut (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_sop(rx_sop),
    .rx_eop(rx_eop),
    .rx_err(rx_err),
    .rx_empty(rx_empty),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_sop(tx_sop),
    .tx_eop(tx_eop),
    .tx_empty(tx_empty),
    .tx_desc(tx_desc),
    .tx_status(tx_status),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .cfg_accept(1'b0),
    .sreq_valid(sreq_valid),
    .sreq_slot(sreq_slot),
    .sreq_gen(sreq_gen),
    .sreq_da(sreq_da),
    .sreq_vid(sreq_vid),
    .sreq_pcp(sreq_pcp),
    .sreq_fdb_index(sreq_fdb_index),
    .sreq_sf_rows(sreq_sf_rows),
    .srsp_valid(srsp_valid),
    .srsp_slot(srsp_slot),
    .srsp_gen(srsp_gen),
    .srsp_vector(srsp_vector),
    .srsp_drop(srsp_drop),
    .srsp_reason(srsp_reason),
    .srsp_stream_hit(1'b0),
    .srsp_stream(9'd0),
    .srsp_prio(FORWARD_PRIORITY),
    .srsp_meter_hit(1'b0),
    .srsp_meter(8'd0),
    .srsp_max_size(14'd0),
    .ereq_valid(ereq_valid),
    .ereq_slot(ereq_slot),
    .ereq_gen(ereq_gen),
    .ereq_learn(ereq_learn),
    .ereq_sa(ereq_sa),
    .ereq_vid(ereq_vid),
    .ereq_fdb_index(ereq_fdb_index),
    .ereq_meter_hit(ereq_meter_hit),
    .ereq_meter(ereq_meter),
    .ereq_length(ereq_length),
    .ersp_valid(1'b0),
    .ersp_slot(3'd0),
    .ersp_gen(1'b0),
    .ersp_colour(2'd0),
    .cfgw_valid(cfgw_valid),
    .cfgw_data(cfgw_data),
    .cfgw_end(cfgw_end),
    .cfgw_ok(cfgw_ok),
    .preg_valid(preg_valid),
    .preg_addr(preg_addr),
    .preg_data(preg_data)
  );

  string test_name = "generation";
  real core_period = 0.853333;
  real rx_period = 2.56;
  bit configured = 1'b0;
  bit checking = 1'b0;
  bit finished = 1'b0;
  bit stimulus_done = 1'b0;

  // frames, in the order the MAC sends them
  logic [7:0] frame_data [MAX_FRAMES][MAX_BYTES];
  int frame_length [MAX_FRAMES];
  bit frame_cut [MAX_FRAMES];
  bit frame_learn [MAX_FRAMES];
  int frame_pair [MAX_FRAMES];
  real frame_start [MAX_FRAMES];
  int frame_count = 0;
  int sent = 0;

  // learning enable as the bench last wrote it
  bit learning = 1'b1;

  task automatic fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s at %0.3f ns", test_name, message, $realtime);
      $finish;
    end
  endtask

  // unique DA and SA per frame, so requests can be matched to their frames
  function automatic int add_frame(int length);
    int f;
    f = frame_count;
    for (int i = 0; i < MAX_BYTES; i++) begin
      frame_data[f][i] = 8'((f * 29 + i * 13 + (i >> 4)) ^ 8'hA6);
    end
    frame_data[f][0] = 8'h02;
    frame_data[f][1] = 8'h00;
    frame_data[f][2] = 8'h5A;
    frame_data[f][3] = 8'h00;
    frame_data[f][4] = 8'h01;
    frame_data[f][5] = 8'(f);
    frame_data[f][6] = 8'h02;
    frame_data[f][7] = 8'h1B;
    frame_data[f][8] = 8'h21;
    frame_data[f][9] = 8'h00;
    frame_data[f][10] = 8'h02;
    frame_data[f][11] = 8'(f);
    frame_data[f][12] = IP_TYPE[15:8];
    frame_data[f][13] = IP_TYPE[7:0];
    frame_length[f] = length;
    frame_cut[f] = 1'b0;
    frame_learn[f] = 1'b0;
    frame_pair[f] = -1;
    frame_count++;
    return f;
  endfunction

  function automatic logic [31:0] word_of(int f, int number);
    logic [31:0] word;
    word = '0;
    for (int i = 0; i < 4; i++) begin
      if (4 * number + i < frame_length[f]) begin
        word[31 - 8 * i -: 8] = frame_data[f][4 * number + i];
      end
    end
    return word;
  endfunction

  function automatic logic [31:0] byte_mask(int f, int number);
    logic [31:0] mask;
    mask = '0;
    for (int i = 0; i < 4; i++) begin
      if (4 * number + i < frame_length[f]) begin
        mask[31 - 8 * i -: 8] = 8'hFF;
      end
    end
    return mask;
  endfunction

  function automatic logic [47:0] da_of(int f);
    return {word_of(f, 0), word_of(f, 1)[31:16]};
  endfunction

  function automatic logic [47:0] sa_of(int f);
    return {word_of(f, 1)[15:0], word_of(f, 2)};
  endfunction

  function automatic bit asks(int f);
    return frame_length[f] > 12;
  endfunction

  // clocks, each edge placed from the start so that rounding does not accumulate
  initial begin
    realtime edge_time;
    edge_time = 0.0;
    wait (configured);
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime) core_clk = ~core_clk;
    end
  end

  initial begin
    realtime edge_time;
    edge_time = 0.11;
    wait (configured);
    forever begin
      edge_time = edge_time + rx_period / 2.0;
      #(edge_time - $realtime) rx_clk = ~rx_clk;
    end
  end

  // MAC
  task automatic mac_idle(int words);
    repeat (words) begin
      @(negedge rx_clk);
      rx_valid = 1'b0;
      rx_sop = 1'b0;
      rx_eop = 1'b0;
      rx_err = 1'b0;
      rx_empty = '0;
      rx_data = '0;
    end
  endtask

  task automatic port_register_write(logic [11:0] value);
    @(negedge core_clk);
    preg_valid = 1'b1;
    preg_addr = 1'b1;
    preg_data = value;
    @(negedge core_clk);
    preg_valid = 1'b0;
  endtask

  // a write at word write_at of the frame sets learning to enable, port left enabled
  task automatic mac_frame(int f, int write_at = -1, bit enable = 1'b1);
    int words;
    words = (frame_length[f] + 7) / 8;
    frame_learn[f] = learning && frame_length[f] >= 64 && !frame_cut[f];
    for (int w = 0; w < words; w++) begin
      @(negedge rx_clk);
      if (!rx_rst_n) begin
        rx_valid = 1'b0;
        rx_sop = 1'b0;
        rx_eop = 1'b0;
        rx_data = '0;
        break;
      end
      if (w == 0) begin
        frame_start[f] = $realtime;
        sent++;
      end
      if (w == write_at) begin
        learning = enable;
        fork
          port_register_write({10'd0, enable, 1'b1});
        join_none
      end
      rx_valid = 1'b1;
      rx_sop = w == 0;
      rx_eop = w == words - 1;
      rx_err = 1'b0;
      rx_empty = w == words - 1 ? 3'(8 * words - frame_length[f]) : 3'd0;
      rx_data = {word_of(f, 2 * w), word_of(f, 2 * w + 1)};
    end
  endtask

  // k frames of one receive word each, which take slots but make no request, ahead of a new frame
  task automatic mac_behind_shorts(int k, int length, output int f, input int write_at = -1, input bit enable = 1'b1);
    for (int i = 0; i < k; i++) begin
      mac_frame(add_frame(8));
    end
    f = add_frame(length);
    mac_frame(f, write_at, enable);
  endtask

  // a frame cut by a reset of its MAC, asserted a time after its first word is driven
  task automatic mac_reset_during(int f, real delay);
    frame_cut[f] = 1'b1;
    fork
      begin
        @(negedge rx_clk);
        #(delay);
        rx_rst_n = 1'b0;
      end
    join_none
    mac_frame(f);
    mac_idle(1);
    #40.0;
    rx_rst_n = 1'b1;
    mac_idle(20);
  endtask

  // stimulus
  initial begin
    int f;
    int a;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "generation";
    end
    void'($value$plusargs("period_ns=%f", core_period));
    if (test_name == "abort") begin
      core_period = 1.28;
      rx_period = 6.4;
    end
    configured = 1'b1;

    repeat (20) @(negedge core_clk);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    checking = 1'b1;
    #100.0;

    if (test_name == "generation") begin
      // a response that carries the generation of the slot's last frame must be ignored
      for (int k = 0; k < SLOTS; k++) begin
        mac_behind_shorts(k, 64, a);
        mac_idle(40);
        for (int i = 0; i < k; i++) begin
          mac_frame(add_frame(8));
        end
        f = add_frame(64);
        frame_pair[f] = a;
        mac_frame(f);
        mac_idle(40);
      end
    end else if (test_name == "learning") begin
      // a write after a frame's header has been captured leaves that frame's learning alone
      for (int k = 0; k < SLOTS; k++) begin
        mac_behind_shorts(k, 200, f, 16, 1'b0);
        mac_idle(4);
        mac_frame(add_frame(64));
        mac_idle(30);
        mac_behind_shorts(k, 200, f, 16, 1'b1);
        mac_idle(4);
        mac_frame(add_frame(64));
        mac_idle(30);
      end
    end else if (test_name == "abort") begin
      // the reset falls at eight points of the receive cycle in each of three words, behind
      // short frames that leave a start word in every fifo entry, which must not open a frame
      // when the reader stops over it; the gaps keep the short frames within the slots
      for (int word = 1; word <= 3; word++) begin
        for (int step = 0; step < 8; step++) begin
          for (int i = 0; i < 8; i++) begin
            mac_frame(add_frame(8));
            mac_idle(1);
          end
          mac_reset_during(add_frame(200), rx_period * (real'(word) + real'(step) / 8.0));
        end
      end

      // every slot is free again
      for (int i = 0; i < SLOTS; i++) begin
        mac_frame(add_frame(8));
      end
      mac_idle(30);
    end else begin
      fail("unknown test");
    end
    mac_idle(1);
    stimulus_done = 1'b1;
  end

  // requests, and responses from a schedule
  bit requested [MAX_FRAMES];
  logic [2:0] request_slot [MAX_FRAMES];
  logic request_gen [MAX_FRAMES];
  bit learned [MAX_FRAMES];
  bit plan_valid [SCHEDULE];
  logic [2:0] plan_slot [SCHEDULE];
  logic plan_gen [SCHEDULE];
  bit plan_stale [SCHEDULE];
  int plan_cycle = 0;
  int stale_sent = 0;

  initial begin
    for (int i = 0; i < SCHEDULE; i++) begin
      plan_valid[i] = 1'b0;
    end
    for (int f = 0; f < MAX_FRAMES; f++) begin
      requested[f] = 1'b0;
      learned[f] = 1'b0;
    end
  end

  function automatic int frame_of_da(logic [47:0] da);
    for (int i = 0; i < frame_count && i < sent + 1; i++) begin
      if (frame_length[i] > 12 && da_of(i) == da) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int frame_of_sa(logic [47:0] sa);
    for (int i = 0; i < frame_count && i < sent + 1; i++) begin
      if (frame_length[i] > 12 && sa_of(i) == sa) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic plan(int delay, logic [2:0] slot, logic gen, bit stale);
    int at;
    at = (plan_cycle + delay) % SCHEDULE;
    if (plan_valid[at]) begin
      fail("two responses planned for one cycle");
    end
    plan_valid[at] = 1'b1;
    plan_slot[at] = slot;
    plan_gen[at] = gen;
    plan_stale[at] = stale;
  endtask

  // the paired frame is the slot's last user only if every frame sent since started
  // after it left and within 32 cycles of this one, so none of them can still hold the slot
  function automatic bit slot_reused(int f, int a);
    if (!requested[a] || request_slot[a] != sreq_slot) begin
      return 1'b0;
    end
    for (int i = a + 1; i < f; i++) begin
      if (frame_start[f] - frame_start[i] > 32.0 * core_period) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(negedge core_clk) begin
    int slot;
    slot = plan_cycle % SCHEDULE;
    srsp_valid = core_rst_n && plan_valid[slot];
    srsp_slot = plan_slot[slot];
    srsp_gen = plan_gen[slot];
    srsp_drop = plan_stale[slot];
    srsp_reason = plan_stale[slot] ? STALE_REASON : 3'd0;
    srsp_vector = plan_stale[slot] ? 16'd0 : FORWARD_VECTOR;
    plan_valid[slot] = 1'b0;
    plan_cycle++;

    if (checking && !finished && sreq_valid) begin
      int f;
      f = frame_of_da(sreq_da);
      if (f < 0) begin
        fail($sformatf("start-of-frame request for unknown DA %h", sreq_da));
      end else if (requested[f] || !asks(f)) begin
        fail($sformatf("start-of-frame request for frame %0d not expected", f));
      end else begin
        requested[f] = 1'b1;
        request_slot[f] = sreq_slot;
        request_gen[f] = sreq_gen;
        if (frame_pair[f] >= 0 && slot_reused(f, frame_pair[f])) begin
          plan(STALE_DELAY, sreq_slot, request_gen[frame_pair[f]], 1'b1);
          stale_sent++;
        end
        plan(RESPONSE_DELAY, sreq_slot, sreq_gen, 1'b0);
      end
    end

    if (checking && !finished && ereq_valid) begin
      int f;
      f = frame_of_sa(ereq_sa);
      if (f < 0) begin
        fail($sformatf("end-of-frame request for unknown SA %h", ereq_sa));
      end else if (learned[f] || !frame_learn[f] || ereq_meter_hit || !ereq_learn) begin
        fail($sformatf("frame %0d: end-of-frame request learn %0b not expected", f, ereq_learn));
      end else if (ereq_length != 14'(frame_length[f])) begin
        fail($sformatf("frame %0d: end-of-frame request length %0d", f, ereq_length));
      end
      learned[f] = 1'b1;
    end
  end

  // east edge, in frame order; a frame cut by a reset ends early with an errored word
  // whose data is not specified
  int out_frame = 0;
  int out_word = 0;
  int cut_frames = 0;

  always @(negedge core_clk) begin
    if (checking && !finished && tx_valid) begin
      int f;
      int words;
      logic [19:0] expected;
      f = out_frame;
      if (f >= sent || f >= frame_count) begin
        fail($sformatf("word %h on the east edge with no frame sent", tx_data));
        f = 0;
      end
      words = (frame_length[f] + 3) / 4;
      if (tx_sop != (out_word == 0)) begin
        fail($sformatf("frame %0d: sop %0b on word %0d", f, tx_sop, out_word));
      end
      if (!(frame_cut[f] && tx_eop) && ((tx_data ^ word_of(f, out_word)) & byte_mask(f, out_word)) != '0) begin
        fail($sformatf("frame %0d: word %0d is %h, expected %h", f, out_word, tx_data, word_of(f, out_word)));
      end
      if (tx_sop) begin
        expected = requested[f] ? FORWARD_DESC : SHORT_DESC;
        if (tx_desc[19:0] != expected || (!expected[16] && tx_desc[32:30] != FORWARD_PRIORITY)) begin
          fail($sformatf("frame %0d: descriptor %h, expected %h", f, tx_desc, expected));
        end
      end
      if (tx_eop != (out_word == words - 1) && !frame_cut[f]) begin
        fail($sformatf("frame %0d: eop %0b on word %0d of %0d", f, tx_eop, out_word, words));
      end
      out_word++;
      if (tx_eop) begin
        if (frame_cut[f]) begin
          if (tx_status[4:3] != 2'b11) begin
            fail($sformatf("cut frame %0d: status %h without error and discard", f, tx_status));
          end
          cut_frames++;
        end else if (tx_status != {frame_length[f] < 64, 4'b0000}) begin
          fail($sformatf("frame %0d: status %h", f, tx_status));
        end else if (tx_empty != 2'(4 * words - frame_length[f])) begin
          fail($sformatf("frame %0d: tx_empty %0d", f, tx_empty));
        end
        out_frame++;
        out_word = 0;
      end
    end
  end

  // end of run
  initial begin
    wait (stimulus_done);
    repeat (200) @(negedge core_clk);
    if (out_frame != frame_count) begin
      fail($sformatf("%0d of %0d frames left the east edge", out_frame, frame_count));
    end
    for (int f = 0; f < frame_count; f++) begin
      if (requested[f] != asks(f) && !frame_cut[f]) begin
        fail($sformatf("frame %0d: start-of-frame request %0b", f, requested[f]));
      end
      if (frame_learn[f] && !learned[f]) begin
        fail($sformatf("frame %0d: no end-of-frame request", f));
      end
    end
    if (test_name == "generation" && stale_sent != SLOTS) begin
      fail($sformatf("a stale response was tried on %0d slots, not %0d", stale_sent, SLOTS));
    end
    if (!finished) begin
      finished = 1'b1;
      $display("frames %0d, cut by a reset %0d, stale responses %0d", out_frame, cut_frames, stale_sent);
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #40000.0;
    fail("watchdog: the run did not finish");
  end

endmodule
