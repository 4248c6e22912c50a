// Command toggle receiver

module l0p_ctl_cmd_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic live,
  input  logic toggle,
  output logic strobe
);

  logic toggle_sync;
  logic toggle_last;

  l0p_sync_bit #(.RESET_VALUE(1'b0)) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
    end
  end

  // edge detect
  assign strobe = live && (toggle_sync != toggle_last);

endmodule
