module ifp_port_egress #(
  parameter int SLOTS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   line_valid,
  input  logic [31:0]            line_data,
  input  logic                   line_sop,
  input  logic                   line_eop,
  input  logic                   line_err,
  input  logic [1:0]             line_empty,
  input  logic                   line_runt,
  input  logic                   line_slotted,
  input  logic [2:0]             line_slot,
  input  logic [SLOTS-1:0]       slot_ready,
  input  logic [SLOTS-1:0][32:0] slot_desc,
  input  logic [SLOTS-1:0][1:0]  slot_colour,
  input  logic [SLOTS-1:0]       slot_oversize,
  input  logic [SLOTS-1:0]       slot_unfinished,
  input  logic [SLOTS-1:0]       arriving,
  input  logic [32:0]            arriving_desc,
  output logic                   release_valid,
  output logic [2:0]             release_slot,
  output logic [31:0]            tx_data,
  output logic                   tx_valid,
  output logic                   tx_sop,
  output logic                   tx_eop,
  output logic [1:0]             tx_empty,
  output logic [32:0]            tx_desc,
  output logic [4:0]             tx_status
);

  localparam logic [32:0] NO_SLOT_DESC = {13'd0, ifp_pkg::REASON_NO_SLOT, 1'b1, 16'd0};
  localparam logic [32:0] LATE_DESC = {13'd0, ifp_pkg::REASON_LATE, 1'b1, 16'd0};

  logic        live;
  logic        first;
  logic        last;
  logic        ready;
  logic        arrived;
  logic [32:0] stored_desc;
  logic [1:0]  colour;
  logic        oversize;
  logic        unfinished;
  logic [32:0] desc;
  logic [4:0]  status;

  assign live = rst_n && line_valid;
  assign first = live && line_sop;
  assign last = live && line_eop;

  always_comb begin
    ready = 1'b0;
    arrived = 1'b0;
    stored_desc = '0;
    colour = ifp_pkg::COLOUR_GREEN;
    oversize = 1'b0;
    unfinished = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      if (line_slotted && line_slot == 3'(k)) begin
        ready = slot_ready[k];
        arrived = arriving[k];
        stored_desc = slot_desc[k];
        colour = slot_colour[k];
        oversize = slot_oversize[k];
        unfinished = slot_unfinished[k];
      end
    end
  end

  // descriptor with the first word, status with the last
  always_comb begin
    desc = '0;
    if (first) begin
      if (!line_slotted) begin
        desc = NO_SLOT_DESC;
      end else if (arrived) begin
        desc = arriving_desc;
      end else if (!ready) begin
        desc = LATE_DESC;
      end else begin
        desc = stored_desc;
      end
    end
    status = '0;
    if (last) begin
      status[1:0] = colour;
      status[2] = oversize;
      status[3] = line_err;
      status[4] = line_runt || oversize || colour == ifp_pkg::COLOUR_RED;
    end
  end

  always_ff @(posedge clk) begin
    tx_valid <= live;
    tx_sop <= first;
    tx_eop <= last;
    tx_data <= live ? line_data : 32'd0;
    tx_empty <= last ? line_empty : 2'd0;
    tx_desc <= desc;
    tx_status <= status;
  end

  assign release_valid = last && line_slotted;
  assign release_slot = line_slot;

  // checks wait for the first reset, seen by a bit because a bit starts at 0
  bit reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
    if (reset_seen && first && line_slotted) begin
      assert (ready || arrived)
      else $error("frame of slot %0d reached egress without its start-of-frame response", line_slot);
    end
    if (reset_seen && last && line_slotted) begin
      assert (!unfinished)
      else $error("frame of slot %0d reached its last word with its end-of-frame lookup open", line_slot);
    end
  end

endmodule
