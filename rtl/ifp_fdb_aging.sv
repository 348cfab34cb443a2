module ifp_fdb_aging (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] aging_step,
  input  logic [47:0] tod,
  input  logic        clear,
  input  logic        pause,
  output logic        available,
  output logic [9:0]  visit_row,
  input  logic        take,
  input  logic        commit,
  input  logic        rewind,
  input  logic        keep
);

  // four visits in flight are enough to read or write the swept bank in every cycle
  localparam logic [2:0] FLIGHT_LIMIT = 3'd4;
  localparam logic [3:0] PENDING_LIMIT = 4'd12;

  // times are handled 12 bits a lane, and lane n works n cycles after lane 0 on the same event
  logic [31:0] step;
  logic stopped;
  logic [11:0] step_middle;
  logic [1:0][7:0] step_high;
  logic [11:0] tod_middle;
  logic [1:0][11:0] tod_high;
  logic [2:0][11:0] tod_top;
  logic [2:0][11:0] lane_step;
  logic [3:0][11:0] lane_tod;

  always_ff @(posedge clk) begin
    step <= aging_step;
    stopped <= aging_step == 32'd0;
    step_middle <= step[23:12];
    step_high <= {step_high[0], step[31:24]};
    tod_middle <= tod[23:12];
    tod_high <= {tod_high[0], tod[35:24]};
    tod_top <= {tod_top[1:0], tod[47:36]};
  end

  assign lane_step = {{4'd0, step_high[1]}, step_middle, step[11:0]};
  assign lane_tod = {tod_top[2], tod_high[1], tod_middle, tod[11:0]};

  // lane 0 control
  logic armed;
  logic skip;
  logic running;
  logic full;
  logic result_valid;
  logic result_due;
  logic arm;
  logic accept;
  logic squash;
  logic advance;
  logic restart;
  logic probe;

  assign arm = !stopped && !armed;
  assign accept = result_valid && result_due && !full;
  assign squash = result_valid && !accept;
  assign advance = skip || accept;
  assign restart = squash || !running;
  assign probe = armed && !skip && !stopped;

  always_ff @(posedge clk) begin
    if (!rst_n || stopped) begin
      armed <= 1'b0;
      skip <= 1'b0;
      running <= 1'b0;
    end else begin
      armed <= 1'b1;
      skip <= arm;
      running <= running || probe;
    end
  end

  // lane events
  logic [3:1] arm_delay;
  logic [3:1] advance_delay;
  logic [3:1] restart_delay;
  logic [3:1] probe_delay;
  logic [3:0] arm_lane;
  logic [3:0] advance_lane;
  logic [3:0] restart_lane;
  logic [3:0] probe_lane;
  logic [3:1] live;

  assign arm_lane = {arm_delay, arm};
  assign advance_lane = {advance_delay, advance};
  assign restart_lane = {restart_delay, restart};
  assign probe_lane = {probe_delay, probe};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_delay <= '0;
      advance_delay <= '0;
      restart_delay <= '0;
      probe_delay <= '0;
    end else begin
      arm_delay <= arm_lane[2:0];
      advance_delay <= advance_lane[2:0];
      restart_delay <= restart_lane[2:0];
      probe_delay <= probe_lane[2:0];
    end
  end

  // a probe that fails to find its visit due cancels the probes behind it, which assumed it was
  always_ff @(posedge clk) begin
    if (!rst_n || stopped) begin
      live <= '0;
      result_valid <= 1'b0;
    end else begin
      live[1] <= probe;
      live[2] <= live[1] && !squash;
      live[3] <= live[2] && !squash;
      result_valid <= live[3] && !squash;
    end
  end

  // next due visit time, the time of the next probe, and the probe's comparison with tod
  logic [3:0][11:0] next_time;
  logic [3:0][11:0] probe_time;
  logic [3:1] next_carry;
  logic [3:1] probe_carry;
  logic [3:1] borrow;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic [11:0] operand;
    logic [11:0] next_value;
    logic [11:0] probe_value;
    logic next_carry_in;
    logic probe_carry_in;
    logic borrow_in;

    if (n == 0) begin : g_first
      assign next_carry_in = 1'b0;
      assign probe_carry_in = 1'b0;
      assign borrow_in = 1'b0;
    end else begin : g_later
      assign next_carry_in = next_carry[n];
      assign probe_carry_in = probe_carry[n];
      assign borrow_in = borrow[n];
    end

    assign operand = restart_lane[n] ? next_time[n] : probe_time[n];

    if (n < 3) begin : g_carry
      logic next_carry_out;
      logic probe_carry_out;
      logic borrow_out;
      logic [11:0] difference_unused;

      assign {next_carry_out, next_value} = {1'b0, next_time[n]} + {1'b0, lane_step[n]} + {12'd0, next_carry_in};
      assign {probe_carry_out, probe_value} = {1'b0, operand} + {1'b0, lane_step[n]} + {12'd0, probe_carry_in};
      assign {borrow_out, difference_unused} = {1'b0, lane_tod[n]} - {1'b0, operand} - {12'd0, borrow_in};

      always_ff @(posedge clk) begin
        next_carry[n + 1] <= next_carry_out;
        probe_carry[n + 1] <= probe_carry_out;
        borrow[n + 1] <= borrow_out;
      end
    end else begin : g_top
      logic sign;
      logic [10:0] difference_unused;

      assign next_value = next_time[n] + {11'd0, next_carry_in};
      assign probe_value = operand + {11'd0, probe_carry_in};
      assign {sign, difference_unused} = lane_tod[n] - operand - {11'd0, borrow_in};

      // due while tod minus the visit time, modulo 2^48, is below 2^47
      always_ff @(posedge clk) begin
        result_due <= !sign;
      end
    end

    always_ff @(posedge clk) begin
      if (arm_lane[n]) begin
        next_time[n] <= lane_tod[n];
      end else if (advance_lane[n]) begin
        next_time[n] <= next_value;
      end
      if (probe_lane[n]) begin
        probe_time[n] <= probe_value;
      end
    end
  end

  // visits found due, issued and written
  logic [3:0] pending;
  logic [2:0] issued;
  logic [2:0] issued_next;
  logic [3:0] pending_next;
  logic [9:0] commit_row;

  assign issued_next = (clear || rewind) ? {2'd0, keep && !clear} : issued + 3'(take) - 3'(commit);
  assign pending_next = stopped ? {1'b0, issued_next} : pending + 4'(accept) - 4'(commit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 4'd0;
      issued <= 3'd0;
      full <= 1'b0;
    end else begin
      pending <= pending_next;
      issued <= issued_next;
      full <= pending_next >= PENDING_LIMIT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_row <= 10'd0;
      visit_row <= 10'd0;
    end else begin
      commit_row <= commit_row + 10'(commit);
      if (clear) begin
        visit_row <= commit_row + 10'(commit);
      end else if (rewind) begin
        visit_row <= commit_row + 10'(keep);
      end else if (take) begin
        visit_row <= visit_row + 10'd1;
      end
    end
  end

  assign available = pending != {1'b0, issued} && issued != FLIGHT_LIMIT && !pause;

  // checks begin after rst_n has been low for four edges in a row, because the random
  // start of the reset synchronizer can pulse it low for up to three (bits start at 0)
  bit [2:0] reset_history;
  bit reset_seen;

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], !rst_n};
    reset_seen <= reset_seen || (!rst_n && reset_history == 3'b111);
    if (reset_seen && rst_n) begin
      assert (!(commit && issued == 3'd0))
        else $error("fdb aging visit written before it was issued");
      assert ({1'b0, issued} <= pending)
        else $error("fdb aging visit issued before it was due");
      assert (visit_row == commit_row + 10'(issued))
        else $error("fdb aging rows out of step");
    end
  end

endmodule
