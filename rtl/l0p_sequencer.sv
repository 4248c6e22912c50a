// Sequencer: RV32I core, memories and registers

module l0p_sequencer (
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

  // register values to the link controller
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

  // status and events, already in this clock domain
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

  logic        run;
  logic        core_fault;

  logic        fetch_enable;
  logic [8:0]  fetch_address;
  logic [31:0] fetch_data;
  logic        fetch_upper;

  logic        core_data_enable;
  logic        core_data_write;
  logic [7:0]  core_data_address;
  logic [31:0] core_data_write_data;

  logic        register_read;
  logic        register_write;
  logic [5:0]  register_address;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;

  logic        memory_request;
  logic        memory_instruction;
  logic        memory_write;
  logic [8:0]  memory_address;
  logic [31:0] memory_write_data;
  logic        memory_grant;
  logic [31:0] memory_read_data;
  logic [1:0]  memory_select;

  logic        apb_instruction_access;
  logic        apb_data_access;

  logic        instruction_enable [0:1];
  logic        instruction_write;
  logic [7:0]  instruction_address;
  logic [31:0] instruction_read_data [0:1];

  logic        data_enable;
  logic        data_write;
  logic [7:0]  data_address;
  logic [31:0] data_write_data;
  logic [31:0] data_read_data;

  // core
  l0p_rv32i_core u_core (
    .clk                 (clk),
    .rst_n               (rst_n),
    .run                 (run),
    .fault               (core_fault),
    .fetch_enable        (fetch_enable),
    .fetch_address       (fetch_address),
    .fetch_data          (fetch_data),
    .data_enable         (core_data_enable),
    .data_write          (core_data_write),
    .data_address        (core_data_address),
    .data_write_data     (core_data_write_data),
    .data_read_data      (data_read_data),
    .register_read       (register_read),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  // APB slave and registers
  l0p_apb_regs u_apb_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .link_rst_n         (link_rst_n),
    .lane_rst_n         (lane_rst_n),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .memory_request     (memory_request),
    .memory_instruction (memory_instruction),
    .memory_write       (memory_write),
    .memory_address     (memory_address),
    .memory_write_data  (memory_write_data),
    .memory_grant       (memory_grant),
    .memory_read_data   (memory_read_data),
    .run                (run),
    .core_fault         (core_fault),
    .core_read          (register_read),
    .core_write         (register_write),
    .core_address       (register_address),
    .core_write_data    (register_write_data),
    .core_read_data     (register_read_data),
    .reg_tx_stop        (reg_tx_stop),
    .reg_ack_freeze     (reg_ack_freeze),
    .reg_rate           (reg_rate),
    .reg_clk_sel        (reg_clk_sel),
    .reg_policy_enable  (reg_policy_enable),
    .cmd_retrain_tgl    (cmd_retrain_tgl),
    .cmd_realign_tgl    (cmd_realign_tgl),
    .cmd_phy_clear_tgl  (cmd_phy_clear_tgl),
    .cmd_width_tgl      (cmd_width_tgl),
    .cmd_width          (cmd_width),
    .cmd_os_tgl         (cmd_os_tgl),
    .cmd_os_type        (cmd_os_type),
    .cmd_os_arg         (cmd_os_arg),
    .cfg_tgl            (cfg_tgl),
    .cfg_policy         (cfg_policy),
    .cfg_runway         (cfg_runway),
    .cfg_replay_timeout (cfg_replay_timeout),
    .os_rx_pop          (os_rx_pop),
    .st_link_status     (st_link_status),
    .st_util_tx         (st_util_tx),
    .st_util_rx         (st_util_rx),
    .st_rx_drops        (st_rx_drops),
    .st_replay_status   (st_replay_status),
    .st_policy          (st_policy),
    .st_os_tx_pending   (st_os_tx_pending),
    .st_os_rx           (st_os_rx),
    .ev_os_rx           (ev_os_rx),
    .ev_policy_up       (ev_policy_up),
    .ev_policy_down     (ev_policy_down),
    .ev_partner_reset   (ev_partner_reset),
    .ev_align_fail      (ev_align_fail),
    .ev_rx_drop         (ev_rx_drop),
    .ev_width_done      (ev_width_done),
    .ev_link_up_change  (ev_link_up_change)
  );

  // Grant the APB a memory port. The core fetches only while run is set, and the APB is refused the
  // instruction memory then.
  assign apb_instruction_access = memory_request && memory_instruction;
  assign apb_data_access        = memory_request && !memory_instruction && !core_data_enable;
  assign memory_grant           = memory_instruction ? !fetch_enable : !core_data_enable;

  // select the instruction memory, words 0 to 255 or 256 to 511
  assign instruction_write   = apb_instruction_access && memory_write;
  assign instruction_address = apb_instruction_access ? memory_address[7:0] : fetch_address[7:0];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (apb_instruction_access) begin
        instruction_enable[bank] = (memory_address[8] == bank[0]);
      end
      else begin
        instruction_enable[bank] = fetch_enable && (fetch_address[8] == bank[0]);
      end
    end
  end

  l0p_sram_256x32 u_imem0 (
    .clk        (clk),
    .enable     (instruction_enable[0]),
    .write      (instruction_write),
    .address    (instruction_address),
    .write_data (memory_write_data),
    .read_data  (instruction_read_data[0])
  );

  l0p_sram_256x32 u_imem1 (
    .clk        (clk),
    .enable     (instruction_enable[1]),
    .write      (instruction_write),
    .address    (instruction_address),
    .write_data (memory_write_data),
    .read_data  (instruction_read_data[1])
  );

  always_ff @(posedge clk) begin
    if (fetch_enable) begin
      fetch_upper <= fetch_address[8];
    end
  end

  assign fetch_data = instruction_read_data[fetch_upper];

  // share the data memory, core first
  assign data_enable     = core_data_enable || apb_data_access;
  assign data_write      = core_data_enable ? core_data_write : memory_write;
  assign data_address    = core_data_enable ? core_data_address : memory_address[7:0];
  assign data_write_data = core_data_enable ? core_data_write_data : memory_write_data;

  l0p_sram_256x32 u_dmem (
    .clk        (clk),
    .enable     (data_enable),
    .write      (data_write),
    .address    (data_address),
    .write_data (data_write_data),
    .read_data  (data_read_data)
  );

  // return APB read data from the memory granted last
  always_ff @(posedge clk) begin
    if (memory_request && memory_grant) begin
      memory_select <= memory_instruction ? {1'b0, memory_address[8]} : 2'd2;
    end
  end

  always_comb begin
    case (memory_select)
      2'd0:    memory_read_data = instruction_read_data[0];
      2'd1:    memory_read_data = instruction_read_data[1];
      default: memory_read_data = data_read_data;
    endcase
  end

endmodule
