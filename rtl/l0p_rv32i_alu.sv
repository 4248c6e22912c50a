// RV32I arithmetic unit

module l0p_rv32i_alu (
  input  logic [3:0]  operation,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  localparam logic [3:0] OP_ADD  = 4'b0000;
  localparam logic [3:0] OP_SUB  = 4'b1000;
  localparam logic [3:0] OP_SLL  = 4'b0001;
  localparam logic [3:0] OP_SLT  = 4'b0010;
  localparam logic [3:0] OP_SLTU = 4'b0011;
  localparam logic [3:0] OP_XOR  = 4'b0100;
  localparam logic [3:0] OP_SRL  = 4'b0101;
  localparam logic [3:0] OP_SRA  = 4'b1101;
  localparam logic [3:0] OP_OR   = 4'b0110;
  localparam logic [3:0] OP_AND  = 4'b0111;

  logic [4:0]  shift;
  logic [32:0] difference;
  logic        less_signed;
  logic        less_unsigned;

  assign shift = operand_b[4:0];

  // Compare through one subtractor
  assign difference    = {1'b0, operand_a} - {1'b0, operand_b};
  assign less_unsigned = difference[32];
  assign less_signed   = (operand_a[31] != operand_b[31]) ? operand_a[31] : difference[31];

  always_comb begin
    case (operation)
      OP_ADD:  result = operand_a + operand_b;
      OP_SUB:  result = difference[31:0];
      OP_SLL:  result = operand_a << shift;
      OP_SLT:  result = {31'd0, less_signed};
      OP_SLTU: result = {31'd0, less_unsigned};
      OP_XOR:  result = operand_a ^ operand_b;
      OP_SRL:  result = operand_a >> shift;
      OP_SRA:  result = signed'(operand_a) >>> shift;
      OP_OR:   result = operand_a | operand_b;
      OP_AND:  result = operand_a & operand_b;
      default: result = operand_a + operand_b;
    endcase
  end

endmodule
