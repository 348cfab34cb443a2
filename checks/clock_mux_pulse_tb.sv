`timescale 1ps / 1fs

module clock_mux_pulse_tb;

  localparam realtime HI_HALF = 853.333 / 2.0;
  localparam realtime LO_HALF = 1280.0 / 2.0;
  localparam realtime SCAN_HALF = 5000.0;
  localparam realtime MIN_PULSE = HI_HALF - 0.001;
  localparam int SWITCHES = 1000;

  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic scan_clk = 1'b0;
  logic select_lo = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  wire clk_out;

  int seed = 1;
  int short_phase = 0;
  realtime last_edge = 0.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  int edges = 0;
  logic monitor = 1'b0;
  int switches_to_lo = 0;
  int switches_to_hi = 0;

  core_clock_mux dut (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .select_lo(select_lo),
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(clk_out)
  );

  // free-running sources, unrelated phases
  initial begin
    #(113.0);
    forever begin
      clk_hi = 1'b1;
      #(HI_HALF);
      clk_hi = 1'b0;
      #(HI_HALF);
    end
  end

  initial begin
    #(271.0);
    forever begin
      clk_lo = 1'b1;
      #(LO_HALF);
      clk_lo = 1'b0;
      #(LO_HALF);
    end
  end

  initial begin
    forever begin
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      #(SCAN_HALF);
    end
  end

  // output pulse widths after the first settled edges
  always @(clk_out) begin
    if (monitor && edges > 4) begin
      if (clk_out === 1'b0) begin
        if ($realtime - last_edge < shortest_high) begin
          shortest_high = $realtime - last_edge;
        end
      end else if (clk_out === 1'b1) begin
        if ($realtime - last_edge < shortest_low) begin
          shortest_low = $realtime - last_edge;
        end
      end else begin
        $display("MUX FAIL unknown output at %0t", $realtime);
        $finish;
      end
    end
    last_edge = $realtime;
    if (monitor) begin
      edges = edges + 1;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("short_phase=%d", short_phase));
    #(20000.0);
    rst_n = 1'b1;
    #(20000.0);
    monitor = 1'b1;

    void'($urandom(seed));
    for (int i = 0; i < 2 * SWITCHES; i++) begin
      #(($urandom % 40000) * 1.0 + 12000.0 + ($urandom % 997) * 0.5);

      // self-test of the checker: one high phase of the selected source cut short
      if (short_phase != 0 && i == SWITCHES) begin
        @(posedge clk_hi);
        #(HI_HALF / 2.0);
        force clk_hi = 1'b0;
        #(HI_HALF);
        release clk_hi;
      end

      select_lo = !select_lo;
      if (select_lo) begin
        switches_to_lo = switches_to_lo + 1;
      end else begin
        switches_to_hi = switches_to_hi + 1;
      end
    end
    #(20000.0);

    $display("switches to core_lo %0d, to core_hi %0d", switches_to_lo, switches_to_hi);
    $display("shortest high pulse %0.3f ps, shortest low pulse %0.3f ps, limit %0.4f ps", shortest_high, shortest_low, MIN_PULSE);
    if (edges < 4 * SWITCHES) begin
      $display("MUX FAIL too few output edges (%0d)", edges);
    end else if (shortest_high < MIN_PULSE || shortest_low < MIN_PULSE) begin
      $display("MUX FAIL pulse shorter than %0.3f ps", MIN_PULSE);
    end else begin
      $display("MUX PASS");
    end
    $finish;
  end

endmodule
