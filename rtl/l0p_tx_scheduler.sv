// TX block scheduler

module l0p_tx_scheduler (
  input  logic        clk,
  input  logic        rst_n,

  // flit layer
  input  logic        fl_tx_valid,
  output logic        fl_tx_ready,
  input  logic        fl_ack_valid,
  input  logic        fl_ack_nak,

  // replay buffer
  input  logic        ack_valid,
  input  logic        ack_nak,
  input  logic        ack_in_window,
  input  logic        replay_active,
  input  logic        replay_begin,
  input  logic [3:0]  replay_escape,
  input  logic        held_full,
  input  logic        timer_due,
  input  logic        timer_fire,
  input  logic        ack_frozen,
  output logic        write_ready,
  output logic        fresh_start,
  output logic        replay_start,
  output logic        read_enable,
  output logic        read_first,
  output logic [1:0]  read_beat,
  output logic        escape_write,
  output logic        timer_hold,

  // ingress
  input  logic [3:0]  escape,
  output logic        ingress_load,

  // beat and hold register loads for the next edge
  output logic        load_ingress,
  output logic        load_hold,
  output logic        load_macro,
  output logic        hold_capture,

  // slot for the lanes, two edges ahead of the PIPE
  output logic [1:0]  slot_kind,
  output logic [15:0] slot_os,
  output logic [2:0]  slot_sub,
  output logic [1:0]  slot_width,
  output logic [7:0]  slot_wake,
  output logic        slot_gen5,
  output logic        slot_block_start,
  output logic        df_now,
  output logic        withdraw,
  output logic [1:0]  wake_target,

  // link controller
  input  logic        ctl_rate,
  input  logic        ctl_tx_stop,
  input  logic        ctl_width_req,
  input  logic [1:0]  ctl_width_target,
  input  logic        ctl_train_req,
  input  logic        ctl_retrain,
  input  logic        ctl_force_x8,
  input  logic        ctl_os_req,
  input  logic [7:0]  ctl_os_type,
  input  logic [7:0]  ctl_os_arg,
  output logic        tx_os_busy,
  output logic [1:0]  tx_width,
  output logic        tx_training,
  output logic        tx_ei,
  output logic        tx_idle,
  output logic        tx_busy,
  output logic        tx_width_done,

  // receive side, rx_lclk
  input  logic        rx_aligned,
  input  logic        rx_align_ok_seen,
  input  logic        rx_align_req_seen,
  input  logic        rx_width_up,
  input  logic [1:0]  rx_width
);

  localparam logic [1:0] KIND_EI    = 2'd0;
  localparam logic [1:0] KIND_OS    = 2'd1;
  localparam logic [1:0] KIND_FLIT  = 2'd2;
  localparam logic [1:0] KIND_STALL = 2'd3;

  localparam logic [7:0] TYPE_IDLE  = 8'h0F;
  localparam logic [7:0] TYPE_ALIGN = 8'h33;
  localparam logic [7:0] TYPE_MARK  = 8'h55;

  localparam logic [1:0] SWITCH_NONE  = 2'd0;
  localparam logic [1:0] SWITCH_WAKE  = 2'd1;
  localparam logic [1:0] SWITCH_MARK0 = 2'd2;
  localparam logic [1:0] SWITCH_MARK1 = 2'd3;

  localparam logic [1:0] WIDTH_X4 = 2'd2;
  localparam logic [1:0] WIDTH_X8 = 2'd3;

  localparam logic [6:0] FRAME_STALL = 7'd64;

  // Return the lanes used at a width.
  function automatic logic [7:0] lane_mask(input logic [1:0] width);
    case (width)
      2'd0:    return 8'h01;
      2'd1:    return 8'h03;
      2'd2:    return 8'h0F;
      default: return 8'hFF;
    endcase
  endfunction

  // Return the last frame position at which a flit of this width may start.
  function automatic logic [6:0] last_start(input logic [1:0] width);
    case (width)
      2'd0:    return 7'd32;
      2'd1:    return 7'd48;
      2'd2:    return 7'd56;
      default: return 7'd60;
    endcase
  endfunction

  // slot registers
  logic        slot_fresh;
  logic        slot_first;
  logic        slot_check;
  logic        slot_escape;
  logic        slot_paused;
  logic [1:0]  slot_beat;
  logic [6:0]  slot_position;
  logic        slot_before_stall;
  logic [5:0]  slot_remain;

  // next slot
  logic [1:0]  kind_next;
  logic [15:0] os_next;
  logic [1:0]  beat_next;
  logic [2:0]  sub_next;
  logic        fresh_next;
  logic        first_next;
  logic        check_next;
  logic        escape_next;
  logic        paused_next;
  logic [1:0]  width_next;
  logic [7:0]  wake_next;
  logic        gen5_next;
  logic [6:0]  position_next;
  logic [5:0]  remain_next;
  logic        new_block;
  logic        pick_mark;
  logic        pick_train;
  logic        pick_os;

  // link state
  logic [1:0]  width;
  logic [7:0]  wake;
  logic [1:0]  switch_state;
  logic [1:0]  switch_target;
  logic [4:0]  wake_count;
  logic        ei;
  logic [7:0]  ei_count;
  logic        training;
  logic [3:0]  train_block;
  logic [1:0]  train_sent;
  logic        train_partner;
  logic        os_pending;
  logic [15:0] os_code;

  // fresh flit tracking
  logic        ready_local;
  logic [1:0]  beat_in;
  logic        fresh_df;
  logic [1:0]  fresh_width;

  logic        accept;
  logic [2:0]  sub_last;
  logic        rate_change;
  logic [6:0]  position_step;
  logic [6:0]  position_after;
  logic        stall_new;
  logic        ei_active;
  logic        ei_end;
  logic        escape_now;
  logic        pause;
  logic        block_done;
  logic        replay_waiting;
  logic        os_first;
  logic        mark_first;
  logic        nak_now;
  logic        wake_block;
  logic        start_training;
  logic        width_request;
  logic        allowed;
  logic        block_end_next;
  logic        ready_next;
  logic        beats_left;
  logic        continuing;
  logic        flit_stage;
  logic        flit_pipe;

  assign accept = ready_local && fl_tx_valid;
  assign fresh_start = accept && beat_in == 2'd0;
  assign nak_now = ack_valid && ack_nak && ack_in_window;
  assign sub_last = 3'd7 >> slot_width;
  assign ei_active = ei && !ei_count[7];

  // A flit whose first block is still in the slot when a replay is decided
  // is withdrawn and goes out as IDLE. It is held in the replay buffer
  // already, so the replay sends it in its turn.
  assign withdraw = slot_first && replay_begin;

  // A fresh flit whose first lane words look like a header, or a replayed
  // flit flagged so, becomes a DF set in this slot and repeats it next.
  assign escape_now = slot_check && !slot_gen5 && escape[slot_width];
  assign df_now = slot_escape || escape_now;

  // Gen5 frame position, from 0 at the first Gen5 slot. A Gen6 flit still on
  // the lanes when the rate changes holds it at 0 until the flit ends.
  assign rate_change = ctl_rate != slot_gen5 && slot_kind != KIND_FLIT;
  assign position_step = slot_position == FRAME_STALL ? 7'd0 : slot_position + 7'd1;
  assign position_next = (!ctl_rate || !slot_gen5) ? 7'd0 : position_step;
  assign stall_new = ctl_rate && slot_gen5 && slot_before_stall;

  // Fresh flits never meet the stall, but a replayed flit may, and waits
  // through it with its reads paused.
  assign pause = slot_kind == KIND_FLIT && slot_remain != 6'd0 && stall_new;

  // A replay starts only while fl_tx_ready is low, so it never meets a fresh
  // start, and is decided without fl_tx_valid to keep the pin off the macros.
  assign block_done = !slot_escape && !pause && (slot_remain == 6'd0 || rate_change);
  assign replay_start = block_done && replay_active && !ready_local && !nak_now && !stall_new && !ei
                     && !mark_first && !training && !os_first;

  // A negotiation OS waits while a replay is being decided or has not yet
  // started its first flit, and then goes ahead of the next replayed flit.
  // Like a replayed flit, it also waits through the block that ends the
  // electrical idle, because the partner's RX aligns only in the training
  // that follows.
  assign os_first = os_pending && !ei && !replay_waiting && !nak_now && !timer_fire;

  // MARK copy 0 waits in the same way, so that a due pair cannot delay the
  // first replayed flit beyond the NAK bound. The switch then happens at the
  // boundary after that flit. Copy 1 always follows copy 0 at once.
  assign mark_first = switch_state == SWITCH_MARK1
                   || (switch_state == SWITCH_MARK0 && !replay_waiting && !nak_now && !timer_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_waiting <= 1'b0;
    end else if (replay_begin) begin
      replay_waiting <= 1'b1;
    end else if (replay_start || !replay_active) begin
      replay_waiting <= 1'b0;
    end
  end

  // choose the next slot
  always_comb begin
    kind_next = slot_kind;
    os_next = slot_os;
    beat_next = slot_beat;
    sub_next = slot_sub;
    fresh_next = slot_fresh;
    first_next = 1'b0;
    check_next = 1'b0;
    escape_next = 1'b0;
    paused_next = 1'b0;
    width_next = slot_width;
    wake_next = slot_wake;
    gen5_next = slot_gen5;
    remain_next = slot_remain - 6'd1;
    new_block = 1'b0;
    pick_mark = 1'b0;
    pick_train = 1'b0;
    pick_os = 1'b0;

    if (slot_escape) begin
      remain_next = slot_remain;
    end else if (pause) begin
      kind_next = KIND_STALL;
      paused_next = 1'b1;
      remain_next = slot_remain;
    end else if (!block_done) begin
      kind_next = slot_paused ? KIND_FLIT : slot_kind;
      if (slot_sub == sub_last) begin
        sub_next = 3'd0;
        beat_next = slot_beat + 2'd1;
      end else begin
        sub_next = slot_sub + 3'd1;
      end
    end else begin
      new_block = 1'b1;
      kind_next = KIND_OS;
      os_next = {8'h00, TYPE_IDLE};
      beat_next = 2'd0;
      sub_next = 3'd0;
      fresh_next = 1'b0;
      width_next = width;
      wake_next = wake;
      gen5_next = ctl_rate;
      remain_next = {5'd0, ctl_rate};
      if (fresh_start) begin
        kind_next = KIND_FLIT;
        fresh_next = 1'b1;
        first_next = 1'b1;
        check_next = 1'b1;
        remain_next = 6'd31 >> width;
      end else if (stall_new) begin
        kind_next = ei_active ? KIND_EI : KIND_STALL;
        remain_next = 6'd0;
      end else if (ei_active) begin
        kind_next = KIND_EI;
      end else if (mark_first) begin
        os_next = {5'd0, switch_state == SWITCH_MARK1, switch_target, TYPE_MARK};
        pick_mark = 1'b1;
      end else if (training) begin
        pick_train = 1'b1;
        if (train_block == 4'd0) begin
          os_next = {7'd0, rx_aligned, TYPE_ALIGN};
        end else if (os_pending) begin
          os_next = os_code;
          pick_os = 1'b1;
        end
      end else if (os_first) begin
        os_next = os_code;
        pick_os = 1'b1;
      end else if (replay_start) begin
        kind_next = KIND_FLIT;
        first_next = 1'b1;
        escape_next = replay_escape[width] && !ctl_rate;
        remain_next = 6'd31 >> width;
      end
    end

    if (escape_now) begin
      beat_next = slot_beat;
      sub_next = slot_sub;
      remain_next = slot_remain;
    end

    // A withdrawn slot goes out as IDLE and is followed by one more IDLE
    // slot, the second half of the block at Gen5. Applied last to keep the
    // replay decision off the block choice. A first slot never ends a block,
    // so nothing above has picked a marker, OS or training block.
    if (withdraw) begin
      kind_next = KIND_OS;
      os_next = {8'h00, TYPE_IDLE};
      beat_next = 2'd0;
      sub_next = 3'd0;
      fresh_next = 1'b0;
      check_next = 1'b0;
      escape_next = 1'b0;
      remain_next = 6'd0;
    end
  end

  // Form fl_tx_ready for the next edge. It is low at a boundary after the
  // edge that captures a NAK or fires the timer, and while the ACK transfer
  // is frozen, so that no flit can start on the edge where a replay is decided.
  assign position_after = !ctl_rate ? 7'd0 : (position_next == FRAME_STALL ? 7'd0 : position_next + 7'd1);
  assign allowed = !held_full && !replay_active && !timer_due && !timer_fire && !ack_frozen
                && !(fl_ack_valid && fl_ack_nak) && !nak_now
                && !ctl_tx_stop && !training && !ei
                && switch_state != SWITCH_MARK0 && switch_state != SWITCH_MARK1
                && !os_pending && !ctl_os_req && !ctl_width_req && !ctl_train_req
                && !ctl_retrain && !ctl_force_x8 && !rx_align_req_seen;

  // The block end is formed without fl_tx_valid and without the header
  // check. A fresh start keeps fl_tx_ready high for its other beats anyway,
  // and a DF only repeats the first slot of a flit, which never ends a block.
  assign block_end_next = block_done ? (stall_new || (!replay_start && !ctl_rate))
                                     : (!slot_escape && !pause && slot_remain == 6'd1);
  assign beats_left = beat_in != 2'd0 && !(beat_in == 2'd3 && accept);
  assign ready_next = fresh_start || beats_left
                   || (block_end_next && allowed && (!ctl_rate || position_after <= last_start(width)));

  // Copy fl_tx_ready for the port, the scheduler and the ingress enable, so
  // the port flop drives nothing but the pin.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_tx_ready <= 1'b0;
    end else begin
      fl_tx_ready <= ready_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_local <= 1'b0;
    end else begin
      ready_local <= ready_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_load <= 1'b0;
    end else begin
      ingress_load <= ready_next;
    end
  end

  assign write_ready = ready_local;

  // load the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_kind <= KIND_EI;
      slot_os <= '0;
      slot_beat <= '0;
      slot_sub <= '0;
      slot_fresh <= 1'b0;
      slot_first <= 1'b0;
      slot_check <= 1'b0;
      slot_escape <= 1'b0;
      slot_paused <= 1'b0;
      slot_width <= WIDTH_X8;
      slot_wake <= '0;
      slot_gen5 <= 1'b0;
      slot_position <= '0;
      slot_before_stall <= 1'b0;
      slot_remain <= '0;
    end else begin
      slot_kind <= kind_next;
      slot_os <= os_next;
      slot_beat <= beat_next;
      slot_sub <= sub_next;
      slot_fresh <= fresh_next;
      slot_first <= first_next;
      slot_check <= check_next;
      slot_escape <= escape_next;
      slot_paused <= paused_next;
      slot_width <= width_next;
      slot_wake <= wake_next;
      slot_gen5 <= gen5_next;
      slot_position <= position_next;
      slot_before_stall <= position_next == FRAME_STALL - 7'd1;
      slot_remain <= remain_next;
    end
  end

  assign slot_block_start = slot_gen5 && !slot_position[0] && slot_position != FRAME_STALL;
  assign escape_write = slot_check;
  assign timer_hold = training || ei;

  // count fresh beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_in <= '0;
    end else if (accept) begin
      beat_in <= beat_in + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_df <= 1'b0;
      fresh_width <= WIDTH_X8;
    end else if (fresh_start) begin
      fresh_df <= 1'b0;
      fresh_width <= width;
    end else if (slot_check) begin
      fresh_df <= df_now;
    end
  end

  // Beat 0 and the x8 beats come from the ingress register, x8 beats behind
  // a DF and x4 beat 1 from the hold register, and the rest from the macros,
  // whose port is busy writing until the fourth beat is in.
  assign continuing = !slot_escape && !pause && !block_done && slot_fresh && slot_sub == sub_last;
  assign load_ingress = fresh_start || (continuing && slot_width == WIDTH_X8 && !fresh_df && !escape_now);
  assign load_hold = continuing && ((slot_width == WIDTH_X8 && fresh_df)
                  || (slot_width == WIDTH_X4 && slot_beat == 2'd0));

  // Read the macros for the first beat of a replay, and when a flit moves on
  // to a beat that is kept only in the macros. This is formed from the slot
  // registers alone, without fl_tx_valid or the header check, and a DF
  // repeat or a stall slot is never followed by a read.
  assign read_enable = replay_start
                    || (!slot_escape && !pause && !block_done && slot_sub == sub_last
                        && (slot_kind == KIND_FLIT || slot_paused)
                        && (!slot_fresh || slot_width < WIDTH_X4 || (slot_width == WIDTH_X4 && slot_beat != 2'd0)));
  assign load_macro = read_enable;

  // A read at a block end can only be the first beat of a replay, and any
  // other read moves on to the next beat.
  assign read_first = block_done;
  assign read_beat = slot_beat + 2'd1;

  // capture x8 beats 1 to 3 and x4 beat 1 in the hold register
  assign hold_capture = accept && beat_in != 2'd0
                     && (fresh_width == WIDTH_X8 || (fresh_width == WIDTH_X4 && beat_in == 2'd1));

  // electrical idle
  assign ei_end = ei && ei_count[7] && new_block;

  always_ff @(posedge clk) begin
    if (!rst_n || ctl_retrain) begin
      ei <= 1'b1;
    end else if (ei_end) begin
      ei <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || ctl_retrain) begin
      ei_count <= '0;
    end else if (slot_kind == KIND_EI && !ei_count[7]) begin
      ei_count <= ei_count + 8'd1;
    end
  end

  // width switch
  assign width_request = ctl_width_req && switch_state == SWITCH_NONE && ctl_width_target != width && !ei;
  assign wake_block = wake_next != 8'd0 && (!gen5_next || (!position_next[0] && position_next != FRAME_STALL));

  always_ff @(posedge clk) begin
    if (!rst_n || ctl_retrain || ctl_force_x8) begin
      width <= WIDTH_X8;
      wake <= '0;
      switch_state <= SWITCH_NONE;
    end else if (width_request) begin
      switch_state <= ctl_width_target < width ? SWITCH_MARK0 : SWITCH_WAKE;
      wake <= ctl_width_target < width ? 8'd0 : lane_mask(ctl_width_target) & ~lane_mask(width);
    end else if (switch_state == SWITCH_WAKE && wake_block && wake_count == 5'd31) begin
      switch_state <= SWITCH_MARK0;
    end else if (pick_mark && switch_state == SWITCH_MARK0) begin
      switch_state <= SWITCH_MARK1;
    end else if (pick_mark) begin
      switch_state <= SWITCH_NONE;
      width <= switch_target;
      wake <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_target <= WIDTH_X8;
    end else if (width_request) begin
      switch_target <= ctl_width_target;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || width_request) begin
      wake_count <= '0;
    end else if (switch_state == SWITCH_WAKE && wake_block) begin
      wake_count <= wake_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_width_done <= 1'b0;
    end else begin
      tx_width_done <= pick_mark && switch_state == SWITCH_MARK1;
    end
  end

  // The partner's markers of a width increase start a training once the TX
  // is at that width, so that an end whose training ended on the ALIGN sets
  // of an earlier training cannot leave the other waiting. Before that, the
  // TX's own markers follow and start it, and a training begun here first
  // would end on the partner's and leave it waiting for ours.
  assign start_training = ei_end || ctl_train_req || ctl_force_x8
                       || (pick_mark && switch_state == SWITCH_MARK1 && wake != 8'd0)
                       || (rx_width_up && rx_width <= width)
                       || (rx_align_req_seen && !training && !ei);

  always_ff @(posedge clk) begin
    if (!rst_n || ctl_retrain) begin
      training <= 1'b0;
    end else if (start_training) begin
      training <= 1'b1;
    end else if (rx_aligned && train_partner && train_sent == 2'd2) begin
      training <= 1'b0;
    end
  end

  // Count only ALIGN sets sent after the partner's first ALIGN with bit 0
  // set. The partner then receives two of ours while it still trains, even
  // when it started later and this end would otherwise be done first.
  always_ff @(posedge clk) begin
    if (!rst_n || start_training) begin
      train_block <= '0;
      train_sent <= '0;
    end else if (pick_train) begin
      train_block <= train_block + 4'd1;
      if (train_block == 4'd0 && rx_aligned && train_partner && train_sent != 2'd2) begin
        train_sent <= train_sent + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_training) begin
      train_partner <= 1'b0;
    end else if (rx_align_ok_seen && training) begin
      train_partner <= 1'b1;
    end
  end

  // negotiation ordered set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      os_pending <= 1'b0;
    end else if (ctl_os_req) begin
      os_pending <= 1'b1;
    end else if (pick_os) begin
      os_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_os_req) begin
      os_code <= {ctl_os_arg, ctl_os_type};
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_stage <= 1'b0;
      flit_pipe <= 1'b0;
      tx_idle <= 1'b0;
      tx_busy <= 1'b0;
    end else begin
      flit_stage <= slot_kind == KIND_FLIT;
      flit_pipe <= flit_stage;
      tx_idle <= beat_in == 2'd0 && !accept && slot_kind != KIND_FLIT
              && !flit_stage && !flit_pipe && !replay_active && !timer_fire && !os_pending
              && switch_state == SWITCH_NONE;
      tx_busy <= fl_tx_valid || slot_kind == KIND_FLIT || replay_active;
    end
  end

  assign tx_os_busy = os_pending;
  assign tx_width = width;
  assign tx_training = training;
  assign tx_ei = ei;
  assign wake_target = switch_target;

endmodule
