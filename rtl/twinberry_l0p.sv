// Twinberry-L0P top level

module twinberry_l0p #(
  parameter int DESKEW_DEPTH = 3
) (
  // clocks and resets
  input  logic         pclk_g6,
  input  logic         pclk_g5,
  input  logic         apb_clk,
  input  logic         scan_clk,
  input  logic         link_rst_n,
  input  logic         apb_rst_n,

  // forwarded lane clocks
  output logic         fl_tx_clk,
  output logic         fl_rx_clk,

  // flit layer, transmit
  input  logic [511:0] fl_tx_data,
  input  logic         fl_tx_valid,
  output logic         fl_tx_ready,
  input  logic [7:0]   fl_tx_backlog,

  // flit layer, receive
  output logic [511:0] fl_rx_data,
  output logic         fl_rx_valid,
  input  logic         fl_rx_ready,

  // flit layer, acknowledgements
  input  logic         fl_ack_valid,
  input  logic         fl_ack_nak,
  input  logic [9:0]   fl_ack_seq,

  // PIPE transmit
  output logic [511:0] pipe_tx_data,
  output logic [7:0]   pipe_tx_data_valid,
  output logic [7:0]   pipe_tx_start_block,
  output logic [15:0]  pipe_tx_sync_header,
  output logic [7:0]   pipe_tx_elec_idle,

  // PIPE receive
  input  logic [511:0] pipe_rx_data,
  input  logic [7:0]   pipe_rx_data_valid,
  input  logic [7:0]   pipe_rx_start_block,
  input  logic [15:0]  pipe_rx_sync_header,
  input  logic [7:0]   pipe_rx_elec_idle,

  // PIPE control
  output logic         pipe_rate,
  input  logic         pipe_phy_status,
  output logic [15:0]  pipe_power_down,

  // APB
  input  logic [15:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic tx_lclk;
  logic rx_lclk;
  logic apb_root_clk;

  logic tx_rst_n;
  logic rx_rst_n;
  logic seq_rst_n;
  logic link_rst_apb_n;
  logic lane_rst_apb_n;
  logic g6_rst_n;

  logic reg_tx_stop;
  logic reg_ack_freeze;
  logic reg_rate;
  logic reg_clk_sel;
  logic reg_policy_enable;
  logic cmd_retrain_tgl;
  logic cmd_realign_tgl;
  logic cmd_phy_clear_tgl;
  logic cmd_width_tgl;
  logic [1:0] cmd_width;
  logic cmd_os_tgl;
  logic [7:0] cmd_os_type;
  logic [7:0] cmd_os_arg;
  logic cfg_tgl;
  logic [23:0] cfg_policy;
  logic [15:0] cfg_runway;
  logic [15:0] cfg_replay_timeout;
  logic os_rx_pop;

  logic [31:0] st_link_status;
  logic [31:0] st_util_tx;
  logic [31:0] st_util_rx;
  logic [31:0] st_rx_drops;
  logic [31:0] st_replay_status;
  logic [1:0]  st_policy;
  logic        st_os_tx_pending;
  logic [31:0] st_os_rx;
  logic ev_os_rx;
  logic ev_policy_up;
  logic ev_policy_down;
  logic ev_partner_reset;
  logic ev_align_fail;
  logic ev_rx_drop;
  logic ev_width_done;
  logic ev_link_up_change;

  logic tx_mux_on_g6;
  logic tx_mux_on_g5;
  logic rx_mux_on_g6;
  logic rx_mux_on_g5;

  logic ctl_rate;
  logic ctl_tx_stop;
  logic ctl_width_req;
  logic [1:0] ctl_width_target;
  logic ctl_train_req;
  logic ctl_retrain;
  logic ctl_force_x8;
  logic ctl_os_req;
  logic [7:0] ctl_os_type;
  logic [7:0] ctl_os_arg;
  logic [15:0] ctl_replay_timeout;
  logic ctl_ack_freeze_rx;
  logic ctl_rx_rate;
  logic ctl_align_req;
  logic ctl_rx_force_x8;

  logic tx_os_busy;
  logic [1:0] tx_width;
  logic tx_training;
  logic tx_ei;
  logic tx_idle;
  logic tx_busy;
  logic tx_width_done;
  logic [7:0] tx_lane_awake;
  logic [15:0] tx_replay_count;
  logic [15:0] tx_ack_ignored;
  logic tx_ack_frozen;

  logic [1:0] rx_width;
  logic rx_aligned;
  logic [7:0] rx_lane_fail;
  logic rx_align_fail;
  logic rx_align_ok_seen;
  logic rx_align_req_seen;
  logic rx_os_valid;
  logic [7:0] rx_os_type;
  logic [7:0] rx_os_arg;
  logic rx_drop;
  logic rx_busy;
  logic [7:0] rx_elec_idle;
  logic rx_width_done;
  logic rx_width_up;

  // lane clock muxes
  l0p_clock_mux u_tx_clock_mux (
    .clk_g6     (pclk_g6),
    .clk_g5     (pclk_g5),
    .clk_scan   (scan_clk),
    .test_mode  (test_mode),
    .sel_g5     (reg_clk_sel),
    .link_rst_n (link_rst_n),
    .clk_out    (tx_lclk),
    .on_g6      (tx_mux_on_g6),
    .on_g5      (tx_mux_on_g5)
  );

  l0p_clock_mux u_rx_clock_mux (
    .clk_g6     (pclk_g6),
    .clk_g5     (pclk_g5),
    .clk_scan   (scan_clk),
    .test_mode  (test_mode),
    .sel_g5     (reg_clk_sel),
    .link_rst_n (link_rst_n),
    .clk_out    (rx_lclk),
    .on_g6      (rx_mux_on_g6),
    .on_g5      (rx_mux_on_g5)
  );

  assign fl_tx_clk = tx_lclk;
  assign fl_rx_clk = rx_lclk;

  // sequencer clock root
  l0p_scan_clock_mux u_apb_clock_mux (
    .clk_func  (apb_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_root_clk)
  );

  // reset synchronizers
  l0p_reset_sync #(.STRETCH(16)) u_tx_reset_sync (
    .clk         (tx_lclk),
    .rst_n_async (link_rst_n),
    .test_mode   (test_mode),
    .rst_n       (tx_rst_n)
  );

  l0p_reset_sync #(.STRETCH(16)) u_rx_reset_sync (
    .clk         (rx_lclk),
    .rst_n_async (link_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rx_rst_n)
  );

  l0p_reset_sync #(.STRETCH(0)) u_seq_reset_sync (
    .clk         (apb_root_clk),
    .rst_n_async (apb_rst_n),
    .test_mode   (test_mode),
    .rst_n       (seq_rst_n)
  );

  l0p_reset_sync #(.STRETCH(0)) u_link_apb_reset_sync (
    .clk         (apb_root_clk),
    .rst_n_async (link_rst_n),
    .test_mode   (test_mode),
    .rst_n       (link_rst_apb_n)
  );

  // Hold IRQ_STATUS.link_reset until the lane reset has ended, 18 or 19 lane
  // cycles after link_rst_n rises and well after its apb_clk synchronizer.
  // The TX reset alone is read, since both lane resets count on pclk_g6.
  l0p_sync_bit u_lane_reset_sync (
    .clk   (apb_root_clk),
    .rst_n (link_rst_apb_n),
    .d     (tx_rst_n),
    .q     (lane_rst_apb_n)
  );

  l0p_reset_sync #(.STRETCH(0)) u_g6_reset_sync (
    .clk         (pclk_g6),
    .rst_n_async (link_rst_n),
    .test_mode   (test_mode),
    .rst_n       (g6_rst_n)
  );

  // sequencer, registers and APB
  l0p_sequencer u_sequencer (
    .clk                (apb_root_clk),
    .rst_n              (seq_rst_n),
    .link_rst_n         (link_rst_apb_n),
    .lane_rst_n         (lane_rst_apb_n),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .reg_tx_stop        (reg_tx_stop),
    .reg_ack_freeze     (reg_ack_freeze),
    .reg_rate           (reg_rate),
    .reg_clk_sel        (reg_clk_sel),
    .reg_policy_enable  (reg_policy_enable),
    .cmd_retrain_tgl    (cmd_retrain_tgl),
    .cmd_realign_tgl    (cmd_realign_tgl),
    .cmd_phy_clear_tgl  (cmd_phy_clear_tgl),
    .cmd_width_tgl      (cmd_width_tgl),
    .cmd_width          (cmd_width),
    .cmd_os_tgl         (cmd_os_tgl),
    .cmd_os_type        (cmd_os_type),
    .cmd_os_arg         (cmd_os_arg),
    .cfg_tgl            (cfg_tgl),
    .cfg_policy         (cfg_policy),
    .cfg_runway         (cfg_runway),
    .cfg_replay_timeout (cfg_replay_timeout),
    .os_rx_pop          (os_rx_pop),
    .st_link_status     (st_link_status),
    .st_util_tx         (st_util_tx),
    .st_util_rx         (st_util_rx),
    .st_rx_drops        (st_rx_drops),
    .st_replay_status   (st_replay_status),
    .st_policy          (st_policy),
    .st_os_tx_pending   (st_os_tx_pending),
    .st_os_rx           (st_os_rx),
    .ev_os_rx           (ev_os_rx),
    .ev_policy_up       (ev_policy_up),
    .ev_policy_down     (ev_policy_down),
    .ev_partner_reset   (ev_partner_reset),
    .ev_align_fail      (ev_align_fail),
    .ev_rx_drop         (ev_rx_drop),
    .ev_width_done      (ev_width_done),
    .ev_link_up_change  (ev_link_up_change)
  );

  // link control, policy and crossings
  l0p_link_ctrl u_link_ctrl (
    .apb_clk            (apb_root_clk),
    .apb_rst_n          (seq_rst_n),
    .link_rst_apb_n     (link_rst_apb_n),
    .tx_clk             (tx_lclk),
    .tx_rst_n           (tx_rst_n),
    .rx_clk             (rx_lclk),
    .rx_rst_n           (rx_rst_n),
    .pclk_g6            (pclk_g6),
    .g6_rst_n           (g6_rst_n),
    .reg_tx_stop        (reg_tx_stop),
    .reg_ack_freeze     (reg_ack_freeze),
    .reg_rate           (reg_rate),
    .reg_policy_enable  (reg_policy_enable),
    .cmd_retrain_tgl    (cmd_retrain_tgl),
    .cmd_realign_tgl    (cmd_realign_tgl),
    .cmd_phy_clear_tgl  (cmd_phy_clear_tgl),
    .cmd_width_tgl      (cmd_width_tgl),
    .cmd_width          (cmd_width),
    .cmd_os_tgl         (cmd_os_tgl),
    .cmd_os_type        (cmd_os_type),
    .cmd_os_arg         (cmd_os_arg),
    .cfg_tgl            (cfg_tgl),
    .cfg_policy         (cfg_policy),
    .cfg_runway         (cfg_runway),
    .cfg_replay_timeout (cfg_replay_timeout),
    .os_rx_pop          (os_rx_pop),
    .st_link_status     (st_link_status),
    .st_util_tx         (st_util_tx),
    .st_util_rx         (st_util_rx),
    .st_rx_drops        (st_rx_drops),
    .st_replay_status   (st_replay_status),
    .st_policy          (st_policy),
    .st_os_tx_pending   (st_os_tx_pending),
    .st_os_rx           (st_os_rx),
    .ev_os_rx           (ev_os_rx),
    .ev_policy_up       (ev_policy_up),
    .ev_policy_down     (ev_policy_down),
    .ev_partner_reset   (ev_partner_reset),
    .ev_align_fail      (ev_align_fail),
    .ev_rx_drop         (ev_rx_drop),
    .ev_width_done      (ev_width_done),
    .ev_link_up_change  (ev_link_up_change),
    .tx_mux_on_g6       (tx_mux_on_g6),
    .tx_mux_on_g5       (tx_mux_on_g5),
    .rx_mux_on_g6       (rx_mux_on_g6),
    .rx_mux_on_g5       (rx_mux_on_g5),
    .pipe_phy_status    (pipe_phy_status),
    .fl_tx_backlog      (fl_tx_backlog),
    .pipe_rate          (pipe_rate),
    .ctl_rate           (ctl_rate),
    .ctl_tx_stop        (ctl_tx_stop),
    .ctl_width_req      (ctl_width_req),
    .ctl_width_target   (ctl_width_target),
    .ctl_train_req      (ctl_train_req),
    .ctl_retrain        (ctl_retrain),
    .ctl_force_x8       (ctl_force_x8),
    .ctl_os_req         (ctl_os_req),
    .ctl_os_type        (ctl_os_type),
    .ctl_os_arg         (ctl_os_arg),
    .ctl_replay_timeout (ctl_replay_timeout),
    .ctl_ack_freeze_rx  (ctl_ack_freeze_rx),
    .ctl_rx_rate        (ctl_rx_rate),
    .ctl_align_req      (ctl_align_req),
    .ctl_rx_force_x8    (ctl_rx_force_x8),
    .tx_os_busy         (tx_os_busy),
    .tx_width           (tx_width),
    .tx_training        (tx_training),
    .tx_ei              (tx_ei),
    .tx_idle            (tx_idle),
    .tx_busy            (tx_busy),
    .tx_width_done      (tx_width_done),
    .tx_lane_awake      (tx_lane_awake),
    .tx_replay_count    (tx_replay_count),
    .tx_ack_ignored     (tx_ack_ignored),
    .tx_ack_frozen      (tx_ack_frozen),
    .rx_width           (rx_width),
    .rx_aligned         (rx_aligned),
    .rx_lane_fail       (rx_lane_fail),
    .rx_align_fail      (rx_align_fail),
    .rx_os_valid        (rx_os_valid),
    .rx_os_type         (rx_os_type),
    .rx_os_arg          (rx_os_arg),
    .rx_drop            (rx_drop),
    .rx_busy            (rx_busy),
    .rx_elec_idle       (rx_elec_idle),
    .rx_width_done      (rx_width_done)
  );

  // transmit path
  l0p_tx_path u_tx_path (
    .clk                 (tx_lclk),
    .rst_n               (tx_rst_n),
    .rx_clk              (rx_lclk),
    .rx_rst_n            (rx_rst_n),
    .scan_en             (scan_en),
    .fl_tx_data          (fl_tx_data),
    .fl_tx_valid         (fl_tx_valid),
    .fl_tx_ready         (fl_tx_ready),
    .fl_ack_valid        (fl_ack_valid),
    .fl_ack_nak          (fl_ack_nak),
    .fl_ack_seq          (fl_ack_seq),
    .pipe_tx_data        (pipe_tx_data),
    .pipe_tx_data_valid  (pipe_tx_data_valid),
    .pipe_tx_start_block (pipe_tx_start_block),
    .pipe_tx_sync_header (pipe_tx_sync_header),
    .pipe_tx_elec_idle   (pipe_tx_elec_idle),
    .pipe_power_down     (pipe_power_down),
    .ctl_rate            (ctl_rate),
    .ctl_tx_stop         (ctl_tx_stop),
    .ctl_width_req       (ctl_width_req),
    .ctl_width_target    (ctl_width_target),
    .ctl_train_req       (ctl_train_req),
    .ctl_retrain         (ctl_retrain),
    .ctl_force_x8        (ctl_force_x8),
    .ctl_os_req          (ctl_os_req),
    .ctl_os_type         (ctl_os_type),
    .ctl_os_arg          (ctl_os_arg),
    .ctl_replay_timeout  (ctl_replay_timeout),
    .ctl_ack_freeze_rx   (ctl_ack_freeze_rx),
    .tx_os_busy          (tx_os_busy),
    .tx_width            (tx_width),
    .tx_training         (tx_training),
    .tx_ei               (tx_ei),
    .tx_idle             (tx_idle),
    .tx_busy             (tx_busy),
    .tx_width_done       (tx_width_done),
    .tx_lane_awake       (tx_lane_awake),
    .tx_replay_count     (tx_replay_count),
    .tx_ack_ignored      (tx_ack_ignored),
    .tx_ack_frozen       (tx_ack_frozen),
    .rx_aligned          (rx_aligned),
    .rx_align_ok_seen    (rx_align_ok_seen),
    .rx_align_req_seen   (rx_align_req_seen),
    .rx_width_up         (rx_width_up),
    .rx_width            (rx_width)
  );

  // receive path
  l0p_rx_path #(.DESKEW_DEPTH(DESKEW_DEPTH)) u_rx_path (
    .clk                 (rx_lclk),
    .rst_n               (rx_rst_n),
    .scan_en             (scan_en),
    .pipe_rx_data        (pipe_rx_data),
    .pipe_rx_data_valid  (pipe_rx_data_valid),
    .pipe_rx_start_block (pipe_rx_start_block),
    .pipe_rx_sync_header (pipe_rx_sync_header),
    .pipe_rx_elec_idle   (pipe_rx_elec_idle),
    .fl_rx_data          (fl_rx_data),
    .fl_rx_valid         (fl_rx_valid),
    .fl_rx_ready         (fl_rx_ready),
    .ctl_rate            (ctl_rx_rate),
    .ctl_align_req       (ctl_align_req),
    .ctl_force_x8        (ctl_rx_force_x8),
    .tx_ei               (tx_ei),
    .rx_width            (rx_width),
    .rx_aligned          (rx_aligned),
    .rx_lane_fail        (rx_lane_fail),
    .rx_align_fail       (rx_align_fail),
    .rx_align_ok_seen    (rx_align_ok_seen),
    .rx_align_req_seen   (rx_align_req_seen),
    .rx_os_valid         (rx_os_valid),
    .rx_os_type          (rx_os_type),
    .rx_os_arg           (rx_os_arg),
    .rx_drop             (rx_drop),
    .rx_busy             (rx_busy),
    .rx_elec_idle        (rx_elec_idle),
    .rx_width_done       (rx_width_done),
    .rx_width_up         (rx_width_up)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
