// Small flop FIFO

module l0p_ctl_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS:0]   read_pointer;
  logic [POINTER_BITS:0]   write_pointer;
  logic                    full;
  logic                    write_enable;
  logic                    read_enable;

  assign not_empty = read_pointer != write_pointer;
  assign full = (read_pointer[POINTER_BITS-1:0] == write_pointer[POINTER_BITS-1:0]) && (read_pointer[POINTER_BITS] != write_pointer[POINTER_BITS]);
  assign head = entry[read_pointer[POINTER_BITS-1:0]];

  // A push into a full FIFO is dropped.
  assign write_enable = push && !full;
  assign read_enable = pop && not_empty;

  always_ff @(posedge clk) begin
    if (write_enable) begin
      entry[write_pointer[POINTER_BITS-1:0]] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

endmodule
