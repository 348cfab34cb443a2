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

  // 48-bit times are added and compared 12 bits a cycle, since a visit is due at most every few cycles
  logic [31:0] step;
  logic armed;
  logic adding;
  logic [2:0] phase;
  logic [1:0] chunk;
  logic carry;
  logic [47:0] next_visit;
  logic [47:0] sample;
  logic [11:0] next_chunk;
  logic [11:0] sample_chunk;
  logic [11:0] step_chunk;
  logic [12:0] sum;
  logic [12:0] difference;
  logic due;
  logic loaded;

  assign chunk = 2'(phase - 3'd1);
  assign next_chunk = next_visit[12 * chunk +: 12];
  assign sample_chunk = sample[12 * chunk +: 12];

  assign step_chunk = (chunk == 2'd0) ? step[11:0] : (chunk == 2'd1) ? step[23:12] : (chunk == 2'd2) ? {4'd0, step[31:24]} : 12'd0;

  assign sum = {1'b0, next_chunk} + {1'b0, step_chunk} + {12'd0, carry};
  assign difference = {1'b0, sample_chunk} - {1'b0, next_chunk} - {12'd0, carry};

  // arming starts from tod, every visit adds the step to the last visit time
  // otherwise tod is sampled and next_visit subtracted from it, due while the difference modulo 2^48 is below 2^47
  always_ff @(posedge clk) begin
    step <= aging_step;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || step == 32'd0) begin
      armed <= 1'b0;
      adding <= 1'b0;
      phase <= 3'd0;
      due <= 1'b0;
    end else if (!armed) begin
      armed <= 1'b1;
      adding <= 1'b1;
      phase <= 3'd1;
      carry <= 1'b0;
      next_visit <= tod;
    end else if (commit) begin
      adding <= 1'b1;
      phase <= 3'd1;
      carry <= 1'b0;
      due <= 1'b0;
    end else if (phase == 3'd0) begin
      sample <= tod;
      carry <= 1'b0;
      phase <= 3'd1;
    end else begin
      if (adding) begin
        next_visit[12 * chunk +: 12] <= sum[11:0];
        carry <= sum[12];
      end else begin
        carry <= difference[12];
      end
      if (phase == 3'd4) begin
        phase <= 3'd0;
        adding <= 1'b0;
        if (!adding) begin
          due <= difference[11:0] < 12'h800;
        end
      end else begin
        phase <= phase + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_row <= 10'd0;
    end else if (commit) begin
      visit_row <= visit_row + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      loaded <= 1'b0;
    end else if (commit) begin
      loaded <= 1'b0;
    end else if (rewind) begin
      loaded <= keep;
    end else if (take) begin
      loaded <= 1'b1;
    end
  end

  assign available = due && !loaded && !pause;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(commit && !loaded))
        else $error("fdb aging visit written before it was issued");
    end
  end

endmodule
