// Status snapshot crossing

module l0p_ctl_snapshot #(
  parameter int STATUS_WIDTH = 8,
  parameter int EVENT_WIDTH = 1
) (
  input  logic                    src_clk,
  input  logic                    src_rst_n,
  input  logic [STATUS_WIDTH-1:0] status,
  input  logic [EVENT_WIDTH-1:0]  event_pulse,
  input  logic                    dst_clk,
  input  logic                    dst_rst_n,
  output logic [STATUS_WIDTH-1:0] dst_status,
  output logic [EVENT_WIDTH-1:0]  dst_event
);

  localparam int WIDTH = STATUS_WIDTH + EVENT_WIDTH;

  logic [EVENT_WIDTH-1:0] event_seen;
  logic                   busy;
  logic                   dst_valid;
  logic [WIDTH-1:0]       dst_data;

  // Events are kept until a snapshot carries them, so each reaches the
  // destination together with the status of its own time.
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      event_seen <= '0;
    end else if (!busy) begin
      event_seen <= event_pulse;
    end else begin
      event_seen <= event_seen | event_pulse;
    end
  end

  // The bus takes a new snapshot as soon as the last one is acknowledged.
  l0p_sync_bus #(.WIDTH(WIDTH)) u_bus (
    .src_clk   (src_clk),
    .src_rst_n (src_rst_n),
    .src_load  (1'b1),
    .src_data  ({status, event_seen}),
    .src_busy  (busy),
    .dst_clk   (dst_clk),
    .dst_rst_n (dst_rst_n),
    .dst_valid (dst_valid),
    .dst_data  (dst_data)
  );

  assign dst_status = dst_data[WIDTH-1:EVENT_WIDTH];

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_event <= '0;
    end else if (dst_valid) begin
      dst_event <= dst_data[EVENT_WIDTH-1:0];
    end else begin
      dst_event <= '0;
    end
  end

endmodule
