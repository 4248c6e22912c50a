// Lane clock pulse check for the reset sweep

`timescale 1ns/1ps

module l0p_mux_pulse_check #(
  parameter string NAME = "clock"
) (
  input logic clk,
  input logic enable
);

  // A high phase is a whole pulse of pclk_g6 (0.5 ns) or of pclk_g5 (1.0 ns), and a low
  // phase is at least the shorter of them.
  localparam real G6_HIGH_NS = 0.5;
  localparam real G5_HIGH_NS = 1.0;
  localparam real MIN_LOW_NS = 0.5;
  localparam real TOLERANCE_NS = 0.0005;

  int pulses = 0;
  int failures = 0;
  real narrowest_high = 1.0e9;
  real narrowest_low = 1.0e9;
  real period = 0.0;
  real last_rise = -1.0;
  real last_fall = -1.0;
  real last_g5_fall = -1.0;

  function automatic bit near(input real value, input real target);
    return value > target - TOLERANCE_NS && value < target + TOLERANCE_NS;
  endfunction

  task automatic flag(input string message);
    failures++;
    if (failures <= 5)
      $display("mux_tb: FAIL: %s %s at %0.3f ns", NAME, message, $realtime);
  endtask

  always @(posedge clk) begin
    if (enable && last_fall >= 0.0) begin
      if ($realtime - last_fall < narrowest_low)
        narrowest_low = $realtime - last_fall;
      if ($realtime - last_fall < MIN_LOW_NS - TOLERANCE_NS)
        flag($sformatf("low pulse of %0.3f ns", $realtime - last_fall));
    end
    if (last_rise >= 0.0)
      period = $realtime - last_rise;
    last_rise = $realtime;
  end

  always @(negedge clk) begin
    if (enable && last_rise >= 0.0) begin
      pulses++;
      if ($realtime - last_rise < narrowest_high)
        narrowest_high = $realtime - last_rise;
      if (near($realtime - last_rise, G5_HIGH_NS))
        last_g5_fall = $realtime;
      else if (!near($realtime - last_rise, G6_HIGH_NS))
        flag($sformatf("high pulse of %0.3f ns", $realtime - last_rise));
    end
    last_fall = $realtime;
  end

  task automatic report();
    $display("mux_tb: %-9s %6d pulses, narrowest high %0.3f ns and low %0.3f ns, %0d bad", NAME, pulses,
             narrowest_high, narrowest_low, failures);
  endtask

endmodule
