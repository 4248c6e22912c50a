// Replay buffer

module l0p_replay_buffer (
  input  logic         clk,
  input  logic         rst_n,

  // fresh beats, written at the accepting edge
  input  logic         fl_tx_valid,
  input  logic         write_ready,
  input  logic [511:0] fl_tx_data,
  input  logic         fresh_start,
  input  logic         escape_write,
  input  logic [3:0]   escape,

  // reads for the beat register
  input  logic         read_enable,
  input  logic         read_first,
  input  logic [1:0]   read_beat,
  output logic [511:0] read_data,
  input  logic         replay_start,

  // acknowledgements
  input  logic         ack_valid,
  input  logic         ack_nak,
  input  logic [9:0]   ack_seq,
  input  logic         ack_frozen,
  input  logic         timer_hold,
  input  logic [15:0]  replay_timeout,

  // state for the scheduler
  output logic         ack_in_window,
  output logic         replay_active,
  output logic         replay_begin,
  output logic [3:0]   replay_escape,
  output logic         held_full,
  output logic         timer_due,
  output logic         timer_fire,
  output logic [15:0]  replay_count,
  output logic [15:0]  ack_ignored
);

  logic [9:0]  next_seq;
  logic [9:0]  acked_seq;
  logic [9:0]  replay_seq;
  logic [5:0]  write_slot;
  logic [1:0]  write_beat;
  logic [5:0]  current_slot;
  logic [3:0]  escape_flags [64];
  logic [15:0] timer;

  logic        write;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [7:0]  address;

  logic [9:0]  held;
  logic [9:0]  offset;
  logic [9:0]  replay_offset;
  logic [9:0]  ack_next;
  logic        in_window;
  logic        ack_taken;
  logic        beyond;
  logic        skip;
  logic        counting;
  logic        replay_counted;
  logic        ignored_counted;

  // write at the accepting edge, read otherwise
  assign write = fl_tx_valid && write_ready;
  assign write_address = {write_slot, write_beat};
  assign read_address = read_first ? {replay_seq[5:0], 2'b00} : {current_slot, read_beat};

  // The port is written only while fl_tx_ready is high and read only while it
  // is low, so the address select comes from a flop, not from fl_tx_valid.
  assign address = write_ready ? write_address : read_address;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_macro
    l0p_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (write || read_enable),
      .write      (write),
      .address    (address),
      .write_data (fl_tx_data[128*quarter +: 128]),
      .read_data  (read_data[128*quarter +: 128])
    );
  end

  // step the write position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      write_beat <= '0;
    end else if (write) begin
      write_beat <= write_beat + 2'd1;
      if (write_beat == 2'd3) begin
        write_slot <= write_slot + 6'd1;
      end
    end
  end

  // note the slot of the flit being sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_slot <= '0;
    end else if (fresh_start) begin
      current_slot <= write_slot;
    end else if (replay_start) begin
      current_slot <= replay_seq[5:0];
    end
  end

  // keep the escape flags of every slot
  always_ff @(posedge clk) begin
    if (escape_write) begin
      escape_flags[write_slot] <= escape;
    end
  end

  assign replay_escape = escape_flags[replay_seq[5:0]];

  // check the acknowledged number against the held window
  assign held = next_seq - acked_seq - 10'd1;
  assign offset = ack_seq - acked_seq;
  assign replay_offset = replay_seq - acked_seq;
  assign ack_next = ack_seq + 10'd1;
  assign in_window = offset <= held;
  assign ack_in_window = in_window;
  assign ack_taken = ack_valid && in_window;
  assign beyond = offset != held;
  assign skip = offset >= replay_offset;
  assign held_full = held[6];

  // number fresh flits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= '0;
    end else if (fresh_start) begin
      next_seq <= next_seq + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acked_seq <= 10'h3FF;
    end else if (ack_taken) begin
      acked_seq <= ack_seq;
    end
  end

  // track the replay
  assign replay_begin = (ack_taken && ack_nak && beyond) || (timer_fire && !ack_valid && held != 10'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_seq <= '0;
      replay_active <= 1'b0;
    end else if (ack_taken && (ack_nak || (replay_active && skip))) begin
      replay_seq <= ack_next;
      replay_active <= beyond;
    end else if (timer_fire && !ack_valid) begin
      replay_seq <= acked_seq + 10'd1;
      replay_active <= held != 10'd0;
    end else if (replay_start) begin
      replay_seq <= replay_seq + 10'd1;
      replay_active <= replay_seq + 10'd1 != next_seq;
    end
  end

  // Count replays one edge late, which keeps the counter off the window compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_counted <= 1'b0;
    end else begin
      replay_counted <= replay_begin;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_count <= '0;
    end else if (replay_counted && replay_count != 16'hFFFF) begin
      replay_count <= replay_count + 16'd1;
    end
  end

  // Count ignored numbers one edge late, which keeps the saturating
  // increment off the window compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ignored_counted <= 1'b0;
    end else begin
      ignored_counted <= ack_valid && !in_window;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_ignored <= '0;
    end else if (ignored_counted && ack_ignored != 16'hFFFF) begin
      ack_ignored <= ack_ignored + 16'd1;
    end
  end

  // Time out while flits wait for an ACK. A timeout of 0 never fires, and
  // the count stops while the TX trains, is in electrical idle, replays or
  // has the ACK transfer frozen.
  assign counting = held != 10'd0 && !replay_active && !timer_hold && !ack_frozen
                 && replay_timeout != 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || !counting || ack_valid || timer_fire) begin
      timer <= '0;
    end else begin
      timer <= timer + 16'd1;
    end
  end

  // A timeout lowered below the count already reached fires at once.
  assign timer_due = counting && !ack_valid && !timer_fire && timer >= replay_timeout - 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_fire <= 1'b0;
    end else begin
      timer_fire <= timer_due;
    end
  end

endmodule
