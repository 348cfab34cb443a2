module ifp_fdb_arbiter (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           candidate_valid,
  input  logic [3:0][17:0]     candidate_index,
  output logic [3:0]           grant,
  input  logic                 read_request,
  input  logic [3:0]           read_banks,
  input  logic [1:0][7:0]      read_rows,
  output logic                 read_go,
  input  logic                 write_request,
  input  logic [3:0]           write_banks,
  input  logic [1:0][7:0]      write_rows,
  output logic                 write_go,
  output logic [3:0]           bank_enable,
  output logic [3:0]           bank_write,
  output logic [3:0][7:0]      bank_address,
  output logic [3:0][4:0]      compare_owner
);

  logic [1:0] first_port;
  logic [3:0] wait_count;
  logic forced;
  logic blocked;
  logic [3:0] blocked_banks;
  logic [3:0] claimed;
  logic [3:0][3:0] lookup_banks;
  logic [3:0][3:0] demand_term;
  logic [3:0] lookup_demand;
  logic [3:0] request;
  logic [3:0][3:0] bank_request;
  logic [3:0][3:0] winner;
  logic [3:0][4:0] access_owner;
  logic [3:0][4:0] read_owner;

  // every lookup asks for one bank in each half
  for (genvar p = 0; p < 4; p++) begin : g_port
    assign lookup_banks[p] = {candidate_index[p][17], !candidate_index[p][17], candidate_index[p][8], !candidate_index[p][8]};
    assign demand_term[p] = candidate_valid[p] ? lookup_banks[p] : 4'b0;
    assign request[p] = candidate_valid[p] && ((lookup_banks[p] & claimed) == 4'b0);
  end

  assign lookup_demand = demand_term[0] | demand_term[1] | demand_term[2] | demand_term[3];

  // maintenance takes only banks that no lookup asks for, and after 16 blocked cycles the banks it was refused
  assign write_go = write_request && ((write_banks & lookup_demand & ~claimed) == 4'b0);
  assign read_go = read_request && ((read_banks & lookup_demand & ~claimed) == 4'b0);
  assign blocked = (write_request && !write_go) || (read_request && !read_go);
  assign blocked_banks = ((write_request && !write_go) ? write_banks : 4'b0) | ((read_request && !read_go) ? read_banks : 4'b0);

  // the claim is registered so that lookups see it from a flop, and a forced cycle restarts the count
  always_ff @(posedge clk) begin
    if (!rst_n || forced || !blocked) begin
      wait_count <= 4'd0;
      forced <= 1'b0;
      claimed <= 4'b0;
    end else begin
      wait_count <= wait_count + 4'd1;
      forced <= wait_count == 4'd15;
      claimed <= (wait_count == 4'd15) ? blocked_banks : 4'b0;
    end
  end

  // every bank picks in the same order, so the first requester always wins both of its banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [7:0] doubled_request;
    logic [3:0] order;
    logic [3:0] first;
    logic [7:0] doubled_first;

    for (genvar p = 0; p < 4; p++) begin : g_port
      assign bank_request[b][p] = request[p] && lookup_banks[p][b];
    end

    // rotate so that the first port is at bit 0, take the lowest, rotate back
    assign doubled_request = {bank_request[b], bank_request[b]};
    assign order = doubled_request[{1'b0, first_port} +: 4];
    assign first = order & (~order + 4'd1);
    assign doubled_first = {first, first};
    assign winner[b] = doubled_first[3'd4 - {1'b0, first_port} +: 4];
  end

  for (genvar p = 0; p < 4; p++) begin : g_grant
    logic half0_won;
    logic half1_won;

    assign half0_won = candidate_index[p][8] ? winner[1][p] : winner[0][p];
    assign half1_won = candidate_index[p][17] ? winner[3][p] : winner[2][p];
    assign grant[p] = request[p] && half0_won && half1_won;
  end

  // the order turns by one port a cycle, except while the first port is refused by a forced claim
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_port <= 2'd0;
    end else if (!(candidate_valid[first_port] && !request[first_port])) begin
      first_port <= first_port + 2'd1;
    end
  end

  // checks begin after rst_n has been low for four edges in a row, because the random
  // start of the reset synchronizer can pulse it low for up to three (bits start at 0)
  bit [2:0] reset_history;
  bit reset_seen;

  // bank commands
  for (genvar b = 0; b < 4; b++) begin : g_command
    logic [3:0] lookup_owner;
    logic [7:0] lookup_row;

    assign lookup_owner = grant & winner[b];
    assign lookup_row = ({8{winner[b][0]}} & candidate_index[0][9 * (b / 2) +: 8])
                      | ({8{winner[b][1]}} & candidate_index[1][9 * (b / 2) +: 8])
                      | ({8{winner[b][2]}} & candidate_index[2][9 * (b / 2) +: 8])
                      | ({8{winner[b][3]}} & candidate_index[3][9 * (b / 2) +: 8]);
    assign bank_write[b] = write_go && write_banks[b];
    assign bank_enable[b] = bank_write[b] || (read_go && read_banks[b]) || (lookup_owner != 4'b0);
    assign bank_address[b] = bank_write[b] ? write_rows[b / 2] : (read_go && read_banks[b]) ? read_rows[b / 2] : lookup_row;

    // who reads each bank, kept until its row is compared
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        access_owner[b] <= 5'd0;
        read_owner[b] <= 5'd0;
        compare_owner[b] <= 5'd0;
      end else begin
        access_owner[b] <= {read_go && read_banks[b], lookup_owner};
        read_owner[b] <= access_owner[b];
        compare_owner[b] <= read_owner[b];
      end
    end

    always @(posedge clk) begin
      if (reset_seen && rst_n) begin
        assert (!((lookup_owner != 4'b0) && (bank_write[b] || (read_go && read_banks[b]))))
          else $error("fdb bank %0d given to a lookup and to maintenance", b);
      end
    end
  end

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], !rst_n};
    reset_seen <= reset_seen || (!rst_n && reset_history == 3'b111);
    if (reset_seen && rst_n) begin
      assert (!(read_go && write_go && ((read_banks & write_banks) != 4'b0)))
        else $error("fdb maintenance read and write on one bank");
    end
  end

endmodule
