module ifp_port_delay_line #(
  parameter int DEPTH = 28,
  parameter int WIDTH = 42
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_word,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_word
);

  // one-hot position, read and then written every cycle
  logic [DEPTH-1:0] position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= DEPTH'(1);
    end else begin
      position <= {position[DEPTH-2:0], position[DEPTH-1]};
    end
  end

  // checks wait for the first reset, seen by a bit because a bit starts at 0
  bit reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
    if (reset_seen && rst_n) begin
      assert ($onehot(position))
      else $error("delay line position is not one-hot");
    end
  end

  // every entry is written during reset, so that no stale framing leaves the
  // partition once it restarts
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0][WIDTH-1:0] entry_word;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic             stored_valid;
    logic [WIDTH-1:0] stored_word;

    clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || position[i]),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_valid <= rst_n && in_valid;
      stored_word <= in_word;
    end

    assign entry_valid[i] = stored_valid;
    assign entry_word[i] = stored_word;
  end

  // read ahead of the write to the same entry
  logic             read_valid;
  logic [WIDTH-1:0] read_word;

  always_comb begin
    read_valid = 1'b0;
    read_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (position[i]) begin
        read_valid |= entry_valid[i];
        read_word |= entry_word[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= rst_n && read_valid;
    out_word <= read_word;
  end

endmodule
