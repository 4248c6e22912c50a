// Four-state reset testbench

`timescale 1ns/1ps

module l0p_reset_tb;

  localparam real RESET_NS = 300.0;
  localparam real SETTLE_NS = 150.0;
  localparam real RUN_NS = 3000.0;
  localparam logic [31:0] ID_VALUE = 32'h4C305031;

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

  integer errors = 0;
  integer samples = 0;
  logic checking = 1'b0;
  logic in_reset = 1'b1;
  logic [31:0] read_data;
  logic read_error;

  twinberry_l0p dut (.*);

  // clocks
  always #0.5 pclk_g6 = ~pclk_g6;
  always #1.0 pclk_g5 = ~pclk_g5;
  always #2.5 apb_clk = ~apb_clk;
  always #5.0 scan_clk = ~scan_clk;

  // Report one signal that is X or Z, at most a few times each
  integer reports [0:15];

  task automatic flag(input integer index, input string name, input string detail);
    errors = errors + 1;
    if (reports[index] < 3)
      $display("reset_tb: FAIL at %0.2f ns: %s %s", $realtime, name, detail);
    reports[index] = reports[index] + 1;
  endtask

  function automatic logic unknown(input logic [511:0] value);
    return ^value === 1'bx;
  endfunction

  // Sample every output in the middle of each pclk_g6 phase
  initial begin
    for (int index = 0; index < 16; index++)
      reports[index] = 0;
    #0.25;
    forever begin
      if (checking) begin
        samples = samples + 1;
        if (unknown(fl_tx_ready)) flag(0, "fl_tx_ready", "is X or Z");
        if (unknown(fl_rx_valid)) flag(1, "fl_rx_valid", "is X or Z");
        if (unknown(pipe_tx_data_valid)) flag(2, "pipe_tx_data_valid", $sformatf("is %b", pipe_tx_data_valid));
        if (unknown(pipe_tx_start_block)) flag(3, "pipe_tx_start_block", $sformatf("is %b", pipe_tx_start_block));
        if (unknown(pipe_tx_sync_header)) flag(4, "pipe_tx_sync_header", $sformatf("is %b", pipe_tx_sync_header));
        if (unknown(pipe_tx_elec_idle)) flag(5, "pipe_tx_elec_idle", $sformatf("is %b", pipe_tx_elec_idle));
        if (unknown(pipe_rate)) flag(6, "pipe_rate", "is X or Z");
        if (unknown(pipe_power_down)) flag(7, "pipe_power_down", $sformatf("is %b", pipe_power_down));
        if (unknown(apb_pready)) flag(8, "apb_pready", "is X or Z");
        if (unknown(apb_pslverr)) flag(9, "apb_pslverr", "is X or Z");
        if (unknown(apb_irq)) flag(10, "apb_irq", "is X or Z");
        if (unknown(fl_tx_clk)) flag(11, "fl_tx_clk", "is X or Z");
        if (unknown(fl_rx_clk)) flag(12, "fl_rx_clk", "is X or Z");

        // data may be unknown only while its valid is low
        if (fl_rx_valid === 1'b1 && unknown(fl_rx_data))
          flag(13, "fl_rx_data", "is X or Z while fl_rx_valid is high");
        for (int lane = 0; lane < 8; lane++)
          if (pipe_tx_data_valid[lane] === 1'b1 && unknown(pipe_tx_data[64*lane +: 64]))
            flag(14, "pipe_tx_data", $sformatf("lane %0d is X or Z while its valid is high", lane));

        // no transfer is accepted or offered while the lane domains are in reset
        if (in_reset && (fl_tx_ready !== 1'b0 || fl_rx_valid !== 1'b0))
          flag(15, "fl_tx_ready or fl_rx_valid", "is not low in reset");
      end
      #0.5;
    end
  end

  // APB read, checked for X in its completing cycle
  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    @(posedge apb_clk);
    apb_paddr <= address;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do
      @(posedge apb_clk);
    while (apb_pready !== 1'b1);
    data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (!error && unknown(data)) begin
      errors = errors + 1;
      $display("reset_tb: FAIL at %0.2f ns: apb_prdata is %h in a read of %h", $realtime, data, address);
    end
  endtask

  // Apply both resets with the clocks running, then release them
  initial begin
    $display("reset_tb: link_rst_n and apb_rst_n low, clocks running");
    #SETTLE_NS;
    checking = 1'b1;
    $display("reset_tb: checking outputs from %0.1f ns", $realtime);
    #(RESET_NS - SETTLE_NS);
    @(negedge pclk_g6);
    in_reset = 1'b0;
    link_rst_n = 1'b1;
    #(0.3);
    apb_rst_n = 1'b1;
    $display("reset_tb: resets released at %0.1f ns", $realtime);

    // Read in the first APB cycle after the reset ends
    apb_read(16'h2000, read_data, read_error);
    $display("reset_tb: first ID read gives %h, pslverr %b", read_data, read_error);

    // Read again once the synchronizers have released the sequencer
    #(200.0);
    apb_read(16'h2000, read_data, read_error);
    $display("reset_tb: later ID read gives %h, pslverr %b", read_data, read_error);
    if (read_error !== 1'b0 || read_data !== ID_VALUE) begin
      errors = errors + 1;
      $display("reset_tb: FAIL: ID read gives %h with pslverr %b, expected %h", read_data, read_error, ID_VALUE);
    end
    apb_read(16'h2018, read_data, read_error);
    $display("reset_tb: LINK_STATUS reads %h, pslverr %b", read_data, read_error);

    #(RUN_NS - 200.0);
    $display("reset_tb: %0d samples to %0.1f ns, %0d failures", samples, $realtime, errors);
    $display("reset_tb: outputs at the end: fl_tx_ready %b, pipe_tx_elec_idle %b, pipe_power_down %h, pipe_rate %b",
             fl_tx_ready, pipe_tx_elec_idle, pipe_power_down, pipe_rate);
    if (errors == 0)
      $display("reset_tb: PASS");
    else
      $display("reset_tb: FAIL");
    $finish;
  end

endmodule
