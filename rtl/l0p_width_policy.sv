// Width policy

module l0p_width_policy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [23:0] settings,
  input  logic [15:0] busy_estimate,
  input  logic [15:0] gap_estimate,
  input  logic        busy_end,
  input  logic        runway_fold,
  input  logic [7:0]  backlog,
  input  logic [1:0]  tx_width,
  input  logic [1:0]  rx_width,
  input  logic [1:0]  width_target,
  input  logic        tx_training,
  input  logic        tx_stop,
  output logic        up_request,
  output logic        down_request
);

  logic [3:0]  gamma1_shift;
  logic [3:0]  gamma2_eighths;
  logic [7:0]  queue_low;
  logic [7:0]  queue_high;

  logic [7:0]  backlog_sample;
  logic [1:0]  width_sample;
  logic [15:0] gap_sample;
  logic [16:0] busy_scaled;
  logic [18:0] product_low;
  logic [19:0] product_high;
  logic        test_event;
  logic        under_way;

  logic [31:0] busy_shifted;
  logic [16:0] busy_limit;

  logic        down_pass;
  logic        down_event;
  logic [19:0] gap_product;
  logic [15:0] gap_delayed;
  logic [7:0]  backlog_delayed;
  logic [1:0]  width_delayed;

  logic [10:0] backlog_eighths;
  logic [10:0] high_limit;
  logic [10:0] low_limit;
  logic        gap_small;
  logic        up_pass;
  logic        down_pass_aligned;
  logic        down_event_aligned;

  // POLICY_CFG fields
  assign gamma1_shift = settings[3:0];
  assign gamma2_eighths = settings[7:4];
  assign queue_low = settings[15:8];
  assign queue_high = settings[23:16];

  // B << gamma1_shift, saturated to 17 bits
  assign busy_shifted = {16'd0, busy_estimate} << gamma1_shift;
  assign busy_limit = (busy_shifted[31:16] != 16'd0) ? 17'h10000 : {1'b0, busy_shifted[15:0]};

  // stage 1: register inputs, shifts and partial products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog_sample <= 8'd0;
      width_sample <= 2'd3;
      gap_sample <= 16'd0;
      busy_scaled <= 17'd0;
      product_low <= 19'd0;
      product_high <= 20'd0;
      test_event <= 1'b0;
      under_way <= 1'b1;
    end else begin
      backlog_sample <= backlog;
      width_sample <= tx_width;
      gap_sample <= gap_estimate;
      busy_scaled <= busy_limit;
      product_low <= (gamma2_eighths[0] ? {3'd0, busy_estimate} : 19'd0) + (gamma2_eighths[1] ? {2'd0, busy_estimate, 1'b0} : 19'd0);
      product_high <= (gamma2_eighths[2] ? {2'd0, busy_estimate, 2'd0} : 20'd0) + (gamma2_eighths[3] ? {1'b0, busy_estimate, 3'd0} : 20'd0);
      test_event <= busy_end || runway_fold;
      under_way <= tx_stop || tx_training || (tx_width != rx_width) || (tx_width != width_target);
    end
  end

  // stage 2: down test, gamma2 * B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_pass <= 1'b0;
      down_event <= 1'b0;
      gap_product <= 20'd0;
      gap_delayed <= 16'd0;
      backlog_delayed <= 8'd0;
      width_delayed <= 2'd3;
    end else begin
      down_pass <= (width_sample != 2'd0) && ({1'b0, gap_sample} > busy_scaled);
      down_event <= test_event;
      gap_product <= {1'b0, product_low} + product_high;
      gap_delayed <= gap_sample;
      backlog_delayed <= backlog_sample;
      width_delayed <= width_sample;
    end
  end

  // queue thresholds scaled by the width, as 8 * Q against Q_T * W
  assign backlog_eighths = {backlog_delayed, 3'd0};
  assign high_limit = {3'd0, queue_high} << width_delayed;
  assign low_limit = {3'd0, queue_low} << width_delayed;
  assign gap_small = {1'b0, gap_delayed, 3'd0} < gap_product;

  // stage 3: up test
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_pass <= 1'b0;
      down_pass_aligned <= 1'b0;
      down_event_aligned <= 1'b0;
    end else begin
      up_pass <= (width_delayed != 2'd3) && ((backlog_eighths > high_limit) || ((backlog_eighths > low_limit) && gap_small));
      down_pass_aligned <= down_pass;
      down_event_aligned <= down_event;
    end
  end

  // Requests are levels. Up is re-tested every cycle and wins over down;
  // down holds the result of its last test until the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_request <= 1'b0;
      down_request <= 1'b0;
    end else if (!enable || under_way) begin
      up_request <= 1'b0;
      down_request <= 1'b0;
    end else begin
      up_request <= up_pass;
      if (up_pass) begin
        down_request <= 1'b0;
      end else if (down_event_aligned) begin
        down_request <= down_pass_aligned;
      end
    end
  end

endmodule
