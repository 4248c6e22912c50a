// APB slave and sequencer registers

module l0p_apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        lane_rst_n,

  // APB
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // APB access to the memories
  output logic        memory_request,
  output logic        memory_instruction,
  output logic        memory_write,
  output logic [8:0]  memory_address,
  output logic [31:0] memory_write_data,
  input  logic        memory_grant,
  input  logic [31:0] memory_read_data,

  // core
  output logic        run,
  input  logic        core_fault,
  input  logic        core_read,
  input  logic        core_write,
  input  logic [5:0]  core_address,
  input  logic [31:0] core_write_data,
  output logic [31:0] core_read_data,

  // link controller
  output logic        reg_tx_stop,
  output logic        reg_ack_freeze,
  output logic        reg_rate,
  output logic        reg_clk_sel,
  output logic        reg_policy_enable,
  output logic        cmd_retrain_tgl,
  output logic        cmd_realign_tgl,
  output logic        cmd_phy_clear_tgl,
  output logic        cmd_width_tgl,
  output logic [1:0]  cmd_width,
  output logic        cmd_os_tgl,
  output logic [7:0]  cmd_os_type,
  output logic [7:0]  cmd_os_arg,
  output logic        cfg_tgl,
  output logic [23:0] cfg_policy,
  output logic [15:0] cfg_runway,
  output logic [15:0] cfg_replay_timeout,
  output logic        os_rx_pop,
  input  logic [31:0] st_link_status,
  input  logic [31:0] st_util_tx,
  input  logic [31:0] st_util_rx,
  input  logic [31:0] st_rx_drops,
  input  logic [31:0] st_replay_status,
  input  logic [1:0]  st_policy,
  input  logic        st_os_tx_pending,
  input  logic [31:0] st_os_rx,
  input  logic        ev_os_rx,
  input  logic        ev_policy_up,
  input  logic        ev_policy_down,
  input  logic        ev_partner_reset,
  input  logic        ev_align_fail,
  input  logic        ev_rx_drop,
  input  logic        ev_width_done,
  input  logic        ev_link_up_change
);

  localparam logic [5:0] REG_ID             = 6'd0;
  localparam logic [5:0] REG_SEQ_CTRL       = 6'd1;
  localparam logic [5:0] REG_IRQ_STATUS     = 6'd2;
  localparam logic [5:0] REG_IRQ_ENABLE     = 6'd3;
  localparam logic [5:0] REG_LINK_CTRL      = 6'd4;
  localparam logic [5:0] REG_LINK_CMD       = 6'd5;
  localparam logic [5:0] REG_LINK_STATUS    = 6'd6;
  localparam logic [5:0] REG_WIDTH_CMD      = 6'd7;
  localparam logic [5:0] REG_OS_TX          = 6'd8;
  localparam logic [5:0] REG_OS_RX          = 6'd9;
  localparam logic [5:0] REG_POLICY_CFG     = 6'd10;
  localparam logic [5:0] REG_POLICY_RUNWAY  = 6'd11;
  localparam logic [5:0] REG_POLICY_STATUS  = 6'd12;
  localparam logic [5:0] REG_UTIL_TX        = 6'd13;
  localparam logic [5:0] REG_UTIL_RX        = 6'd14;
  localparam logic [5:0] REG_RX_DROPS       = 6'd15;
  localparam logic [5:0] REG_REPLAY_STATUS  = 6'd16;
  localparam logic [5:0] REG_REPLAY_TIMEOUT = 6'd17;
  localparam logic [5:0] REG_FW_MAILBOX     = 6'd18;
  localparam logic [5:0] REG_FW_STATUS      = 6'd19;
  localparam logic [5:0] REG_TIMER          = 6'd20;

  localparam logic [31:0] ID_VALUE = 32'h4C305031;

  // Defaults match the link controller's own reset values
  localparam logic [23:0] POLICY_CFG_RESET     = 24'h080462;
  localparam logic [15:0] POLICY_RUNWAY_RESET  = 16'd256;
  localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'd1024;

  // APB request state
  logic        request_valid;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_write_data;
  logic        memory_wait;
  logic        capture;
  logic        request_instruction;
  logic        request_data;
  logic        request_register;
  logic        request_error;
  logic        apb_register_read;
  logic        apb_register_write;
  logic [5:0]  apb_index;

  // register state
  logic        run_bit;
  logic        fault_bit;
  logic [9:0]  irq_status;
  logic [9:0]  irq_enable;
  logic [4:0]  link_ctrl;
  logic [23:0] policy_cfg;
  logic [15:0] policy_runway;
  logic [15:0] replay_timeout;
  logic [31:0] fw_mailbox;
  logic [31:0] fw_status;
  logic [31:0] timer;
  logic        cfg_sent;

  // write strobes, APB first
  logic [63:0] apb_hit;
  logic [63:0] core_hit;
  logic [63:0] write_hit;
  logic [31:0] write_value [0:63];
  logic        link_reset_flag;
  logic        core_status_write;
  logic [9:0]  irq_clear;
  logic [9:0]  irq_set;

  // read side
  logic        os_rx_visible;
  logic        core_pop;
  logic        apb_pop;
  logic [31:0] register_view [0:63];
  logic [31:0] apb_read_value;

  // Capture a request in its setup phase. A transfer already in its access phase when reset ends
  // is captured too, so it is not left waiting.
  assign capture = apb_psel && !request_valid && !memory_wait && !apb_pready;

  always_ff @(posedge clk) begin
    if (capture) begin
      request_write      <= apb_pwrite;
      request_address    <= apb_paddr[15:2];
      request_write_data <= apb_pwdata;
    end
  end

  // decode the captured address
  assign request_instruction = (request_address[15:11] == 5'b00000);
  assign request_data        = (request_address[15:10] == 6'b000100);
  assign request_register    = (request_address[15:8] == 8'h20);
  assign request_error       = !(request_instruction || request_data || request_register) || (request_instruction && run_bit);
  assign apb_index           = request_address[7:2];
  assign apb_register_read   = request_valid && !request_error && request_register && !request_write;
  assign apb_register_write  = request_valid && !request_error && request_register && request_write;

  // drive the memory port
  assign memory_request     = request_valid && !request_error && !request_register;
  assign memory_instruction = request_instruction;
  assign memory_write       = request_write;
  assign memory_address     = request_address[10:2];
  assign memory_write_data  = request_write_data;

  // answer the transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      memory_wait   <= 1'b0;
      apb_pready    <= 1'b1;
      apb_pslverr   <= 1'b1;
      apb_prdata    <= 32'd0;
    end
    else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      memory_wait <= 1'b0;

      if (capture) begin
        request_valid <= 1'b1;
      end

      if (memory_wait) begin
        apb_pready <= 1'b1;
        apb_prdata <= memory_read_data;
      end

      if (request_valid) begin
        if (request_error) begin
          request_valid <= 1'b0;
          apb_pready    <= 1'b1;
          apb_pslverr   <= 1'b1;
          apb_prdata    <= 32'd0;
        end
        else if (request_register) begin
          request_valid <= 1'b0;
          apb_pready    <= 1'b1;
          apb_prdata    <= request_write ? 32'd0 : apb_read_value;
        end
        else if (memory_grant) begin
          request_valid <= 1'b0;
          if (request_write) begin
            apb_pready <= 1'b1;
            apb_prdata <= 32'd0;
          end
          else begin
            memory_wait <= 1'b1;
          end
        end
      end
    end
  end

  // decode write strobes, APB first
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      apb_hit[index]   = apb_register_write && (apb_index == index[5:0]);
      core_hit[index]  = core_write && (core_address == index[5:0]) && !apb_hit[index];
      write_hit[index] = apb_hit[index] || core_hit[index];
    end
  end

  // A core write that meets an APB write to another register keeps its own data
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      write_value[index] = apb_hit[index] ? request_write_data : core_write_data;
    end
  end

  // Write SEQ_CTRL from the APB only. A fault clears run, so the instruction memory can be reloaded at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_bit   <= 1'b0;
      fault_bit <= 1'b0;
    end
    else if (core_fault) begin
      run_bit   <= 1'b0;
      fault_bit <= 1'b1;
    end
    else if (apb_hit[REG_SEQ_CTRL]) begin
      run_bit <= request_write_data[0];
      if (request_write_data[0] && !run_bit) begin
        fault_bit <= 1'b0;
      end
    end
  end

  assign run = run_bit;

  // set IRQ_STATUS ahead of a clear
  assign link_reset_flag   = irq_status[0];
  assign core_status_write = core_hit[REG_FW_STATUS];
  assign irq_clear         = write_hit[REG_IRQ_STATUS] ? write_value[REG_IRQ_STATUS][9:0] : 10'd0;
  assign irq_set           = {ev_link_up_change, ev_width_done, core_status_write, ev_rx_drop, ev_align_fail,
                              ev_partner_reset, ev_policy_down, ev_policy_up, ev_os_rx, !lane_rst_n};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 10'd0;
    end
    else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  // write IRQ_ENABLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 10'd0;
    end
    else if (write_hit[REG_IRQ_ENABLE]) begin
      irq_enable <= write_value[REG_IRQ_ENABLE][9:0];
    end
  end

  // register the interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_irq <= 1'b0;
    end
    else begin
      apb_irq <= |(irq_status & irq_enable);
    end
  end

  // Reset LINK_CTRL with the lane side only. Rate and clk_sel writes are dropped while
  // IRQ_STATUS.link_reset is set, so an operation cut short by a lane reset cannot switch the clock.
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      link_ctrl <= 5'd0;
    end
    else if (write_hit[REG_LINK_CTRL]) begin
      link_ctrl[0] <= write_value[REG_LINK_CTRL][0];
      link_ctrl[1] <= write_value[REG_LINK_CTRL][1];
      link_ctrl[4] <= write_value[REG_LINK_CTRL][4];
      if (!link_reset_flag) begin
        link_ctrl[2] <= write_value[REG_LINK_CTRL][2];
        link_ctrl[3] <= write_value[REG_LINK_CTRL][3];
      end
    end
  end

  assign reg_tx_stop       = link_ctrl[0];
  assign reg_ack_freeze    = link_ctrl[1];
  assign reg_rate          = link_ctrl[2];
  assign reg_clk_sel       = link_ctrl[3];
  assign reg_policy_enable = link_ctrl[4];

  // Reset command toggles and their data with the lane side only, so an APB reset sends no command.
  // The toggles take a plain XOR and no write enable. With the enable, synthesis merged the reset
  // into both arms of a mux on the toggle's own output, and a four-state netlist simulation then
  // kept them at X through reset.
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      cmd_retrain_tgl   <= 1'b0;
      cmd_realign_tgl   <= 1'b0;
      cmd_phy_clear_tgl <= 1'b0;
    end
    else begin
      cmd_retrain_tgl   <= cmd_retrain_tgl ^ (write_hit[REG_LINK_CMD] && write_value[REG_LINK_CMD][0]);
      cmd_realign_tgl   <= cmd_realign_tgl ^ (write_hit[REG_LINK_CMD] && write_value[REG_LINK_CMD][1]);
      cmd_phy_clear_tgl <= cmd_phy_clear_tgl ^ (write_hit[REG_LINK_CMD] && write_value[REG_LINK_CMD][2]);
    end
  end

  // send WIDTH_CMD
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      cmd_width_tgl <= 1'b0;
      cmd_width     <= 2'd3;
    end
    else if (write_hit[REG_WIDTH_CMD] && !link_reset_flag) begin
      cmd_width_tgl <= !cmd_width_tgl;
      cmd_width     <= write_value[REG_WIDTH_CMD][1:0];
    end
  end

  // send OS_TX
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      cmd_os_tgl  <= 1'b0;
      cmd_os_type <= 8'd0;
      cmd_os_arg  <= 8'd0;
    end
    else if (write_hit[REG_OS_TX] && !link_reset_flag) begin
      cmd_os_tgl  <= !cmd_os_tgl;
      cmd_os_type <= write_value[REG_OS_TX][7:0];
      cmd_os_arg  <= write_value[REG_OS_TX][15:8];
    end
  end

  // pop OS_RX, the core's read first
  assign os_rx_visible = st_os_rx[31] && !os_rx_pop;
  assign core_pop      = core_read && (core_address == REG_OS_RX) && os_rx_visible;
  assign apb_pop       = apb_register_read && (apb_index == REG_OS_RX) && os_rx_visible && !core_pop;

  // The mailbox advances in the cycle after the pulse, so OS_RX reads as empty in that cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      os_rx_pop <= 1'b0;
    end
    else begin
      os_rx_pop <= core_pop || apb_pop;
    end
  end

  // write the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      policy_cfg     <= POLICY_CFG_RESET;
      policy_runway  <= POLICY_RUNWAY_RESET;
      replay_timeout <= REPLAY_TIMEOUT_RESET;
    end
    else begin
      if (write_hit[REG_POLICY_CFG]) begin
        policy_cfg <= write_value[REG_POLICY_CFG][23:0];
      end
      if (write_hit[REG_POLICY_RUNWAY]) begin
        policy_runway <= write_value[REG_POLICY_RUNWAY][15:0];
      end
      if (write_hit[REG_REPLAY_TIMEOUT]) begin
        replay_timeout <= write_value[REG_REPLAY_TIMEOUT][15:0];
      end
    end
  end

  assign cfg_policy         = policy_cfg;
  assign cfg_runway         = policy_runway;
  assign cfg_replay_timeout = replay_timeout;

  // Send the configuration again when either reset ends. After an APB reset alone these registers hold
  // their defaults while the lane side still holds the values written before.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_rst_n) begin
      cfg_sent <= 1'b0;
    end
    else begin
      cfg_sent <= 1'b1;
    end
  end

  // toggle on every configuration write
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      cfg_tgl <= 1'b0;
    end
    else if (rst_n && (!cfg_sent || write_hit[REG_POLICY_CFG] || write_hit[REG_POLICY_RUNWAY] || write_hit[REG_REPLAY_TIMEOUT])) begin
      cfg_tgl <= !cfg_tgl;
    end
  end

  // write FW_MAILBOX and FW_STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fw_mailbox <= 32'd0;
      fw_status  <= 32'd0;
    end
    else begin
      if (write_hit[REG_FW_MAILBOX]) begin
        fw_mailbox <= write_value[REG_FW_MAILBOX];
      end
      if (write_hit[REG_FW_STATUS]) begin
        fw_status <= write_value[REG_FW_STATUS];
      end
    end
  end

  // count TIMER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= 32'd0;
    end
    else begin
      timer <= timer + 32'd1;
    end
  end

  // assemble read values
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      register_view[index] = 32'd0;
    end
    register_view[REG_ID]             = ID_VALUE;
    register_view[REG_SEQ_CTRL]       = {23'd0, fault_bit, 7'd0, run_bit};
    register_view[REG_IRQ_STATUS]     = {22'd0, irq_status};
    register_view[REG_IRQ_ENABLE]     = {22'd0, irq_enable};
    register_view[REG_LINK_CTRL]      = {27'd0, link_ctrl};
    register_view[REG_LINK_STATUS]    = st_link_status;
    register_view[REG_WIDTH_CMD]      = {30'd0, cmd_width};
    register_view[REG_OS_TX]          = {st_os_tx_pending, 15'd0, cmd_os_arg, cmd_os_type};
    register_view[REG_OS_RX]          = {os_rx_visible, st_os_rx[30:0]};
    register_view[REG_POLICY_CFG]     = {8'd0, policy_cfg};
    register_view[REG_POLICY_RUNWAY]  = {16'd0, policy_runway};
    register_view[REG_POLICY_STATUS]  = {30'd0, st_policy};
    register_view[REG_UTIL_TX]        = st_util_tx;
    register_view[REG_UTIL_RX]        = st_util_rx;
    register_view[REG_RX_DROPS]       = st_rx_drops;
    register_view[REG_REPLAY_STATUS]  = st_replay_status;
    register_view[REG_REPLAY_TIMEOUT] = {16'd0, replay_timeout};
    register_view[REG_FW_MAILBOX]     = fw_mailbox;
    register_view[REG_FW_STATUS]      = fw_status;
    register_view[REG_TIMER]          = timer;
  end

  // An APB read of OS_RX in the cycle that the core pops it sees it empty
  assign apb_read_value = (apb_index == REG_OS_RX && core_pop) ? 32'd0 : register_view[apb_index];

  // register the core's read
  always_ff @(posedge clk) begin
    if (core_read) begin
      core_read_data <= register_view[core_address];
    end
  end

endmodule
