`timescale 1ns / 1ps

module ifp_port_config_tb;

  localparam int MAX_FRAMES = 32;
  localparam int MAX_BYTES = 128;
  localparam int RESPONSE_DELAY = 12;
  localparam logic [15:0] CONFIG_TYPE = 16'h88B5;
  localparam logic [15:0] VLAN_TYPE = 16'h8100;
  localparam logic [15:0] IP_TYPE = 16'h0800;
  localparam logic [15:0] FORWARD_VECTOR = 16'h0002;
  localparam logic [2:0] FORWARD_PRIORITY = 3'd5;
  localparam logic [11:0] DEFAULT_PVID = 12'd1;
  localparam logic [2:0] TAG_PCP = 3'd3;
  localparam logic [11:0] TAG_VID = 12'h123;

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
    .cfg_accept(1'b1),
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
    .srsp_vector(FORWARD_VECTOR),
    .srsp_drop(1'b0),
    .srsp_reason(3'd0),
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
    .preg_valid(1'b0),
    .preg_addr(1'b0),
    .preg_data(12'd0)
  );

  string test_name = "config";
  real core_period = 0.853333;
  real rx_period = 2.56;
  bit checking = 1'b0;
  bit finished = 1'b0;

  // frames
  logic [7:0] frame_data [MAX_FRAMES][MAX_BYTES];
  int frame_length [MAX_FRAMES];
  int frame_gap [MAX_FRAMES];
  bit frame_error [MAX_FRAMES];
  bit frame_config [MAX_FRAMES];
  bit frame_tagged [MAX_FRAMES];
  int frame_count = 0;

  task automatic fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s at %0.3f ns", test_name, message, $realtime);
      $finish;
    end
  endtask

  // unique DA and SA per frame, so requests can be matched to their frames
  task automatic add_frame(logic [15:0] type_field, int length, bit error, int gap);
    int f;
    f = frame_count;
    for (int i = 0; i < MAX_BYTES; i++) begin
      frame_data[f][i] = 8'((f * 37 + i * 11 + (i >> 3)) ^ 8'h5C);
    end
    frame_data[f][0] = 8'h02;
    frame_data[f][1] = 8'h00;
    frame_data[f][2] = 8'h5A;
    frame_data[f][3] = 8'(f);
    frame_data[f][6] = 8'h00;
    frame_data[f][7] = 8'h1B;
    frame_data[f][8] = 8'h21;
    frame_data[f][9] = 8'(f);
    frame_data[f][12] = type_field[15:8];
    frame_data[f][13] = type_field[7:0];
    if (type_field == VLAN_TYPE) begin
      frame_data[f][14] = {TAG_PCP, 1'b0, TAG_VID[11:8]};
      frame_data[f][15] = TAG_VID[7:0];
      frame_data[f][16] = CONFIG_TYPE[15:8];
      frame_data[f][17] = CONFIG_TYPE[7:0];
    end
    frame_length[f] = length;
    frame_gap[f] = gap;
    frame_error[f] = error;
    frame_config[f] = length > 12 && type_field == CONFIG_TYPE;
    frame_tagged[f] = length > 12 && type_field == VLAN_TYPE;
    frame_count++;
  endtask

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

  function automatic bit runt(int f);
    return frame_length[f] < 64;
  endfunction

  // learn needs a clean, full-size, non-configuration frame
  function automatic bit must_learn(int f);
    return frame_length[f] >= 64 && !frame_error[f] && !frame_config[f];
  endfunction

  // a 0x88B5 frame of the wrong length may or may not count as a configuration frame for learning
  function automatic bit may_learn(int f);
    return must_learn(f) || (frame_config[f] && frame_length[f] > 64 && !frame_error[f]);
  endfunction

  // stimulus
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "config";
    end
    void'($value$plusargs("period_ns=%f", core_period));

    add_frame(CONFIG_TYPE, 64, 1'b0, 4);
    add_frame(IP_TYPE, 4, 1'b0, 0);
    add_frame(CONFIG_TYPE, 64, 1'b0, 12);
    add_frame(IP_TYPE, 8, 1'b0, 0);
    add_frame(CONFIG_TYPE, 64, 1'b0, 12);
    add_frame(IP_TYPE, 12, 1'b0, 0);

    add_frame(CONFIG_TYPE, 68, 1'b0, 12);
    add_frame(IP_TYPE, 8, 1'b0, 0);
    add_frame(CONFIG_TYPE, 60, 1'b0, 12);
    add_frame(CONFIG_TYPE, 64, 1'b1, 12);
    add_frame(IP_TYPE, 12, 1'b0, 0);

    add_frame(IP_TYPE, 64, 1'b0, 12);
    add_frame(IP_TYPE, 4, 1'b0, 0);
    add_frame(VLAN_TYPE, 68, 1'b0, 12);
    add_frame(IP_TYPE, 12, 1'b0, 0);

    add_frame(CONFIG_TYPE, 64, 1'b0, 12);
    add_frame(CONFIG_TYPE, 64, 1'b0, 0);
    add_frame(CONFIG_TYPE, 64, 1'b0, 0);
    add_frame(IP_TYPE, 4, 1'b0, 0);
    add_frame(IP_TYPE, 72, 1'b0, 12);
    add_frame(CONFIG_TYPE, 64, 1'b0, 0);
    add_frame(IP_TYPE, 8, 1'b0, 0);
  end

  // clocks, each edge placed from the start so that rounding does not accumulate
  initial begin
    realtime edge_time;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime) core_clk = ~core_clk;
    end
  end

  initial begin
    realtime edge_time;
    edge_time = 0.11;
    forever begin
      edge_time = edge_time + rx_period / 2.0;
      #(edge_time - $realtime) rx_clk = ~rx_clk;
    end
  end

  // resets
  initial begin
    repeat (20) @(negedge core_clk);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    checking = 1'b1;
  end

  // MAC
  int sent = 0;
  int config_sent = 0;
  int config_queue [MAX_FRAMES];

  initial begin
    wait (core_rst_n && frame_count > 0);
    #100.0;
    for (int f = 0; f < frame_count; f++) begin
      int words;
      words = (frame_length[f] + 7) / 8;
      repeat (frame_gap[f]) begin
        @(negedge rx_clk);
        rx_valid = 1'b0;
        rx_sop = 1'b0;
        rx_eop = 1'b0;
        rx_err = 1'b0;
        rx_empty = '0;
        rx_data = '0;
      end
      if (frame_config[f]) begin
        config_queue[config_sent] = f;
        config_sent++;
      end
      for (int w = 0; w < words; w++) begin
        @(negedge rx_clk);
        rx_valid = 1'b1;
        rx_sop = w == 0;
        rx_eop = w == words - 1;
        rx_err = w == words - 1 && frame_error[f];
        rx_empty = w == words - 1 ? 3'(8 * words - frame_length[f]) : 3'd0;
        rx_data = {word_of(f, 2 * w), word_of(f, 2 * w + 1)};
      end
      sent++;
    end
    @(negedge rx_clk);
    rx_valid = 1'b0;
    rx_sop = 1'b0;
    rx_eop = 1'b0;
    rx_err = 1'b0;
    rx_empty = '0;
    rx_data = '0;
  end

  // start-of-frame responses, 13 cycles after the request at the pins
  logic pipe_valid [RESPONSE_DELAY];
  logic [2:0] pipe_slot [RESPONSE_DELAY];
  logic pipe_gen [RESPONSE_DELAY];
  bit requested [MAX_FRAMES];
  bit learned [MAX_FRAMES];

  initial begin
    for (int i = 0; i < RESPONSE_DELAY; i++) begin
      pipe_valid[i] = 1'b0;
      pipe_slot[i] = '0;
      pipe_gen[i] = 1'b0;
    end
    for (int f = 0; f < MAX_FRAMES; f++) begin
      requested[f] = 1'b0;
      learned[f] = 1'b0;
    end
  end

  always @(negedge core_clk) begin
    srsp_valid = pipe_valid[RESPONSE_DELAY - 1];
    srsp_slot = pipe_slot[RESPONSE_DELAY - 1];
    srsp_gen = pipe_gen[RESPONSE_DELAY - 1];
    for (int i = RESPONSE_DELAY - 1; i > 0; i--) begin
      pipe_valid[i] = pipe_valid[i - 1];
      pipe_slot[i] = pipe_slot[i - 1];
      pipe_gen[i] = pipe_gen[i - 1];
    end
    pipe_valid[0] = core_rst_n && sreq_valid;
    pipe_slot[0] = sreq_slot;
    pipe_gen[0] = sreq_gen;
  end

  // lookup requests
  always @(negedge core_clk) begin
    if (checking && !finished && sreq_valid) begin
      int f;
      f = -1;
      for (int i = 0; i < sent + 1 && i < frame_count; i++) begin
        if (frame_length[i] > 12 && da_of(i) == sreq_da) begin
          f = i;
        end
      end
      if (f < 0) begin
        fail($sformatf("start-of-frame request for unknown DA %h", sreq_da));
      end else if (requested[f]) begin
        fail($sformatf("second start-of-frame request for frame %0d", f));
      end else if (sreq_vid != (frame_tagged[f] ? TAG_VID : DEFAULT_PVID)
                   || sreq_pcp != (frame_tagged[f] ? TAG_PCP : 3'd0)) begin
        fail($sformatf("frame %0d: request VID %h PCP %0d", f, sreq_vid, sreq_pcp));
      end
      requested[f] = 1'b1;
    end
  end

  always @(negedge core_clk) begin
    if (checking && !finished && ereq_valid) begin
      int f;
      f = -1;
      for (int i = 0; i < sent + 1 && i < frame_count; i++) begin
        if (frame_length[i] > 12 && sa_of(i) == ereq_sa) begin
          f = i;
        end
      end
      if (f < 0) begin
        fail($sformatf("end-of-frame request for unknown SA %h", ereq_sa));
      end else if (learned[f] || !may_learn(f) || ereq_meter_hit) begin
        fail($sformatf("end-of-frame request for frame %0d not expected", f));
      end else if (!ereq_learn || ereq_length != 14'(frame_length[f])) begin
        fail($sformatf("frame %0d: end-of-frame request learn %0b length %0d", f, ereq_learn, ereq_length));
      end
      learned[f] = 1'b1;
    end
  end

  // configuration words
  int config_done = 0;
  int config_word = 0;

  always @(negedge core_clk) begin
    if (checking && !finished) begin
      int f;
      f = config_done < config_sent ? config_queue[config_done] : -1;
      if (cfgw_ok && !cfgw_end) begin
        fail("cfgw_ok without cfgw_end");
      end
      if (cfgw_valid) begin
        if (f < 0) begin
          fail($sformatf("configuration word %h outside a configuration frame", cfgw_data));
        end else if (config_word >= 5) begin
          fail($sformatf("frame %0d: more than five configuration words", f));
        end else if (cfgw_data != word_of(f, 4 + config_word)) begin
          fail($sformatf("frame %0d: w%0d is %h, expected %h", f, 4 + config_word, cfgw_data,
                         word_of(f, 4 + config_word)));
        end
        config_word++;
      end
      if (cfgw_end) begin
        if (f < 0) begin
          fail("cfgw_end after a frame that is not a configuration frame");
        end else if (config_word != 5) begin
          fail($sformatf("frame %0d: cfgw_end after %0d configuration words", f, config_word));
        end else if (cfgw_ok != (frame_length[f] == 64 && !frame_error[f])) begin
          fail($sformatf("frame %0d: cfgw_ok %0b for %0d bytes, error %0b", f, cfgw_ok, frame_length[f],
                         frame_error[f]));
        end
        config_done++;
        config_word = 0;
      end
    end
  end

  // east edge, in frame order
  int out_frame = 0;
  int out_word = 0;

  always @(negedge core_clk) begin
    if (checking && !finished && tx_valid) begin
      int f;
      int words;
      logic [19:0] expected;
      logic [4:0] status;
      f = out_frame;
      if (f >= sent + 1 || f >= frame_count) begin
        fail($sformatf("word %h on the east edge with no frame sent", tx_data));
        f = 0;
      end
      words = (frame_length[f] + 3) / 4;
      if (tx_sop != (out_word == 0)) begin
        fail($sformatf("frame %0d: sop %0b on word %0d", f, tx_sop, out_word));
      end
      if (((tx_data ^ word_of(f, out_word)) & byte_mask(f, out_word)) != '0) begin
        fail($sformatf("frame %0d: word %0d is %h, expected %h", f, out_word, tx_data, word_of(f, out_word)));
      end
      if (tx_sop) begin
        if (frame_length[f] <= 12) begin
          expected = {3'd0, 1'b1, 16'h0000};
        end else if (frame_config[f]) begin
          expected = {3'd6, 1'b1, 16'h0000};
        end else begin
          expected = {3'd0, 1'b0, FORWARD_VECTOR};
        end
        if (tx_desc[19:0] != expected || (!expected[16] && (tx_desc[20] || tx_desc[32:30] != FORWARD_PRIORITY))) begin
          fail($sformatf("frame %0d: descriptor %h", f, tx_desc));
        end
      end
      if (tx_eop != (out_word == words - 1)) begin
        fail($sformatf("frame %0d: eop %0b on word %0d of %0d", f, tx_eop, out_word, words));
      end
      out_word++;
      if (tx_eop) begin
        status = {runt(f), frame_error[f], 3'b000};
        if (tx_status != status) begin
          fail($sformatf("frame %0d: status %h, expected %h", f, tx_status, status));
        end
        if (tx_empty != 2'(4 * words - frame_length[f])) begin
          fail($sformatf("frame %0d: tx_empty %0d", f, tx_empty));
        end
        out_frame++;
        out_word = 0;
      end
    end
  end

  // end of run
  initial begin
    wait (frame_count > 0 && sent == frame_count);
    repeat (200) @(negedge core_clk);
    if (config_done != config_sent) begin
      fail($sformatf("%0d of %0d configuration frames ended on the bus", config_done, config_sent));
    end
    if (out_frame != frame_count) begin
      fail($sformatf("%0d of %0d frames left the east edge", out_frame, frame_count));
    end
    for (int f = 0; f < frame_count; f++) begin
      if (requested[f] != (frame_length[f] > 12)) begin
        fail($sformatf("frame %0d: start-of-frame request %0b", f, requested[f]));
      end
      if (must_learn(f) && !learned[f]) begin
        fail($sformatf("frame %0d: no end-of-frame request", f));
      end
    end
    if (!finished) begin
      finished = 1'b1;
      $display("configuration frames %0d, frames %0d", config_done, out_frame);
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #20000.0;
    fail("watchdog: the run did not finish");
  end

endmodule
