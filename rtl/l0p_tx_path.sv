// Transmit path

module l0p_tx_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         scan_en,

  // flit layer
  input  logic [511:0] fl_tx_data,
  input  logic         fl_tx_valid,
  output logic         fl_tx_ready,
  input  logic         fl_ack_valid,
  input  logic         fl_ack_nak,
  input  logic [9:0]   fl_ack_seq,

  // PIPE
  output logic [511:0] pipe_tx_data,
  output logic [7:0]   pipe_tx_data_valid,
  output logic [7:0]   pipe_tx_start_block,
  output logic [15:0]  pipe_tx_sync_header,
  output logic [7:0]   pipe_tx_elec_idle,
  output logic [15:0]  pipe_power_down,

  // link controller
  input  logic         ctl_rate,
  input  logic         ctl_tx_stop,
  input  logic         ctl_width_req,
  input  logic [1:0]   ctl_width_target,
  input  logic         ctl_train_req,
  input  logic         ctl_retrain,
  input  logic         ctl_force_x8,
  input  logic         ctl_os_req,
  input  logic [7:0]   ctl_os_type,
  input  logic [7:0]   ctl_os_arg,
  input  logic [15:0]  ctl_replay_timeout,
  input  logic         ctl_ack_freeze_rx,
  output logic         tx_os_busy,
  output logic [1:0]   tx_width,
  output logic         tx_training,
  output logic         tx_ei,
  output logic         tx_idle,
  output logic         tx_busy,
  output logic         tx_width_done,
  output logic [7:0]   tx_lane_awake,
  output logic [15:0]  tx_replay_count,
  output logic [15:0]  tx_ack_ignored,
  output logic         tx_ack_frozen,

  // receive side, rx_lclk
  input  logic         rx_aligned,
  input  logic         rx_align_ok_seen,
  input  logic         rx_align_req_seen,
  input  logic         rx_width_up,
  input  logic [1:0]   rx_width
);

  logic         ack_valid;
  logic         ack_nak;
  logic [9:0]   ack_seq;

  logic [511:0] ingress_beat;
  logic [3:0]   escape;
  logic         ingress_load;

  logic         write_ready;
  logic         fresh_start;
  logic         replay_start;
  logic         read_enable;
  logic         read_first;
  logic [1:0]   read_beat;
  logic [511:0] read_data;
  logic         escape_write;
  logic         timer_hold;
  logic         replay_active;
  logic         replay_begin;
  logic         ack_in_window;
  logic [3:0]   replay_escape;
  logic         held_full;
  logic         timer_due;
  logic         timer_fire;

  logic         load_ingress;
  logic         load_hold;
  logic         load_macro;
  logic         hold_capture;

  logic [1:0]   slot_kind;
  logic [15:0]  slot_os;
  logic [2:0]   slot_sub;
  logic [1:0]   slot_width;
  logic [7:0]   slot_wake;
  logic         slot_gen5;
  logic         slot_block_start;
  logic         df_now;
  logic         withdraw;
  logic [1:0]   wake_target;

  // acknowledgements, rx_lclk
  l0p_ack_capture u_ack_capture (
    .clk          (rx_clk),
    .rst_n        (rx_rst_n),
    .fl_ack_valid (fl_ack_valid),
    .fl_ack_nak   (fl_ack_nak),
    .fl_ack_seq   (fl_ack_seq),
    .freeze       (ctl_ack_freeze_rx),
    .frozen       (tx_ack_frozen),
    .ack_valid    (ack_valid),
    .ack_nak      (ack_nak),
    .ack_seq      (ack_seq)
  );

  // ingress register
  l0p_tx_ingress u_ingress (
    .clk        (clk),
    .load       (ingress_load),
    .fl_tx_data (fl_tx_data),
    .beat       (ingress_beat),
    .escape     (escape)
  );

  // replay buffer
  l0p_replay_buffer u_replay (
    .clk            (clk),
    .rst_n          (rst_n),
    .fl_tx_valid    (fl_tx_valid),
    .write_ready    (write_ready),
    .fl_tx_data     (fl_tx_data),
    .fresh_start    (fresh_start),
    .escape_write   (escape_write),
    .escape         (escape),
    .read_enable    (read_enable),
    .read_first     (read_first),
    .read_beat      (read_beat),
    .read_data      (read_data),
    .replay_start   (replay_start),
    .ack_valid      (ack_valid),
    .ack_nak        (ack_nak),
    .ack_seq        (ack_seq),
    .ack_frozen     (tx_ack_frozen),
    .timer_hold     (timer_hold),
    .replay_timeout (ctl_replay_timeout),
    .ack_in_window  (ack_in_window),
    .replay_active  (replay_active),
    .replay_begin   (replay_begin),
    .replay_escape  (replay_escape),
    .held_full      (held_full),
    .timer_due      (timer_due),
    .timer_fire     (timer_fire),
    .replay_count   (tx_replay_count),
    .ack_ignored    (tx_ack_ignored)
  );

  // block scheduler and link state
  l0p_tx_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .fl_tx_valid       (fl_tx_valid),
    .fl_tx_ready       (fl_tx_ready),
    .fl_ack_valid      (fl_ack_valid),
    .fl_ack_nak        (fl_ack_nak),
    .ack_valid         (ack_valid),
    .ack_nak           (ack_nak),
    .ack_in_window     (ack_in_window),
    .replay_active     (replay_active),
    .replay_begin      (replay_begin),
    .replay_escape     (replay_escape),
    .held_full         (held_full),
    .timer_due         (timer_due),
    .timer_fire        (timer_fire),
    .ack_frozen        (tx_ack_frozen),
    .write_ready       (write_ready),
    .fresh_start       (fresh_start),
    .replay_start      (replay_start),
    .read_enable       (read_enable),
    .read_first        (read_first),
    .read_beat         (read_beat),
    .escape_write      (escape_write),
    .timer_hold        (timer_hold),
    .escape            (escape),
    .ingress_load      (ingress_load),
    .load_ingress      (load_ingress),
    .load_hold         (load_hold),
    .load_macro        (load_macro),
    .hold_capture      (hold_capture),
    .slot_kind         (slot_kind),
    .slot_os           (slot_os),
    .slot_sub          (slot_sub),
    .slot_width        (slot_width),
    .slot_wake         (slot_wake),
    .slot_gen5         (slot_gen5),
    .slot_block_start  (slot_block_start),
    .df_now            (df_now),
    .withdraw          (withdraw),
    .wake_target       (wake_target),
    .ctl_rate          (ctl_rate),
    .ctl_tx_stop       (ctl_tx_stop),
    .ctl_width_req     (ctl_width_req),
    .ctl_width_target  (ctl_width_target),
    .ctl_train_req     (ctl_train_req),
    .ctl_retrain       (ctl_retrain),
    .ctl_force_x8      (ctl_force_x8),
    .ctl_os_req        (ctl_os_req),
    .ctl_os_type       (ctl_os_type),
    .ctl_os_arg        (ctl_os_arg),
    .tx_os_busy        (tx_os_busy),
    .tx_width          (tx_width),
    .tx_training       (tx_training),
    .tx_ei             (tx_ei),
    .tx_idle           (tx_idle),
    .tx_busy           (tx_busy),
    .tx_width_done     (tx_width_done),
    .rx_aligned        (rx_aligned),
    .rx_align_ok_seen  (rx_align_ok_seen),
    .rx_align_req_seen (rx_align_req_seen),
    .rx_width_up       (rx_width_up),
    .rx_width          (rx_width)
  );

  // beat register and lanes
  l0p_tx_restriper u_restriper (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .ingress_beat        (ingress_beat),
    .read_data           (read_data),
    .load_ingress        (load_ingress),
    .load_hold           (load_hold),
    .load_macro          (load_macro),
    .hold_capture        (hold_capture),
    .slot_kind           (slot_kind),
    .slot_os             (slot_os),
    .slot_sub            (slot_sub),
    .slot_width          (slot_width),
    .slot_wake           (slot_wake),
    .slot_gen5           (slot_gen5),
    .slot_block_start    (slot_block_start),
    .df_now              (df_now),
    .withdraw            (withdraw),
    .wake_target         (wake_target),
    .pipe_tx_data        (pipe_tx_data),
    .pipe_tx_data_valid  (pipe_tx_data_valid),
    .pipe_tx_start_block (pipe_tx_start_block),
    .pipe_tx_sync_header (pipe_tx_sync_header),
    .pipe_tx_elec_idle   (pipe_tx_elec_idle),
    .pipe_power_down     (pipe_power_down),
    .lane_awake          (tx_lane_awake)
  );

endmodule
