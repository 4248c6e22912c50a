// RV32I register file

module l0p_rv32i_regfile (
  input  logic        clk,
  input  logic [4:0]  read_index_a,
  input  logic [4:0]  read_index_b,
  output logic [31:0] read_data_a,
  output logic [31:0] read_data_b,
  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic [31:0] write_data
);

  logic [31:0] registers [1:31];

  // Write x1 to x31
  always_ff @(posedge clk) begin
    if (write_enable && write_index != 5'd0) begin
      registers[write_index] <= write_data;
    end
  end

  // Read with x0 tied to zero
  assign read_data_a = (read_index_a == 5'd0) ? 32'd0 : registers[read_index_a];
  assign read_data_b = (read_index_b == 5'd0) ? 32'd0 : registers[read_index_b];

endmodule
