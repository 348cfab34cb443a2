`timescale 1ns / 1ps

module four_state_tb;

  logic core_hi_clk = 1'b0;
  logic core_lo_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [3:0] rx_clk = 4'b0;
  logic core_clk_sel = 1'b0;
  logic core_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [47:0] tod = 48'd1000;

  wire [19:0] scan_out;
  wire [3:0][31:0] tx_data;
  wire [3:0] tx_valid;
  wire [3:0] tx_sop;
  wire [3:0] tx_eop;
  wire [3:0][1:0] tx_empty;
  wire [3:0][32:0] tx_desc;
  wire [3:0][4:0] tx_status;

  int errors = 0;
  int checked = 0;

  oita_ifp dut (
    .core_hi_clk(core_hi_clk),
    .core_lo_clk(core_lo_clk),
    .core_clk_sel(core_clk_sel),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tod(tod),
    .rx_clk_0(rx_clk[0]),
    .rx_rst_n_0(rx_rst_n[0]),
    .rx_data_0(64'd0),
    .rx_valid_0(1'b0),
    .rx_sop_0(1'b0),
    .rx_eop_0(1'b0),
    .rx_err_0(1'b0),
    .rx_empty_0(3'd0),
    .tx_data_0(tx_data[0]),
    .tx_valid_0(tx_valid[0]),
    .tx_sop_0(tx_sop[0]),
    .tx_eop_0(tx_eop[0]),
    .tx_empty_0(tx_empty[0]),
    .tx_desc_0(tx_desc[0]),
    .tx_status_0(tx_status[0]),
    .rx_clk_1(rx_clk[1]),
    .rx_rst_n_1(rx_rst_n[1]),
    .rx_data_1(64'd0),
    .rx_valid_1(1'b0),
    .rx_sop_1(1'b0),
    .rx_eop_1(1'b0),
    .rx_err_1(1'b0),
    .rx_empty_1(3'd0),
    .tx_data_1(tx_data[1]),
    .tx_valid_1(tx_valid[1]),
    .tx_sop_1(tx_sop[1]),
    .tx_eop_1(tx_eop[1]),
    .tx_empty_1(tx_empty[1]),
    .tx_desc_1(tx_desc[1]),
    .tx_status_1(tx_status[1]),
    .rx_clk_2(rx_clk[2]),
    .rx_rst_n_2(rx_rst_n[2]),
    .rx_data_2(64'd0),
    .rx_valid_2(1'b0),
    .rx_sop_2(1'b0),
    .rx_eop_2(1'b0),
    .rx_err_2(1'b0),
    .rx_empty_2(3'd0),
    .tx_data_2(tx_data[2]),
    .tx_valid_2(tx_valid[2]),
    .tx_sop_2(tx_sop[2]),
    .tx_eop_2(tx_eop[2]),
    .tx_empty_2(tx_empty[2]),
    .tx_desc_2(tx_desc[2]),
    .tx_status_2(tx_status[2]),
    .rx_clk_3(rx_clk[3]),
    .rx_rst_n_3(rx_rst_n[3]),
    .rx_data_3(64'd0),
    .rx_valid_3(1'b0),
    .rx_sop_3(1'b0),
    .rx_eop_3(1'b0),
    .rx_err_3(1'b0),
    .rx_empty_3(3'd0),
    .tx_data_3(tx_data[3]),
    .tx_valid_3(tx_valid[3]),
    .tx_sop_3(tx_sop[3]),
    .tx_eop_3(tx_eop[3]),
    .tx_empty_3(tx_empty[3]),
    .tx_desc_3(tx_desc[3]),
    .tx_status_3(tx_status[3])
  );

  // clocks
  always #(0.853333 / 2.0) core_hi_clk = !core_hi_clk;
  always #(1.28 / 2.0) core_lo_clk = !core_lo_clk;
  always #5.0 scan_clk = !scan_clk;
  always #1.28 rx_clk[0] = !rx_clk[0];
  always #1.2805 rx_clk[1] = !rx_clk[1];
  always #1.2795 rx_clk[2] = !rx_clk[2];
  always #1.281 rx_clk[3] = !rx_clk[3];

  always @(posedge core_hi_clk) begin
    tod <= tod + 48'd1;
  end

  // control outputs once the resets have acted
  task automatic check_outputs(input string when);
    logic [2:0] framing;
    logic [39:0] fields;
    checked = checked + 1;
    for (int port = 0; port < 4; port++) begin
      framing = {tx_valid[port], tx_sop[port], tx_eop[port]};
      fields = {tx_desc[port], tx_status[port], tx_empty[port]};
      if ($isunknown(framing)) begin
        $display("FOUR-STATE FAIL %s: port %0d framing %b%b%b", when, port, tx_valid[port], tx_sop[port], tx_eop[port]);
        errors = errors + 1;
      end
      if ($isunknown(fields)) begin
        $display("FOUR-STATE FAIL %s: port %0d descriptor or status unknown", when, port);
        errors = errors + 1;
      end
    end
    if ($isunknown(scan_out)) begin
      $display("FOUR-STATE FAIL %s: scan_out unknown", when);
      errors = errors + 1;
    end
  endtask

  initial begin
    #200.0;
    rx_rst_n = 4'hF;
    core_rst_n = 1'b1;
    repeat (64) @(posedge core_hi_clk);
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge core_hi_clk);
      check_outputs("after reset");
    end
    $display("checked %0d cycles, %0d unknown outputs", checked, errors);
    if (errors == 0 && checked == 400) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
