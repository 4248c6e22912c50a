// Handshake bus synchronizer

module l0p_sync_bus #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_load,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic [WIDTH-1:0] src_hold;
  logic             src_request;
  logic             src_acknowledge;
  logic             dst_request;
  logic             dst_acknowledge;
  logic             dst_load;
  logic             src_accept;

  assign src_busy = ~src_rst_n | src_request | src_acknowledge;
  assign src_accept = src_load & ~src_busy;

  // request, four-phase
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_request <= 1'b0;
    end else if (src_accept) begin
      src_request <= 1'b1;
    end else if (src_acknowledge) begin
      src_request <= 1'b0;
    end
  end

  // The hold register has no reset, because the destination may be loading
  // it when the source enters reset and must never see it change then.
  always_ff @(posedge src_clk) begin
    if (src_accept) begin
      src_hold <= src_data;
    end
  end

  l0p_sync_bit u_request_sync (
    .clk   (dst_clk),
    .rst_n (1'b1),
    .d     (src_request),
    .q     (dst_request)
  );

  // Acknowledge every request, in reset too, so that a source whose
  // destination is held in reset is never left busy.
  always_ff @(posedge dst_clk) begin
    dst_acknowledge <= dst_request;
  end

  assign dst_load = dst_request & ~dst_acknowledge;

  // qualified load
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_valid <= 1'b0;
      dst_data <= '0;
    end else begin
      dst_valid <= dst_load;
      if (dst_load) begin
        dst_data <= src_hold;
      end
    end
  end

  l0p_sync_bit u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (1'b1),
    .d     (dst_acknowledge),
    .q     (src_acknowledge)
  );

endmodule
