// ACK capture

module l0p_ack_capture (
  input  logic       clk,
  input  logic       rst_n,

  // flit layer
  input  logic       fl_ack_valid,
  input  logic       fl_ack_nak,
  input  logic [9:0] fl_ack_seq,

  // freeze from the link controller
  input  logic       freeze,
  output logic       frozen,

  // to the replay logic on tx_lclk
  output logic       ack_valid,
  output logic       ack_nak,
  output logic [9:0] ack_seq
);

  logic       pin_valid;
  logic       pin_nak;
  logic [9:0] pin_seq;
  logic       merged_valid;
  logic       merged_nak;

  // register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_nak <= 1'b0;
    end else begin
      pin_valid <= fl_ack_valid;
      pin_nak <= fl_ack_valid && fl_ack_nak;
    end
  end

  always_ff @(posedge clk) begin
    if (fl_ack_valid) begin
      pin_seq <= fl_ack_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen <= 1'b0;
    end else begin
      frozen <= freeze;
    end
  end

  // merge while frozen, empty once delivered
  always_ff @(posedge clk) begin
    if (!rst_n || !frozen) begin
      merged_valid <= 1'b0;
      merged_nak <= 1'b0;
    end else if (pin_valid) begin
      merged_valid <= 1'b1;
      merged_nak <= merged_nak || pin_nak;
    end
  end

  // The TX side samples these on tx_lclk, which is synchronous to rx_lclk, so
  // the path is timed and needs no synchronizer. The pin register always
  // holds the latest number, which is also the merged one.
  assign ack_valid = !frozen && (pin_valid || merged_valid);
  assign ack_nak = !frozen && (pin_nak || merged_nak);
  assign ack_seq = pin_seq;

endmodule
