// Gate-level rate-change testbench

`timescale 1ns/1ps

module l0p_gate_tb;
  import l0p_bench_pkg::*;

  localparam int SWITCHES = 10;
  localparam int NARROW_ROUND = 5;
  localparam real PERIOD_NS = 1.0;

  // run settings
  real watchdog_ns = 600000.0;
  int seed = 1;
  real cut_at_ns = -1.0;

  // clocks, resets and test inputs
  logic pclk_g6 = 1'b0;
  logic pclk_g5 = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic link_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // design ports
  logic         fl_tx_clk;
  logic         fl_rx_clk;
  logic [511:0] fl_tx_data;
  logic         fl_tx_valid;
  logic         fl_tx_ready;
  logic [7:0]   fl_tx_backlog;
  logic [511:0] fl_rx_data;
  logic         fl_rx_valid;
  logic         fl_rx_ready;
  logic         fl_ack_valid;
  logic         fl_ack_nak;
  logic [9:0]   fl_ack_seq;
  logic [511:0] pipe_tx_data;
  logic [7:0]   pipe_tx_data_valid;
  logic [7:0]   pipe_tx_start_block;
  logic [15:0]  pipe_tx_sync_header;
  logic [7:0]   pipe_tx_elec_idle;
  logic [511:0] pipe_rx_data;
  logic [7:0]   pipe_rx_data_valid;
  logic [7:0]   pipe_rx_start_block;
  logic [15:0]  pipe_rx_sync_header;
  logic [7:0]   pipe_rx_elec_idle;
  logic         pipe_rate;
  logic         pipe_phy_status = 1'b0;
  logic [15:0]  pipe_power_down;
  logic [15:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  // links between the bench parts
  longint cycle = 0;
  logic noise = 1'b0;
  int base_id;
  int last_accepted_id;
  int in_order_id;
  int nak_request_count;
  int partner_duplicates;
  int host_acked_id;
  int host_nak_count;
  int host_nak_id;
  int nak_events;
  longint nak_edge;
  int nak_first_id;
  int flit_tx_errors;
  int flit_rx_errors;
  int partner_errors;
  int monitor_errors;
  int bench_errors = 0;

  // firmware image and commands
  logic [31:0] fw_image [0:511];
  int fw_words = 0;
  int fw_tag = 0;
  int phy_pulses = 0;

  // switch bookkeeping
  int switches_done = 0;
  int freeze_naks = 0;
  int replays_total = 0;
  int duplicates_total = 0;

  // ------------------------------------------------------------------------------------------
  // clocks

  // pclk_g5 toggles on every rising edge of pclk_g6, so both come from one source with aligned edges
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      pclk_g6 = 1'b1;
      pclk_g5 = ~pclk_g5;
      #(PERIOD_NS / 2.0);
      pclk_g6 = 1'b0;
    end
  end

  // The APB clock starts 1.37 ns late, so its edges never meet the lane clock edges.
  initial begin
    #1.37;
    forever #2.5 apb_clk = ~apb_clk;
  end

  always @(posedge fl_tx_clk)
    cycle <= cycle + 1;

  // ------------------------------------------------------------------------------------------
  // design under test, a gate-level netlist

  twinberry_l0p dut (
    .pclk_g6             (pclk_g6),
    .pclk_g5             (pclk_g5),
    .apb_clk             (apb_clk),
    .scan_clk            (scan_clk),
    .link_rst_n          (link_rst_n),
    .apb_rst_n           (apb_rst_n),
    .fl_tx_clk           (fl_tx_clk),
    .fl_rx_clk           (fl_rx_clk),
    .fl_tx_data          (fl_tx_data),
    .fl_tx_valid         (fl_tx_valid),
    .fl_tx_ready         (fl_tx_ready),
    .fl_tx_backlog       (fl_tx_backlog),
    .fl_rx_data          (fl_rx_data),
    .fl_rx_valid         (fl_rx_valid),
    .fl_rx_ready         (fl_rx_ready),
    .fl_ack_valid        (fl_ack_valid),
    .fl_ack_nak          (fl_ack_nak),
    .fl_ack_seq          (fl_ack_seq),
    .pipe_tx_data        (pipe_tx_data),
    .pipe_tx_data_valid  (pipe_tx_data_valid),
    .pipe_tx_start_block (pipe_tx_start_block),
    .pipe_tx_sync_header (pipe_tx_sync_header),
    .pipe_tx_elec_idle   (pipe_tx_elec_idle),
    .pipe_rx_data        (pipe_rx_data),
    .pipe_rx_data_valid  (pipe_rx_data_valid),
    .pipe_rx_start_block (pipe_rx_start_block),
    .pipe_rx_sync_header (pipe_rx_sync_header),
    .pipe_rx_elec_idle   (pipe_rx_elec_idle),
    .pipe_rate           (pipe_rate),
    .pipe_phy_status     (pipe_phy_status),
    .pipe_power_down     (pipe_power_down),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .apb_irq             (apb_irq),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ------------------------------------------------------------------------------------------
  // bench parts

  l0p_tb_apb apb (
    .clk     (apb_clk),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  l0p_tb_flit_tx flit_tx (
    .clk              (fl_tx_clk),
    .link_rst_n       (link_rst_n),
    .data             (fl_tx_data),
    .valid            (fl_tx_valid),
    .ready            (fl_tx_ready),
    .backlog          (fl_tx_backlog),
    .base_id          (base_id),
    .last_accepted_id (last_accepted_id),
    .errors           (flit_tx_errors)
  );

  l0p_tb_flit_rx flit_rx (
    .clk        (fl_rx_clk),
    .link_rst_n (link_rst_n),
    .noise      (noise),
    .data       (fl_rx_data),
    .valid      (fl_rx_valid),
    .ready      (fl_rx_ready),
    .acked_id   (host_acked_id),
    .nak_count  (host_nak_count),
    .nak_id     (host_nak_id),
    .errors     (flit_rx_errors)
  );

  l0p_tb_ack ack (
    .clk               (fl_rx_clk),
    .link_rst_n        (link_rst_n),
    .cycle             (cycle),
    .tx_valid          (fl_tx_valid),
    .tx_ready          (fl_tx_ready),
    .tx_data_valid     (pipe_tx_data_valid),
    .base_id           (base_id),
    .last_accepted_id  (last_accepted_id),
    .in_order_id       (in_order_id),
    .nak_request_count (nak_request_count),
    .duplicates        (partner_duplicates),
    .ack_valid         (fl_ack_valid),
    .ack_nak           (fl_ack_nak),
    .ack_seq           (fl_ack_seq),
    .nak_events        (nak_events),
    .nak_edge          (nak_edge),
    .nak_first_id      (nak_first_id)
  );

  l0p_tb_partner partner (
    .pclk_g6           (pclk_g6),
    .pclk_g5           (pclk_g5),
    .dut_tx_clk        (fl_tx_clk),
    .link_rst_n        (link_rst_n),
    .noise             (noise),
    .tx_data           (pipe_tx_data),
    .tx_data_valid     (pipe_tx_data_valid),
    .tx_start_block    (pipe_tx_start_block),
    .tx_sync_header    (pipe_tx_sync_header),
    .tx_elec_idle      (pipe_tx_elec_idle),
    .tx_rate           (pipe_rate),
    .rx_data           (pipe_rx_data),
    .rx_data_valid     (pipe_rx_data_valid),
    .rx_start_block    (pipe_rx_start_block),
    .rx_sync_header    (pipe_rx_sync_header),
    .rx_elec_idle      (pipe_rx_elec_idle),
    .dut_base_id       (base_id),
    .in_order_id       (in_order_id),
    .nak_request_count (nak_request_count),
    .duplicates        (partner_duplicates),
    .host_acked_id     (host_acked_id),
    .host_nak_count    (host_nak_count),
    .host_nak_id       (host_nak_id),
    .errors            (partner_errors)
  );

  l0p_tb_monitor monitor (
    .tx_clk             (fl_tx_clk),
    .rx_clk             (fl_rx_clk),
    .link_rst_n         (link_rst_n),
    .period_ns          (PERIOD_NS),
    .cycle              (cycle),
    .fl_tx_data         (fl_tx_data),
    .fl_tx_valid        (fl_tx_valid),
    .fl_tx_ready        (fl_tx_ready),
    .pipe_tx_data       (pipe_tx_data),
    .pipe_tx_data_valid (pipe_tx_data_valid),
    .pipe_tx_elec_idle  (pipe_tx_elec_idle),
    .pipe_power_down    (pipe_power_down),
    .partner_rx_width   (partner.rx_width),
    .nak_events         (nak_events),
    .nak_edge           (nak_edge),
    .nak_first_id       (nak_first_id),
    .errors             (monitor_errors)
  );

  // ------------------------------------------------------------------------------------------
  // pulse widths at the mux outputs and the forwarded clocks

  // The script writes the probe assignments (tx_mux_out, rx_mux_out) for the nets that the
  // netlist keeps at the output of each mux's OR3, and the task cut_tx_mux that forces the
  // TX mux output low for 100 ps.
  logic tx_mux_out;
  logic rx_mux_out;
  logic checking_pulses = 1'b0;

  `include "l0p_gate_probes.svh"

  // Cut one high phase of the TX mux output when +cut_at_ns=T is given, so that the checks
  // can be seen to fail on a runt.
  always @(posedge tx_mux_out) begin
    if (cut_at_ns >= 0.0 && $realtime >= cut_at_ns) begin
      cut_at_ns = -1.0;
      $display("gate_tb: cutting a high phase of the TX mux output at %0.3f ns", $realtime);
      #0.2;
      cut_tx_mux();
    end
  end

  l0p_gate_pulse_check #(.NAME("tx mux")) tx_mux_check (
    .clk    (tx_mux_out),
    .enable (checking_pulses)
  );

  l0p_gate_pulse_check #(.NAME("rx mux")) rx_mux_check (
    .clk    (rx_mux_out),
    .enable (checking_pulses)
  );

  l0p_gate_pulse_check #(.NAME("fl_tx_clk")) fl_tx_clk_check (
    .clk    (fl_tx_clk),
    .enable (checking_pulses)
  );

  l0p_gate_pulse_check #(.NAME("fl_rx_clk")) fl_rx_clk_check (
    .clk    (fl_rx_clk),
    .enable (checking_pulses)
  );

  function automatic int pulse_failures();
    return tx_mux_check.failures + rx_mux_check.failures + fl_tx_clk_check.failures +
           fl_rx_clk_check.failures;
  endfunction

  // every rate switch stops each mux output once, in the gap between the two clocks
  task automatic check_stops(input int stops, input string name);
    if (stops != switches_done)
      fail($sformatf("%s output stopped %0d times in %0d rate switches", name, stops, switches_done));
  endtask

  task automatic check_periods(input real expected, input string what);
    if (tx_mux_check.period < expected - 0.001 || tx_mux_check.period > expected + 0.001 ||
        rx_mux_check.period < expected - 0.001 || rx_mux_check.period > expected + 0.001)
      fail($sformatf("%s: mux output periods %0.3f and %0.3f ns, expected %0.3f", what, tx_mux_check.period,
                     rx_mux_check.period, expected));
  endtask

  // ------------------------------------------------------------------------------------------
  // PHY status: one pclk_g6 pulse some time after every change of pipe_rate

  bit phy_rate = 1'b0;
  int phy_countdown = -1;

  always @(negedge pclk_g6) begin
    pipe_phy_status <= 1'b0;
    if (!link_rst_n) begin
      phy_rate = 1'b0;
      phy_countdown = -1;
    end else if (pipe_rate != phy_rate) begin
      phy_rate = pipe_rate;
      phy_countdown = 40;
    end else if (phy_countdown > 0) begin
      phy_countdown--;
    end else if (phy_countdown == 0) begin
      pipe_phy_status <= 1'b1;
      phy_pulses++;
      phy_countdown = -1;
    end
  end

  // ------------------------------------------------------------------------------------------
  // failure handling

  task automatic fail(input string message);
    $display("gate_tb: FAIL: %s (at %0.3f ns)", message, $realtime);
    bench_errors++;
  endtask

  function automatic int total_errors();
    return bench_errors + flit_tx_errors + flit_rx_errors + partner_errors + monitor_errors +
           pulse_failures() + int'(apb.hung);
  endfunction

  task automatic finish_failed();
    report();
    $display("gate_tb: %0d errors, see above", total_errors());
    $display("gate_tb: FAIL");
    $finish;
  endtask

  // stop soon after the first error, and on the watchdog
  initial begin
    forever begin
      #100;
      if (total_errors() > 0) begin
        #300;
        finish_failed();
      end
    end
  end

  initial begin
    #1;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
    finish_failed();
  end

  // ------------------------------------------------------------------------------------------
  // APB access

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb.access(1, address, data, unused, error);
    if (apb.hung)
      fail($sformatf("APB write to %h never completed", address));
    else if (error)
      fail($sformatf("APB write to %h ended with pslverr", address));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    apb.access(0, address, 32'h0, data, error);
    if (apb.hung)
      fail($sformatf("APB read of %h never completed", address));
    else if (error)
      fail($sformatf("APB read of %h ended with pslverr", address));
  endtask

  // ------------------------------------------------------------------------------------------
  // firmware

  task automatic load_firmware();
    logic [31:0] word;
    logic [31:0] data;
    string line;
    int fd;
    int count;
    bit error;

    fd = $fopen("fw/l0p_fw.hex", "r");
    if (fd == 0) begin
      fail("firmware image fw/l0p_fw.hex is missing");
      return;
    end
    count = 0;
    while (!$feof(fd) && count <= 512) begin
      if ($fgets(line, fd) == 0)
        break;
      if ($sscanf(line, "%h", word) == 1) begin
        if (count < 512)
          fw_image[count] = word;
        count++;
      end
    end
    $fclose(fd);
    if (count == 0 || count > 512) begin
      fail($sformatf("firmware image holds %0d words, expected 1 to 512", count));
      return;
    end

    // write the instruction memory back to back while the core is halted
    apb_write(A_SEQ_CTRL, 32'h0);
    for (int i = 0; i < count; i++) begin
      apb.access(1, A_IMEM + 16'(4 * i), fw_image[i], data, error, i != count - 1);
      if (error || apb.hung) begin
        fail($sformatf("instruction memory write %0d refused", i));
        return;
      end
    end

    // read back a spread of words
    for (int i = 0; i < count; i += 37) begin
      apb_read(A_IMEM + 16'(4 * i), data);
      if (data != fw_image[i])
        fail($sformatf("instruction word %0d reads %h, expected %h", i, data, fw_image[i]));
    end
    fw_words = count;
    $display("gate_tb: firmware of %0d words loaded at %0.3f ns", count, $realtime);
  endtask

  task automatic fw_post(input int command, input int arg, output int tag);
    fw_tag = (fw_tag % 65535) + 1;
    tag = fw_tag;
    apb_write(A_FW_MAILBOX, {16'(tag), 6'b0, 2'(arg), 4'b0, 4'(command)});
  endtask

  task automatic fw_wait(input int tag, input real timeout_ns, output int result);
    logic [31:0] status;
    real deadline;

    deadline = $realtime + timeout_ns;
    result = -1;
    while ($realtime < deadline) begin
      apb_read(A_FW_STATUS, status);
      if (int'(status[31:16]) == tag) begin
        result = int'(status[7:4]);
        return;
      end
      #200;
    end
    fail($sformatf("firmware command %0d not ended within %0.0f ns", tag, timeout_ns));
  endtask

  task automatic wait_firmware_idle();
    logic [31:0] status;
    real deadline;

    deadline = $realtime + 50000.0;
    forever begin
      apb_read(A_FW_STATUS, status);
      if (status[3:0] == 4'd0)
        break;
      if ($realtime > deadline) begin
        fail($sformatf("firmware not idle (FW_STATUS %h)", status));
        break;
      end
      #500;
    end
  endtask

  // ------------------------------------------------------------------------------------------
  // link state

  task automatic wait_link(input int width, input int rate, input real timeout_ns, input string what);
    logic [31:0] status;
    real deadline;

    deadline = $realtime + timeout_ns;
    forever begin
      if (partner.link_up() && partner.tx_width == width && partner.rx_width == width &&
          partner.rate == rate) begin
        apb_read(A_LINK_STATUS, status);
        if (status[8] && int'(status[1:0]) == width && int'(status[3:2]) == width && int'(status[4]) == rate &&
            int'(status[9]) == rate && int'(status[10]) == rate)
          break;
      end
      if ($realtime > deadline) begin
        apb_read(A_LINK_STATUS, status);
        fail($sformatf("%s: no link at %s %s within %0.0f ns (LINK_STATUS %h, partner %s %s/%s up %0d)", what,
                       rate == 1 ? "Gen5" : "Gen6", width_name(width), timeout_ns, status,
                       partner.rate == 1 ? "Gen5" : "Gen6", width_name(partner.tx_width),
                       width_name(partner.rx_width), partner.link_up()));
        return;
      end
      #200;
    end
    if (int'(pipe_rate) != rate)
      fail($sformatf("%s: pipe_rate %0d, expected %0d", what, pipe_rate, rate));
    check_periods(rate == 1 ? 2.0 * PERIOD_NS : PERIOD_NS, what);
  endtask

  // Traffic must keep moving both ways, at a quarter of the line rate at least.
  task automatic expect_traffic(input real time_ns, input string what);
    int sent_before;
    int received_before;
    int least;
    real cycle_ns;

    sent_before = partner.flits_received;
    received_before = flit_rx.received;
    cycle_ns = (partner.rate == 1) ? 2.0 * PERIOD_NS : PERIOD_NS;
    least = int'(time_ns / (cycle_ns * flit_cycles(partner.rx_width)) / 4.0);
    if (least < 1)
      least = 1;
    #(time_ns);
    if (partner.flits_received - sent_before < least)
      fail($sformatf("%s: %0d design flits reached the partner in %0.0f ns, expected at least %0d", what,
                     partner.flits_received - sent_before, time_ns, least));
    if (flit_rx.received - received_before < least)
      fail($sformatf("%s: %0d partner flits reached fl_rx in %0.0f ns, expected at least %0d", what,
                     flit_rx.received - received_before, time_ns, least));
  endtask

  task automatic traffic(input bit on);
    flit_tx.saturate = on;
    partner.flits_on = on;
  endtask

  // Flits damaged or lost on the lanes while the two ends switch are replayed, so the
  // scoreboards tolerate them until replays have had time to refill the gaps.
  task automatic noise_on();
    noise = 1'b1;
  endtask

  task automatic noise_off();
    #3000;
    noise = 1'b0;
  endtask

  task automatic nak_now();
    int done;
    done = ack.requests_done;
    ack.request_oldest = 1;
    ack.request = REQ_NAK_NOW;
    while (ack.requests_done == done)
      @(negedge fl_rx_clk);
  endtask

  // A copy of a flit at the partner is a replay only if the design counted one, and a NAK
  // sent on purpose must give a replay whose copies reach the partner.
  task automatic check_copies(input int duplicates_before, input logic [31:0] replays_before, input string what,
                              input bit nak_sent);
    logic [31:0] replays;

    apb_read(A_REPLAY_STATUS, replays);
    if (partner.duplicates != duplicates_before && replays[15:0] == replays_before[15:0])
      fail($sformatf("%s: %0d flit copies reached the partner with no replay counted", what,
                     partner.duplicates - duplicates_before));
    if (nak_sent && (replays[15:0] == replays_before[15:0] || partner.duplicates == duplicates_before))
      fail($sformatf("%s: the NAK gave %0d replays and %0d copies", what, replays[15:0] - replays_before[15:0],
                     partner.duplicates - duplicates_before));
    replays_total += int'(replays[15:0] - replays_before[15:0]);
    duplicates_total += partner.duplicates - duplicates_before;
  endtask

  // ------------------------------------------------------------------------------------------
  // changes

  // One rate switch by firmware command, with ACKs going on. With hold set the ACKs stop
  // once the partner has sent its RACK, so flits are held when the TX stops, and a NAK is
  // sent while the ACK transfer is frozen. ACKs stay held until the command ends, because a
  // later ACK merged into the frozen transfer would free the flits that the NAK should
  // replay at the new rate. Holding them before the RACK leaves the partner's RACK behind its
  // own rate switch whenever the full replay window has already idled the lanes.
  task automatic rate_switch(input int rate, input bit hold, input string what);
    logic [31:0] status;
    logic [31:0] firmware;
    logic [31:0] replays_before;
    int duplicates_before;
    int racks;
    bit frozen_seen;
    bit nak_sent;
    string note;
    real start;
    real deadline;
    int tag;

    start = $realtime;
    apb_read(A_REPLAY_STATUS, replays_before);
    duplicates_before = partner.duplicates;
    noise_on();
    racks = partner.rack_sent;
    fw_post(CMD_RATE, rate, tag);
    frozen_seen = 0;
    nak_sent = 0;
    deadline = $realtime + 200000.0;
    forever begin
      if (hold && partner.rack_sent != racks && !frozen_seen)
        ack.hold = 1;
      apb_read(A_LINK_STATUS, status);
      if (status[12] && !frozen_seen) begin
        frozen_seen = 1;
        if (hold) begin
          nak_now();
          nak_sent = 1;
          freeze_naks++;
        end
      end
      apb_read(A_FW_STATUS, firmware);
      if (int'(firmware[31:16]) == tag)
        break;
      if ($realtime > deadline) begin
        fail($sformatf("%s: firmware command %0d not ended", what, tag));
        break;
      end
    end
    ack.hold = 0;
    if (firmware[7:4] != 4'(RESULT_DONE))
      fail($sformatf("%s: firmware result %0d, expected %0d", what, firmware[7:4], RESULT_DONE));
    if (!frozen_seen)
      fail($sformatf("%s: LINK_STATUS.ack_frozen never seen set", what));
    wait_link(partner.tx_width, rate, 30000.0, what);
    noise_off();
    expect_traffic(1000, what);
    check_copies(duplicates_before, replays_before, what, hold);
    switches_done++;
    note = "";
    if (nak_sent)
      note = ", NAK merged in the freeze";
    $display("gate_tb: switch %0d of %0d, %s, done in %0.1f us at %0.1f us%s, %0d flits delivered", switches_done,
             2 * SWITCHES, what, ($realtime - start) / 1000.0, $realtime / 1000.0, note, partner.flits_received);
  endtask

  // One width command. With hold_ns above 0, ACKs stop for that long and a NAK follows the
  // first WREQ, so a replay of the flits held meanwhile is pending across the first switch.
  task automatic width_change(input int width, input real hold_ns, input string what);
    bit hold;
    string note;
    real deadline;
    logic [31:0] replays_before;
    int duplicates_before;
    int wreq_before;
    int marks;
    int tag;
    int result;
    real start;

    start = $realtime;
    hold = hold_ns > 0.0;
    apb_read(A_REPLAY_STATUS, replays_before);
    duplicates_before = partner.duplicates;
    if (hold) begin
      ack.hold = 1;
      #(hold_ns);
    end
    wreq_before = partner.wreq_received;
    fw_post(CMD_WIDTH, width, tag);
    if (hold) begin
      while (partner.wreq_received == wreq_before)
        #20;
      marks = partner.marks_received;
      nak_now();
      $display("gate_tb: NAK of flit %0d after the first WREQ at %0.3f ns, %0d flits accepted", ack.acked_id,
               $realtime, last_accepted_id + 1);
      partner.first_switch_ns = -1.0;
      while (partner.marks_received == marks)
        #20;

      // An ACK would free the flits still to be replayed, so ACKs stay held until a copy
      // has come at the new width.
      deadline = $realtime + 10000.0;
      while (partner.duplicate_ns < partner.first_switch_ns && $realtime < deadline)
        #20;
      ack.hold = 0;
    end
    fw_wait(tag, 300000.0, result);
    if (result != RESULT_DONE)
      fail($sformatf("%s: firmware result %0d", what, result));
    wait_link(width, partner.rate, 30000.0, what);
    if (hold && partner.duplicate_ns < partner.first_switch_ns)
      fail($sformatf("%s: the last flit copy reached the partner at %0.3f ns, before the first switch at %0.3f ns",
                     what, partner.duplicate_ns, partner.first_switch_ns));
    expect_traffic(1000, what);
    check_copies(duplicates_before, replays_before, what, hold);
    note = "";
    if (hold)
      note = ", with a replay pending across the first switch";
    $display("gate_tb: %s done in %0.1f us at %0.1f us%s", what, ($realtime - start) / 1000.0, $realtime / 1000.0,
             note);
  endtask

  // all flits accepted so far arrive at both ends
  task automatic drain(input real timeout_ns);
    real deadline;

    traffic(0);
    flit_tx.wait_idle();
    deadline = $realtime + timeout_ns;
    while (partner.expected_id <= last_accepted_id || flit_rx.expected_id < partner.next_id) begin
      if ($realtime > deadline) begin
        fail($sformatf("design flits accepted to %0d, at the partner to %0d", last_accepted_id,
                       partner.expected_id - 1));
        fail($sformatf("partner flits sent to %0d, at fl_rx to %0d", partner.next_id - 1,
                       flit_rx.expected_id - 1));
        return;
      end
      #200;
    end
  endtask

  // ------------------------------------------------------------------------------------------
  // main sequence

  task automatic report();
    tx_mux_check.report();
    rx_mux_check.report();
    fl_tx_clk_check.report();
    fl_rx_clk_check.report();
    $display("gate_tb: design flits accepted %0d, delivered in order %0d, copies %0d, replays %0d",
             last_accepted_id + 1, partner.expected_id, duplicates_total, replays_total);
    $display("gate_tb: partner flits sent %0d, delivered in order %0d, copies %0d",
             partner.next_id, flit_rx.expected_id, flit_rx.duplicates);
    $display("gate_tb: %0d rate switches, %0d NAKs merged during a freeze, %0d PHY status pulses",
             switches_done, freeze_naks, phy_pulses);
  endtask

  initial begin
    void'($value$plusargs("cut_at_ns=%f", cut_at_ns));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("gate_tb: lane clock %0.3f ns, %0d rate switches each way under traffic", PERIOD_NS, SWITCHES);

    // resets, firmware and the first link at Gen6 x8
    link_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #40;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    #10;
    @(negedge pclk_g6);
    link_rst_n = 1'b1;
    checking_pulses = 1'b1;
    $display("gate_tb: resets released at %0.3f ns, pulse checks on", $realtime);
    load_firmware();
    apb_write(A_POLICY_CFG, POLICY_QUIET);
    apb_write(A_SEQ_CTRL, 32'h1);
    wait_link(X8, 0, 60000.0, "start-up");
    wait_firmware_idle();
    $display("gate_tb: link up at Gen6 x8 at %0.1f us", $realtime / 1000.0);

    // traffic both ways from here to the drain
    ack.interval = 4;
    traffic(1);
    expect_traffic(1000, "Gen6 x8 before the switches");

    for (int round = 1; round <= SWITCHES; round++) begin
      if (round == NARROW_ROUND) begin
        width_change(X1, 600.0, "x8 to x1 at Gen6");
        rate_switch(1, 1, "Gen6 to Gen5 at x1");
        width_change(X8, 1800.0, "x1 to x8 at Gen5");
      end else begin
        rate_switch(1, round % 2 == 0, "Gen6 to Gen5 at x8");
      end
      rate_switch(0, round % 2 == 1, "Gen5 to Gen6 at x8");
      if (total_errors() != 0)
        break;
    end

    $display("gate_tb: draining at %0.1f us", $realtime / 1000.0);
    drain(60000.0);
    if (partner.lost_in_reset != 0)
      fail($sformatf("%0d design flits lost in a lane reset", partner.lost_in_reset));
    check_stops(tx_mux_check.stops, "TX mux");
    check_stops(rx_mux_check.stops, "RX mux");
    report();
    if (total_errors() != 0)
      finish_failed();
    $display("gate_tb: PASS");
    $finish;
  end

endmodule
