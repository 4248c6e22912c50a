// Receive path

module l0p_rx_path #(
  parameter int DESKEW_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PIPE receive
  input  logic [511:0] pipe_rx_data,
  input  logic [7:0]   pipe_rx_data_valid,
  input  logic [7:0]   pipe_rx_start_block,
  input  logic [15:0]  pipe_rx_sync_header,
  input  logic [7:0]   pipe_rx_elec_idle,

  // flit layer
  output logic [511:0] fl_rx_data,
  output logic         fl_rx_valid,
  input  logic         fl_rx_ready,

  // link controller
  input  logic         ctl_rate,
  input  logic         ctl_align_req,
  input  logic         ctl_force_x8,
  output logic [1:0]   rx_width,
  output logic         rx_aligned,
  output logic [7:0]   rx_lane_fail,
  output logic         rx_align_fail,
  output logic         rx_align_ok_seen,
  output logic         rx_align_req_seen,
  output logic         rx_os_valid,
  output logic [7:0]   rx_os_type,
  output logic [7:0]   rx_os_arg,
  output logic         rx_drop,
  output logic         rx_busy,
  output logic [7:0]   rx_elec_idle,
  output logic         rx_width_done,
  output logic         rx_width_up,

  // TX path
  input  logic         tx_ei
);

  logic         rate;
  logic         request_unalign;
  logic         request_x8;
  logic         ei_period;
  logic         unalign;
  logic         follow;
  logic [7:0]   mark_hit;
  logic [7:0]   mark_near;
  logic [1:0]   mark_width [8];
  logic [7:0]   mark_other;
  logic [3:0]   mark_wait;
  logic         resync;
  logic [7:0]   took;
  logic [1:0]   took_width [8];
  logic         vote;
  logic [1:0]   vote_width;
  logic         front_switch;

  logic [7:0]   active;
  logic [3:0]   lane_count;
  logic         width_up;
  logic         training_seen;
  logic [7:0]   shed;

  logic [7:0]   align_hit;
  logic [7:0]   not_empty;
  logic [7:0]   at_align;
  logic [7:0]   retired;
  logic [7:0]   arm;
  logic         disarm;
  logic [7:0]   read;
  logic [7:0]   realign;
  logic         word_valid;
  logic         word_restart;

  logic [511:0] lane_word;
  logic [7:0]   header;
  logic [127:0] pattern;

  logic [3:0]   is_os;
  logic [3:0]   known;
  logic [7:0]   os_type;
  logic [7:0]   os_arg;

  logic [511:0] assembled;
  logic [7:0]   group_enable;
  logic         flit_word;
  logic         flit_start;
  logic         beat_done;
  logic         cut;

  // Drop alignment on a request, on a return to x8 and when the rate changes,
  // because the lane skew in cycles differs between rates.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate <= 1'b0;
      request_unalign <= 1'b0;
      request_x8 <= 1'b0;
      ei_period <= 1'b1;
    end else begin
      rate <= ctl_rate;
      request_unalign <= ctl_align_req || ctl_force_x8 || rate != ctl_rate;
      request_x8 <= ctl_force_x8;
      ei_period <= tx_ei;
    end
  end

  assign unalign = request_unalign || width_up;
  assign rx_width_up = width_up;

  // follow flits from an alignment until a rate change or a forced x8
  always_ff @(posedge clk) begin
    if (!rst_n || ctl_force_x8 || rate != ctl_rate) begin
      follow <= 1'b0;
    end else if (rx_aligned && !request_unalign) begin
      follow <= 1'b1;
    end
  end

  // Return the lanes to the RX width once the framing has had time to decide
  // the last MARK to another width that a lane found, so a MARK look-alike on
  // one lane sets its flit length only for a few cycles. The wait ends when the
  // RX switches, since the switch decides the markers and loads the lanes'
  // width itself, and a later copy of the same markers, to the width that the
  // RX now has, does not start it again. Otherwise the wait would still run
  // when the partner's training after a width increase sends its next ALIGN.
  for (genvar lane = 0; lane < 8; lane++) begin : g_mark_other
    assign mark_other[lane] = mark_hit[lane] && active[lane] && mark_width[lane] != rx_width;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_wait <= '0;
    end else if (mark_other != 8'h00) begin
      mark_wait <= 4'(DESKEW_DEPTH + 8);
    end else if (rx_width_done) begin
      mark_wait <= '0;
    end else if (mark_wait != '0) begin
      mark_wait <= mark_wait - 4'd1;
    end
  end

  assign resync = mark_wait == 4'd1;

  // Vote on the partner's MARK at the lane fronts, by the OS rule, for a MARK
  // that the framing cannot decide. A realign drops the framing's state, and
  // while the RX is not aligned the framing decodes nothing, so a MARK that
  // more than half of the active lanes took switches the RX then.
  always_ff @(posedge clk) begin
    if (!rst_n || rx_width_done || resync || ctl_force_x8 || rate != ctl_rate) begin
      took <= '0;
    end else begin
      took <= took | (mark_near & active);
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_took
    always_ff @(posedge clk) begin
      if (mark_near[lane]) begin
        took_width[lane] <= mark_width[lane];
      end
    end
  end

  always_comb begin
    logic [3:0] count;
    vote = 1'b0;
    vote_width = rx_width;
    for (int target = 0; target < 4; target++) begin
      count = '0;
      for (int lane = 0; lane < 8; lane++) begin
        count = count + 4'(took[lane] && took_width[lane] == 2'(target));
      end
      if ({count, 1'b0} > {1'b0, lane_count} && 2'(target) != rx_width) begin
        vote = 1'b1;
        vote_width = 2'(target);
      end
    end
  end

  assign front_switch = vote && (request_unalign || !rx_aligned);

  // lane fronts
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    l0p_rx_lane #(
      .LANE         (lane),
      .DESKEW_DEPTH (DESKEW_DEPTH)
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .rate             (rate),
      .width            (rx_width),
      .switched         (rx_width_done),
      .resync           (resync),
      .active           (active[lane]),
      .follow           (follow),
      .pipe_data        (pipe_rx_data[64*lane +: 64]),
      .pipe_data_valid  (pipe_rx_data_valid[lane]),
      .pipe_start_block (pipe_rx_start_block[lane]),
      .pipe_sync_header (pipe_rx_sync_header[2*lane +: 2]),
      .pipe_elec_idle   (pipe_rx_elec_idle[lane]),
      .elec_idle        (rx_elec_idle[lane]),
      .align_hit        (align_hit[lane]),
      .mark_hit         (mark_hit[lane]),
      .mark_near        (mark_near[lane]),
      .mark_width       (mark_width[lane]),
      .arm              (arm[lane]),
      .disarm           (disarm),
      .read             (read[lane]),
      .realign          (realign[lane]),
      .not_empty        (not_empty[lane]),
      .at_align         (at_align[lane]),
      .retired          (retired[lane]),
      .word             (lane_word[64*lane +: 64]),
      .header           (header[lane]),
      .pattern          (pattern[16*lane +: 16])
    );
  end

  // alignment
  l0p_rx_align #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_align (
    .clk           (clk),
    .rst_n         (rst_n),
    .active        (active),
    .lane_count    (lane_count),
    .unalign       (unalign),
    .training_seen (training_seen),
    .ei_period     (ei_period),
    .mark_settle   (mark_wait != '0),
    .align_hit     (align_hit),
    .not_empty     (not_empty),
    .at_align      (at_align),
    .retired       (retired),
    .shed          (shed),
    .arm           (arm),
    .disarm        (disarm),
    .read          (read),
    .realign       (realign),
    .word_valid    (word_valid),
    .word_restart  (word_restart),
    .aligned       (rx_aligned),
    .lane_fail     (rx_lane_fail),
    .align_fail    (rx_align_fail)
  );

  // ordered-set decode
  l0p_os_decode u_os_decode (
    .clk        (clk),
    .rst_n      (rst_n),
    .header     (header),
    .pattern    (pattern),
    .failed     (rx_lane_fail),
    .is_os      (is_os),
    .known      (known),
    .os_type    (os_type),
    .os_arg     (os_arg)
  );

  // framing and de-striping
  l0p_rx_destriper u_destriper (
    .clk            (clk),
    .rst_n          (rst_n),
    .rate           (rate),
    .unalign        (request_unalign),
    .force_x8       (request_x8),
    .front_switch   (front_switch),
    .front_width    (vote_width),
    .aligned        (rx_aligned),
    .word_valid     (word_valid),
    .word_restart   (word_restart),
    .lane_word      (lane_word),
    .is_os          (is_os),
    .known          (known),
    .os_type        (os_type),
    .os_arg         (os_arg),
    .width          (rx_width),
    .active         (active),
    .lane_count     (lane_count),
    .width_up       (width_up),
    .width_done     (rx_width_done),
    .training_seen  (training_seen),
    .shed           (shed),
    .assembled      (assembled),
    .group_enable   (group_enable),
    .flit_word      (flit_word),
    .flit_start     (flit_start),
    .beat_done      (beat_done),
    .cut            (cut),
    .busy           (rx_busy),
    .rx_os_valid    (rx_os_valid),
    .rx_os_type     (rx_os_type),
    .rx_os_arg      (rx_os_arg),
    .align_ok_seen  (rx_align_ok_seen),
    .align_req_seen (rx_align_req_seen)
  );

  // egress
  l0p_rx_egress u_egress (
    .clk          (clk),
    .rst_n        (rst_n),
    .assembled    (assembled),
    .group_enable (group_enable),
    .flit_word    (flit_word),
    .flit_start   (flit_start),
    .beat_done    (beat_done),
    .cut          (cut),
    .fl_rx_data   (fl_rx_data),
    .fl_rx_valid  (fl_rx_valid),
    .fl_rx_ready  (fl_rx_ready),
    .drop         (rx_drop)
  );

endmodule
