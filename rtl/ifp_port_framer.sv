module ifp_port_framer #(
  parameter int SLOTS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             word_valid,
  input  logic [31:0]      word_data,
  input  logic             word_sop,
  input  logic             word_eop,
  input  logic             word_err,
  input  logic [1:0]       word_empty,
  input  logic             word_abort,
  input  logic [SLOTS-1:0] slot_busy,
  output logic [4:0]       word_number,
  output logic             frame_slotted,
  output logic [2:0]       frame_slot,
  output logic             allocate,
  output logic             line_valid,
  output logic [31:0]      line_data,
  output logic             line_sop,
  output logic             line_eop,
  output logic             line_err,
  output logic [1:0]       line_empty,
  output logic             line_runt,
  output logic             line_slotted,
  output logic [2:0]       line_slot,
  output logic             end_valid,
  output logic [2:0]       end_slot,
  output logic [13:0]      end_length,
  output logic             end_error,
  output logic             end_runt,
  output logic             end_short
);

  // word position, counted up to 16, and frame length in words
  logic [4:0]  position;
  logic [12:0] word_count;

  assign word_number = word_sop ? 5'd0 : position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      word_count <= '0;
    end else if (word_valid && word_sop) begin
      position <= 5'd1;
      word_count <= 13'd1;
    end else if (word_valid) begin
      position <= (position == 5'd16) ? position : position + 5'd1;
      word_count <= (word_count == 13'h1fff) ? word_count : word_count + 13'd1;
    end
  end

  // slot of the frame
  logic       any_free;
  logic [2:0] free_slot;
  logic       held_slotted;
  logic [2:0] held_slot;

  always_comb begin
    any_free = 1'b0;
    free_slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (!slot_busy[k]) begin
        any_free = 1'b1;
        free_slot = 3'(k);
      end
    end
  end

  assign frame_slotted = word_sop ? any_free : held_slotted;
  assign frame_slot = word_sop ? free_slot : held_slot;
  assign allocate = word_valid && word_sop && any_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_slotted <= 1'b0;
      held_slot <= '0;
    end else if (word_valid && word_sop) begin
      held_slotted <= any_free;
      held_slot <= free_slot;
    end
  end

  // words up to the last one, runt and short frame at the last word
  logic [13:0] frame_words;
  logic        runt;
  logic        short;
  logic [13:0] end_words;
  logic [1:0]  end_empty;
  logic [15:0] end_bytes;

  assign frame_words = word_sop ? 14'd1 : word_count + 14'd1;
  assign runt = word_number < 5'd15 || (word_number == 5'd15 && word_empty != 2'd0);
  assign short = word_number < 5'd3 || (word_number == 5'd3 && word_abort);

  // towards the delay line
  always_ff @(posedge clk) begin
    line_valid <= rst_n && word_valid;
    line_data <= word_abort ? 32'd0 : word_data;
    line_sop <= word_sop;
    line_eop <= word_eop;
    line_err <= word_err;
    line_empty <= word_empty;
    line_runt <= word_eop && runt;
    line_slotted <= frame_slotted;
    line_slot <= frame_slot;
  end

  always_ff @(posedge clk) begin
    end_valid <= rst_n && word_valid && word_eop && frame_slotted;
    end_slot <= frame_slot;
    end_words <= frame_words;
    end_empty <= word_empty;
    end_error <= word_err;
    end_runt <= runt;
    end_short <= short;
  end

  // byte count, taken one stage after the last word
  assign end_bytes = {end_words, 2'b00} - 16'(end_empty);
  assign end_length = (end_bytes[15:14] != 2'd0) ? 14'h3fff : end_bytes[13:0];

endmodule
