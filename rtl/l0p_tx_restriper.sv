// TX restriper

module l0p_tx_restriper (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beat sources
  input  logic [511:0] ingress_beat,
  input  logic [511:0] read_data,
  input  logic         load_ingress,
  input  logic         load_hold,
  input  logic         load_macro,
  input  logic         hold_capture,

  // slot from the scheduler
  input  logic [1:0]   slot_kind,
  input  logic [15:0]  slot_os,
  input  logic [2:0]   slot_sub,
  input  logic [1:0]   slot_width,
  input  logic [7:0]   slot_wake,
  input  logic         slot_gen5,
  input  logic         slot_block_start,
  input  logic         df_now,
  input  logic         withdraw,
  input  logic [1:0]   wake_target,

  // PIPE
  output logic [511:0] pipe_tx_data,
  output logic [7:0]   pipe_tx_data_valid,
  output logic [7:0]   pipe_tx_start_block,
  output logic [15:0]  pipe_tx_sync_header,
  output logic [7:0]   pipe_tx_elec_idle,
  output logic [15:0]  pipe_power_down,
  output logic [7:0]   lane_awake
);

  logic [511:0] hold;
  logic [511:0] beat;

  // Load the beat and hold registers a quarter at a time, each quarter with
  // its own copy of the selects beside its macro.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic take_ingress;
    logic take_hold;
    logic take_macro;
    logic take_capture;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        take_ingress <= 1'b0;
        take_hold <= 1'b0;
        take_macro <= 1'b0;
        take_capture <= 1'b0;
      end else begin
        take_ingress <= load_ingress;
        take_hold <= load_hold;
        take_macro <= load_macro;
        take_capture <= hold_capture;
      end
    end

    always_ff @(posedge clk) begin
      if (take_capture) begin
        hold[128*quarter +: 128] <= ingress_beat[128*quarter +: 128];
      end
    end

    always_ff @(posedge clk) begin
      if (take_macro) begin
        beat[128*quarter +: 128] <= read_data[128*quarter +: 128];
      end else if (take_hold) begin
        beat[128*quarter +: 128] <= hold[128*quarter +: 128];
      end else if (take_ingress) begin
        beat[128*quarter +: 128] <= ingress_beat[128*quarter +: 128];
      end
    end
  end

  // lanes
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    l0p_tx_lane #(
      .LANE (lane)
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .beat             (beat),
      .slot_kind        (slot_kind),
      .slot_os          (slot_os),
      .slot_sub         (slot_sub),
      .slot_width       (slot_width),
      .slot_wake        (slot_wake[lane]),
      .slot_gen5        (slot_gen5),
      .slot_block_start (slot_block_start),
      .df_now           (df_now),
      .withdraw         (withdraw),
      .wake_target      (wake_target),
      .pipe_data        (pipe_tx_data[64*lane +: 64]),
      .pipe_data_valid  (pipe_tx_data_valid[lane]),
      .pipe_start_block (pipe_tx_start_block[lane]),
      .pipe_sync_header (pipe_tx_sync_header[2*lane +: 2]),
      .pipe_elec_idle   (pipe_tx_elec_idle[lane]),
      .pipe_power_down  (pipe_power_down[2*lane +: 2])
    );

    assign lane_awake[lane] = !pipe_power_down[2*lane + 1];
  end

endmodule
