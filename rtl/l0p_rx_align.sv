// Receive lane alignment

module l0p_rx_align #(
  parameter int DESKEW_DEPTH = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] active,
  input  logic [3:0] lane_count,
  input  logic       unalign,
  input  logic       training_seen,
  input  logic       ei_period,
  input  logic       mark_settle,

  // lanes
  input  logic [7:0] align_hit,
  input  logic [7:0] not_empty,
  input  logic [7:0] at_align,
  input  logic [7:0] retired,
  input  logic [7:0] shed,
  output logic [7:0] arm,
  output logic       disarm,
  output logic [7:0] read,
  output logic [7:0] realign,

  // deskewed word
  output logic       word_valid,
  output logic       word_restart,

  // status
  output logic       aligned,
  output logic [7:0] lane_fail,
  output logic       align_fail
);

  localparam int TIMER_BITS = $clog2(DESKEW_DEPTH);

  logic                  window;
  logic                  closing;
  logic                  close_ok;
  logic [TIMER_BITS-1:0] timer;
  logic [TIMER_BITS-1:0] settle;
  logic                  strict;
  logic [7:0]            member;
  logic [7:0]            running;
  logic [7:0]            failed;
  logic [8*(DESKEW_DEPTH-1)-1:0] hit_history;
  logic [7:0]            barred;

  logic       idle;
  logic       open_allowed;
  logic       blind;
  logic [7:0] recent;
  logic [7:0] joined;
  logic       opening;
  logic [7:0] member_next;
  logic       all_in;
  logic       time_up;
  logic       close_now;
  logic       window_stands;
  logic       go;
  logic       abort;
  logic [7:0] lockstep;
  logic [7:0] passed;
  logic       countable;
  logic [7:0] align_wait;
  logic [7:0] leaving_read;
  logic [7:0] leaving;
  logic       lockstep_ready;
  logic       advance;

  function automatic logic [3:0] count_lanes(input logic [7:0] lanes);
    logic [3:0] total;
    total = '0;
    for (int lane = 0; lane < 8; lane++) begin
      total = total + 4'(lanes[lane]);
    end
    return total;
  endfunction

  // A window stands with more than half of the active lanes, or with exactly
  // half when lane 0 is among them, so one early or stray lane cannot fail the
  // rest. A strict window stands only with every active lane.
  function automatic logic stands(input logic [7:0] found, input logic [7:0] lanes,
                                  input logic [3:0] total, input logic every);
    logic [3:0] count;
    count = count_lanes(found & lanes);
    return ((found & lanes) == lanes || !every)
        && ({count, 1'b0} > {1'b0, total} || ({count, 1'b0} == {1'b0, total} && found[0]));
  endfunction

  // A window that fails to stand frees its cycle for the lanes that find ALIGN then.
  assign idle = !window && (!closing || !close_ok);

  // While aligned, a window opens only in training, so data that looks like
  // ALIGN inside a flit cannot start one. While not aligned, none opens in the
  // electrical idle of the own TX, because until the partner has seen that
  // idle it can still send flits that the lane fronts do not follow. In either
  // state none opens while the RX waits after a MARK to another width, so the
  // window counts at the width that the partner trains at: an ALIGN right
  // behind the partner's markers reaches the lane fronts before the framing
  // switches on them.
  assign open_allowed = !mark_settle && (aligned ? training_seen : !ei_period);

  // Keep the lanes that found ALIGN in the last DESKEW_DEPTH - 1 cycles, whether
  // a window took that ALIGN or not.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_history <= '0;
    end else begin
      hit_history <= (8*(DESKEW_DEPTH-1))'({hit_history, align_hit});
    end
  end

  always_comb begin
    recent = '0;
    for (int age = 0; age < DESKEW_DEPTH - 1; age++) begin
      recent = recent | hit_history[8*age +: 8];
    end
  end

  // Bar from a window every lane that found ALIGN in the DESKEW_DEPTH - 1 cycles
  // before it opened. That ALIGN can belong to the set that opened the window, so
  // the next one that the lane finds can belong to a later set once the partner
  // starts its training again, and the lanes would be aligned on two sets.
  always_ff @(posedge clk) begin
    if (opening) begin
      barred <= recent;
    end
  end

  // A failed lane may join a window but opens one only while the RX is not
  // aligned, so a lane that is still late cannot undo the alignment.
  always_comb begin
    arm = '0;
    if (idle && open_allowed) begin
      arm = (aligned ? active & ~failed : active) & ~recent;
    end else if (window) begin
      arm = active & ~member & ~barred;
    end
  end

  assign joined = align_hit & arm;
  assign opening = idle && joined != '0;
  assign member_next = idle ? joined : member | joined;
  assign all_in = (member_next & active) == active;
  assign time_up = window && timer == TIMER_BITS'(DESKEW_DEPTH - 1);
  assign close_now = (opening || window) && (all_in || time_up);

  assign window_stands = stands(member_next, active, lane_count, strict);

  // A lane that finds ALIGN while no window can take it is not seen, and a window
  // that closes has used the ALIGN of its lanes whether it stands or not. So a
  // window that opens as another closes or in the DESKEW_DEPTH - 1 cycles after
  // either time stands only with every active lane, and otherwise waits for the
  // next ALIGN. This covers a drop of the alignment, the close of any window and
  // the cycles in which no window may open. A lane that the bar above keeps out
  // of a window has not been seen either, so such a window is strict as well and
  // cannot stand. The RX then aligns on a later ALIGN set.
  assign blind = unalign || !open_allowed || closing;

  always_ff @(posedge clk) begin
    if (!rst_n || blind) begin
      settle <= TIMER_BITS'(DESKEW_DEPTH - 1);
    end else if (settle != '0) begin
      settle <= settle - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      strict <= settle != '0 || closing || (recent & active) != '0;
    end
  end

  // run the window
  always_ff @(posedge clk) begin
    if (!rst_n || unalign) begin
      window <= 1'b0;
      closing <= 1'b0;
      close_ok <= 1'b0;
      timer <= '0;
      member <= '0;
    end else begin
      if (opening && !close_now) begin
        window <= 1'b1;
      end else if (close_now) begin
        window <= 1'b0;
      end
      closing <= close_now;
      if (close_now) begin
        close_ok <= window_stands;
      end
      if (opening) begin
        timer <= TIMER_BITS'(1);
      end else if (window) begin
        timer <= timer + 1'b1;
      end
      if (opening || window) begin
        member <= member_next;
      end
    end
  end

  assign go = closing && close_ok && !unalign;
  assign abort = closing && !close_ok;
  assign disarm = abort || unalign;
  assign realign = go ? member : 8'h00;

  // Read the running lanes together, and stop when one of them has its
  // ALIGN word at the head, so the word waits there for the window to close.
  // A lane that the markers shed no longer holds the others, and an empty lane
  // that is leaving does not hold them until the framing has decided that
  // block. Lanes leave in power-of-two groups, so a lane that has just read
  // its own MARK copy 1 takes with it every lane from the largest power of two
  // not above its number, also one whose own copy 1 was unreadable.
  assign lockstep = running & active;
  assign leaving_read = retired & lockstep;
  assign leaving = leaving_read[1] ? 8'hFE
                 : leaving_read[3:2] != 2'b00 ? 8'hFC
                 : leaving_read[7:4] != 4'h0 ? 8'hF0
                 : 8'h00;
  assign lockstep_ready = (~lockstep | shed | (leaving & ~not_empty) | (not_empty & ~align_wait)) == 8'hFF;
  assign advance = aligned && !go && lockstep_ready;
  assign read = advance ? lockstep & not_empty : 8'h00;

  // Hold the read for a window only while it is open and can still stand, and
  // read on in the cycle in which one closes without standing. The lanes read
  // together have their heads at the same word, so once one of them has its
  // ALIGN at the head, another that holds a different word there has passed
  // this ALIGN. A window that does not stand changes nothing, and a hold for it
  // would overflow the FIFOs of the earlier lanes.
  assign passed = lockstep & ~shed & not_empty & ~at_align & ~member;
  assign countable = window && stands(active & ~passed, active, lane_count, strict);
  assign align_wait = countable ? at_align : 8'h00;

  // mark the deskewed word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_restart <= 1'b0;
    end else begin
      word_valid <= advance || go;
      word_restart <= go;
    end
  end

  // take the result of the window
  always_ff @(posedge clk) begin
    if (!rst_n || unalign) begin
      aligned <= 1'b0;
    end else if (go) begin
      aligned <= 1'b1;
    end
  end

  // Keep the result of a shed lane until an alignment includes it again, so
  // the width stays capped below a failed lane.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed <= '0;
    end else if (go) begin
      failed <= (failed & ~active) | (active & ~member);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= '0;
      align_fail <= 1'b0;
    end else begin
      if (go) begin
        running <= member;
      end
      align_fail <= go && (active & ~member) != '0;
    end
  end

  assign lane_fail = failed;

endmodule
