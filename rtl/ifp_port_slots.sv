module ifp_port_slots #(
  parameter int SLOTS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        port_enable,
  input  logic                        learn_enable,
  input  logic                        allocate,
  input  logic [2:0]                  allocate_slot,
  input  logic                        header_valid,
  input  logic [2:0]                  header_slot,
  input  logic                        header_refused,
  input  logic                        header_config,
  input  logic [47:0]                 header_sa,
  input  logic [11:0]                 header_vid,
  input  logic [17:0]                 header_sa_index,
  input  logic                        end_valid,
  input  logic [2:0]                  end_slot,
  input  logic [13:0]                 end_length,
  input  logic                        end_error,
  input  logic                        end_runt,
  input  logic                        end_short,
  input  logic                        release_valid,
  input  logic [2:0]                  release_slot,
  output logic [SLOTS-1:0]            slot_busy,
  output logic [SLOTS-1:0]            slot_gen,
  output logic [SLOTS-1:0]            slot_ready,
  output logic [SLOTS-1:0][32:0]      slot_desc,
  output logic [SLOTS-1:0][1:0]       slot_colour,
  output logic [SLOTS-1:0]            slot_oversize,
  output logic [SLOTS-1:0]            slot_unfinished,
  output logic [SLOTS-1:0]            arriving,
  output logic [32:0]                 arriving_desc,
  input  logic                        srsp_valid,
  input  logic [2:0]                  srsp_slot,
  input  logic                        srsp_gen,
  input  logic [15:0]                 srsp_vector,
  input  logic                        srsp_drop,
  input  logic [2:0]                  srsp_reason,
  input  logic                        srsp_stream_hit,
  input  logic [8:0]                  srsp_stream,
  input  logic [2:0]                  srsp_prio,
  input  logic                        srsp_meter_hit,
  input  logic [7:0]                  srsp_meter,
  input  logic [13:0]                 srsp_max_size,
  output logic                        ereq_valid,
  output logic [2:0]                  ereq_slot,
  output logic                        ereq_gen,
  output logic                        ereq_learn,
  output logic [47:0]                 ereq_sa,
  output logic [11:0]                 ereq_vid,
  output logic [17:0]                 ereq_fdb_index,
  output logic                        ereq_meter_hit,
  output logic [7:0]                  ereq_meter,
  output logic [13:0]                 ereq_length,
  input  logic                        ersp_valid,
  input  logic [2:0]                  ersp_slot,
  input  logic                        ersp_gen,
  input  logic [1:0]                  ersp_colour
);

  // response inputs
  logic        response_valid;
  logic [2:0]  response_slot;
  logic        response_gen;
  logic [15:0] response_vector;
  logic        response_drop;
  logic [2:0]  response_reason;
  logic        response_stream_hit;
  logic [8:0]  response_stream;
  logic [2:0]  response_prio;
  logic        response_meter_hit;
  logic [7:0]  response_meter;
  logic [13:0] response_max_size;
  logic        colour_valid;
  logic [2:0]  colour_slot;
  logic        colour_gen;
  logic [1:0]  colour_value;

  always_ff @(posedge clk) begin
    response_valid <= rst_n && srsp_valid;
    response_slot <= srsp_slot;
    response_gen <= srsp_gen;
    response_vector <= srsp_vector;
    response_drop <= srsp_drop;
    response_reason <= srsp_reason;
    response_stream_hit <= srsp_stream_hit;
    response_stream <= srsp_stream;
    response_prio <= srsp_prio;
    response_meter_hit <= srsp_meter_hit;
    response_meter <= srsp_meter;
    response_max_size <= srsp_max_size;
    colour_valid <= rst_n && ersp_valid;
    colour_slot <= ersp_slot;
    colour_gen <= ersp_gen;
    colour_value <= ersp_colour;
  end

  // slot state
  logic [SLOTS-1:0]       busy;
  logic [SLOTS-1:0]       gen;
  logic [SLOTS-1:0]       ended;
  logic [SLOTS-1:0]       ready;
  logic [SLOTS-1:0]       short;
  logic [SLOTS-1:0]       refused;
  logic [SLOTS-1:0]       disabled;
  logic [SLOTS-1:0]       learn_allowed;
  logic [SLOTS-1:0]       ereq_done;
  logic [SLOTS-1:0]       colour_pending;
  logic [SLOTS-1:0][1:0]  colour;
  logic [SLOTS-1:0]       oversize;
  logic [SLOTS-1:0]       config_frame;
  logic [SLOTS-1:0][47:0] sa;
  logic [SLOTS-1:0]       multicast;
  logic [SLOTS-1:0][11:0] vid;
  logic [SLOTS-1:0][17:0] sa_index;
  logic [SLOTS-1:0][13:0] length;
  logic [SLOTS-1:0]       error;
  logic [SLOTS-1:0]       runt;
  logic [SLOTS-1:0]       meter_hit;
  logic [SLOTS-1:0][7:0]  meter;
  logic [SLOTS-1:0][13:0] max_size;
  logic [SLOTS-1:0]       response_hit;
  logic [SLOTS-1:0]       colour_hit;
  logic [SLOTS-1:0]       learn_wanted;
  logic [SLOTS-1:0]       meter_wanted;
  logic [SLOTS-1:0]       ereq_wanted;
  logic [SLOTS-1:0]       ereq_pick;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      response_hit[k] = response_valid && response_slot == 3'(k) && response_gen == gen[k]
                        && busy[k] && !ready[k];
      colour_hit[k] = colour_valid && colour_slot == 3'(k) && colour_gen == gen[k]
                      && busy[k] && colour_pending[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (!rst_n) begin
        busy[k] <= 1'b0;
        gen[k] <= 1'b0;
        ended[k] <= 1'b0;
        ready[k] <= 1'b0;
        short[k] <= 1'b0;
        refused[k] <= 1'b0;
        ereq_done[k] <= 1'b0;
        colour_pending[k] <= 1'b0;
        colour[k] <= ifp_pkg::COLOUR_GREEN;
      end else begin
        if (allocate && allocate_slot == 3'(k)) begin
          busy[k] <= 1'b1;
          gen[k] <= !gen[k];
          ended[k] <= 1'b0;
          ready[k] <= 1'b0;
          short[k] <= 1'b0;
          refused[k] <= 1'b0;
          ereq_done[k] <= 1'b0;
          colour_pending[k] <= 1'b0;
          colour[k] <= ifp_pkg::COLOUR_GREEN;
        end
        if (release_valid && release_slot == 3'(k)) begin
          busy[k] <= 1'b0;
        end
        if (end_valid && end_slot == 3'(k)) begin
          ended[k] <= 1'b1;
          short[k] <= end_short;
          if (end_short) begin
            ready[k] <= 1'b1;
          end
        end
        if (header_refused && header_slot == 3'(k)) begin
          refused[k] <= 1'b1;
          ready[k] <= 1'b1;
        end
        if (response_hit[k]) begin
          ready[k] <= 1'b1;
        end
        if (ereq_pick[k]) begin
          ereq_done[k] <= 1'b1;
          colour_pending[k] <= meter_wanted[k];
        end
        if (colour_hit[k]) begin
          colour[k] <= colour_value;
          colour_pending[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (allocate && allocate_slot == 3'(k)) begin
        disabled[k] <= !port_enable;
        learn_allowed[k] <= port_enable && learn_enable;
      end
    end
  end

  // descriptor from the response, partition reasons first
  logic        hit_config;
  logic        hit_disabled;
  logic        partition_drop;
  logic [32:0] response_desc;

  always_comb begin
    hit_config = 1'b0;
    hit_disabled = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      if (response_slot == 3'(k)) begin
        hit_config = config_frame[k];
        hit_disabled = disabled[k];
      end
    end
    partition_drop = hit_config || hit_disabled;
    response_desc[32:30] = response_prio;
    response_desc[29:21] = response_stream;
    response_desc[20] = response_stream_hit;
    if (hit_config) begin
      response_desc[19:17] = ifp_pkg::REASON_CONFIG;
    end else if (hit_disabled) begin
      response_desc[19:17] = ifp_pkg::REASON_DISABLED;
    end else begin
      response_desc[19:17] = response_reason;
    end
    response_desc[16] = partition_drop || response_drop;
    response_desc[15:0] = (partition_drop || response_drop) ? 16'd0 : response_vector;
  end

  // gated slot fields
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic        header_clock;
    logic        end_clock;
    logic        response_clock;
    logic        stored_config;
    logic [47:0] stored_sa;
    logic [11:0] stored_vid;
    logic [17:0] stored_sa_index;
    logic [13:0] stored_length;
    logic        stored_error;
    logic        stored_runt;
    logic [32:0] stored_desc;
    logic        stored_meter_hit;
    logic [7:0]  stored_meter;
    logic [13:0] stored_max_size;

    clock_gate u_header_gate (
      .clk(clk),
      .enable(header_valid && header_slot == 3'(k)),
      .scan_en(scan_en),
      .gclk(header_clock)
    );

    clock_gate u_end_gate (
      .clk(clk),
      .enable(end_valid && end_slot == 3'(k)),
      .scan_en(scan_en),
      .gclk(end_clock)
    );

    clock_gate u_response_gate (
      .clk(clk),
      .enable(response_hit[k]),
      .scan_en(scan_en),
      .gclk(response_clock)
    );

    always_ff @(posedge header_clock) begin
      stored_config <= header_config;
      stored_sa <= header_sa;
      stored_vid <= header_vid;
      stored_sa_index <= header_sa_index;
    end

    always_ff @(posedge end_clock) begin
      stored_length <= end_length;
      stored_error <= end_error;
      stored_runt <= end_runt;
    end

    always_ff @(posedge response_clock) begin
      stored_desc <= response_desc;
      stored_meter_hit <= response_meter_hit && !partition_drop;
      stored_meter <= response_meter;
      stored_max_size <= response_max_size;
    end

    assign config_frame[k] = stored_config;
    assign sa[k] = stored_sa;
    assign multicast[k] = stored_sa[40];
    assign vid[k] = stored_vid;
    assign sa_index[k] = stored_sa_index;
    assign length[k] = stored_length;
    assign error[k] = stored_error;
    assign runt[k] = stored_runt;
    assign meter_hit[k] = stored_meter_hit;
    assign meter[k] = stored_meter;
    assign max_size[k] = stored_max_size;

    // a frame that ended before word 3 or was refused its request has a fixed descriptor
    assign slot_desc[k] = refused[k] ? {13'd0, ifp_pkg::REASON_NO_SLOT, 1'b1, 16'd0}
                          : short[k] ? {13'd0, disabled[k] ? ifp_pkg::REASON_DISABLED : ifp_pkg::REASON_NONE, 1'b1, 16'd0}
                          : stored_desc;
  end

  // oversize, ahead of the last word
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      oversize[k] <= ready[k] && !short[k] && !refused[k] && max_size[k] != 14'd0 && length[k] > max_size[k];
    end
  end

  // end-of-frame request, lowest slot first
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      learn_wanted[k] = learn_allowed[k] && !error[k] && !multicast[k] && !config_frame[k];
      meter_wanted[k] = meter_hit[k];
      ereq_wanted[k] = busy[k] && ended[k] && ready[k] && !ereq_done[k] && !runt[k] && !refused[k]
                       && (learn_wanted[k] || meter_wanted[k]);
    end
    ereq_pick = ereq_wanted & ~(ereq_wanted - SLOTS'(1));
  end

  // the choice is registered and the slot read out a cycle later, to keep the
  // wide multiplexer apart from the choice
  logic [SLOTS-1:0] picked;
  logic             ereq_go;
  logic             ereq_clock;
  logic [2:0]       pick_slot;
  logic             pick_gen;
  logic             pick_learn;
  logic [47:0]      pick_sa;
  logic [11:0]      pick_vid;
  logic [17:0]      pick_sa_index;
  logic             pick_meter_hit;
  logic [7:0]       pick_meter;
  logic [13:0]      pick_length;

  always_ff @(posedge clk) begin
    picked <= ereq_pick;
    ereq_go <= rst_n && |ereq_wanted;
  end

  always_comb begin
    pick_slot = '0;
    pick_gen = 1'b0;
    pick_learn = 1'b0;
    pick_sa = '0;
    pick_vid = '0;
    pick_sa_index = '0;
    pick_meter_hit = 1'b0;
    pick_meter = '0;
    pick_length = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (picked[k]) begin
        pick_slot |= 3'(k);
        pick_gen |= gen[k];
        pick_learn |= learn_wanted[k];
        pick_sa |= sa[k];
        pick_vid |= vid[k];
        pick_sa_index |= sa_index[k];
        pick_meter_hit |= meter_wanted[k];
        pick_meter |= meter[k];
        pick_length |= length[k];
      end
    end
  end

  clock_gate u_ereq_gate (
    .clk(clk),
    .enable(ereq_go),
    .scan_en(scan_en),
    .gclk(ereq_clock)
  );

  always_ff @(posedge clk) begin
    ereq_valid <= rst_n && ereq_go;
  end

  always_ff @(posedge ereq_clock) begin
    ereq_slot <= pick_slot;
    ereq_gen <= pick_gen;
    ereq_learn <= pick_learn;
    ereq_sa <= pick_sa;
    ereq_vid <= pick_vid;
    ereq_fdb_index <= pick_sa_index;
    ereq_meter_hit <= pick_meter_hit;
    ereq_meter <= pick_meter;
    ereq_length <= pick_length;
  end

  // towards framer, header and egress
  assign slot_busy = busy;
  assign slot_gen = gen;
  assign slot_ready = ready;
  assign slot_oversize = oversize;

  // a response or colour taken in this cycle goes to egress at once, which gives
  // each lookup one more cycle
  assign arriving = response_hit;
  assign arriving_desc = response_desc;
  assign slot_unfinished = ereq_wanted | (colour_pending & ~colour_hit);

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_colour[k] = colour_hit[k] ? colour_value : colour[k];
    end
  end

  // lookup latency, measured at the pins
  // checks wait for the first reset, seen by a bit because a bit starts at 0
  bit                    reset_seen;
  logic [SLOTS-1:0][4:0] request_age;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
    for (int k = 0; k < SLOTS; k++) begin
      if (header_valid && header_slot == 3'(k)) begin
        request_age[k] <= 5'd1;
      end else if (request_age[k] != 5'd31) begin
        request_age[k] <= request_age[k] + 5'd1;
      end
      if (reset_seen && rst_n && response_hit[k]) begin
        assert (request_age[k] <= 5'd23)
        else $error("start-of-frame response of slot %0d later than 22 cycles", k);
      end
    end
  end

endmodule
