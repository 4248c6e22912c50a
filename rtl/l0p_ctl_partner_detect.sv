// Partner reset detector

module l0p_ctl_partner_detect (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] rx_width,
  input  logic [7:0] rx_elec_idle,
  input  logic       tx_ei,
  input  logic       tx_stop,
  output logic       detect
);

  logic [7:0] active;
  logic       quiet;
  logic       blocked;
  logic [5:0] count;

  // active lanes 0 to W-1
  always_comb begin
    case (rx_width)
      2'd0:    active = 8'h01;
      2'd1:    active = 8'h03;
      2'd2:    active = 8'h0F;
      default: active = 8'hFF;
    endcase
  end

  // Hold detection off while the own TX keeps its lanes idle, and while
  // tx_stop is set, because in a rate change each end retrains through an
  // idle period of its own at a time the other end cannot know.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 1'b0;
      blocked <= 1'b1;
    end else begin
      quiet <= (rx_elec_idle & active) == active;
      blocked <= tx_ei || tx_stop;
    end
  end

  // count 32 quiet cycles, fire once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 6'd0;
      detect <= 1'b0;
    end else if (!quiet || blocked) begin
      count <= 6'd0;
      detect <= 1'b0;
    end else if (count != 6'd32) begin
      count <= count + 6'd1;
      detect <= count == 6'd31;
    end else begin
      detect <= 1'b0;
    end
  end

endmodule
