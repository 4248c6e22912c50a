// Receive egress buffer

module l0p_rx_egress (
  input  logic         clk,
  input  logic         rst_n,

  // beat assembly from the destriper, in the cycle of the word
  input  logic [511:0] assembled,
  input  logic [7:0]   group_enable,
  input  logic         flit_word,
  input  logic         flit_start,
  input  logic         beat_done,
  input  logic         cut,

  // flit layer
  output logic [511:0] fl_rx_data,
  output logic         fl_rx_valid,
  input  logic         fl_rx_ready,

  output logic         drop
);

  typedef struct packed {
    logic       pending;
    logic       blocked;
    logic [2:0] owed;
    logic       padding;
    logic       drop;
    logic [1:0] ring_count;
    logic [1:0] ring_head;
    logic [1:0] ring_tail;
    logic       out_valid;
  } control_t;

  logic [511:0] ring [3];
  control_t     state;
  control_t     next_if_ready;
  control_t     next_if_held;
  logic         ring_empty;
  logic         ring_full;
  logic         full_beat;

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return entry == 2'd2 ? 2'd0 : entry + 2'd1;
  endfunction

  // Step the control for one value of take. A flit is kept only if the ring
  // and the output register are empty after its first beat and no word of that
  // beat found the ring full, so all four beats fit. A flit cut short by
  // realignment is filled up to four beats with stale data.
  function automatic control_t step(
    input control_t current,
    input logic     take,
    input logic     starting,
    input logic     word,
    input logic     beat_end,
    input logic     cutting,
    input logic     whole
  );
    control_t   next;
    logic       empty;
    logic       full;
    logic       first_done;
    logic       room;
    logic       accept;
    logic       accepting;
    logic       complete;
    logic       to_out;
    logic       to_ring;
    logic       pop_ring;
    logic [2:0] owed_after;

    empty = current.ring_count == 2'd0;
    full = current.ring_count == 2'd3;
    first_done = beat_end && (starting || current.pending);
    room = empty && take && current.owed == 3'd0 && !(current.pending && current.blocked);
    accept = first_done && room;
    accepting = current.owed != 3'd0 && !current.padding;
    complete = (beat_end && (accept || (accepting && !first_done))) || current.padding;
    to_out = complete && empty && take && (whole || current.padding);
    to_ring = complete && !to_out;
    pop_ring = take && !empty;

    owed_after = accept ? 3'd4 : current.owed;
    if (complete) begin
      owed_after = owed_after - 3'd1;
    end

    next = current;
    if (first_done || cutting) begin
      next.pending = 1'b0;
    end else if (starting) begin
      next.pending = 1'b1;
    end
    if (starting) begin
      next.blocked = full;
    end else if (word && full) begin
      next.blocked = 1'b1;
    end
    next.owed = owed_after;
    if (owed_after == 3'd0) begin
      next.padding = 1'b0;
    end else if (cutting) begin
      next.padding = 1'b1;
    end
    next.drop = first_done && !room;
    next.ring_count = current.ring_count + 2'(to_ring) - 2'(pop_ring);
    if (pop_ring) begin
      next.ring_head = next_entry(current.ring_head);
    end
    if (to_ring) begin
      next.ring_tail = next_entry(current.ring_tail);
    end
    if (take) begin
      next.out_valid = !empty || to_out;
    end
    return next;
  endfunction

  assign ring_empty = state.ring_count == 2'd0;
  assign ring_full = state.ring_count == 2'd3;
  assign full_beat = group_enable == 8'hFF;

  // The ready input is late, so the next state is worked out for both of its
  // values and ready only picks one.
  assign next_if_ready = step(state, 1'b1, flit_start, flit_word, beat_done, cut, full_beat);
  assign next_if_held = step(state, !state.out_valid, flit_start, flit_word, beat_done, cut, full_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
    end else if (fl_rx_ready) begin
      state <= next_if_ready;
    end else begin
      state <= next_if_held;
    end
  end

  assign drop = state.drop;

  // Assemble the beat in the ring slot at the tail. The slot is free unless
  // the ring is full, so words of a dropped flit may land there harmlessly.
  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    for (genvar group = 0; group < 8; group++) begin : g_group
      always_ff @(posedge clk) begin
        if (flit_word && group_enable[group] && state.ring_tail == 2'(entry) && !ring_full) begin
          ring[entry][64*group +: 64] <= assembled[64*group +: 64];
        end
      end
    end
  end

  // load the output register
  always_ff @(posedge clk) begin
    if (!state.out_valid || fl_rx_ready) begin
      fl_rx_data <= ring_empty ? assembled : ring[state.ring_head];
    end
  end

  // Clear valid in the first cycle of reset, before the register itself clears.
  assign fl_rx_valid = state.out_valid && rst_n;

endmodule
