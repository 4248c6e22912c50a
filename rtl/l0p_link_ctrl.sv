// Link controller

module l0p_link_ctrl (
  // clocks and resets
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        link_rst_apb_n,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        pclk_g6,
  input  logic        g6_rst_n,

  // sequencer registers and commands, apb_clk
  input  logic        reg_tx_stop,
  input  logic        reg_ack_freeze,
  input  logic        reg_rate,
  input  logic        reg_policy_enable,
  input  logic        cmd_retrain_tgl,
  input  logic        cmd_realign_tgl,
  input  logic        cmd_phy_clear_tgl,
  input  logic        cmd_width_tgl,
  input  logic [1:0]  cmd_width,
  input  logic        cmd_os_tgl,
  input  logic [7:0]  cmd_os_type,
  input  logic [7:0]  cmd_os_arg,
  input  logic        cfg_tgl,
  input  logic [23:0] cfg_policy,
  input  logic [15:0] cfg_runway,
  input  logic [15:0] cfg_replay_timeout,
  input  logic        os_rx_pop,

  // status and events, apb_clk
  output logic [31:0] st_link_status,
  output logic [31:0] st_util_tx,
  output logic [31:0] st_util_rx,
  output logic [31:0] st_rx_drops,
  output logic [31:0] st_replay_status,
  output logic [1:0]  st_policy,
  output logic        st_os_tx_pending,
  output logic [31:0] st_os_rx,
  output logic        ev_os_rx,
  output logic        ev_policy_up,
  output logic        ev_policy_down,
  output logic        ev_partner_reset,
  output logic        ev_align_fail,
  output logic        ev_rx_drop,
  output logic        ev_width_done,
  output logic        ev_link_up_change,

  // clock mux state and PHY status
  input  logic        tx_mux_on_g6,
  input  logic        tx_mux_on_g5,
  input  logic        rx_mux_on_g6,
  input  logic        rx_mux_on_g5,
  input  logic        pipe_phy_status,

  // flit layer, tx_clk
  input  logic [7:0]  fl_tx_backlog,

  // TX path control, tx_clk
  output logic        pipe_rate,
  output logic        ctl_rate,
  output logic        ctl_tx_stop,
  output logic        ctl_width_req,
  output logic [1:0]  ctl_width_target,
  output logic        ctl_train_req,
  output logic        ctl_retrain,
  output logic        ctl_force_x8,
  output logic        ctl_os_req,
  output logic [7:0]  ctl_os_type,
  output logic [7:0]  ctl_os_arg,
  output logic [15:0] ctl_replay_timeout,

  // RX path control, rx_clk
  output logic        ctl_ack_freeze_rx,
  output logic        ctl_rx_rate,
  output logic        ctl_align_req,
  output logic        ctl_rx_force_x8,

  // TX path status, tx_clk except tx_ack_frozen on rx_clk
  input  logic        tx_os_busy,
  input  logic [1:0]  tx_width,
  input  logic        tx_training,
  input  logic        tx_ei,
  input  logic        tx_idle,
  input  logic        tx_busy,
  input  logic        tx_width_done,
  input  logic [7:0]  tx_lane_awake,
  input  logic [15:0] tx_replay_count,
  input  logic [15:0] tx_ack_ignored,
  input  logic        tx_ack_frozen,

  // RX path status, rx_clk
  input  logic [1:0]  rx_width,
  input  logic        rx_aligned,
  input  logic [7:0]  rx_lane_fail,
  input  logic        rx_align_fail,
  input  logic        rx_os_valid,
  input  logic [7:0]  rx_os_type,
  input  logic [7:0]  rx_os_arg,
  input  logic        rx_drop,
  input  logic        rx_busy,
  input  logic [7:0]  rx_elec_idle,
  input  logic        rx_width_done
);

  localparam logic [23:0] POLICY_RESET = 24'h080462;
  localparam logic [15:0] RUNWAY_RESET = 16'd256;
  localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'd1024;
  localparam int TX_STATUS_WIDTH = 80;
  localparam int RX_STATUS_WIDTH = 76;

  // TX domain
  logic [1:0]  warm_tx;
  logic        live_tx;
  logic        rate_tx;
  logic        policy_enable;
  logic        retrain_tx;
  logic        realign_tx;
  logic        width_strobe;
  logic        os_toggle_sync;
  logic        os_toggle_last;
  logic        os_strobe;
  logic        cfg_strobe;
  logic        os_wait;
  logic [1:0]  os_age;
  logic        os_served;
  logic [23:0] policy_settings;
  logic [15:0] runway_tx;
  logic        link_up;
  logic        link_up_last;
  logic [15:0] busy_estimate_tx;
  logic [15:0] gap_estimate_tx;
  logic        busy_end_tx;
  logic        runway_fold_tx;
  logic        up_request;
  logic        down_request;
  logic        up_last;
  logic        down_last;
  logic [TX_STATUS_WIDTH-1:0] tx_status;
  logic [3:0]  tx_events;

  // RX domain
  logic [1:0]  warm_rx;
  logic        live_rx;
  logic        retrain_rx;
  logic        realign_rx;
  logic        partner_reset;
  logic [15:0] runway_rx;
  logic [15:0] busy_estimate_rx;
  logic [15:0] gap_estimate_rx;
  logic [31:0] drop_count;
  logic        os_queue_valid;
  logic [15:0] os_queue_head;
  logic        os_bus_busy;
  logic [RX_STATUS_WIDTH-1:0] rx_status;
  logic [3:0]  rx_events;

  // pclk_g6 domain
  logic        phy_status_seen;

  // APB domain
  logic        mailbox_rst_n;
  logic        tx_mux_g6_apb;
  logic        tx_mux_g5_apb;
  logic        rx_mux_g6_apb;
  logic        rx_mux_g5_apb;
  logic        phy_status_seen_apb;
  logic        os_served_apb;
  logic        os_arrived;
  logic [15:0] os_arrived_data;
  logic        mailbox_valid;
  logic [15:0] mailbox_head;
  logic [TX_STATUS_WIDTH-1:0] tx_status_apb;
  logic [3:0]  tx_events_apb;
  logic [RX_STATUS_WIDTH-1:0] rx_status_apb;
  logic [3:0]  rx_events_apb;

  // TX domain

  // LINK_CTRL levels, each bit on its own
  l0p_sync_bit u_tx_stop_sync (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     (reg_tx_stop),
    .q     (ctl_tx_stop)
  );

  l0p_sync_bit u_rate_tx_sync (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     (reg_rate),
    .q     (rate_tx)
  );

  l0p_sync_bit u_policy_enable_sync (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     (reg_policy_enable),
    .q     (policy_enable)
  );

  assign ctl_rate = rate_tx;

  // port register for the PHY
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      pipe_rate <= 1'b0;
    end else begin
      pipe_rate <= rate_tx;
    end
  end

  // The first toggle values seen after a reset are the baseline and start
  // nothing, because the two sides of a crossing leave reset at different
  // times.
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      warm_tx <= 2'd0;
    end else if (warm_tx != 2'd3) begin
      warm_tx <= warm_tx + 2'd1;
    end
  end

  assign live_tx = warm_tx == 2'd3;

  // command toggles
  l0p_ctl_cmd_sync u_retrain_tx (
    .clk    (tx_clk),
    .rst_n  (tx_rst_n),
    .live   (live_tx),
    .toggle (cmd_retrain_tgl),
    .strobe (retrain_tx)
  );

  l0p_ctl_cmd_sync u_realign_tx (
    .clk    (tx_clk),
    .rst_n  (tx_rst_n),
    .live   (live_tx),
    .toggle (cmd_realign_tgl),
    .strobe (realign_tx)
  );

  l0p_ctl_cmd_sync u_width_cmd (
    .clk    (tx_clk),
    .rst_n  (tx_rst_n),
    .live   (live_tx),
    .toggle (cmd_width_tgl),
    .strobe (width_strobe)
  );

  l0p_ctl_cmd_sync u_cfg_cmd (
    .clk    (tx_clk),
    .rst_n  (tx_rst_n),
    .live   (live_tx),
    .toggle (cfg_tgl),
    .strobe (cfg_strobe)
  );

  // OS_TX keeps its toggle level for the served flag
  l0p_sync_bit u_os_toggle_sync (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     (cmd_os_tgl),
    .q     (os_toggle_sync)
  );

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      os_toggle_last <= 1'b0;
    end else begin
      os_toggle_last <= os_toggle_sync;
    end
  end

  assign os_strobe = live_tx && (os_toggle_sync != os_toggle_last);

  // command pulses and their data
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      ctl_retrain <= 1'b0;
      ctl_train_req <= 1'b0;
      ctl_width_req <= 1'b0;
      ctl_os_req <= 1'b0;
      ctl_force_x8 <= 1'b0;
    end else begin
      ctl_retrain <= retrain_tx;
      ctl_train_req <= realign_tx;
      ctl_width_req <= width_strobe;
      ctl_os_req <= os_strobe;
      ctl_force_x8 <= partner_reset;
    end
  end

  // The target also tells the policy which width the TX is heading for,
  // so a retrain or a partner reset sets it back to x8.
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      ctl_width_target <= 2'd3;
    end else if (width_strobe) begin
      ctl_width_target <= cmd_width;
    end else if (retrain_tx || partner_reset) begin
      ctl_width_target <= 2'd3;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      ctl_os_type <= 8'd0;
      ctl_os_arg <= 8'd0;
    end else if (os_strobe) begin
      ctl_os_type <= cmd_os_type;
      ctl_os_arg <= cmd_os_arg;
    end
  end

  // An OS request is served once the TX has taken it and tx_os_busy has
  // fallen. The TX must raise tx_os_busy within two cycles of ctl_os_req.
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      os_wait <= 1'b0;
      os_age <= 2'd0;
      os_served <= 1'b0;
    end else if (!live_tx) begin
      os_wait <= 1'b0;
      os_served <= os_toggle_sync;
    end else if (os_strobe) begin
      os_wait <= 1'b1;
      os_age <= 2'd0;
    end else if (os_wait && (os_age != 2'd2)) begin
      os_age <= os_age + 2'd1;
    end else if (os_wait && !tx_os_busy) begin
      os_wait <= 1'b0;
      os_served <= os_toggle_last;
    end
  end

  // Configuration follows the sequencer while this side warms up after a
  // reset, since a toggle sent then is taken as the baseline.
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      policy_settings <= POLICY_RESET;
      runway_tx <= RUNWAY_RESET;
      ctl_replay_timeout <= REPLAY_TIMEOUT_RESET;
    end else if (cfg_strobe || !live_tx) begin
      policy_settings <= cfg_policy;
      runway_tx <= cfg_runway;
      ctl_replay_timeout <= cfg_replay_timeout;
    end
  end

  // TX utilization and width policy
  l0p_util_monitor u_tx_monitor (
    .clk           (tx_clk),
    .rst_n         (tx_rst_n),
    .busy          (tx_busy),
    .runway        (runway_tx),
    .busy_estimate (busy_estimate_tx),
    .gap_estimate  (gap_estimate_tx),
    .busy_end      (busy_end_tx),
    .runway_fold   (runway_fold_tx)
  );

  l0p_width_policy u_policy (
    .clk           (tx_clk),
    .rst_n         (tx_rst_n),
    .enable        (policy_enable),
    .settings      (policy_settings),
    .busy_estimate (busy_estimate_tx),
    .gap_estimate  (gap_estimate_tx),
    .busy_end      (busy_end_tx),
    .runway_fold   (runway_fold_tx),
    .backlog       (fl_tx_backlog),
    .tx_width      (tx_width),
    .rx_width      (rx_width),
    .width_target  (ctl_width_target),
    .tx_training   (tx_training),
    .tx_stop       (ctl_tx_stop),
    .up_request    (up_request),
    .down_request  (down_request)
  );

  // link up and edges for the events
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      link_up <= 1'b0;
      link_up_last <= 1'b0;
      up_last <= 1'b0;
      down_last <= 1'b0;
    end else begin
      link_up <= !tx_training && !tx_ei && rx_aligned;
      link_up_last <= link_up;
      up_last <= up_request;
      down_last <= down_request;
    end
  end

  // Widths cross inverted, so that a snapshot register still in reset
  // reads as x8.
  assign tx_status = {
    tx_replay_count,    // 79:64 REPLAY_STATUS.replays
    tx_ack_ignored,     // 63:48 REPLAY_STATUS.ignored
    gap_estimate_tx,    // 47:32 UTIL_TX.G
    busy_estimate_tx,   // 31:16 UTIL_TX.B
    tx_lane_awake,      // 15:8  LINK_STATUS.lane_awake
    down_request,       // 7     POLICY_STATUS.down
    up_request,         // 6     POLICY_STATUS.up
    link_up,            // 5     LINK_STATUS.link_up
    tx_idle,            // 4     LINK_STATUS.tx_idle
    tx_training,        // 3     LINK_STATUS.tx_training
    pipe_rate,          // 2     LINK_STATUS.rate
    ~tx_width           // 1:0   LINK_STATUS.tx_width
  };

  assign tx_events = {
    link_up != link_up_last,
    down_request && !down_last,
    up_request && !up_last,
    tx_width_done
  };

  // TX status and events, one snapshot
  l0p_ctl_snapshot #(
    .STATUS_WIDTH (TX_STATUS_WIDTH),
    .EVENT_WIDTH  (4)
  ) u_tx_snapshot (
    .src_clk     (tx_clk),
    .src_rst_n   (tx_rst_n),
    .status      (tx_status),
    .event_pulse (tx_events),
    .dst_clk     (apb_clk),
    .dst_rst_n   (link_rst_apb_n),
    .dst_status  (tx_status_apb),
    .dst_event   (tx_events_apb)
  );

  // RX domain

  // LINK_CTRL levels, each bit on its own
  l0p_sync_bit u_ack_freeze_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (reg_ack_freeze),
    .q     (ctl_ack_freeze_rx)
  );

  l0p_sync_bit u_rate_rx_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (reg_rate),
    .q     (ctl_rx_rate)
  );

  // command toggles, after the same warm-up as on the TX side
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      warm_rx <= 2'd0;
    end else if (warm_rx != 2'd3) begin
      warm_rx <= warm_rx + 2'd1;
    end
  end

  assign live_rx = warm_rx == 2'd3;

  l0p_ctl_cmd_sync u_retrain_rx (
    .clk    (rx_clk),
    .rst_n  (rx_rst_n),
    .live   (live_rx),
    .toggle (cmd_retrain_tgl),
    .strobe (retrain_rx)
  );

  l0p_ctl_cmd_sync u_realign_rx (
    .clk    (rx_clk),
    .rst_n  (rx_rst_n),
    .live   (live_rx),
    .toggle (cmd_realign_tgl),
    .strobe (realign_rx)
  );

  // partner reset
  l0p_ctl_partner_detect u_partner_detect (
    .clk          (rx_clk),
    .rst_n        (rx_rst_n),
    .rx_width     (rx_width),
    .rx_elec_idle (rx_elec_idle),
    .tx_ei        (tx_ei),
    .tx_stop      (ctl_tx_stop),
    .detect       (partner_reset)
  );

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      ctl_align_req <= 1'b0;
      ctl_rx_force_x8 <= 1'b0;
    end else begin
      ctl_align_req <= realign_rx;
      ctl_rx_force_x8 <= retrain_rx || partner_reset;
    end
  end

  // RX utilization, runway copied from the TX side
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      runway_rx <= RUNWAY_RESET;
    end else begin
      runway_rx <= runway_tx;
    end
  end

  l0p_util_monitor u_rx_monitor (
    .clk           (rx_clk),
    .rst_n         (rx_rst_n),
    .busy          (rx_busy),
    .runway        (runway_rx),
    .busy_estimate (busy_estimate_rx),
    .gap_estimate  (gap_estimate_rx),
    .busy_end      (),
    .runway_fold   ()
  );

  // dropped flits
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      drop_count <= 32'd0;
    end else if (rx_drop && (drop_count != 32'hFFFF_FFFF)) begin
      drop_count <= drop_count + 32'd1;
    end
  end

  // Queue received negotiation sets while the bus is busy. The bus holds a
  // set for several apb_clk cycles, so the queue is as deep as the mailbox.
  l0p_ctl_fifo #(
    .WIDTH (16),
    .DEPTH (4)
  ) u_os_queue (
    .clk       (rx_clk),
    .rst_n     (rx_rst_n),
    .push      (rx_os_valid),
    .push_data ({rx_os_arg, rx_os_type}),
    .pop       (!os_bus_busy),
    .not_empty (os_queue_valid),
    .head      (os_queue_head)
  );

  l0p_sync_bus #(.WIDTH(16)) u_os_bus (
    .src_clk   (rx_clk),
    .src_rst_n (rx_rst_n),
    .src_load  (os_queue_valid),
    .src_data  (os_queue_head),
    .src_busy  (os_bus_busy),
    .dst_clk   (apb_clk),
    .dst_rst_n (link_rst_apb_n),
    .dst_valid (os_arrived),
    .dst_data  (os_arrived_data)
  );

  assign rx_status = {
    drop_count,         // 75:44 RX_DROPS
    gap_estimate_rx,    // 43:28 UTIL_RX.G
    busy_estimate_rx,   // 27:12 UTIL_RX.B
    rx_lane_fail,       // 11:4  LINK_STATUS.lane_fail
    tx_ack_frozen,      // 3     LINK_STATUS.ack_frozen
    rx_aligned,         // 2     LINK_STATUS.rx_aligned
    ~rx_width           // 1:0   LINK_STATUS.rx_width
  };

  assign rx_events = {
    partner_reset,
    rx_width_done,
    rx_drop,
    rx_align_fail
  };

  // RX status and events, one snapshot
  l0p_ctl_snapshot #(
    .STATUS_WIDTH (RX_STATUS_WIDTH),
    .EVENT_WIDTH  (4)
  ) u_rx_snapshot (
    .src_clk     (rx_clk),
    .src_rst_n   (rx_rst_n),
    .status      (rx_status),
    .event_pulse (rx_events),
    .dst_clk     (apb_clk),
    .dst_rst_n   (link_rst_apb_n),
    .dst_status  (rx_status_apb),
    .dst_event   (rx_events_apb)
  );

  // pclk_g6 domain

  // The PHY status is caught on pclk_g6, which keeps running while the
  // lane clocks switch.
  l0p_phy_status_catch u_phy_status_catch (
    .clk          (pclk_g6),
    .rst_n        (g6_rst_n),
    .phy_status   (pipe_phy_status),
    .clear_toggle (cmd_phy_clear_tgl),
    .seen         (phy_status_seen)
  );

  // APB domain

  // single bits that change on their own
  l0p_sync_bit u_tx_mux_sync (
    .clk   (apb_clk),
    .rst_n (link_rst_apb_n),
    .d     (tx_mux_on_g5),
    .q     (tx_mux_g5_apb)
  );

  l0p_sync_bit u_rx_mux_sync (
    .clk   (apb_clk),
    .rst_n (link_rst_apb_n),
    .d     (rx_mux_on_g5),
    .q     (rx_mux_g5_apb)
  );

  l0p_sync_bit u_tx_mux_g6_sync (
    .clk   (apb_clk),
    .rst_n (link_rst_apb_n),
    .d     (tx_mux_on_g6),
    .q     (tx_mux_g6_apb)
  );

  l0p_sync_bit u_rx_mux_g6_sync (
    .clk   (apb_clk),
    .rst_n (link_rst_apb_n),
    .d     (rx_mux_on_g6),
    .q     (rx_mux_g6_apb)
  );

  l0p_sync_bit u_phy_status_sync (
    .clk   (apb_clk),
    .rst_n (link_rst_apb_n),
    .d     (phy_status_seen),
    .q     (phy_status_seen_apb)
  );

  l0p_sync_bit u_os_served_sync (
    .clk   (apb_clk),
    .rst_n (link_rst_apb_n),
    .d     (os_served),
    .q     (os_served_apb)
  );

  assign st_os_tx_pending = cmd_os_tgl != os_served_apb;

  // OS_RX mailbox, emptied by either reset
  assign mailbox_rst_n = apb_rst_n && link_rst_apb_n;

  l0p_ctl_fifo #(
    .WIDTH (16),
    .DEPTH (4)
  ) u_mailbox (
    .clk       (apb_clk),
    .rst_n     (mailbox_rst_n),
    .push      (os_arrived),
    .push_data (os_arrived_data),
    .pop       (os_rx_pop),
    .not_empty (mailbox_valid),
    .head      (mailbox_head)
  );

  assign st_os_rx = {mailbox_valid, 15'd0, mailbox_valid ? mailbox_head : 16'd0};

  always_ff @(posedge apb_clk) begin
    if (!link_rst_apb_n) begin
      ev_os_rx <= 1'b0;
    end else begin
      ev_os_rx <= os_arrived;
    end
  end

  // register views
  assign st_link_status = {
    tx_status_apb[15:8],      // lane_awake, TX snapshot
    rx_status_apb[11:4],      // lane_fail, RX snapshot
    1'b0,
    rx_mux_g6_apb,            // rx_mux_g6, own synchronizer
    tx_mux_g6_apb,            // tx_mux_g6, own synchronizer
    rx_status_apb[3],         // ack_frozen, RX snapshot
    phy_status_seen_apb,      // phy_status_seen, own synchronizer
    rx_mux_g5_apb,            // rx_mux_g5, own synchronizer
    tx_mux_g5_apb,            // tx_mux_g5, own synchronizer
    tx_status_apb[5],         // link_up, TX snapshot
    tx_status_apb[4],         // tx_idle, TX snapshot
    tx_status_apb[3],         // tx_training, TX snapshot
    rx_status_apb[2],         // rx_aligned, RX snapshot
    tx_status_apb[2],         // rate, TX snapshot
    ~rx_status_apb[1:0],      // rx_width, RX snapshot
    ~tx_status_apb[1:0]       // tx_width, TX snapshot
  };

  assign st_util_tx = tx_status_apb[47:16];
  assign st_util_rx = rx_status_apb[43:12];
  assign st_rx_drops = rx_status_apb[75:44];
  assign st_replay_status = {tx_status_apb[63:48], tx_status_apb[79:64]};
  assign st_policy = {tx_status_apb[7], tx_status_apb[6]};

  // events
  assign ev_width_done = tx_events_apb[0] || rx_events_apb[2];
  assign ev_policy_up = tx_events_apb[1];
  assign ev_policy_down = tx_events_apb[2];
  assign ev_link_up_change = tx_events_apb[3];
  assign ev_align_fail = rx_events_apb[0];
  assign ev_rx_drop = rx_events_apb[1];
  assign ev_partner_reset = rx_events_apb[3];

endmodule
