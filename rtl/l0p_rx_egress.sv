// Receive egress buffer

module l0p_rx_egress (
  input  logic         clk,
  input  logic         rst_n,

  // beats from the destriper
  input  logic [511:0] beat,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         flit_cut,

  // flit layer
  output logic [511:0] fl_rx_data,
  output logic         fl_rx_valid,
  input  logic         fl_rx_ready,

  output logic         drop
);

  logic [511:0] ring [3];
  logic [1:0]   ring_count;
  logic [1:0]   ring_head;
  logic [1:0]   ring_tail;
  logic         out_valid;
  logic [1:0]   owed;
  logic         padding;

  logic       take;
  logic       ring_empty;
  logic       ring_full;
  logic       accepting;
  logic       room;
  logic       store_first;
  logic       store_rest;
  logic       store_pad;
  logic       store;
  logic       to_out;
  logic       to_ring;
  logic       pop_ring;
  logic [1:0] owed_after;

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return entry == 2'd2 ? 2'd0 : entry + 2'd1;
  endfunction

  // The ready input is late, so it only steers the output register, the
  // counters and the accept flag.
  assign take = !out_valid || fl_rx_ready;
  assign ring_empty = ring_count == 2'd0;
  assign ring_full = ring_count == 2'd3;

  // A flit starts only if the output register and ring are empty after this edge.
  assign accepting = owed != 2'd0 && !padding;
  assign room = ring_empty && take && owed == 2'd0;
  assign store_first = beat_valid && beat_first && room;
  assign store_rest = beat_valid && !beat_first && accepting;

  // A flit cut short by realignment is filled up to four beats, so the flit
  // layer still sees whole flits.
  assign store_pad = padding;
  assign store = store_first || store_rest || store_pad;

  assign to_out = store && ring_empty && take;
  assign to_ring = store && !to_out;
  assign pop_ring = take && !ring_empty;

  // count beats owed by the current flit
  always_comb begin
    owed_after = owed;
    if (store_first) begin
      owed_after = 2'd3;
    end else if (store_rest || store_pad) begin
      owed_after = owed - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      padding <= 1'b0;
      drop <= 1'b0;
    end else begin
      owed <= owed_after;
      if (owed_after == 2'd0) begin
        padding <= 1'b0;
      end else if (flit_cut) begin
        padding <= 1'b1;
      end
      drop <= beat_valid && beat_first && !room;
    end
  end

  // Write the ring slot at the tail whatever the ready input does, because the
  // tail moves only when the beat is kept there.
  always_ff @(posedge clk) begin
    if ((beat_valid || store_pad) && !ring_full) begin
      ring[ring_tail] <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_count <= '0;
      ring_head <= '0;
      ring_tail <= '0;
    end else begin
      ring_count <= ring_count + 2'(to_ring) - 2'(pop_ring);
      if (pop_ring) begin
        ring_head <= next_entry(ring_head);
      end
      if (to_ring) begin
        ring_tail <= next_entry(ring_tail);
      end
    end
  end

  // load the output register
  always_ff @(posedge clk) begin
    if (take) begin
      fl_rx_data <= ring_empty ? beat : ring[ring_head];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (take) begin
      out_valid <= !ring_empty || to_out;
    end
  end

  // Clear valid in the first cycle of reset, before the register itself clears.
  assign fl_rx_valid = out_valid && rst_n;

endmodule
