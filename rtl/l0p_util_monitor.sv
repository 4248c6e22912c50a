// Utilization monitor

module l0p_util_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        busy,
  input  logic [15:0] runway,
  output logic [15:0] busy_estimate,
  output logic [15:0] gap_estimate,
  output logic        busy_end,
  output logic        runway_fold
);

  logic        busy_sample;
  logic [15:0] runway_clamped;
  logic        run_busy;
  logic [15:0] run_length;
  logic [15:0] run_next;
  logic [16:0] run_ahead;
  logic        runway_near;
  logic        period_end;
  logic        fold;
  logic [15:0] busy_decayed;
  logic [15:0] gap_decayed;
  logic [16:0] busy_sum;
  logic [16:0] gap_sum;

  // register the busy input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_sample <= 1'b0;
    end else begin
      busy_sample <= busy;
    end
  end

  // Runways of 1 and 2 act as 3, so that two updates of one estimate are
  // always at least two cycles apart for the decay register below.
  assign runway_clamped = ((runway != 16'd0) && (runway < 16'd3)) ? 16'd3 : runway;

  // track the current period
  assign run_next = (run_length == 16'hFFFF) ? run_length : run_length + 16'd1;
  assign period_end = busy_sample != run_busy;
  assign fold = !period_end && !run_busy && runway_near;

  // Decide one cycle ahead whether the next sample reaches the runway, to
  // keep the compare out of the path into the estimate adders.
  assign run_ahead = {1'b0, run_length} + 17'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      runway_near <= 1'b0;
    end else begin
      runway_near <= !period_end && !fold && (runway != 16'd0) && (run_ahead >= {1'b0, runway_clamped});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_busy <= 1'b0;
      run_length <= 16'd0;
    end else if (period_end) begin
      run_busy <= busy_sample;
      run_length <= 16'd1;
    end else if (fold) begin
      run_length <= 16'd0;
    end else begin
      run_length <= run_next;
    end
  end

  // Each estimate keeps its decayed value, X - (X >> 4), one cycle ahead,
  // so an update is a single add.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_decayed <= 16'd0;
      gap_decayed <= 16'd0;
    end else begin
      busy_decayed <= busy_estimate - (busy_estimate >> 4);
      gap_decayed <= gap_estimate - (gap_estimate >> 4);
    end
  end

  // Smooth with weight 1/16. A fold takes the running gap including this
  // sample, run_length + 1, which enters as the carry.
  assign busy_sum = {1'b0, busy_decayed} + {1'b0, run_length};
  assign gap_sum = {1'b0, gap_decayed} + {1'b0, run_length} + {16'd0, fold};

  // A fold also counts as a busy period of length 0, so that B decays while
  // the traffic has stopped and G can pass gamma1 * B whatever B was.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_estimate <= 16'd0;
      gap_estimate <= 16'd0;
      busy_end <= 1'b0;
      runway_fold <= 1'b0;
    end else begin
      busy_end <= period_end && run_busy;
      runway_fold <= fold;
      if (period_end && run_busy) begin
        busy_estimate <= busy_sum[16] ? 16'hFFFF : busy_sum[15:0];
      end else if (fold) begin
        busy_estimate <= busy_decayed;
      end
      if ((period_end && !run_busy && (run_length != 16'd0)) || fold) begin
        gap_estimate <= gap_sum[16] ? 16'hFFFF : gap_sum[15:0];
      end
    end
  end

endmodule
