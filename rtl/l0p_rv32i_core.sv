// RV32I sequencer core

module l0p_rv32i_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  output logic        fault,

  // instruction fetch
  output logic        fetch_enable,
  output logic [8:0]  fetch_address,
  input  logic [31:0] fetch_data,

  // data memory
  output logic        data_enable,
  output logic        data_write,
  output logic [7:0]  data_address,
  output logic [31:0] data_write_data,
  input  logic [31:0] data_read_data,

  // control and status registers
  output logic        register_read,
  output logic        register_write,
  output logic [5:0]  register_address,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data
);

  localparam logic [1:0] SOURCE_RESULT   = 2'd0;
  localparam logic [1:0] SOURCE_DATA     = 2'd1;
  localparam logic [1:0] SOURCE_REGISTER = 2'd2;

  // execute stage state
  logic        execute_valid;
  logic [8:0]  execute_pc;
  logic        execute_fetch_fault;

  // write-back stage state
  logic        writeback_valid;
  logic [4:0]  writeback_destination;
  logic [1:0]  writeback_source;
  logic [31:0] writeback_result;
  logic [2:0]  writeback_function;
  logic [1:0]  writeback_offset;
  logic        writeback_merge;
  logic [7:0]  writeback_merge_address;
  logic [31:0] writeback_store_data;

  // decode outputs
  logic [4:0]  source_a;
  logic [4:0]  source_b;
  logic [4:0]  destination;
  logic [31:0] immediate;
  logic [2:0]  function_code;
  logic [3:0]  alu_operation;
  logic        alu_a_pc;
  logic        alu_a_zero;
  logic        alu_b_immediate;
  logic        writes_destination;
  logic        is_load;
  logic        is_store;
  logic        is_branch;
  logic        is_jal;
  logic        is_jalr;
  logic        illegal;

  // execute datapath
  logic [31:0] register_a;
  logic [31:0] register_b;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] alu_a;
  logic [31:0] alu_b;
  logic [31:0] alu_result;
  logic [31:0] pc_byte;
  logic [31:0] pc_plus_four;
  logic [31:0] pc_target;
  logic [31:0] jump_target;
  logic [31:0] next_pc;
  logic        branch_equal;
  logic        branch_less;
  logic        branch_less_unsigned;
  logic        branch_taken;
  logic        transfer;
  logic        target_misaligned;
  logic        access_data;
  logic        access_register;
  logic        access_misaligned;
  logic        access_fault;
  logic        store_partial;
  logic        execute_active;
  logic        execute_fault;
  logic        stall;
  logic        execute_fire;
  logic        fetch_request;
  logic [31:0] fetch_target;
  logic        fetch_in_range;

  // write-back datapath
  logic [31:0] load_word;
  logic [31:0] load_shifted;
  logic [31:0] load_value;
  logic [31:0] writeback_value;
  logic [31:0] merge_shifted;
  logic [31:0] merge_mask;
  logic [31:0] merged_word;

  // decode
  l0p_rv32i_decode u_decode (
    .instruction        (fetch_data),
    .source_a           (source_a),
    .source_b           (source_b),
    .destination        (destination),
    .immediate          (immediate),
    .function_code      (function_code),
    .alu_operation      (alu_operation),
    .alu_a_pc           (alu_a_pc),
    .alu_a_zero         (alu_a_zero),
    .alu_b_immediate    (alu_b_immediate),
    .writes_destination (writes_destination),
    .is_load            (is_load),
    .is_store           (is_store),
    .is_branch          (is_branch),
    .is_jal             (is_jal),
    .is_jalr            (is_jalr),
    .illegal            (illegal)
  );

  // register file
  l0p_rv32i_regfile u_regfile (
    .clk          (clk),
    .read_index_a (source_a),
    .read_index_b (source_b),
    .read_data_a  (register_a),
    .read_data_b  (register_b),
    .write_enable (writeback_valid),
    .write_index  (writeback_destination),
    .write_data   (writeback_value)
  );

  // bypass the write-back result, which is written at the end of this cycle
  assign operand_a = (writeback_valid && writeback_destination == source_a && source_a != 5'd0) ? writeback_value : register_a;
  assign operand_b = (writeback_valid && writeback_destination == source_b && source_b != 5'd0) ? writeback_value : register_b;

  // select ALU operands
  assign pc_byte = {21'd0, execute_pc, 2'b00};
  assign alu_a   = alu_a_zero ? 32'd0 : (alu_a_pc ? pc_byte : operand_a);
  assign alu_b   = alu_b_immediate ? immediate : operand_b;

  l0p_rv32i_alu u_alu (
    .operation (alu_operation),
    .operand_a (alu_a),
    .operand_b (alu_b),
    .result    (alu_result)
  );

  // decide branches
  assign branch_equal         = (operand_a == operand_b);
  assign branch_less_unsigned = (operand_a < operand_b);
  assign branch_less          = (operand_a[31] != operand_b[31]) ? operand_a[31] : branch_less_unsigned;

  always_comb begin
    case (function_code)
      3'b000:  branch_taken = branch_equal;
      3'b001:  branch_taken = !branch_equal;
      3'b100:  branch_taken = branch_less;
      3'b101:  branch_taken = !branch_less;
      3'b110:  branch_taken = branch_less_unsigned;
      default: branch_taken = !branch_less_unsigned;
    endcase
  end

  // compute the next address
  assign pc_plus_four = pc_byte + 32'd4;
  assign pc_target    = pc_byte + immediate;
  assign jump_target  = is_jalr ? {alu_result[31:1], 1'b0} : pc_target;
  assign transfer     = is_jal || is_jalr || (is_branch && branch_taken);
  assign next_pc      = transfer ? jump_target : pc_plus_four;

  assign target_misaligned = transfer && (jump_target[1:0] != 2'b00);

  // check the data access
  assign access_data     = (alu_result[31:10] == 22'h000004);
  assign access_register = (alu_result[31:8] == 24'h000020);
  assign store_partial   = is_store && (function_code[1:0] != 2'b10);

  always_comb begin
    case (function_code[1:0])
      2'b00:   access_misaligned = 1'b0;
      2'b01:   access_misaligned = alu_result[0];
      default: access_misaligned = (alu_result[1:0] != 2'b00);
    endcase
  end

  // Registers are written as whole words only, so a byte or halfword store to them faults
  assign access_fault = (is_load || is_store) && (access_misaligned || !(access_data || access_register) || (access_register && store_partial));

  // qualify the execute stage
  assign execute_active = execute_valid && run;
  assign execute_fault  = execute_active && (execute_fetch_fault || illegal || target_misaligned || access_fault);

  // A partial store holds the data port in write-back, so a data access behind it waits a cycle
  assign stall        = execute_active && (is_load || is_store) && access_data && writeback_merge;
  assign execute_fire = execute_active && !execute_fault && !stall;

  assign fault = execute_fault;

  // fetch the next instruction, or the same one again on a stall
  always_comb begin
    if (!execute_active) begin
      fetch_target = 32'd0;
    end
    else if (stall) begin
      fetch_target = pc_byte;
    end
    else begin
      fetch_target = next_pc;
    end
  end

  assign fetch_request  = run && !execute_fault;
  assign fetch_in_range = (fetch_target[31:11] == 21'd0);
  assign fetch_enable   = fetch_request && fetch_in_range;
  assign fetch_address  = fetch_target[10:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_valid <= 1'b0;
    end
    else begin
      execute_valid <= fetch_request;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_request) begin
      execute_pc          <= fetch_target[10:2];
      execute_fetch_fault <= !fetch_in_range;
    end
  end

  // drive the data port, write-back merge first
  always_comb begin
    if (writeback_merge) begin
      data_enable     = 1'b1;
      data_write      = 1'b1;
      data_address    = writeback_merge_address;
      data_write_data = merged_word;
    end
    else begin
      data_enable     = execute_fire && (is_load || is_store) && access_data;
      data_write      = is_store && !store_partial;
      data_address    = alu_result[9:2];
      data_write_data = operand_b;
    end
  end

  // drive the register port
  assign register_read       = execute_fire && is_load && access_register;
  assign register_write      = execute_fire && is_store && access_register;
  assign register_address    = alu_result[7:2];
  assign register_write_data = operand_b;

  // load the write-back stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
      writeback_merge <= 1'b0;
    end
    else begin
      writeback_valid <= execute_fire && writes_destination;
      writeback_merge <= execute_fire && store_partial && access_data;
    end
  end

  always_ff @(posedge clk) begin
    if (execute_fire) begin
      writeback_destination   <= destination;
      writeback_function      <= function_code;
      writeback_offset        <= alu_result[1:0];
      writeback_merge_address <= alu_result[9:2];
      writeback_store_data    <= operand_b;
    end
  end

  always_ff @(posedge clk) begin
    if (execute_fire) begin
      if (is_jal || is_jalr) begin
        writeback_result <= pc_plus_four;
      end
      else begin
        writeback_result <= alu_result;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (execute_fire) begin
      if (is_load && access_data) begin
        writeback_source <= SOURCE_DATA;
      end
      else if (is_load) begin
        writeback_source <= SOURCE_REGISTER;
      end
      else begin
        writeback_source <= SOURCE_RESULT;
      end
    end
  end

  // align and extend loads
  assign load_word    = (writeback_source == SOURCE_DATA) ? data_read_data : register_read_data;
  assign load_shifted = load_word >> {writeback_offset, 3'b000};

  always_comb begin
    case (writeback_function)
      3'b000:  load_value = {{24{load_shifted[7]}}, load_shifted[7:0]};
      3'b001:  load_value = {{16{load_shifted[15]}}, load_shifted[15:0]};
      3'b100:  load_value = {24'd0, load_shifted[7:0]};
      3'b101:  load_value = {16'd0, load_shifted[15:0]};
      default: load_value = load_word;
    endcase
  end

  assign writeback_value = (writeback_source == SOURCE_RESULT) ? writeback_result : load_value;

  // merge a byte or halfword store into the word read in execute
  assign merge_shifted = writeback_store_data << {writeback_offset, 3'b000};
  assign merge_mask    = (writeback_function[0] ? 32'h0000FFFF : 32'h000000FF) << {writeback_offset, 3'b000};
  assign merged_word   = (data_read_data & ~merge_mask) | (merge_shifted & merge_mask);

endmodule
