module ifp_port_rx_fifo (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_sop,
  input  logic        rx_eop,
  input  logic        rx_err,
  input  logic [2:0]  rx_empty,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_sop,
  output logic        word_eop,
  output logic        word_err,
  output logic [1:0]  word_empty,
  output logic        word_abort,
  output logic        word_tagged
);

  localparam int ENTRIES = 8;

  function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // resets seen by the writer
  logic rx_reset_n;
  logic core_reset_rx_n;
  logic writer_hold;

  reset_sync u_rx_reset (
    .clk(rx_clk),
    .rst_n_in(rx_rst_n),
    .test_mode(test_mode),
    .rst_n(rx_reset_n)
  );

  reset_sync u_core_reset (
    .clk(rx_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_rx_n)
  );

  assign writer_hold = !rx_reset_n || !core_reset_rx_n;

  // writer
  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic       writer_held;
  logic       in_frame;
  logic [3:0] read_gray;
  logic [3:0] read_gray_rx;
  logic [3:0] used;
  logic       frame_room;
  logic       cut;
  logic       write_enable;
  logic [5:0] write_frame;

  sync_bits #(.WIDTH(4)) u_read_sync (
    .clk(rx_clk),
    .d(read_gray),
    .q(read_gray_rx)
  );

  // a frame starts only with two entries free, so that the entry kept back can
  // take its last word if the frame has to be cut
  assign used = write_pointer - gray_to_binary(read_gray_rx);
  assign frame_room = used < 4'd7;
  assign cut = !rx_eop && !frame_room;
  assign write_enable = !writer_hold && rx_valid && (rx_sop ? frame_room : in_frame);

  // framing of an entry: sop, eop, err, empty
  assign write_frame = {rx_sop, rx_eop || cut, (rx_eop && rx_err) || cut, rx_eop ? rx_empty : 3'd0};

  always_ff @(posedge rx_clk) begin
    if (writer_hold) begin
      write_pointer <= '0;
      write_gray <= '0;
      in_frame <= 1'b0;
    end else if (rx_valid) begin
      if (write_enable) begin
        write_pointer <= write_pointer + 4'd1;
        write_gray <= binary_to_gray(write_pointer + 4'd1);
      end
      in_frame <= write_enable && !rx_eop && !cut;
    end
    writer_held <= writer_hold;
  end

  // checks wait for the first reset, seen by a bit because a bit starts at 0
  bit writer_reset_seen;

  always_ff @(posedge rx_clk) begin
    writer_reset_seen <= writer_reset_seen || writer_hold;
    if (writer_reset_seen && write_enable) begin
      assert (used < 4'd8)
      else $error("receive fifo written while full");
    end
  end

  // storage
  logic [63:0] entry_data [ENTRIES];
  logic [5:0]  entry_frame [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clock;
    logic [63:0] stored_data;
    logic [5:0]  stored_frame;

    clock_gate u_gate (
      .clk(rx_clk),
      .enable(write_enable && write_pointer[2:0] == 3'(i)),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_data <= rx_data;
      stored_frame <= write_frame;
    end

    assign entry_data[i] = stored_data;
    assign entry_frame[i] = stored_frame;
  end

  // writer state seen by the reader
  logic       rx_reset_core_n;
  logic [4:0] writer_core;
  logic       writer_held_core;
  logic [3:0] write_pointer_core;

  reset_sync u_rx_reset_core (
    .clk(clk),
    .rst_n_in(rx_rst_n),
    .test_mode(test_mode),
    .rst_n(rx_reset_core_n)
  );

  sync_bits #(.WIDTH(5)) u_write_sync (
    .clk(clk),
    .d({writer_held, write_gray}),
    .q(writer_core)
  );

  assign writer_held_core = writer_core[4];

  always_ff @(posedge clk) begin
    write_pointer_core <= gray_to_binary(writer_core[3:0]);
  end

  // the reader restarts only after it has seen the writer held and let go, so
  // that it never follows a write pointer left from before a reset
  logic reader_hold;
  logic acknowledged;
  logic reader_enable;

  assign reader_hold = !rst_n || !rx_reset_core_n;

  always_ff @(posedge clk) begin
    acknowledged <= writer_held_core || (acknowledged && !reader_hold);
    reader_enable <= !reader_hold && acknowledged && !writer_held_core;
  end

  // reader
  logic [3:0]         read_pointer;
  logic [ENTRIES-1:0] data_select;
  logic [ENTRIES-1:0] frame_select;
  logic               read_half;
  logic               open;
  logic [63:0]        head_data;
  logic [5:0]         head_frame;
  logic               head_sop;
  logic               head_eop;
  logic               head_err;
  logic [2:0]         head_empty;
  logic               can_read;
  logic               first;
  logic               last;
  logic               abort;
  logic               advance;
  logic               emit;

  // two one-hot copies of the read pointer select the head entry, and the framing
  // bits take the lightly loaded one to keep the pop decision within the cycle
  always_comb begin
    head_data = '0;
    head_frame = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (data_select[i]) begin
        head_data |= entry_data[i];
      end
      if (frame_select[i]) begin
        head_frame |= entry_frame[i];
      end
    end
  end

  assign {head_sop, head_eop, head_err, head_empty} = head_frame;

  assign can_read = reader_enable && write_pointer_core != read_pointer;
  assign first = !read_half && head_sop;
  assign last = head_eop && (read_half || head_empty[2]);

  // an open frame is closed with an errored word of its own when its writer
  // is reset or a new frame starts without the old one having ended
  assign abort = open && (!reader_enable || (can_read && first));
  assign advance = can_read && !abort;
  assign emit = abort || (advance && (open || first));

  always_ff @(posedge clk) begin
    if (!reader_enable) begin
      read_pointer <= '0;
      data_select <= ENTRIES'(1);
      frame_select <= ENTRIES'(1);
      read_gray <= '0;
      read_half <= 1'b0;
    end else if (advance) begin
      if (read_half || last) begin
        read_pointer <= read_pointer + 4'd1;
        data_select <= {data_select[ENTRIES-2:0], data_select[ENTRIES-1]};
        frame_select <= {frame_select[ENTRIES-2:0], frame_select[ENTRIES-1]};
        read_gray <= binary_to_gray(read_pointer + 4'd1);
        read_half <= 1'b0;
      end else begin
        read_half <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      open <= 1'b0;
    end else if (advance && (open || first)) begin
      open <= !last;
    end
  end

  bit reader_reset_seen;

  always_ff @(posedge clk) begin
    reader_reset_seen <= reader_reset_seen || !rst_n;
    if (reader_reset_seen && reader_enable) begin
      assert (4'(write_pointer_core - read_pointer) <= 4'd8)
      else $error("receive fifo read past its write pointer");
      assert (data_select == frame_select && data_select == ENTRIES'(1) << read_pointer[2:0])
      else $error("receive fifo entry selects differ from the read pointer");
    end
  end

  // abort data is cleared a stage later, and the c-tag compare is made here
  // because its result steers some 60 key bits in the next stage
  always_ff @(posedge clk) begin
    word_valid <= rst_n && emit;
    word_data <= read_half ? head_data[31:0] : head_data[63:32];
    word_tagged <= (read_half ? head_data[31:16] : head_data[63:48]) == ifp_pkg::CTAG_TPID;
    word_sop <= !abort && first;
    word_eop <= abort || last;
    word_err <= abort || (last && head_err);
    word_empty <= (!abort && last) ? head_empty[1:0] : 2'd0;
    word_abort <= abort;
  end

endmodule
