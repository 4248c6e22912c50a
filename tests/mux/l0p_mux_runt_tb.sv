// Link reset sweep across the lane clock phases

`timescale 1ns/1ps

module l0p_mux_runt_tb;

  localparam logic [15:0] A_IRQ_STATUS  = 16'h2008;
  localparam logic [15:0] A_LINK_CTRL   = 16'h2010;
  localparam logic [15:0] A_LINK_STATUS = 16'h2018;
  localparam real RESET_NS = 40.0;
  localparam int SWEEP_PS = 2000;

  int step_ps = 10;
  int errors = 0;
  int trials = 0;
  real asserted = 0.0;
  real stop_min = 1.0e9;
  real stop_max = -1.0e9;

  logic pclk_g6 = 1'b0;
  logic pclk_g5 = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic link_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  logic         fl_tx_clk;
  logic         fl_rx_clk;
  logic [511:0] fl_tx_data = '0;
  logic         fl_tx_valid = 1'b0;
  logic         fl_tx_ready;
  logic [7:0]   fl_tx_backlog = '0;
  logic [511:0] fl_rx_data;
  logic         fl_rx_valid;
  logic         fl_rx_ready = 1'b1;
  logic         fl_ack_valid = 1'b0;
  logic         fl_ack_nak = 1'b0;
  logic [9:0]   fl_ack_seq = '0;
  logic [511:0] pipe_tx_data;
  logic [7:0]   pipe_tx_data_valid;
  logic [7:0]   pipe_tx_start_block;
  logic [15:0]  pipe_tx_sync_header;
  logic [7:0]   pipe_tx_elec_idle;
  logic [511:0] pipe_rx_data = '0;
  logic [7:0]   pipe_rx_data_valid = '0;
  logic [7:0]   pipe_rx_start_block = '0;
  logic [15:0]  pipe_rx_sync_header = '0;
  logic [7:0]   pipe_rx_elec_idle = '1;
  logic         pipe_rate;
  logic         pipe_phy_status = 1'b0;
  logic [15:0]  pipe_power_down;
  logic [15:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  twinberry_l0p dut (.*);

  // pclk_g5 toggles on every rising edge of pclk_g6, as both come from one PLL
  initial begin
    forever begin
      #0.5;
      pclk_g6 = 1'b1;
      pclk_g5 = ~pclk_g5;
      #0.5;
      pclk_g6 = 1'b0;
    end
  end

  initial begin
    #1.37;
    forever #2.5 apb_clk = ~apb_clk;
  end

  // Check the mux outputs and forwarded clocks once link_rst_n has cleared the enables,
  // which are unknown before it.
  logic checking = 1'b0;

  l0p_mux_pulse_check #(.NAME("tx mux")) tx_mux_check (.clk(dut.u_tx_clock_mux.clk_out), .enable(checking));
  l0p_mux_pulse_check #(.NAME("rx mux")) rx_mux_check (.clk(dut.u_rx_clock_mux.clk_out), .enable(checking));
  l0p_mux_pulse_check #(.NAME("fl_tx_clk")) fl_tx_clk_check (.clk(fl_tx_clk), .enable(checking));
  l0p_mux_pulse_check #(.NAME("fl_rx_clk")) fl_rx_clk_check (.clk(fl_rx_clk), .enable(checking));

  function automatic int pulse_failures();
    return tx_mux_check.failures + rx_mux_check.failures + fl_tx_clk_check.failures + fl_rx_clk_check.failures;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("mux_tb: FAIL: %s at %0.3f ns", message, $realtime);
  endtask

  // APB access, inputs changed at the falling edge
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;

    @(negedge apb_clk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    rdata = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("APB access to %h ended with pready %b, pslverr %b", address, apb_pready, apb_pslverr));
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Clear IRQ_STATUS.link_reset, which stays set while the lane reset lasts and drops the
  // writes of the clock select.
  task automatic clear_link_reset();
    logic [31:0] data;
    int tries;

    tries = 0;
    do begin
      apb_access(1, A_IRQ_STATUS, 32'h1, data);
      apb_access(0, A_IRQ_STATUS, 32'h0, data);
      tries++;
    end while (data[0] !== 1'b0 && tries < 20);
    if (data[0] !== 1'b0)
      fail("IRQ_STATUS.link_reset does not clear after the lane reset");
  endtask

  // Select pclk_g5 and wait for both muxes to report it
  task automatic select_g5();
    logic [31:0] data;
    int tries;

    apb_access(1, A_LINK_CTRL, 32'hC, data);
    tries = 0;
    do begin
      apb_access(0, A_LINK_STATUS, 32'h0, data);
      tries++;
    end while (data[10:9] !== 2'b11 && tries < 40);
    if (data[10:9] !== 2'b11)
      fail($sformatf("the muxes do not report pclk_g5 (LINK_STATUS %h)", data));
  endtask

  task automatic check_running(input real period, input string what);
    if (tx_mux_check.period != period || rx_mux_check.period != period || fl_tx_clk_check.period != period ||
        fl_rx_clk_check.period != period)
      fail($sformatf("%s: output periods %0.3f %0.3f %0.3f %0.3f ns, expected %0.3f", what, tx_mux_check.period,
                     rx_mux_check.period, fl_tx_clk_check.period, fl_rx_clk_check.period, period));
    if (tx_mux_check.last_rise < $realtime - period || rx_mux_check.last_rise < $realtime - period)
      fail($sformatf("%s: a mux output is stopped", what));
  endtask

  // One assertion of link_rst_n, offset_ps after a rising edge of pclk_g5
  task automatic trial(input int rate, input int offset_ps);
    real stop;
    string what;

    what = $sformatf("%s, link_rst_n %0d ps after a pclk_g5 rise", rate ? "Gen5" : "Gen6", offset_ps);
    clear_link_reset();
    if (rate == 1)
      select_g5();
    repeat (4)
      @(posedge pclk_g5);
    check_running(rate ? 2.0 : 1.0, {what, ", before"});

    @(posedge pclk_g5);
    #(offset_ps / 1000.0);
    link_rst_n = 1'b0;
    asserted = $realtime;
    #(RESET_NS);

    // The lanes must run on pclk_g6 again, so that their synchronous reset takes effect.
    check_running(1.0, {what, ", in reset"});
    if (rate == 1) begin
      stop = tx_mux_check.last_g5_fall - asserted;
      if (rx_mux_check.last_g5_fall - asserted > stop)
        stop = rx_mux_check.last_g5_fall - asserted;
      if (stop < stop_min)
        stop_min = stop;
      if (stop > stop_max)
        stop_max = stop;
    end

    @(negedge pclk_g6);
    link_rst_n = 1'b1;
    trials++;
  endtask

  initial begin
    #100000;
    fail("watchdog");
    $display("mux_tb: FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("step_ps=%d", step_ps));
    $display("mux_tb: link_rst_n swept over %0d ps in steps of %0d ps, at Gen6 and Gen5", SWEEP_PS, step_ps);
    #40;
    checking = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge pclk_g6);
    link_rst_n = 1'b1;
    #100;

    // Stop a sweep at the tenth trial after the first failure.
    for (int rate = 0; rate < 2; rate++) begin
      trials = 0;
      for (int offset = 0; offset < SWEEP_PS; offset += step_ps) begin
        trial(rate, offset);
        if (errors + pulse_failures() > 0 && trials % 10 == 0)
          break;
      end
      $display("mux_tb: %s sweep done, %0d trials to %0.1f us, %0d failures so far", rate ? "Gen5" : "Gen6", trials,
               $realtime / 1000.0, errors + pulse_failures());
    end

    tx_mux_check.report();
    rx_mux_check.report();
    fl_tx_clk_check.report();
    fl_rx_clk_check.report();
    $display("mux_tb: at Gen5 the last pclk_g5 pulse ends %0.3f to %0.3f ns after link_rst_n falls", stop_min,
             stop_max);
    errors += pulse_failures();
    if (errors == 0)
      $display("mux_tb: PASS");
    else
      $display("mux_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
