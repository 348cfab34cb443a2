`timescale 1ns / 1ps

module scan_shift_check #(
  parameter int CHAINS = 4
) (
  output logic clk,
  output logic [CHAINS-1:0] scan_in,
  input [CHAINS-1:0] scan_out
);

  localparam int MARK = 32;
  localparam int PATTERN_LENGTH = 32;
  localparam logic [7:0] PATTERN = 8'b0011_0101;

  int length [CHAINS];
  bit inverting [CHAINS];
  int longest;
  int flush;
  int stream_end;
  int shifts;
  int errors [CHAINS];
  int seen [CHAINS];
  logic flushed [CHAINS];
  bit failed;

  // zeros, a walking one at the chain's own offset, 0011 0101, then a stream of the chain's own
  function automatic logic stream_bit(int chain, int shift);
    int offset;
    logic [31:0] hash;
    offset = shift - flush;
    if (offset < 0) begin
      return 1'b0;
    end
    if (offset < MARK) begin
      return offset == chain;
    end
    if (offset < MARK + PATTERN_LENGTH) begin
      return PATTERN[7 - (offset - MARK) % 8];
    end
    if (shift < stream_end) begin
      hash = 32'(shift) * 32'd2654435761 + 32'(chain) * 32'd40503;
      return ^hash[31:16];
    end
    return 1'b0;
  endfunction

  initial begin
    clk = 1'b0;
    scan_in = '0;
    failed = 1'b0;
    longest = 0;

    // chain lengths from the stitch report
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("chain %0d: not in the report", chain);
        failed = 1'b1;
      end
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("inverting%0d=%%d", chain), value));
      inverting[chain] = value != 0;
      longest = length[chain] > longest ? length[chain] : longest;
      errors[chain] = 0;
      seen[chain] = -1;
    end

    // the stream fills the longest chain twice
    flush = longest + 8;
    stream_end = flush + MARK + PATTERN_LENGTH + 2 * longest;
    shifts = stream_end + longest + 8;

    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, shift);
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;

      // every SDFH stage inverts, so a chain of odd length inverts
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        logic observed;
        observed = scan_out[chain] ^ inverting[chain];

        // length and inversion as measured, from the flushed level and the walking one
        if (shift + 1 == flush + chain) begin
          flushed[chain] = scan_out[chain];
        end
        if (seen[chain] < 0 && shift + 1 > flush + chain && scan_out[chain] === !flushed[chain]) begin
          seen[chain] = shift + 1 - flush - chain;
        end
        if (shift < longest || length[chain] == 0) begin
          continue;
        end
        expected = stream_bit(chain, shift + 1 - length[chain]);
        if (observed !== expected) begin
          if (errors[chain] < 4) begin
            $display("chain %0d: shift %0d scan_out %b, expected %b", chain, shift, scan_out[chain],
                     expected ^ inverting[chain]);
          end
          errors[chain]++;
        end
      end
    end

    // summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: reported %0d flops, inverting %0d; measured %0d, inverting %b; %0d errors",
               chain, length[chain], inverting[chain], seen[chain], flushed[chain], errors[chain]);
      if (errors[chain] > 0 || seen[chain] != length[chain] || flushed[chain] !== inverting[chain]) begin
        failed = 1'b1;
      end
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule

module scan_shift_port_tb;

  logic clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_check #(.CHAINS(4)) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clock pins carry the scan clock
  ifp_port dut (
    .rx_clk(clk),
    .rx_rst_n(1'b1),
    .rx_data(64'd0),
    .rx_valid(1'b0),
    .rx_sop(1'b0),
    .rx_eop(1'b0),
    .rx_err(1'b0),
    .rx_empty(3'd0),
    .tx_data(),
    .tx_valid(),
    .tx_sop(),
    .tx_eop(),
    .tx_empty(),
    .tx_desc(),
    .tx_status(),
    .core_clk(clk),
    .core_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cfg_accept(1'b0),
    .sreq_valid(),
    .sreq_slot(),
    .sreq_gen(),
    .sreq_da(),
    .sreq_vid(),
    .sreq_pcp(),
    .sreq_fdb_index(),
    .sreq_sf_rows(),
    .srsp_valid(1'b0),
    .srsp_slot(3'd0),
    .srsp_gen(1'b0),
    .srsp_vector(16'd0),
    .srsp_drop(1'b0),
    .srsp_reason(3'd0),
    .srsp_stream_hit(1'b0),
    .srsp_stream(9'd0),
    .srsp_prio(3'd0),
    .srsp_meter_hit(1'b0),
    .srsp_meter(8'd0),
    .srsp_max_size(14'd0),
    .ereq_valid(),
    .ereq_slot(),
    .ereq_gen(),
    .ereq_learn(),
    .ereq_sa(),
    .ereq_vid(),
    .ereq_fdb_index(),
    .ereq_meter_hit(),
    .ereq_meter(),
    .ereq_length(),
    .ersp_valid(1'b0),
    .ersp_slot(3'd0),
    .ersp_gen(1'b0),
    .ersp_colour(2'd0),
    .cfgw_valid(),
    .cfgw_data(),
    .cfgw_end(),
    .cfgw_ok(),
    .preg_valid(1'b0),
    .preg_addr(1'b0),
    .preg_data(12'd0)
  );

endmodule

module scan_shift_top_tb;

  logic clk;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  scan_shift_check #(.CHAINS(20)) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // test_mode steers every root to scan_clk, and the functional clocks stay low
  oita_ifp dut (
    .rx_clk_0(1'b0),
    .rx_rst_n_0(1'b1),
    .rx_data_0(64'd0),
    .rx_valid_0(1'b0),
    .rx_sop_0(1'b0),
    .rx_eop_0(1'b0),
    .rx_err_0(1'b0),
    .rx_empty_0(3'd0),
    .rx_clk_1(1'b0),
    .rx_rst_n_1(1'b1),
    .rx_data_1(64'd0),
    .rx_valid_1(1'b0),
    .rx_sop_1(1'b0),
    .rx_eop_1(1'b0),
    .rx_err_1(1'b0),
    .rx_empty_1(3'd0),
    .rx_clk_2(1'b0),
    .rx_rst_n_2(1'b1),
    .rx_data_2(64'd0),
    .rx_valid_2(1'b0),
    .rx_sop_2(1'b0),
    .rx_eop_2(1'b0),
    .rx_err_2(1'b0),
    .rx_empty_2(3'd0),
    .rx_clk_3(1'b0),
    .rx_rst_n_3(1'b1),
    .rx_data_3(64'd0),
    .rx_valid_3(1'b0),
    .rx_sop_3(1'b0),
    .rx_eop_3(1'b0),
    .rx_err_3(1'b0),
    .rx_empty_3(3'd0),
    .tx_data_0(),
    .tx_valid_0(),
    .tx_sop_0(),
    .tx_eop_0(),
    .tx_empty_0(),
    .tx_desc_0(),
    .tx_status_0(),
    .tx_data_1(),
    .tx_valid_1(),
    .tx_sop_1(),
    .tx_eop_1(),
    .tx_empty_1(),
    .tx_desc_1(),
    .tx_status_1(),
    .tx_data_2(),
    .tx_valid_2(),
    .tx_sop_2(),
    .tx_eop_2(),
    .tx_empty_2(),
    .tx_desc_2(),
    .tx_status_2(),
    .tx_data_3(),
    .tx_valid_3(),
    .tx_sop_3(),
    .tx_eop_3(),
    .tx_empty_3(),
    .tx_desc_3(),
    .tx_status_3(),
    .tod(48'd0),
    .core_hi_clk(1'b0),
    .core_lo_clk(1'b0),
    .core_clk_sel(1'b0),
    .core_rst_n(1'b1),
    .scan_clk(clk),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
