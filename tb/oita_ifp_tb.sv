`timescale 1ns / 1ps

module oita_ifp_tb;

  localparam int MAX_FRAMES = 2048;
  localparam int MAX_EVENTS = 64;
  localparam int MAX_WORDS = 4100;
  localparam int HISTORY = 16;
  localparam real LATENCY_SPREAD_LIMIT = 4.0;
  localparam real FIGURE_LIMIT = 16.0;
  localparam int SLOTS = 6;
  localparam int REQUEST_SPACING = 8;
  localparam logic [19:0] REFUSED_DESC = {3'd2, 1'b1, 16'h0000};
  localparam logic [19:0] SHORT_DESC = {3'd0, 1'b1, 16'h0000};

  localparam int FATE_MUST = 0;
  localparam int FATE_MAY_WHOLE = 1;
  localparam int FATE_MAY_ANY = 2;
  localparam int FATE_LOST = 3;

  localparam int JUDGED_WHOLE = 0;
  localparam int JUDGED_CUT = 1;
  localparam int JUDGED_NO = 2;

  localparam int SETUP_TOD = 0;
  localparam int SETUP_SELECT = 1;
  localparam int SETUP_RX_PERIOD = 2;
  localparam int SETUP_END = 6;
  localparam int SETUP_WATCHDOG = 7;
  localparam int SETUP_FLAGS = 8;
  localparam int SETUP_GROUPS = 9;
  localparam int SETUP_RELEASE = 10;
  localparam int SETUP_FRAMES = 11;
  localparam int SETUP_EVENTS = 15;

  // one line of a port file, as model/gen_cases.py writes it
  typedef struct packed {
    logic [31:0] start;
    logic [13:0] length;
    logic error;
    logic [2:0] fate;
    logic [7:0] group;
    logic figure;
    logic latency;
    logic [1:0] unused_flags;
    logic request_known;
    logic request_refused;
    logic [287:0] header;
    logic [15:0] seed;
    logic [32:0] descriptor;
    logic [32:0] descriptor_mask;
    logic [4:0] status;
    logic [4:0] status_mask;
    logic [67:0] unused;
  } frame_record_t;

  typedef struct packed {
    logic [31:0] time_ns;
    logic [7:0] kind;
    logic [7:0] port;
    logic [79:0] value;
  } event_record_t;

  typedef struct packed {
    logic [7:0] group;
    logic [15:0] green;
    logic [15:0] yellow;
    logic [15:0] red;
    logic [7:0] unused;
  } group_record_t;

  // pins
  logic core_hi_clk = 1'b0;
  logic core_lo_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [3:0] rx_clk = 4'b0;
  logic core_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'b0;
  logic core_clk_sel = 1'b0;
  logic [47:0] tod = '0;
  logic [63:0] rx_data [4];
  logic [3:0] rx_valid = 4'b0;
  logic [3:0] rx_sop = 4'b0;
  logic [3:0] rx_eop = 4'b0;
  logic [3:0] rx_err = 4'b0;
  logic [2:0] rx_empty [4];
  wire [31:0] tx_data [4];
  wire [3:0] tx_valid;
  wire [3:0] tx_sop;
  wire [3:0] tx_eop;
  wire [1:0] tx_empty [4];
  wire [32:0] tx_desc [4];
  wire [4:0] tx_status [4];
  wire [19:0] scan_out;

  oita_ifp dut (
    .core_hi_clk(core_hi_clk),
    .core_lo_clk(core_lo_clk),
    .core_clk_sel(core_clk_sel),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'b0),
    .scan_out(scan_out),
    .tod(tod),
    .rx_clk_0(rx_clk[0]),
    .rx_rst_n_0(rx_rst_n[0]),
    .rx_data_0(rx_data[0]),
    .rx_valid_0(rx_valid[0]),
    .rx_sop_0(rx_sop[0]),
    .rx_eop_0(rx_eop[0]),
    .rx_err_0(rx_err[0]),
    .rx_empty_0(rx_empty[0]),
    .rx_clk_1(rx_clk[1]),
    .rx_rst_n_1(rx_rst_n[1]),
    .rx_data_1(rx_data[1]),
    .rx_valid_1(rx_valid[1]),
    .rx_sop_1(rx_sop[1]),
    .rx_eop_1(rx_eop[1]),
    .rx_err_1(rx_err[1]),
    .rx_empty_1(rx_empty[1]),
    .rx_clk_2(rx_clk[2]),
    .rx_rst_n_2(rx_rst_n[2]),
    .rx_data_2(rx_data[2]),
    .rx_valid_2(rx_valid[2]),
    .rx_sop_2(rx_sop[2]),
    .rx_eop_2(rx_eop[2]),
    .rx_err_2(rx_err[2]),
    .rx_empty_2(rx_empty[2]),
    .rx_clk_3(rx_clk[3]),
    .rx_rst_n_3(rx_rst_n[3]),
    .rx_data_3(rx_data[3]),
    .rx_valid_3(rx_valid[3]),
    .rx_sop_3(rx_sop[3]),
    .rx_eop_3(rx_eop[3]),
    .rx_err_3(rx_err[3]),
    .rx_empty_3(rx_empty[3]),
    .tx_data_0(tx_data[0]),
    .tx_valid_0(tx_valid[0]),
    .tx_sop_0(tx_sop[0]),
    .tx_eop_0(tx_eop[0]),
    .tx_empty_0(tx_empty[0]),
    .tx_desc_0(tx_desc[0]),
    .tx_status_0(tx_status[0]),
    .tx_data_1(tx_data[1]),
    .tx_valid_1(tx_valid[1]),
    .tx_sop_1(tx_sop[1]),
    .tx_eop_1(tx_eop[1]),
    .tx_empty_1(tx_empty[1]),
    .tx_desc_1(tx_desc[1]),
    .tx_status_1(tx_status[1]),
    .tx_data_2(tx_data[2]),
    .tx_valid_2(tx_valid[2]),
    .tx_sop_2(tx_sop[2]),
    .tx_eop_2(tx_eop[2]),
    .tx_empty_2(tx_empty[2]),
    .tx_desc_2(tx_desc[2]),
    .tx_status_2(tx_status[2]),
    .tx_data_3(tx_data[3]),
    .tx_valid_3(tx_valid[3]),
    .tx_sop_3(tx_sop[3]),
    .tx_eop_3(tx_eop[3]),
    .tx_empty_3(tx_empty[3]),
    .tx_desc_3(tx_desc[3]),
    .tx_status_3(tx_status[3])
  );

  // run description
  string test_name = "";
  real core_hi_period = 0.853333;
  real core_lo_period = 1.28;
  real rx_period [4];
  logic [63:0] setup [32];
  event_record_t events [MAX_EVENTS];
  group_record_t groups [16];
  frame_record_t frames [4 * MAX_FRAMES];
  int frame_count [4];
  int event_count = 0;
  int group_count = 0;
  logic [47:0] tod_start = '0;
  real end_time = 0.0;
  real watchdog_time = 0.0;
  bit figure_wanted = 1'b0;
  bit loaded = 1'b0;
  bit checking = 1'b0;
  bit finished = 1'b0;
  bit select = 1'b0;

  // receive side
  bit mac_busy [4];
  int mac_next [4];
  int mac_word [4];
  frame_record_t mac_record [4];
  real rx_start [4][MAX_FRAMES];
  real rx_period_used [4][MAX_FRAMES];

  // east side
  logic [31:0] out_data [4][MAX_WORDS];
  real out_time [4][MAX_WORDS];
  int out_count [4];
  bit out_open [4];
  bit out_reset [4];
  logic [32:0] out_desc [4];
  logic [4:0] out_status [4];
  logic [1:0] out_empty [4];
  real out_sop_time [4];
  bit out_select [4];
  int expect_index [4];

  // slot occupancy, latency, figure and colour counts
  real history_last [4][HISTORY];
  bit history_slot [4][HISTORY];
  int history_position [4];
  real latency_low [2];
  real latency_high [2];
  int latency_samples [2];
  real figure_sop [4][MAX_FRAMES];
  real figure_rx [4][MAX_FRAMES];
  bit figure_whole [4][MAX_FRAMES];
  int figure_count [4];
  int colour_count [16][3];
  int tally [4][3];
  int refusals [4];
  int spacing_refusals [4];
  real request_time [4];
  bit out_close [4];
  longint cycles = 0;

  function automatic frame_record_t record_of(int port, int index);
    return frames[port * MAX_FRAMES + index];
  endfunction

  function automatic int length_of(frame_record_t record);
    return int'(record.length);
  endfunction

  function automatic int fate_of(frame_record_t record);
    return int'(record.fate);
  endfunction

  // bytes 0 to 35 are carried in the record, the rest follow from the seed
  function automatic logic [7:0] frame_byte(frame_record_t record, int index);
    logic [31:0] sum;
    if (index < 36) begin
      return record.header[287 - 8 * index -: 8];
    end
    sum = 32'(record.seed[7:0]) + 32'(7 * index) + 32'(index >> 8);
    return sum[7:0] ^ record.seed[15:8];
  endfunction

  function automatic logic [63:0] rx_word(frame_record_t record, int number);
    logic [63:0] word;
    int length;
    length = length_of(record);
    word = '0;
    for (int i = 0; i < 8; i++) begin
      if (8 * number + i < length) begin
        word[63 - 8 * i -: 8] = frame_byte(record, 8 * number + i);
      end
    end
    return word;
  endfunction

  function automatic logic [31:0] tx_word(frame_record_t record, int number);
    logic [31:0] word;
    int length;
    length = length_of(record);
    word = '0;
    for (int i = 0; i < 4; i++) begin
      if (4 * number + i < length) begin
        word[31 - 8 * i -: 8] = frame_byte(record, 4 * number + i);
      end
    end
    return word;
  endfunction

  function automatic real core_period();
    return select ? core_lo_period : core_hi_period;
  endfunction

  task automatic fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s at %0.3f ns", test_name, message, $realtime);
      $finish;
    end
  endtask

  // load
  initial begin
    string folder;
    real period_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_hi_period = period_ns;
    end
    folder = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < 32; i++) begin
      setup[i] = '0;
    end
    for (int i = 0; i < 16; i++) begin
      groups[i] = '0;
      for (int c = 0; c < 3; c++) begin
        colour_count[i][c] = 0;
      end
    end
    for (int i = 0; i < 4 * MAX_FRAMES; i++) begin
      frames[i] = '0;
    end
    $readmemh({folder, "setup.hex"}, setup);
    $readmemh({folder, "events.hex"}, events);
    $readmemh({folder, "groups.hex"}, groups);
    for (int p = 0; p < 4; p++) begin
      $readmemh({folder, $sformatf("port%0d.hex", p)}, frames, p * MAX_FRAMES);
    end

    tod_start = setup[SETUP_TOD][47:0];
    select = setup[SETUP_SELECT][0];
    core_clk_sel = setup[SETUP_SELECT][0];
    for (int p = 0; p < 4; p++) begin
      rx_period[p] = real'(setup[SETUP_RX_PERIOD + p]) / 1000.0;
      frame_count[p] = int'(setup[SETUP_FRAMES + p]);
      if (frame_count[p] > MAX_FRAMES) begin
        fail($sformatf("port %0d has %0d frames, more than the bench holds", p, frame_count[p]));
      end
    end
    end_time = real'(setup[SETUP_END]);
    watchdog_time = real'(setup[SETUP_WATCHDOG]);
    figure_wanted = setup[SETUP_FLAGS][1];
    group_count = int'(setup[SETUP_GROUPS]);
    event_count = int'(setup[SETUP_EVENTS]);
    if (end_time == 0.0 || rx_period[0] == 0.0) begin
      fail({"no stimulus in ", folder});
    end
    loaded = 1'b1;
  end

  // clocks, each edge placed from the start so that rounding does not accumulate
  initial begin
    realtime edge_time;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + core_hi_period / 2.0;
      #(edge_time - $realtime) core_hi_clk = ~core_hi_clk;
    end
  end

  initial begin
    realtime edge_time;
    edge_time = 0.173;
    forever begin
      edge_time = edge_time + core_lo_period / 2.0;
      #(edge_time - $realtime) core_lo_clk = ~core_lo_clk;
    end
  end

  initial begin
    forever begin
      #5.0 scan_clk = ~scan_clk;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : receive_clock
    initial begin
      realtime edge_time;
      edge_time = 0.11 + 0.37 * p;
      wait (loaded);
      forever begin
        edge_time = edge_time + rx_period[p] / 2.0;
        #(edge_time - $realtime) rx_clk[p] = ~rx_clk[p];
      end
    end
  end

  // resets, clock select and receive rates
  initial begin
    real release_time;
    wait (loaded);
    release_time = real'(setup[SETUP_RELEASE]);
    #(release_time - $realtime);
    core_rst_n = 1'b1;
    rx_rst_n = 4'hF;
  end

  initial begin
    #80.0 checking = 1'b1;
  end

  initial begin
    real event_time;
    int kind;
    int port;
    logic [79:0] value;
    wait (loaded);
    for (int i = 0; i < event_count; i++) begin
      event_time = real'(events[i].time_ns);
      kind = int'(events[i].kind);
      port = int'(events[i].port);
      value = events[i].value;
      if (event_time > $realtime) begin
        #(event_time - $realtime);
      end
      case (kind)
        1: begin
          core_rst_n = value[0];
          if (!value[0]) begin
            for (int p = 0; p < 4; p++) begin
              out_reset[p] = 1'b1;
              request_time[p] = -1.0e9;
            end
          end
        end
        2: rx_rst_n[port] = value[0];
        3: begin
          core_clk_sel = value[0];
          select = value[0];
        end
        4: rx_period[port] = real'(value) / 1000.0;
        default: fail($sformatf("unknown event kind %0d", kind));
      endcase
    end
  end

  // time of day, advanced on the selected core clock
  task automatic advance_tod();
    logic [63:0] now;
    now = 64'(tod_start) + 64'($rtoi($realtime));
    tod <= now[47:0];
  endtask

  always @(negedge core_hi_clk) begin
    if (!select) begin
      advance_tod();
      sample();
    end
  end

  always @(negedge core_lo_clk) begin
    if (select) begin
      advance_tod();
      sample();
    end
  end

  // MACs
  for (genvar p = 0; p < 4; p++) begin : mac
    initial begin
      mac_busy[p] = 1'b0;
      mac_next[p] = 0;
      mac_word[p] = 0;
      rx_data[p] = '0;
      rx_empty[p] = '0;
    end

    always @(negedge rx_clk[p]) begin
      frame_record_t record;
      int length;
      int words;
      if (loaded && !mac_busy[p] && mac_next[p] < frame_count[p]) begin
        record = record_of(p, mac_next[p]);
        if ($realtime >= real'(record.start)) begin
          mac_record[p] = record;
          mac_busy[p] = 1'b1;
          mac_word[p] = 0;
          rx_start[p][mac_next[p]] = $realtime;
          rx_period_used[p][mac_next[p]] = rx_period[p];
          mac_next[p] = mac_next[p] + 1;
        end
      end
      if (mac_busy[p]) begin
        length = length_of(mac_record[p]);
        words = (length + 7) / 8;
        rx_data[p] <= rx_word(mac_record[p], mac_word[p]);
        rx_valid[p] <= 1'b1;
        rx_sop[p] <= mac_word[p] == 0;
        rx_eop[p] <= mac_word[p] == words - 1;
        rx_err[p] <= mac_word[p] == words - 1 && mac_record[p].error;
        rx_empty[p] <= mac_word[p] == words - 1 ? 3'(8 * words - length) : 3'd0;
        mac_word[p] = mac_word[p] + 1;
        if (mac_word[p] == words) begin
          mac_busy[p] = 1'b0;
        end
      end else begin
        rx_data[p] <= '0;
        rx_valid[p] <= 1'b0;
        rx_sop[p] <= 1'b0;
        rx_eop[p] <= 1'b0;
        rx_err[p] <= 1'b0;
        rx_empty[p] <= '0;
      end
    end
  end

  // east side sampling
  task automatic sample();
    if (!loaded) begin
      return;
    end
    if (core_rst_n) begin
      cycles++;
    end
    if (!checking || finished) begin
      return;
    end
    for (int p = 0; p < 4; p++) begin
      sample_port(p);
    end
  endtask

  task automatic sample_port(int p);
    if (!tx_valid[p]) begin
      if (tx_desc[p] != '0 || tx_status[p] != '0) begin
        fail($sformatf("port %0d: descriptor %h or status %h without a valid word", p, tx_desc[p], tx_status[p]));
      end
      return;
    end
    if (tx_sop[p]) begin
      if (out_open[p]) begin
        if (out_reset[p]) begin
          finish_frame(p, 1'b0);
        end else begin
          fail($sformatf("port %0d: start of frame before the end of the last one (%0d words)", p, out_count[p]));
          return;
        end
      end
      out_open[p] = 1'b1;
      out_reset[p] = 1'b0;
      out_count[p] = 0;
      out_desc[p] = tx_desc[p];
      out_sop_time[p] = $realtime;
      out_select[p] = select;
    end else if (tx_desc[p] != '0) begin
      fail($sformatf("port %0d: descriptor %h away from a start of frame", p, tx_desc[p]));
      return;
    end
    if (!out_open[p]) begin
      fail($sformatf("port %0d: word %h outside a frame", p, tx_data[p]));
      return;
    end
    if (out_count[p] >= MAX_WORDS) begin
      fail($sformatf("port %0d: frame longer than %0d words", p, MAX_WORDS));
      return;
    end
    out_data[p][out_count[p]] = tx_data[p];
    out_time[p][out_count[p]] = $realtime;
    out_count[p] = out_count[p] + 1;
    if (tx_eop[p]) begin
      out_status[p] = tx_status[p];
      out_empty[p] = tx_empty[p];
      out_open[p] = 1'b0;
      finish_frame(p, 1'b1);
      if (out_count[p] >= 4 && out_desc[p][19:0] != REFUSED_DESC && out_desc[p][19:0] != SHORT_DESC) begin
        request_time[p] = out_time[p][3];
      end
    end else if (tx_status[p] != '0) begin
      fail($sformatf("port %0d: status %h away from an end of frame", p, tx_status[p]));
    end
  endtask

  // a frame may be refused a slot once SLOTS frames are in flight, counting those that ended up to
  // two cycles before it
  function automatic int frames_in_flight(int p);
    real first_out;
    int busy;
    first_out = out_sop_time[p] - 32.0 * core_period();
    busy = 0;
    for (int i = 0; i < HISTORY; i++) begin
      if (history_slot[p][i] && history_last[p][i] >= first_out - 2.0 * core_period()) begin
        busy++;
      end
    end
    return busy;
  endfunction

  // core cycles from the last request's word 3 to this frame's, both seen at the east edge
  function automatic real request_gap(int p);
    real period;
    period = out_select[p] ? core_lo_period : core_hi_period;
    return (out_time[p][3] - request_time[p]) / period;
  endfunction

  // a frame whose request would follow the last one too closely is refused, and reason 2 is accepted
  // for no other frame unless its slots may all have been busy
  function automatic bit descriptor_matches(int p, frame_record_t record, output bit refused, output string why);
    bit refusal;
    refused = 1'b0;
    why = "";
    refusal = out_desc[p][19:0] == REFUSED_DESC;
    if (out_close[p]) begin
      if (!refusal) begin
        why = $sformatf("descriptor %h, but word 3 came %0.0f cycles after the last request", out_desc[p], request_gap(p));
        return 1'b0;
      end
      if (record.request_known && !record.request_refused) begin
        why = $sformatf("refused with word 3 %0.0f cycles after the last request, where the model has it spaced",
                        request_gap(p));
        return 1'b0;
      end
      refused = 1'b1;
      spacing_refusals[p]++;
      return 1'b1;
    end
    if (record.request_known && record.request_refused) begin
      why = $sformatf("descriptor %h with word 3 %0.0f cycles after the last request, where the model refuses it",
                      out_desc[p], request_gap(p));
      return 1'b0;
    end
    if (refusal) begin
      if (frames_in_flight(p) >= SLOTS) begin
        refused = 1'b1;
        refusals[p]++;
        $display("port %0d: frame %0d refused a slot with %0d frames in flight", p, expect_index[p], frames_in_flight(p));
        return 1'b1;
      end
      why = $sformatf("refused with %0d frames in flight and word 3 %0.0f cycles after the last request",
                      frames_in_flight(p), request_gap(p));
      return 1'b0;
    end
    if (((out_desc[p] ^ record.descriptor) & record.descriptor_mask) == '0) begin
      return 1'b1;
    end
    why = $sformatf("descriptor %h, expected %h under mask %h", out_desc[p], record.descriptor, record.descriptor_mask);
    return 1'b0;
  endfunction

  function automatic bit status_matches(int p, frame_record_t record, bit refused);
    logic [4:0] expected;
    logic [4:0] mask;
    logic [4:0] status;
    int length;
    length = length_of(record);
    status = out_status[p];
    if (refused) begin
      return status == {length < 64, record.error, 3'b000};
    end
    expected = record.status;
    mask = record.status_mask;
    if (((status ^ expected) & mask) != '0) begin
      return 1'b0;
    end
    if (record.group != 8'd0) begin
      return status[1:0] != 2'd3 && status[4] == (status[1:0] == 2'd2);
    end
    return 1'b1;
  endfunction

  // whole, cut with an errored last word (or abandoned by a core reset), or no match
  function automatic int judge(int p, frame_record_t record, bit ended, output string why);
    int length;
    int words;
    int count;
    int prefix;
    bit refused;
    bit short_descriptor;
    length = length_of(record);
    words = (length + 3) / 4;
    count = out_count[p];
    why = "";
    if (count > words) begin
      why = $sformatf("%0d words for a frame of %0d", count, words);
      return JUDGED_NO;
    end

    if (ended && count == words) begin
      for (int k = 0; k < count; k++) begin
        if (out_data[p][k] != tx_word(record, k)) begin
          why = $sformatf("word %0d is %h, expected %h", k, out_data[p][k], tx_word(record, k));
          break;
        end
      end
      if (why == "" && !(out_status[p][3] && !record.error)) begin
        if (out_empty[p] != 2'(4 * words - length)) begin
          why = $sformatf("tx_empty %0d, expected %0d", out_empty[p], 4 * words - length);
          return JUDGED_NO;
        end
        if (!descriptor_matches(p, record, refused, why)) begin
          return JUDGED_NO;
        end
        if (!status_matches(p, record, refused)) begin
          why = $sformatf("status %h, expected %h under mask %h", out_status[p], record.status, record.status_mask);
          return JUDGED_NO;
        end
        return JUDGED_WHOLE;
      end
    end

    // the word that ends a cut frame carries unspecified data, one or both halves of a receive word
    prefix = !ended ? count : count % 2 == 1 ? count - 1 : count - 2;
    for (int k = 0; k < prefix; k++) begin
      if (out_data[p][k] != tx_word(record, k)) begin
        why = $sformatf("word %0d is %h, expected %h", k, out_data[p][k], tx_word(record, k));
        return JUDGED_NO;
      end
    end
    if (!ended) begin
      return JUDGED_CUT;
    end
    if (!out_status[p][3]) begin
      if (why == "") begin
        why = $sformatf("ended after %0d of %0d words without the error bit (status %h)", count, words, out_status[p]);
      end
      return JUDGED_NO;
    end
    // word 3 of a frame cut after four words may be the errored word that ends it, which makes no request
    short_descriptor = out_desc[p][19:0] == SHORT_DESC;
    if (record.descriptor_mask != '0) begin
      if (count <= 3 && !short_descriptor) begin
        why = $sformatf("cut after %0d words with descriptor %h, expected %h", count, out_desc[p], record.descriptor);
        return JUDGED_NO;
      end
      if (!(count == 4 && short_descriptor) && (prefix >= 4 || out_close[p])
          && !descriptor_matches(p, record, refused, why)) begin
        why = $sformatf("cut after %0d words: %s", count, why);
        return JUDGED_NO;
      end
    end
    if (record.status_mask != '0 && count <= 15 && !out_status[p][4]) begin
      why = $sformatf("cut after %0d words without the discard bit (status %h)", count, out_status[p]);
      return JUDGED_NO;
    end
    return JUDGED_CUT;
  endfunction

  task automatic finish_frame(int p, bit ended);
    frame_record_t record;
    string why;
    string first_why;
    int first_index;
    int verdict;
    int fate;
    first_why = "";
    first_index = expect_index[p];
    out_close[p] = out_count[p] >= 4 && request_gap(p) < real'(REQUEST_SPACING) - 0.5;
    forever begin
      if (expect_index[p] >= mac_next[p]) begin
        fail($sformatf("port %0d: a frame of %0d words (first word %h) matches no frame sent; frame %0d: %s",
                       p, out_count[p], out_data[p][0], first_index, first_why));
        return;
      end
      record = record_of(p, expect_index[p]);
      fate = fate_of(record);
      verdict = judge(p, record, ended, why);
      if (first_why == "") begin
        first_why = why;
      end
      if (fate == FATE_LOST && verdict == JUDGED_WHOLE) begin
        fail($sformatf("port %0d frame %0d: came out whole, but the reset must have cut it", p, expect_index[p]));
        return;
      end
      if ((verdict == JUDGED_WHOLE && fate != FATE_LOST)
          || (verdict == JUDGED_CUT && (fate == FATE_MAY_ANY || fate == FATE_LOST))) begin
        accept(p, record, verdict);
        expect_index[p] = expect_index[p] + 1;
        return;
      end
      if (fate == FATE_MUST) begin
        if (verdict == JUDGED_CUT) begin
          why = ended ? $sformatf("cut after %0d words with status %h", out_count[p], out_status[p])
                      : $sformatf("abandoned after %0d words", out_count[p]);
        end
        if (expect_index[p] != first_index) begin
          why = $sformatf("%s (frames from %0d may be dropped; frame %0d: %s)", why, first_index, first_index, first_why);
        end
        fail($sformatf("port %0d frame %0d (sent at %0d ns, %0d bytes): %s", p, expect_index[p],
                       record.start, length_of(record), why));
        return;
      end
      tally[p][JUDGED_NO]++;
      expect_index[p] = expect_index[p] + 1;
    end
  endtask

  task automatic accept(int p, frame_record_t record, int verdict);
    int index;
    int group;
    int length;
    real latency;
    real period;
    int mode;
    index = expect_index[p];
    length = length_of(record);
    period = out_select[p] ? core_lo_period : core_hi_period;
    mode = out_select[p] ? 1 : 0;

    tally[p][verdict]++;
    history_last[p][history_position[p]] = out_time[p][out_count[p] - 1];
    history_slot[p][history_position[p]] = out_desc[p][19:0] != REFUSED_DESC || out_close[p];
    history_position[p] = (history_position[p] + 1) % HISTORY;

    if (verdict == JUDGED_WHOLE && fate_of(record) == FATE_MUST && record.latency) begin
      for (int k = 0; k < out_count[p]; k += 2) begin
        latency = (out_time[p][k] - rx_start[p][index] - (k / 2) * rx_period_used[p][index]) / period;
        if (latency_samples[mode] == 0 || latency < latency_low[mode]) begin
          latency_low[mode] = latency;
        end
        if (latency_samples[mode] == 0 || latency > latency_high[mode]) begin
          latency_high[mode] = latency;
        end
        latency_samples[mode]++;
      end
    end

    if (record.figure) begin
      figure_sop[p][figure_count[p]] = out_sop_time[p];
      figure_rx[p][figure_count[p]] = rx_start[p][index];
      figure_whole[p][figure_count[p]] = verdict == JUDGED_WHOLE && length == 64;
      figure_count[p]++;
    end

    group = int'(record.group);
    if (group != 0 && verdict == JUDGED_WHOLE) begin
      colour_count[group][out_status[p][1:0]]++;
    end
  endtask

  // core cycles between accepted minimum frames while the next one was already waiting
  function automatic real frame_interval(output int pairs);
    real worst;
    real quickest;
    real interval;
    real period;
    period = core_hi_period;
    worst = 0.0;
    pairs = 0;
    for (int p = 0; p < 4; p++) begin
      int port_pairs;
      port_pairs = 0;
      quickest = 1.0e9;
      for (int i = 0; i < figure_count[p]; i++) begin
        if (figure_sop[p][i] - figure_rx[p][i] < quickest) begin
          quickest = figure_sop[p][i] - figure_rx[p][i];
        end
      end
      for (int i = 1; i < figure_count[p]; i++) begin
        if (figure_whole[p][i - 1] && figure_rx[p][i] + quickest + 1.5 * period <= figure_sop[p][i - 1] + 16.0 * period) begin
          interval = real'($rtoi((figure_sop[p][i] - figure_sop[p][i - 1]) / period + 0.5));
          if (interval > worst) begin
            worst = interval;
          end
          port_pairs++;
        end
      end
      if (p == 0 || port_pairs < pairs) begin
        pairs = port_pairs;
      end
    end
    return worst;
  endfunction

  // end of run
  task automatic final_checks();
    int pairs;
    real interval;
    real spread;
    for (int p = 0; p < 4; p++) begin
      if (out_open[p]) begin
        if (!out_reset[p]) begin
          fail($sformatf("port %0d: frame of %0d words never ended", p, out_count[p]));
          return;
        end
        out_open[p] = 1'b0;
        finish_frame(p, 1'b0);
      end
      for (int i = expect_index[p]; i < frame_count[p]; i++) begin
        if (finished) begin
          return;
        end
        if (fate_of(record_of(p, i)) == FATE_MUST) begin
          fail($sformatf("port %0d frame %0d (sent at %0d ns) never came out", p, i, record_of(p, i).start));
          return;
        end
      end
    end

    for (int i = 0; i < group_count; i++) begin
      int group;
      group = int'(groups[i].group);
      if (colour_count[group][0] != int'(groups[i].green) || colour_count[group][1] != int'(groups[i].yellow)
          || colour_count[group][2] != int'(groups[i].red)) begin
        fail($sformatf("stream group %0d coloured %0d/%0d/%0d green/yellow/red, expected %0d/%0d/%0d", group,
                       colour_count[group][0], colour_count[group][1], colour_count[group][2],
                       groups[i].green, groups[i].yellow, groups[i].red));
        return;
      end
    end

    spread = 0.0;
    for (int mode = 0; mode < 2; mode++) begin
      if (latency_samples[mode] > 0 && latency_high[mode] - latency_low[mode] > spread) begin
        spread = latency_high[mode] - latency_low[mode];
      end
      if (latency_samples[mode] > 0) begin
        $display("latency in %s: %0.2f to %0.2f core cycles from the receive pins, %0d words", mode == 1 ? "core_lo" : "core_hi",
                 latency_low[mode], latency_high[mode], latency_samples[mode]);
      end
    end
    for (int p = 0; p < 4; p++) begin
      $display("port %0d: %0d frames whole, %0d cut, %0d dropped, %0d refused a slot, %0d refused a request", p,
               tally[p][JUDGED_WHOLE], tally[p][JUDGED_CUT], tally[p][JUDGED_NO] + frame_count[p] - expect_index[p],
               refusals[p], spacing_refusals[p]);
    end
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE latency_spread_cycles %0.2f", spread);
    if (latency_samples[0] + latency_samples[1] == 0) begin
      fail("no word was timed from the receive pins to the east edge");
      return;
    end
    if (spread > LATENCY_SPREAD_LIMIT) begin
      fail($sformatf("latency spread %0.2f core cycles, more than %0.1f", spread, LATENCY_SPREAD_LIMIT));
      return;
    end

    if (figure_wanted) begin
      interval = frame_interval(pairs);
      $display("FIGURE frame_interval_cycles %0.0f", interval);
      if (pairs < 8) begin
        fail($sformatf("only %0d back-to-back minimum frames on the quietest port, too few to measure", pairs));
        return;
      end
      if (interval > FIGURE_LIMIT) begin
        fail($sformatf("minimum frames every %0.0f core cycles, more than %0.0f", interval, FIGURE_LIMIT));
        return;
      end
    end
  endtask

  initial begin
    wait (loaded);
    #(end_time);
    while (!finished) begin
      bit idle;
      idle = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (mac_busy[p] || mac_next[p] < frame_count[p]) begin
          idle = 1'b0;
        end
      end
      if (idle) begin
        break;
      end
      #100.0;
    end
    #(100.0 * core_period());
    if (!finished) begin
      final_checks();
    end
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    wait (loaded);
    #(watchdog_time);
    fail("watchdog: the run did not finish");
  end

  initial begin
    for (int p = 0; p < 4; p++) begin
      out_count[p] = 0;
      out_open[p] = 1'b0;
      out_reset[p] = 1'b0;
      out_desc[p] = '0;
      out_status[p] = '0;
      out_empty[p] = '0;
      out_sop_time[p] = 0.0;
      out_select[p] = 1'b0;
      expect_index[p] = 0;
      history_position[p] = 0;
      figure_count[p] = 0;
      refusals[p] = 0;
      spacing_refusals[p] = 0;
      request_time[p] = -1.0e9;
      out_close[p] = 1'b0;
      for (int v = 0; v < 3; v++) begin
        tally[p][v] = 0;
      end
      for (int i = 0; i < HISTORY; i++) begin
        history_last[p][i] = 0.0;
        history_slot[p][i] = 1'b0;
      end
    end
    for (int mode = 0; mode < 2; mode++) begin
      latency_low[mode] = 0.0;
      latency_high[mode] = 0.0;
      latency_samples[mode] = 0;
    end
  end

endmodule
