module ifp_port_config_relay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_accept,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_eop,
  input  logic        word_err,
  input  logic [1:0]  word_empty,
  input  logic        word_abort,
  input  logic [4:0]  word_number,
  output logic        cfgw_valid,
  output logic [31:0] cfgw_data,
  output logic        cfgw_end,
  output logic        cfgw_ok
);

  logic config_frame;
  logic is_config;
  logic relay;
  logic finish;
  logic complete;

  // the frame is recognised at word 3 and relayed from word 4 to word 8
  always_comb begin
    is_config = config_frame;
    if (word_number == 5'd3 && !word_abort) begin
      is_config = cfg_accept && word_data[31:16] == ifp_pkg::CFG_ETHERTYPE;
    end
  end

  assign relay = word_valid && is_config && !word_abort && word_number >= 5'd4 && word_number <= 5'd8;
  assign finish = word_valid && word_eop && is_config;
  assign complete = word_number == 5'd15 && word_empty == 2'd0 && !word_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_frame <= 1'b0;
    end else if (word_valid) begin
      config_frame <= is_config && !word_eop;
    end
  end

  // command words
  logic data_clock;

  clock_gate u_data_gate (
    .clk(clk),
    .enable(relay),
    .scan_en(scan_en),
    .gclk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    cfgw_data <= word_data;
  end

  // end marker one cycle after the last word
  logic finish_held;
  logic complete_held;

  always_ff @(posedge clk) begin
    cfgw_valid <= rst_n && relay;
    finish_held <= rst_n && finish;
    complete_held <= complete;
    cfgw_end <= rst_n && finish_held;
    cfgw_ok <= rst_n && finish_held && complete_held;
  end

endmodule
