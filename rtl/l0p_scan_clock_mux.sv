// Scan clock mux

module l0p_scan_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  INVx1_ASAP7_75t_L u_select_invert (
    .A (test_mode),
    .Y (func_select)
  );

  // An AND-OR cell is enough because test_mode is static. Both clocks pass
  // one like input pair of the same cell, so their delays match within a
  // few picoseconds, and no latch is added to the insertion delay.
  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_scan),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
