module ifp_port #(
  parameter int SLOTS = 6
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_sop,
  input  logic        rx_eop,
  input  logic        rx_err,
  input  logic [2:0]  rx_empty,
  output logic [31:0] tx_data,
  output logic        tx_valid,
  output logic        tx_sop,
  output logic        tx_eop,
  output logic [1:0]  tx_empty,
  output logic [32:0] tx_desc,
  output logic [4:0]  tx_status,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic        cfg_accept,
  output logic        sreq_valid,
  output logic [2:0]  sreq_slot,
  output logic        sreq_gen,
  output logic [47:0] sreq_da,
  output logic [11:0] sreq_vid,
  output logic [2:0]  sreq_pcp,
  output logic [17:0] sreq_fdb_index,
  output logic [31:0] sreq_sf_rows,
  input  logic        srsp_valid,
  input  logic [2:0]  srsp_slot,
  input  logic        srsp_gen,
  input  logic [15:0] srsp_vector,
  input  logic        srsp_drop,
  input  logic [2:0]  srsp_reason,
  input  logic        srsp_stream_hit,
  input  logic [8:0]  srsp_stream,
  input  logic [2:0]  srsp_prio,
  input  logic        srsp_meter_hit,
  input  logic [7:0]  srsp_meter,
  input  logic [13:0] srsp_max_size,
  output logic        ereq_valid,
  output logic [2:0]  ereq_slot,
  output logic        ereq_gen,
  output logic        ereq_learn,
  output logic [47:0] ereq_sa,
  output logic [11:0] ereq_vid,
  output logic [17:0] ereq_fdb_index,
  output logic        ereq_meter_hit,
  output logic [7:0]  ereq_meter,
  output logic [13:0] ereq_length,
  input  logic        ersp_valid,
  input  logic [2:0]  ersp_slot,
  input  logic        ersp_gen,
  input  logic [1:0]  ersp_colour,
  output logic        cfgw_valid,
  output logic [31:0] cfgw_data,
  output logic        cfgw_end,
  output logic        cfgw_ok,
  input  logic        preg_valid,
  input  logic        preg_addr,
  input  logic [11:0] preg_data
);

  // a word takes 32 cycles from the fifo to the east pins, four of them in the
  // fifo read, framer, delay line output and egress registers
  localparam int DELAY_DEPTH = 28;
  localparam int LINE_W = 42;

  // four ports share one lookup every 2 cycles and each queues only two requests
  localparam int REQUEST_SPACING = 8;

  // scan chains are stitched in the flow
  assign scan_out = 4'd0;

  // core reset and strap
  logic rst_n;
  logic accept_config;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
    accept_config <= cfg_accept;
  end

  // port registers
  logic [11:0] pvid;
  logic        port_enable;
  logic        learn_enable;

  ifp_port_registers u_registers (
    .clk(core_clk),
    .rst_n(rst_n),
    .preg_valid(preg_valid),
    .preg_addr(preg_addr),
    .preg_data(preg_data),
    .pvid(pvid),
    .port_enable(port_enable),
    .learn_enable(learn_enable)
  );

  // receive fifo
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_sop;
  logic        word_eop;
  logic        word_err;
  logic [1:0]  word_empty;
  logic        word_abort;
  logic        word_tagged;

  ifp_port_rx_fifo u_rx_fifo (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_sop(rx_sop),
    .rx_eop(rx_eop),
    .rx_err(rx_err),
    .rx_empty(rx_empty),
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_sop(word_sop),
    .word_eop(word_eop),
    .word_err(word_err),
    .word_empty(word_empty),
    .word_abort(word_abort),
    .word_tagged(word_tagged)
  );

  // framing and slot choice
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_gen;
  logic [4:0]       word_number;
  logic             frame_slotted;
  logic [2:0]       frame_slot;
  logic             allocate;
  logic             line_in_valid;
  logic [31:0]      line_in_data;
  logic             line_in_sop;
  logic             line_in_eop;
  logic             line_in_err;
  logic [1:0]       line_in_empty;
  logic             line_in_runt;
  logic             line_in_slotted;
  logic [2:0]       line_in_slot;
  logic             end_valid;
  logic [2:0]       end_slot;
  logic [13:0]      end_length;
  logic             end_error;
  logic             end_runt;
  logic             end_short;

  ifp_port_framer #(.SLOTS(SLOTS)) u_framer (
    .clk(core_clk),
    .rst_n(rst_n),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_sop(word_sop),
    .word_eop(word_eop),
    .word_err(word_err),
    .word_empty(word_empty),
    .word_abort(word_abort),
    .slot_busy(slot_busy),
    .word_number(word_number),
    .frame_slotted(frame_slotted),
    .frame_slot(frame_slot),
    .allocate(allocate),
    .line_valid(line_in_valid),
    .line_data(line_in_data),
    .line_sop(line_in_sop),
    .line_eop(line_in_eop),
    .line_err(line_in_err),
    .line_empty(line_in_empty),
    .line_runt(line_in_runt),
    .line_slotted(line_in_slotted),
    .line_slot(line_in_slot),
    .end_valid(end_valid),
    .end_slot(end_slot),
    .end_length(end_length),
    .end_error(end_error),
    .end_runt(end_runt),
    .end_short(end_short)
  );

  // header capture and start-of-frame request
  logic        header_refused;
  logic        header_config;
  logic [47:0] header_sa;
  logic [17:0] header_sa_index;

  ifp_port_header #(.SLOTS(SLOTS), .SPACING(REQUEST_SPACING)) u_header (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_accept(accept_config),
    .pvid(pvid),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_abort(word_abort),
    .word_tagged(word_tagged),
    .word_number(word_number),
    .frame_slotted(frame_slotted),
    .frame_slot(frame_slot),
    .slot_gen(slot_gen),
    .sreq_valid(sreq_valid),
    .sreq_slot(sreq_slot),
    .sreq_gen(sreq_gen),
    .sreq_da(sreq_da),
    .sreq_vid(sreq_vid),
    .sreq_pcp(sreq_pcp),
    .sreq_fdb_index(sreq_fdb_index),
    .sreq_sf_rows(sreq_sf_rows),
    .header_refused(header_refused),
    .header_config(header_config),
    .header_sa(header_sa),
    .header_sa_index(header_sa_index)
  );

  // configuration relay
  ifp_port_config_relay u_config_relay (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_accept(accept_config),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_eop(word_eop),
    .word_err(word_err),
    .word_empty(word_empty),
    .word_abort(word_abort),
    .word_number(word_number),
    .cfgw_valid(cfgw_valid),
    .cfgw_data(cfgw_data),
    .cfgw_end(cfgw_end),
    .cfgw_ok(cfgw_ok)
  );

  // in-flight slots
  logic                   release_valid;
  logic [2:0]             release_slot;
  logic [SLOTS-1:0]       slot_ready;
  logic [SLOTS-1:0][32:0] slot_desc;
  logic [SLOTS-1:0][1:0]  slot_colour;
  logic [SLOTS-1:0]       slot_oversize;
  logic [SLOTS-1:0]       slot_unfinished;
  logic [SLOTS-1:0]       arriving;
  logic [32:0]            arriving_desc;

  ifp_port_slots #(.SLOTS(SLOTS)) u_slots (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .learn_enable(learn_enable),
    .allocate(allocate),
    .allocate_slot(frame_slot),
    .header_valid(sreq_valid),
    .header_slot(sreq_slot),
    .header_refused(header_refused),
    .header_config(header_config),
    .header_sa(header_sa),
    .header_vid(sreq_vid),
    .header_sa_index(header_sa_index),
    .end_valid(end_valid),
    .end_slot(end_slot),
    .end_length(end_length),
    .end_error(end_error),
    .end_runt(end_runt),
    .end_short(end_short),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .slot_busy(slot_busy),
    .slot_gen(slot_gen),
    .slot_ready(slot_ready),
    .slot_desc(slot_desc),
    .slot_colour(slot_colour),
    .slot_oversize(slot_oversize),
    .slot_unfinished(slot_unfinished),
    .arriving(arriving),
    .arriving_desc(arriving_desc),
    .srsp_valid(srsp_valid),
    .srsp_slot(srsp_slot),
    .srsp_gen(srsp_gen),
    .srsp_vector(srsp_vector),
    .srsp_drop(srsp_drop),
    .srsp_reason(srsp_reason),
    .srsp_stream_hit(srsp_stream_hit),
    .srsp_stream(srsp_stream),
    .srsp_prio(srsp_prio),
    .srsp_meter_hit(srsp_meter_hit),
    .srsp_meter(srsp_meter),
    .srsp_max_size(srsp_max_size),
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
    .ersp_valid(ersp_valid),
    .ersp_slot(ersp_slot),
    .ersp_gen(ersp_gen),
    .ersp_colour(ersp_colour)
  );

  // delay line
  logic              line_out_valid;
  logic [LINE_W-1:0] line_out_word;
  logic [31:0]       line_out_data;
  logic              line_out_sop;
  logic              line_out_eop;
  logic              line_out_err;
  logic [1:0]        line_out_empty;
  logic              line_out_runt;
  logic              line_out_slotted;
  logic [2:0]        line_out_slot;

  ifp_port_delay_line #(.DEPTH(DELAY_DEPTH), .WIDTH(LINE_W)) u_delay_line (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(line_in_valid),
    .in_word({line_in_data, line_in_sop, line_in_eop, line_in_err, line_in_empty,
              line_in_runt, line_in_slotted, line_in_slot}),
    .out_valid(line_out_valid),
    .out_word(line_out_word)
  );

  assign {line_out_data, line_out_sop, line_out_eop, line_out_err, line_out_empty,
          line_out_runt, line_out_slotted, line_out_slot} = line_out_word;

  // egress
  ifp_port_egress #(.SLOTS(SLOTS)) u_egress (
    .clk(core_clk),
    .rst_n(rst_n),
    .line_valid(line_out_valid),
    .line_data(line_out_data),
    .line_sop(line_out_sop),
    .line_eop(line_out_eop),
    .line_err(line_out_err),
    .line_empty(line_out_empty),
    .line_runt(line_out_runt),
    .line_slotted(line_out_slotted),
    .line_slot(line_out_slot),
    .slot_ready(slot_ready),
    .slot_desc(slot_desc),
    .slot_colour(slot_colour),
    .slot_oversize(slot_oversize),
    .slot_unfinished(slot_unfinished),
    .arriving(arriving),
    .arriving_desc(arriving_desc),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_sop(tx_sop),
    .tx_eop(tx_eop),
    .tx_empty(tx_empty),
    .tx_desc(tx_desc),
    .tx_status(tx_status)
  );

  // request spacing check
  localparam int GAP_W = $clog2(REQUEST_SPACING + 1);

  // checks wait for the first reset, seen by a bit because a bit starts at 0
  bit               reset_seen;
  logic [GAP_W-1:0] request_gap;

  always_ff @(posedge core_clk) begin
    reset_seen <= reset_seen || !rst_n;
    if (!rst_n) begin
      request_gap <= GAP_W'(REQUEST_SPACING);
    end else if (sreq_valid) begin
      request_gap <= GAP_W'(1);
    end else if (request_gap != GAP_W'(REQUEST_SPACING)) begin
      request_gap <= request_gap + GAP_W'(1);
    end
    if (reset_seen && sreq_valid) begin
      assert (request_gap == GAP_W'(REQUEST_SPACING))
      else $error("start-of-frame request %0d cycles after the previous one", request_gap);
    end
  end

endmodule
