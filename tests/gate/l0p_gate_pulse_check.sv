// Clock pulse width check

`timescale 1ns/1ps

module l0p_gate_pulse_check #(
  parameter string NAME = "clock",
  parameter real MIN_NS = 0.5,
  parameter real STOP_NS = 1.5
) (
  input logic clk,
  input logic enable
);

  int pulses = 0;
  int stops = 0;
  int failures = 0;
  real narrowest_high = 1.0e9;
  real narrowest_low = 1.0e9;
  real period = 0.0;
  real last_rise = -1.0;
  real last_fall = -1.0;

  // Widths are compared with a margin of half the time precision, since the run has no
  // cell delays and every edge falls on a multiple of it.
  task automatic check(input bit high, input real from);
    real width;

    if (!enable || from < 0.0)
      return;
    width = $realtime - from;
    if (high) begin
      pulses++;
      if (width < narrowest_high)
        narrowest_high = width;
    end else begin
      if (width < narrowest_low)
        narrowest_low = width;
      if (width > STOP_NS)
        stops++;
    end
    if (width < MIN_NS - 0.0005) begin
      failures++;
      if (failures <= 5)
        $display("gate_tb: FAIL: %s %s pulse of %0.3f ns ending at %0.3f ns", NAME, high ? "high" : "low",
                 width, $realtime);
    end
  endtask

  always @(posedge clk) begin
    check(0, last_fall);
    if (last_rise >= 0.0)
      period = $realtime - last_rise;
    last_rise = $realtime;
  end

  always @(negedge clk) begin
    check(1, last_rise);
    last_fall = $realtime;
  end

  task automatic report();
    $display("gate_tb: %-9s %7d pulses, %3d stops, narrowest high %0.3f ns and low %0.3f ns, %0d under %0.3f ns",
             NAME, pulses, stops, narrowest_high, narrowest_low, failures, MIN_NS);
  endtask

endmodule
