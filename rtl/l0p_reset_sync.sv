// Reset synchronizer

module l0p_reset_sync #(
  parameter int STRETCH = 0
) (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic sync_first;
  logic sync_second;
  logic rst_n_sync;

  // Both stages sample the raw reset, so assertion is synchronous as well.
  // A domain whose clock is stopped enters reset only when its clock runs.
  always_ff @(posedge clk) begin
    sync_first <= rst_n_async;
    sync_second <= sync_first;
  end

  if (STRETCH > 0) begin : g_stretch
    localparam int COUNT_WIDTH = $clog2(STRETCH + 1);

    logic [COUNT_WIDTH-1:0] count;
    logic                   released;

    // hold for STRETCH more cycles
    always_ff @(posedge clk) begin
      if (!sync_second) begin
        count <= COUNT_WIDTH'(STRETCH - 1);
        released <= 1'b0;
      end else if (count != '0) begin
        count <= count - 1'b1;
      end else begin
        released <= 1'b1;
      end
    end

    assign rst_n_sync = released;
  end else begin : g_plain
    assign rst_n_sync = sync_second;
  end

  // scan bypass
  assign rst_n = test_mode ? rst_n_async : rst_n_sync;

endmodule
