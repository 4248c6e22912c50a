// RV32I instruction decoder

module l0p_rv32i_decode (
  input  logic [31:0] instruction,
  output logic [4:0]  source_a,
  output logic [4:0]  source_b,
  output logic [4:0]  destination,
  output logic [31:0] immediate,
  output logic [2:0]  function_code,
  output logic [3:0]  alu_operation,
  output logic        alu_a_pc,
  output logic        alu_a_zero,
  output logic        alu_b_immediate,
  output logic        writes_destination,
  output logic        is_load,
  output logic        is_store,
  output logic        is_branch,
  output logic        is_jal,
  output logic        is_jalr,
  output logic        illegal
);

  localparam logic [6:0] OPCODE_LUI      = 7'b0110111;
  localparam logic [6:0] OPCODE_AUIPC    = 7'b0010111;
  localparam logic [6:0] OPCODE_JAL      = 7'b1101111;
  localparam logic [6:0] OPCODE_JALR     = 7'b1100111;
  localparam logic [6:0] OPCODE_BRANCH   = 7'b1100011;
  localparam logic [6:0] OPCODE_LOAD     = 7'b0000011;
  localparam logic [6:0] OPCODE_STORE    = 7'b0100011;
  localparam logic [6:0] OPCODE_OP_IMM   = 7'b0010011;
  localparam logic [6:0] OPCODE_OP       = 7'b0110011;
  localparam logic [6:0] OPCODE_MISC_MEM = 7'b0001111;

  logic [6:0]  opcode;
  logic [6:0]  function_high;
  logic        alternate;
  logic [31:0] immediate_i;
  logic [31:0] immediate_s;
  logic [31:0] immediate_b;
  logic [31:0] immediate_u;
  logic [31:0] immediate_j;

  assign opcode        = instruction[6:0];
  assign function_code = instruction[14:12];
  assign function_high = instruction[31:25];
  assign alternate     = instruction[30];
  assign source_a      = instruction[19:15];
  assign source_b      = instruction[24:20];
  assign destination   = instruction[11:7];

  // form the immediates
  assign immediate_i = {{21{instruction[31]}}, instruction[30:20]};
  assign immediate_s = {{21{instruction[31]}}, instruction[30:25], instruction[11:7]};
  assign immediate_b = {{20{instruction[31]}}, instruction[7], instruction[30:25], instruction[11:8], 1'b0};
  assign immediate_u = {instruction[31:12], 12'd0};
  assign immediate_j = {{12{instruction[31]}}, instruction[19:12], instruction[20], instruction[30:21], 1'b0};

  always_comb begin
    immediate          = immediate_i;
    alu_operation      = 4'b0000;
    alu_a_pc           = 1'b0;
    alu_a_zero         = 1'b0;
    alu_b_immediate    = 1'b1;
    writes_destination = 1'b0;
    is_load            = 1'b0;
    is_store           = 1'b0;
    is_branch          = 1'b0;
    is_jal             = 1'b0;
    is_jalr            = 1'b0;
    illegal            = 1'b0;

    case (opcode)
      OPCODE_LUI: begin
        immediate          = immediate_u;
        alu_a_zero         = 1'b1;
        writes_destination = 1'b1;
      end

      OPCODE_AUIPC: begin
        immediate          = immediate_u;
        alu_a_pc           = 1'b1;
        writes_destination = 1'b1;
      end

      OPCODE_JAL: begin
        immediate          = immediate_j;
        writes_destination = 1'b1;
        is_jal             = 1'b1;
      end

      OPCODE_JALR: begin
        writes_destination = 1'b1;
        is_jalr            = 1'b1;
        illegal            = (function_code != 3'b000);
      end

      OPCODE_BRANCH: begin
        immediate = immediate_b;
        is_branch = 1'b1;
        illegal   = (function_code[2:1] == 2'b01);
      end

      OPCODE_LOAD: begin
        writes_destination = 1'b1;
        is_load            = 1'b1;
        illegal            = (function_code == 3'b011) || (function_code[2:1] == 2'b11);
      end

      OPCODE_STORE: begin
        immediate = immediate_s;
        is_store  = 1'b1;
        illegal   = (function_code[2] == 1'b1) || (function_code[1:0] == 2'b11);
      end

      // Shift amounts use bits 24:20, so bit 30 selects the arithmetic right shift
      OPCODE_OP_IMM: begin
        writes_destination = 1'b1;
        alu_operation      = {1'b0, function_code};
        if (function_code == 3'b001) begin
          illegal = (function_high != 7'b0000000);
        end
        if (function_code == 3'b101) begin
          alu_operation = {alternate, function_code};
          illegal       = ({function_high[6], function_high[4:0]} != 6'b000000);
        end
      end

      OPCODE_OP: begin
        writes_destination = 1'b1;
        alu_b_immediate    = 1'b0;
        alu_operation      = {alternate, function_code};
        if (function_code == 3'b000 || function_code == 3'b101) begin
          illegal = ({function_high[6], function_high[4:0]} != 6'b000000);
        end
        else begin
          illegal = (function_high != 7'b0000000);
        end
      end

      // FENCE is a no-op on this single-issue core
      OPCODE_MISC_MEM: begin
        illegal = (function_code != 3'b000);
      end

      // ECALL, EBREAK and the CSR instructions have no trap handler to go to
      default: begin
        illegal = 1'b1;
      end
    endcase
  end

endmodule
