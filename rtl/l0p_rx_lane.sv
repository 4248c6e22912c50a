// Receive lane front

module l0p_rx_lane #(
  parameter  int LANE         = 0,
  parameter  int DESKEW_DEPTH = 4,
  localparam int SLOT_BITS    = $clog2(DESKEW_DEPTH),
  localparam int LEVEL_BITS   = $clog2(DESKEW_DEPTH + 1)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rate,
  input  logic [1:0]  width,
  input  logic        switched,
  input  logic        resync,
  input  logic        active,
  input  logic        follow,

  // PIPE lane
  input  logic [63:0] pipe_data,
  input  logic        pipe_data_valid,
  input  logic        pipe_start_block,
  input  logic [1:0]  pipe_sync_header,
  input  logic        pipe_elec_idle,
  output logic        elec_idle,

  // alignment
  output logic        align_hit,
  output logic        mark_hit,
  output logic        mark_near,
  output logic [1:0]  mark_width,
  input  logic        arm,
  input  logic        disarm,
  input  logic        read,
  input  logic        realign,
  output logic        not_empty,
  output logic        at_align,
  output logic        retired,

  // deskewed word
  output logic [63:0] word,
  output logic        header,
  output logic [15:0] pattern
);

  localparam logic [15:0] OS_HEADER = 16'hC35A;
  localparam logic [7:0]  TYPE_ALIGN = 8'h33;
  localparam logic [7:0]  TYPE_MARK = 8'h55;
  localparam logic [7:0]  TYPE_DF = 8'h3C;

  logic gate_enable;
  logic gclk;

  logic        rate_local;
  logic [63:0] in_data;
  logic        in_valid;
  logic        in_start;
  logic [1:0]  in_sync;

  logic [15:0] header_diff;
  logic [15:0] header_diff_less;
  logic        header_near;
  logic        header_close;
  logic        gen5_os;
  logic        in_header;
  logic        in_block_start;
  logic [7:0]  in_type;
  logic [1:0]  in_width;
  logic        in_os;
  logic        in_leaving;
  logic        in_copy1;
  logic        follow_os;
  logic        mark_take;
  logic [1:0]  flit_width;
  logic [5:0]  flit_words;
  logic [5:0]  flit_left;

  logic [63:0] class_data;
  logic        class_valid;
  logic        class_header;
  logic        class_leaving;

  logic [SLOT_BITS-1:0]  write_slot;
  logic [SLOT_BITS-1:0]  head_slot;
  logic [SLOT_BITS-1:0]  align_slot;
  logic [LEVEL_BITS-1:0] since;
  logic                  armed;
  logic [65:0]           read_data;

  // Keep the lane clock running in reset, while the lane is active, and while
  // the PHY sees signal on it, so a lane that the partner adds wakes in time.
  assign gate_enable = !rst_n || active || !elec_idle;

  l0p_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // register electrical idle on the free-running clock
  always_ff @(posedge clk) begin
    elec_idle <= pipe_elec_idle;
  end

  // register the PIPE inputs
  always_ff @(posedge gclk) begin
    in_data <= pipe_data;
    in_valid <= pipe_data_valid;
    in_start <= pipe_start_block;
    in_sync <= pipe_sync_header;
  end

  // copy the rate
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rate_local <= 1'b0;
    end else begin
      rate_local <= rate;
    end
  end

  // recognize an OS header
  assign header_diff = in_data[15:0] ^ OS_HEADER;
  assign header_diff_less = header_diff & (header_diff - 16'd1);
  assign header_near = header_diff_less == 16'd0;
  assign header_close = (header_diff_less & (header_diff_less - 16'd1)) == 16'd0;
  assign gen5_os = in_start && in_sync == 2'b01;
  assign in_header = rate_local ? gen5_os : header_near;
  assign in_block_start = rate_local ? in_start : 1'b1;

  // vote on the type
  assign in_type = (in_data[23:16] & in_data[39:32])
                 | (in_data[23:16] & in_data[55:48])
                 | (in_data[39:32] & in_data[55:48]);

  // Flag MARK copy 1 to a width that leaves this lane out. The partner stops
  // sending on the lane after it, and at Gen6 the framing decides copy 1 one
  // cycle after the lane runs empty.
  assign in_width = (in_data[25:24] & in_data[41:40])
                  | (in_data[25:24] & in_data[57:56])
                  | (in_data[41:40] & in_data[57:56]);
  assign in_copy1 = (in_data[26] & in_data[42])
                  | (in_data[26] & in_data[58])
                  | (in_data[42] & in_data[58]);
  assign in_os = in_block_start && in_header;
  assign in_leaving = in_os && in_type == TYPE_MARK && in_copy1 && LANE >= (1 << in_width);

  // register the classified word
  always_ff @(posedge gclk) begin
    class_data <= in_data;
    class_header <= in_header;
    class_leaving <= in_leaving;
  end

  // Follow the Gen6 flits on this lane, so that a flit word that looks like
  // ALIGN opens no window. The framing notes training until the first flit
  // start reaches it, several lane cycles after the lane front, and a window
  // opened then stalls every lane and overflows the deskew FIFOs. The block
  // after a DF is a flit whatever it holds. Any other flit starts with a word
  // three or more bits from the OS header, because a closer one is sent behind
  // a DF, so an IDLE with two header bits in error starts no flit and hides no
  // ALIGN behind it. The count is held clear from the lane reset, a rate change
  // or a forced return to x8 until the RX aligns again, since flits of the old
  // width can still arrive after a retrain command. A realign keeps it running,
  // because the partner sends its flits as before until it trains.

  // Take the flit length from the lane's own MARK, since the framing switches
  // the RX width several cycles after the first flit at the new width reaches
  // the lane. A MARK or DF copy is read at a block boundary within two bits of
  // the header, because no flit starts with such a word, so a copy damaged on
  // this lane alone still sets the count. The RX width is loaded again when it
  // switches, for the lanes that the markers add, once the framing has had
  // time to decide the last MARK, so that a look-alike on one lane acts only
  // briefly, and while no flits are followed.
  assign follow_os = in_block_start && (rate_local ? gen5_os : header_close);
  assign mark_take = in_valid && follow_os && in_type == TYPE_MARK && flit_left == '0;

  always_ff @(posedge gclk) begin
    if (!follow || switched || resync) begin
      flit_width <= width;
    end else if (mark_take) begin
      flit_width <= in_width;
    end
  end

  assign flit_words = 6'd32 >> flit_width;

  always_ff @(posedge gclk) begin
    if (!rst_n || rate_local || !follow) begin
      flit_left <= '0;
    end else if (in_valid) begin
      if (flit_left != '0) begin
        flit_left <= flit_left - 6'd1;
      end else if (follow_os && in_type == TYPE_DF) begin
        flit_left <= flit_words;
      end else if (!header_close) begin
        flit_left <= flit_words - 6'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
      align_hit <= 1'b0;
      mark_hit <= 1'b0;
      mark_near <= 1'b0;
    end else begin
      class_valid <= in_valid;
      mark_hit <= mark_take && follow;
      mark_near <= mark_take && follow && in_os;
      align_hit <= in_valid && in_os && in_type == TYPE_ALIGN && flit_left == '0;
    end
  end

  always_ff @(posedge gclk) begin
    if (mark_take) begin
      mark_width <= in_width;
    end
  end

  // deskew FIFO
  l0p_deskew_fifo #(
    .DEPTH (DESKEW_DEPTH),
    .WIDTH (66)
  ) u_fifo (
    .clk           (gclk),
    .rst_n         (rst_n),
    .write         (class_valid),
    .write_data    ({class_leaving, class_header, class_data}),
    .write_slot    (write_slot),
    .read          (read || realign),
    .realign       (realign),
    .realign_slot  (align_slot),
    .realign_level (since),
    .read_data     (read_data),
    .head_slot     (head_slot),
    .not_empty     (not_empty)
  );

  // note the ALIGN slot
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (align_hit && arm) begin
      armed <= 1'b1;
    end else if (disarm || realign) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (align_hit && arm) begin
      align_slot <= write_slot;
    end
  end

  // count words since the ALIGN word
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      since <= '0;
    end else if (align_hit && arm) begin
      since <= LEVEL_BITS'(1);
    end else if (class_valid && since != LEVEL_BITS'(DESKEW_DEPTH)) begin
      since <= since + 1'b1;
    end
  end

  assign at_align = armed && head_slot == align_slot && not_empty;

  // note whether the last word read was the lane's own MARK copy 1
  always_ff @(posedge gclk) begin
    if (!rst_n || disarm) begin
      retired <= 1'b0;
    end else if (read || realign) begin
      retired <= read_data[65];
    end
  end

  // Register the head word and vote on its pattern. The register loads every
  // cycle, and only a read marks the word as new (word_valid).
  always_ff @(posedge gclk) begin
    word <= read_data[63:0];
    header <= read_data[64];
    pattern <= (read_data[31:16] & read_data[47:32])
             | (read_data[31:16] & read_data[63:48])
             | (read_data[47:32] & read_data[63:48]);
  end

endmodule
