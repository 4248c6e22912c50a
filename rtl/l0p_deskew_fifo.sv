// Deskew FIFO

module l0p_deskew_fifo #(
  parameter  int DEPTH      = 4,
  parameter  int WIDTH      = 65,
  localparam int SLOT_BITS  = $clog2(DEPTH),
  localparam int LEVEL_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // write side
  input  logic                  write,
  input  logic [WIDTH-1:0]      write_data,
  output logic [SLOT_BITS-1:0]  write_slot,

  // read side
  input  logic                  read,
  input  logic                  realign,
  input  logic [SLOT_BITS-1:0]  realign_slot,
  input  logic [LEVEL_BITS-1:0] realign_level,
  output logic [WIDTH-1:0]      read_data,
  output logic [SLOT_BITS-1:0]  head_slot,
  output logic                  not_empty
);

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [SLOT_BITS-1:0]  read_slot;
  logic [LEVEL_BITS-1:0] level;
  logic [LEVEL_BITS-1:0] base_level;
  logic                  overflow;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    if (slot == SLOT_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // A realign reads the ALIGN word's slot and takes the lane's count of words since it.
  assign read_slot = realign ? realign_slot : head_slot;
  assign base_level = realign ? realign_level : level;
  assign read_data = entry[read_slot];

  // Drop the oldest word when full, so a lane that is not read keeps its newest words.
  assign overflow = write && !read && base_level == LEVEL_BITS'(DEPTH);

  // store words
  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_slot] <= write_data;
    end
  end

  // advance the write slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else if (write) begin
      write_slot <= next_slot(write_slot);
    end
  end

  // advance the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot <= '0;
    end else if (read || overflow) begin
      head_slot <= next_slot(read_slot);
    end else if (realign) begin
      head_slot <= realign_slot;
    end
  end

  // count the words held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
    end else if (!overflow) begin
      level <= base_level + LEVEL_BITS'(write) - LEVEL_BITS'(read);
    end
  end

  assign not_empty = level != '0;

endmodule
