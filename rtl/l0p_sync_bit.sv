// Two-flop synchronizer

module l0p_sync_bit #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_first <= RESET_VALUE;
      sync_second <= RESET_VALUE;
    end else begin
      sync_first <= d;
      sync_second <= sync_first;
    end
  end

  assign q = sync_second;

endmodule
