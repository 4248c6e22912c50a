// Lane clock mux with the pclk_g5 enable cleared asynchronously

module l0p_clock_mux (
  input  logic clk_g6,
  input  logic clk_g5,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic sel_g5,
  input  logic link_rst_n,
  output logic clk_out,
  output logic on_g6,
  output logic on_g5
);

  logic g6_link_up;
  logic g6_select_g5;
  logic g6_request_seen;
  logic g6_on_g5_seen;
  logic g6_want;
  logic grant_g5;

  logic g5_link_up;
  logic g5_select_g5;
  logic g5_grant_seen;
  logic g5_want;
  logic request_g5;

  logic gclk_g6;
  logic gclk_g5;
  logic g5_enable_now;
  logic gclk_scan;

  // pclk_g6 side synchronizers
  l0p_sync_bit u_g6_link_sync (
    .clk   (clk_g6),
    .rst_n (1'b1),
    .d     (link_rst_n),
    .q     (g6_link_up)
  );

  l0p_sync_bit u_g6_select_sync (
    .clk   (clk_g6),
    .rst_n (1'b1),
    .d     (sel_g5),
    .q     (g6_select_g5)
  );

  l0p_sync_bit u_g6_request_sync (
    .clk   (clk_g6),
    .rst_n (1'b1),
    .d     (request_g5),
    .q     (g6_request_seen)
  );

  l0p_sync_bit u_g6_on_g5_sync (
    .clk   (clk_g6),
    .rst_n (1'b1),
    .d     (on_g5),
    .q     (g6_on_g5_seen)
  );

  // Take pclk_g6 while link_rst_n is low, so that the lane clocks run and
  // the synchronous lane reset reaches the lane logic. A reset that found the
  // output stopped in the gap of a switch would otherwise be lost.
  assign g6_want = ~test_mode & (~g6_link_up | ~g6_select_g5);

  // The pclk_g6 side grants pclk_g5 its turn, only while its own enable is
  // low and it does not want the output, and withdraws the grant only after
  // pclk_g5 has dropped both request and enable. Each side sees a changing
  // select at its own time, so two sides that only watched each other's
  // enable could both find the other off and start together.
  always_ff @(posedge clk_g6) begin
    if (grant_g5) begin
      grant_g5 <= g6_request_seen | g6_on_g5_seen;
    end else begin
      grant_g5 <= g6_request_seen & ~g6_want & ~on_g6;
    end
  end

  // pclk_g6 enable
  always_ff @(posedge clk_g6) begin
    on_g6 <= g6_want & ~grant_g5 & ~g6_on_g5_seen;
  end

  // pclk_g5 side synchronizers
  l0p_sync_bit u_g5_link_sync (
    .clk   (clk_g5),
    .rst_n (1'b1),
    .d     (link_rst_n),
    .q     (g5_link_up)
  );

  l0p_sync_bit u_g5_select_sync (
    .clk   (clk_g5),
    .rst_n (1'b1),
    .d     (sel_g5),
    .q     (g5_select_g5)
  );

  l0p_sync_bit u_g5_grant_sync (
    .clk   (clk_g5),
    .rst_n (1'b1),
    .d     (grant_g5),
    .q     (g5_grant_seen)
  );

  assign g5_want = g5_link_up & ~test_mode & g5_select_g5;

  // A new request waits until the last grant is seen withdrawn.
  always_ff @(posedge clk_g5) begin
    request_g5 <= g5_want & (request_g5 | ~g5_grant_seen);
  end

  // pclk_g5 enable
  always_ff @(posedge clk_g5) begin
    on_g5 <= g5_want & request_g5 & g5_grant_seen;
  end

  // gates and output
  ICGx1_ASAP7_75t_L u_gate_g6 (
    .CLK  (clk_g6),
    .ENA  (on_g6),
    .SE   (1'b0),
    .GCLK (gclk_g6)
  );

  // Clear the pclk_g5 enable straight from link_rst_n, past any latch, so that a reset in
  // a high phase of pclk_g5 cuts the pulse. The sweep must fail on this variant.
  assign g5_enable_now = on_g5 & link_rst_n;

  AND2x2_ASAP7_75t_L u_gate_g5 (
    .A (clk_g5),
    .B (g5_enable_now),
    .Y (gclk_g5)
  );

  ICGx1_ASAP7_75t_L u_gate_scan (
    .CLK  (clk_scan),
    .ENA  (test_mode),
    .SE   (1'b0),
    .GCLK (gclk_scan)
  );

  OR3x2_ASAP7_75t_L u_join (
    .A (gclk_g6),
    .B (gclk_g5),
    .C (gclk_scan),
    .Y (clk_out)
  );

endmodule
