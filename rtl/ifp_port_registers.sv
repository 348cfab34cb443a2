module ifp_port_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        preg_valid,
  input  logic        preg_addr,
  input  logic [11:0] preg_data,
  output logic [11:0] pvid,
  output logic        port_enable,
  output logic        learn_enable
);

  logic        write_valid;
  logic        write_addr;
  logic [11:0] write_data;

  always_ff @(posedge clk) begin
    write_valid <= rst_n && preg_valid;
    write_addr <= preg_addr;
    write_data <= preg_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pvid <= 12'd1;
      port_enable <= 1'b1;
      learn_enable <= 1'b1;
    end else if (write_valid) begin
      if (write_addr) begin
        port_enable <= write_data[0];
        learn_enable <= write_data[1];
      end else begin
        pvid <= write_data;
      end
    end
  end

endmodule
