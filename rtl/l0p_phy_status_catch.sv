// PHY status catch

module l0p_phy_status_catch (
  input  logic clk,
  input  logic rst_n,
  input  logic phy_status,
  input  logic clear_toggle,
  output logic seen
);

  logic [1:0] warm;
  logic       clear;

  // ignore the clear toggle until its synchronizer has settled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warm <= 2'd0;
    end else if (warm != 2'd3) begin
      warm <= warm + 2'd1;
    end
  end

  l0p_ctl_cmd_sync u_clear (
    .clk    (clk),
    .rst_n  (rst_n),
    .live   (warm == 2'd3),
    .toggle (clear_toggle),
    .strobe (clear)
  );

  // A status pulse in the cycle of a clear wins, so that none is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= 1'b0;
    end else if (phy_status) begin
      seen <= 1'b1;
    end else if (clear) begin
      seen <= 1'b0;
    end
  end

endmodule
