// TX lane output

module l0p_tx_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beat register and slot
  input  logic [511:0] beat,
  input  logic [1:0]   slot_kind,
  input  logic [15:0]  slot_os,
  input  logic [2:0]   slot_sub,
  input  logic [1:0]   slot_width,
  input  logic         slot_wake,
  input  logic         slot_gen5,
  input  logic         slot_block_start,
  input  logic         df_now,
  input  logic         withdraw,
  input  logic [1:0]   wake_target,

  // PIPE lane
  output logic [63:0]  pipe_data,
  output logic         pipe_data_valid,
  output logic         pipe_start_block,
  output logic [1:0]   pipe_sync_header,
  output logic         pipe_elec_idle,
  output logic [1:0]   pipe_power_down
);

  localparam logic [1:0] KIND_EI    = 2'd0;
  localparam logic [1:0] KIND_OS    = 2'd1;
  localparam logic [1:0] KIND_FLIT  = 2'd2;
  localparam logic [1:0] KIND_STALL = 2'd3;

  localparam logic [7:0]  TYPE_DF   = 8'h3C;
  localparam logic [7:0]  TYPE_WAKE = 8'h5A;
  localparam logic [15:0] OS_HEADER = 16'hC35A;
  localparam logic [63:0] OS_IDLE   = {16'h000F, 16'h000F, 16'h000F, OS_HEADER};

  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_OS   = 2'b01;
  localparam logic [1:0] POWER_P1  = 2'b10;

  logic        active;
  logic        sending;
  logic        flit_lane;
  logic        os_lane;

  logic        stage_os;
  logic [15:0] stage_code;
  logic        stage_valid;
  logic        stage_start;
  logic [1:0]  stage_sync;
  logic        stage_idle;
  logic        stage_shed;
  logic        stage_withdrawn;
  logic        pipe_shed;

  logic [63:0] terms [4][8];
  logic [63:0] flit_word;
  logic [63:0] os_word;

  logic        gate_enable;
  logic        lane_clk;

  // classify the slot for this lane
  assign active = LANE == 0 || slot_width == 2'd3 || (LANE < 4 && slot_width == 2'd2)
               || (LANE < 2 && slot_width == 2'd1);
  assign sending = (active || slot_wake) && slot_kind != KIND_EI;
  assign flit_lane = active && slot_kind == KIND_FLIT && !df_now;
  assign os_lane = (active && (slot_kind == KIND_OS || (slot_kind == KIND_FLIT && df_now)))
                || (slot_wake && slot_kind != KIND_EI && slot_kind != KIND_STALL);

  // Register one byte select per width and sub-cycle in every lane. The keep
  // stops synthesis from merging equal selects of different lanes, so that no
  // select drives more than one lane's 64 mux inputs.
  for (genvar width = 0; width < 4; width++) begin : g_width
    for (genvar sub = 0; sub < 8; sub++) begin : g_sub
      if (LANE < (1 << width) && sub < (8 >> width)) begin : g_used
        logic chosen;

        (* keep *)
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            chosen <= 1'b0;
          end else begin
            chosen <= flit_lane && slot_width == width && slot_sub == sub;
          end
        end

        // Lane byte j of sub-cycle c at width W is beat byte W*(8c+j)+l.
        for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_byte
          assign terms[width][sub][8*byte_index +: 8] =
            beat[8*((1 << width)*(8*sub + byte_index) + LANE) +: 8] & {8{chosen}};
        end
      end else begin : g_unused
        assign terms[width][sub] = '0;
      end
    end
  end

  // register the ordered set and lane controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_os <= 1'b0;
      stage_valid <= 1'b0;
      stage_start <= 1'b0;
      stage_sync <= '0;
      stage_idle <= 1'b1;
      stage_shed <= 1'b0;
      stage_withdrawn <= 1'b0;
    end else begin
      stage_os <= os_lane;
      stage_valid <= sending && slot_kind != KIND_STALL;
      stage_start <= sending && slot_block_start;
      stage_sync <= (sending && slot_gen5 && slot_kind != KIND_STALL) ? (os_lane ? SYNC_OS : SYNC_DATA) : 2'b00;
      stage_idle <= !sending;
      stage_shed <= !active && !slot_wake;
      stage_withdrawn <= withdraw && active;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_wake) begin
      stage_code <= {6'd0, wake_target, TYPE_WAKE};
    end else if (df_now) begin
      stage_code <= {8'd0, TYPE_DF};
    end else begin
      stage_code <= slot_os;
    end
  end

  // form the lane word
  always_comb begin
    flit_word = '0;
    for (int width = 0; width < 4; width++) begin
      for (int sub = 0; sub < 8; sub++) begin
        flit_word = flit_word | terms[width][sub];
      end
    end
  end

  assign os_word = {stage_code, stage_code, stage_code, OS_HEADER} & {64{stage_os}};

  // Stop the output clock of a shed lane once its registers hold the idle
  // values. Lane 0 is never shed and runs on the lane clock.
  assign gate_enable = !rst_n || !stage_shed || !pipe_shed;

  if (LANE == 0) begin : g_free
    assign lane_clk = clk;
  end else begin : g_gated
    l0p_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gclk        (lane_clk)
    );
  end

  // PIPE output registers. A withdrawn first block is replaced by IDLE here,
  // one edge after the stage took it, so that the replay decision reaches
  // one flop per lane instead of every stage register.
  always_ff @(posedge lane_clk) begin
    pipe_data <= stage_withdrawn ? OS_IDLE : flit_word | os_word;
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      pipe_data_valid <= 1'b0;
      pipe_start_block <= 1'b0;
      pipe_sync_header <= '0;
      pipe_elec_idle <= 1'b1;
      pipe_power_down <= '0;
      pipe_shed <= 1'b0;
    end else begin
      pipe_data_valid <= stage_valid;
      pipe_start_block <= stage_start;
      pipe_sync_header <= (stage_withdrawn && stage_sync == SYNC_DATA) ? SYNC_OS : stage_sync;
      pipe_elec_idle <= stage_idle;
      pipe_power_down <= stage_shed ? POWER_P1 : 2'b00;
      pipe_shed <= stage_shed;
    end
  end

endmodule
