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

  logic [511:0] ring [3];
  logic [1:0]   ring_count;
  logic [1:0]   ring_head;
  logic [1:0]   ring_tail;
  logic         out_valid;
  logic [2:0]   owed;
  logic         padding;

  logic       take;
  logic       full_beat;
  logic       ring_empty;
  logic       ring_full;
  logic       room;
  logic       accept;
  logic       accepting;
  logic       complete;
  logic       to_out;
  logic       to_ring;
  logic       pop_ring;
  logic [2:0] owed_after;

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return entry == 2'd2 ? 2'd0 : entry + 2'd1;
  endfunction

  // The ready input is late, so it only steers the output register, the
  // counters and the accept flag.
  assign take = !out_valid || fl_rx_ready;
  assign ring_empty = ring_count == 2'd0;
  assign ring_full = ring_count == 2'd3;

  // A flit is taken only if the output register and the ring are empty after
  // this edge, which leaves room for all four beats.
  assign room = ring_empty && take && owed == 3'd0;
  assign accept = flit_start && room;
  assign accepting = owed != 3'd0 && !padding;

  // A flit cut short by realignment is filled up to four beats with whatever
  // the ring holds, so the flit layer still sees whole flits.
  assign complete = (beat_done && (accept || (accepting && !flit_start))) || padding;

  // Only a beat that is whole in this cycle goes straight to the output.
  assign full_beat = group_enable == 8'hFF;
  assign to_out = complete && ring_empty && take && (full_beat || padding);
  assign to_ring = complete && !to_out;
  assign pop_ring = take && !ring_empty;

  // count beats owed by the current flit
  always_comb begin
    owed_after = accept ? 3'd4 : owed;
    if (complete) begin
      owed_after = owed_after - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      padding <= 1'b0;
      drop <= 1'b0;
    end else begin
      owed <= owed_after;
      if (owed_after == 3'd0) begin
        padding <= 1'b0;
      end else if (cut) begin
        padding <= 1'b1;
      end
      drop <= flit_start && !room;
    end
  end

  // Assemble the beat in the ring slot at the tail. The slot is free unless
  // the ring is full, so words of a dropped flit may land there harmlessly.
  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    for (genvar group = 0; group < 8; group++) begin : g_group
      always_ff @(posedge clk) begin
        if (flit_word && group_enable[group] && ring_tail == 2'(entry) && !ring_full) begin
          ring[entry][64*group +: 64] <= assembled[64*group +: 64];
        end
      end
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
      fl_rx_data <= ring_empty ? assembled : ring[ring_head];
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
