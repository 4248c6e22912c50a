// Receive framing and de-striping

module l0p_rx_destriper (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rate,
  input  logic         unalign,
  input  logic         force_x8,
  input  logic         front_switch,
  input  logic [1:0]   front_width,
  input  logic         aligned,

  // deskewed lanes
  input  logic         word_valid,
  input  logic         word_restart,
  input  logic [511:0] lane_word,

  // ordered-set decode, one stage later
  input  logic [3:0]   is_os,
  input  logic [3:0]   known,
  input  logic [7:0]   os_type,
  input  logic [7:0]   os_arg,

  // width
  output logic [1:0]   width,
  output logic [7:0]   active,
  output logic [3:0]   lane_count,
  output logic         width_up,
  output logic         width_done,
  output logic         training_seen,
  output logic [7:0]   shed,

  // beat assembly, in the cycle of the word
  output logic [511:0] assembled,
  output logic [7:0]   group_enable,
  output logic         flit_word,
  output logic         flit_start,
  output logic         beat_done,
  output logic         cut,
  output logic         busy,

  // received ordered sets
  output logic         rx_os_valid,
  output logic [7:0]   rx_os_type,
  output logic [7:0]   rx_os_arg,
  output logic         align_ok_seen,
  output logic         align_req_seen
);

  localparam logic [7:0] TYPE_ALIGN = 8'h33;
  localparam logic [7:0] TYPE_DF    = 8'h3C;
  localparam logic [7:0] TYPE_MARK  = 8'h55;
  localparam logic [7:0] TYPE_WREQ  = 8'h69;
  localparam logic [7:0] TYPE_WACK  = 8'h96;
  localparam logic [7:0] TYPE_WNAK  = 8'hA5;
  localparam logic [7:0] TYPE_RREQ  = 8'hAA;
  localparam logic [7:0] TYPE_RACK  = 8'hC3;
  localparam logic [7:0] TYPE_RNAK  = 8'hCC;

  logic [511:0] data;
  logic         valid;
  logic         restart;

  logic         framed;
  logic [4:0]   remaining;
  logic         in_flit;
  logic [2:0]   sub;
  logic         df_pending;
  logic         switch_pending;
  logic         switch_at_end;
  logic [1:0]   switch_width;

  logic [1:0]   width_slice_0;
  logic [1:0]   width_slice_1;
  logic [1:0]   width_slice_2;
  logic [1:0]   width_slice_3;
  logic [1:0]   width_slice [4];

  logic         framed_word;
  logic         block_start;
  logic         os_now;
  logic         known_now;
  logic         os_block;
  logic         content;
  logic         mark;
  logic         mark_copy1;
  logic         promote;
  logic [4:0]   flit_length;
  logic [4:0]   os_length;
  logic [4:0]   remaining_next;
  logic         block_end;
  logic         switch_now;
  logic [1:0]   new_width;
  logic [1:0]   width_next;
  logic         in_flit_next;
  logic [2:0]   sub_last_value;
  logic         sub_last;
  logic [2:0]   sub_next;
  logic         negotiation;
  logic         leave;
  logic [1:0]   leave_width;

  // delay the lane words to meet their decode
  always_ff @(posedge clk) begin
    data <= lane_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      restart <= 1'b0;
    end else begin
      valid <= word_valid;
      restart <= word_valid && word_restart;
    end
  end

  // classify the word
  assign framed_word = valid && aligned && (framed || restart);
  assign block_start = restart || remaining == 5'd0;
  assign os_now = is_os[width];
  assign known_now = known[width];
  assign os_block = framed_word && block_start && (restart || (!df_pending && os_now));
  assign flit_start = framed_word && block_start && !os_block;
  assign flit_word = flit_start || (framed_word && !block_start && in_flit);
  assign content = os_block && known_now;

  // size the block
  assign flit_length = 5'd31 >> width;
  assign os_length = rate ? 5'd1 : 5'd0;

  always_comb begin
    remaining_next = remaining;
    if (os_block) begin
      remaining_next = os_length;
    end else if (flit_start) begin
      remaining_next = flit_length;
    end else if (framed_word) begin
      remaining_next = remaining - 5'd1;
    end
  end

  assign block_end = framed_word && remaining_next == 5'd0;

  // Copy 0 of MARK switches after the next block and copy 1 at the end of
  // its own block, so either copy alone switches at the same point.
  assign mark = content && !restart && os_type == TYPE_MARK;
  assign mark_copy1 = mark && os_arg[2];
  assign promote = framed_word && block_start && !restart && switch_pending;
  assign switch_now = block_end && !restart && (switch_at_end || promote || mark_copy1);
  assign new_width = mark_copy1 ? os_arg[1:0] : switch_width;

  // Release the lanes that a MARK sheds from the lockstep read once the last
  // word of copy 1 has been read, two cycles ahead of the framing. At Gen6
  // that is when the framing decides copy 0, at Gen5 when it reaches the
  // first cycle of copy 1, because the read may stall between the blocks.
  assign leave = mark_copy1 || promote || switch_at_end || (mark && !rate);
  assign leave_width = mark ? os_arg[1:0] : switch_width;
  assign shed = leave ? ~(8'hFF >> (4'd8 - (4'd1 << leave_width))) : 8'h00;

  always_comb begin
    width_next = width;
    if (force_x8) begin
      width_next = 2'd3;
    end else if (switch_now) begin
      width_next = new_width;
    end else if (front_switch) begin
      width_next = front_width;
    end
  end

  // track the flit
  always_comb begin
    in_flit_next = in_flit;
    if (flit_start) begin
      in_flit_next = 1'b1;
    end else if (os_block || (flit_word && block_end)) begin
      in_flit_next = 1'b0;
    end
  end

  assign cut = (framed_word && restart && in_flit) || (unalign && in_flit_next);

  // step the sub-cycle
  assign sub_last_value = 3'd7 >> width;
  assign sub_last = sub == sub_last_value;
  assign beat_done = flit_word && sub_last;

  always_comb begin
    sub_next = sub;
    if (cut || restart || unalign) begin
      sub_next = '0;
    end else if (beat_done) begin
      sub_next = '0;
    end else if (flit_word) begin
      sub_next = sub + 3'd1;
    end
  end

  // run the framing
  always_ff @(posedge clk) begin
    if (!rst_n || unalign || !aligned) begin
      framed <= 1'b0;
      remaining <= '0;
      in_flit <= 1'b0;
      df_pending <= 1'b0;
      switch_pending <= 1'b0;
      switch_at_end <= 1'b0;
    end else begin
      if (restart && framed_word) begin
        framed <= 1'b1;
      end else if (switch_now && new_width > width) begin
        framed <= 1'b0;
      end
      remaining <= remaining_next;
      in_flit <= in_flit_next && !cut;
      if (flit_start || (restart && framed_word)) begin
        df_pending <= 1'b0;
      end else if (content && os_type == TYPE_DF) begin
        df_pending <= 1'b1;
      end
      if (mark && !mark_copy1) begin
        switch_pending <= 1'b1;
      end else if (promote || (restart && framed_word)) begin
        switch_pending <= 1'b0;
      end
      if (switch_now || (restart && framed_word)) begin
        switch_at_end <= 1'b0;
      end else if (promote || mark_copy1) begin
        switch_at_end <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_width <= 2'd3;
    end else if (mark) begin
      switch_width <= os_arg[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub <= '0;
    end else begin
      sub <= sub_next;
    end
  end

  // switch the width
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width <= 2'd3;
      active <= 8'hFF;
      lane_count <= 4'd8;
      width_up <= 1'b0;
      width_done <= 1'b0;
    end else begin
      width <= width_next;
      active <= 8'hFF >> (4'd8 - (4'd1 << width_next));
      lane_count <= 4'd1 << width_next;
      width_up <= (switch_now ? new_width > width : front_switch && front_width > width) && !force_x8;
      width_done <= (switch_now || front_switch) && !force_x8;
    end
  end

  // Give each 16-byte slice of the beat its own copy of the width, so no
  // select register drives more than 128 byte muxes. The keep attribute on
  // these blocks and on the master stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_slice_0 <= 2'd3;
    end else begin
      width_slice_0 <= width_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_slice_1 <= 2'd3;
    end else begin
      width_slice_1 <= width_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_slice_2 <= 2'd3;
    end else begin
      width_slice_2 <= width_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_slice_3 <= 2'd3;
    end else begin
      width_slice_3 <= width_next;
    end
  end

  assign width_slice[0] = width_slice_0;
  assign width_slice[1] = width_slice_1;
  assign width_slice[2] = width_slice_2;
  assign width_slice[3] = width_slice_3;

  // Sub-cycle c at width W fills beat bytes 8Wc to 8Wc + 8W - 1, so the
  // byte groups for the next flit word are registered ahead of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_enable <= 8'hFF;
    end else begin
      for (int group = 0; group < 8; group++) begin
        case (width_next)
          2'd3:    group_enable[group] <= 1'b1;
          2'd2:    group_enable[group] <= 3'(group >> 2) == sub_next;
          2'd1:    group_enable[group] <= 3'(group >> 1) == sub_next;
          default: group_enable[group] <= 3'(group) == sub_next;
        endcase
      end
    end
  end

  // At width W, lane l byte j of sub-cycle c is beat byte W*(8c+j)+l.
  for (genvar n = 0; n < 64; n++) begin : g_byte
    logic [7:0] from_x8;
    logic [7:0] from_x4;
    logic [7:0] from_x2;
    logic [7:0] from_x1;

    assign from_x8 = data[64*(n % 8) + 8*(n / 8) +: 8];
    assign from_x4 = data[64*(n % 4) + 8*((n % 32) / 4) +: 8];
    assign from_x2 = data[64*(n % 2) + 8*((n % 16) / 2) +: 8];
    assign from_x1 = data[8*(n % 8) +: 8];

    always_comb begin
      case (width_slice[n / 16])
        2'd3:    assembled[8*n +: 8] = from_x8;
        2'd2:    assembled[8*n +: 8] = from_x4;
        2'd1:    assembled[8*n +: 8] = from_x2;
        default: assembled[8*n +: 8] = from_x1;
      endcase
    end
  end

  // report the flit on the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= flit_word || (!framed_word && in_flit_next && !cut);
    end
  end

  // report ordered sets
  assign negotiation = os_type == TYPE_WREQ
                    || os_type == TYPE_WACK
                    || os_type == TYPE_WNAK
                    || os_type == TYPE_RREQ
                    || os_type == TYPE_RACK
                    || os_type == TYPE_RNAK;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_os_valid <= 1'b0;
      rx_os_type <= '0;
      rx_os_arg <= '0;
      align_ok_seen <= 1'b0;
      align_req_seen <= 1'b0;
    end else begin
      rx_os_valid <= content && !restart && negotiation;
      if (content && !restart && negotiation) begin
        rx_os_type <= os_type;
        rx_os_arg <= os_arg;
      end
      align_ok_seen <= content && os_type == TYPE_ALIGN && os_arg[0];
      align_req_seen <= content && os_type == TYPE_ALIGN && !os_arg[0];
    end
  end

  // Note training while ALIGN sets arrive, until the next flit or width switch.
  // The lanes left after a switch can still be aligned against a shed lane, and
  // a window opened then would move their heads past the partner's next markers.
  always_ff @(posedge clk) begin
    if (!rst_n || unalign || !aligned) begin
      training_seen <= 1'b0;
    end else if (flit_start || switch_now) begin
      training_seen <= 1'b0;
    end else if (content && os_type == TYPE_ALIGN) begin
      training_seen <= 1'b1;
    end
  end

endmodule
