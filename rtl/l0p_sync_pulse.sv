// Pulse synchronizer

module l0p_sync_pulse (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic src_toggle;
  logic dst_toggle;
  logic dst_toggle_last;

  // toggle per source pulse
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_toggle <= 1'b0;
    end else if (src_pulse) begin
      src_toggle <= ~src_toggle;
    end
  end

  // The destination side has no reset and keeps tracking the toggle while
  // dst_rst_n is low, so a pulse that arrives during the reset is dropped
  // instead of appearing when the reset ends.
  l0p_sync_bit u_toggle_sync (
    .clk   (dst_clk),
    .rst_n (1'b1),
    .d     (src_toggle),
    .q     (dst_toggle)
  );

  always_ff @(posedge dst_clk) begin
    dst_toggle_last <= dst_toggle;
  end

  // edge detect
  assign dst_pulse = dst_rst_n & (dst_toggle ^ dst_toggle_last);

endmodule
